# ----------------------------------------------------------------------
# irf_slice_900.toml: sign-off configuration of the byte slice, 900 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_slice_900.limits.toml", "signoff/irf_slice.common.toml",
           "signoff/irf_slice.grade_900.toml"]

design = "designs/irf_slice.json"

[files]
synth = "build/irf_slice/1_synth.v"
def   = "build/irf_slice/final.def"
gds   = "build/irf_slice/final.gds"
