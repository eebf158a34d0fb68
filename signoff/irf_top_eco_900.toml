# ----------------------------------------------------------------------
# irf_top_eco_900.toml: sign-off of the top after the ECO, 900 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_top_900.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_900.toml", "signoff/irf_top_eco.frozen.toml",
           "signoff/irf_top_eco.goals.toml"]

design = "eco/design.json"

[files]
synth = "build/irf_top_eco/1_synth.v"
def   = "build/irf_top_eco/final.def"
gds   = "build/irf_top_eco/final.gds"
