# ----------------------------------------------------------------------
# irf_top_axi_900.toml: sign-off of the top after the AXI ECO, 900 MHz
# ----------------------------------------------------------------------

# The AXI ready ECO on the routed top of release 1.4, with the recovered
# slice, against the same locked limits. The design reads the second
# patched copy, which make axi-src writes.
include = ["signoff/irf_top_900.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_900.toml", "signoff/irf_top_axi.frozen.toml",
           "signoff/irf_top_axi.goals.toml"]

design = "eco/axi_design.json"

[files]
synth = "build/irf_top_axi/1_synth.v"
def   = "build/irf_top_axi/final.def"
gds   = "build/irf_top_axi/final.gds"

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The recovered slice's 900 MHz run is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice_recovered/views/irf_slice.lef"
gds  = "build/irf_slice_recovered/final.gds"
lib  = { slow = "build/irf_slice_recovered/views/irf_slice_SS.lib", typical = "build/irf_slice_recovered/views/irf_slice_TT.lib", fast = "build/irf_slice_recovered/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice_recovered_900/report.json"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Under the power virus, eight slices 5% under the release 1.3 slice and
# the top's own power of release 1.3 (18.53 mW): the 109.24 mW of the
# release 1.3 block at this grade, less 5% of its eight slices
[[goal]]
figure = "power_mw"
max    = 104.7
