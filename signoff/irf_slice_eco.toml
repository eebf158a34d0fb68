# ----------------------------------------------------------------------
# irf_slice_eco.toml: sign-off of the byte slice with the checks of release 1.3, 800 MHz
# ----------------------------------------------------------------------

# The release 1.1 slice layout, against the same locked limits. The
# design reads the patched copy, whose only slice change is the one-writer
# check, which synthesis does not read (make eco-slice-netlist). The
# frozen table keeps everything of the routed 1.1 slice.
include = ["signoff/irf_slice.limits.toml", "signoff/irf_slice.common.toml",
           "signoff/irf_slice.grade_800.toml", "signoff/irf_slice_eco.frozen.toml"]

design = "eco/irf_slice.json"

[files]
synth = "build/irf_slice_eco/1_synth.v"
def   = "build/irf_slice/final.def"
gds   = "build/irf_slice/final.gds"
