# ----------------------------------------------------------------------
# irf_top_recovered.toml: sign-off of the top on the recovered slice, 800 MHz
# ----------------------------------------------------------------------

# The routed top of release 1.3 with the recovered slice's views and the
# slice ECO stage, against the same locked limits.
include = ["signoff/irf_top.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_800.toml", "signoff/irf_top_recovered.frozen.toml"]

design = "eco/design.json"

[files]
synth = "build/irf_top_eco/1_synth.v"
def   = "build/irf_top_recovered/final.def"
gds   = "build/irf_top_recovered/final.gds"

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The recovered slice's 800 MHz run is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice_recovered/views/irf_slice.lef"
gds  = "build/irf_slice_recovered/final.gds"
lib  = { slow = "build/irf_slice_recovered/views/irf_slice_SS.lib", typical = "build/irf_slice_recovered/views/irf_slice_TT.lib", fast = "build/irf_slice_recovered/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice_recovered/report.json"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Under the power virus, eight slices 5% under the release 1.3 slice and
# the top's own power of release 1.3 (16.53 mW): the 97.29 mW of the
# release 1.3 block at this grade, less 5% of its eight slices
[[goal]]
figure = "power_mw"
max    = 93.2
