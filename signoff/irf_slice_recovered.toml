# ----------------------------------------------------------------------
# irf_slice_recovered.toml: sign-off of the recovered byte slice, 800 MHz
# ----------------------------------------------------------------------

# The release 1.1 slice's netlist with the checks of release 1.3, in the
# layout of release 1.4, against the same locked limits.
include = ["signoff/irf_slice.limits.toml", "signoff/irf_slice.common.toml",
           "signoff/irf_slice.grade_800.toml", "signoff/irf_slice_recovered.frozen.toml"]

design = "eco/axi_slice.json"

[files]
synth = "build/irf_slice_eco/1_synth.v"
def   = "build/irf_slice_recovered/final.def"
gds   = "build/irf_slice_recovered/final.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# 5% under the 10.10 mW of the release 1.3 slice at this grade under the
# power virus, less 1/80 mW so that the top keeps about 0.1 mW
[[goal]]
figure = "power_mw"
max    = 9.57
