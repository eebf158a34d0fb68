# ----------------------------------------------------------------------
# irf_top_900.toml: sign-off configuration of the top level, 900 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_top_900.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_900.toml"]

design = "design.json"

[files]
synth = "build/irf_top/1_synth.v"
def   = "build/irf_top/final.def"
gds   = "build/irf_top/final.gds"
