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

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The slice's 900 MHz run as released is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice/views/irf_slice.lef"
gds  = "build/irf_slice/final.gds"
lib  = { slow = "build/irf_slice/views/irf_slice_SS.lib", typical = "build/irf_slice/views/irf_slice_TT.lib", fast = "build/irf_slice/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice_900/report.json"
