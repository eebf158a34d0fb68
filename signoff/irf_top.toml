# ----------------------------------------------------------------------
# irf_top.toml: sign-off configuration of the top level, 800 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_top.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_800.toml"]

design = "design.json"

[files]
synth = "build/irf_top/1_synth.v"
def   = "build/irf_top/final.def"
gds   = "build/irf_top/final.gds"
