# ----------------------------------------------------------------------
# irf_slice.toml: sign-off configuration of the byte slice, 800 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_slice.limits.toml", "signoff/irf_slice.common.toml",
           "signoff/irf_slice.grade_800.toml"]

design = "designs/irf_slice.json"

[files]
synth = "build/irf_slice/1_synth.v"
def   = "build/irf_slice/final.def"
gds   = "build/irf_slice/final.gds"
