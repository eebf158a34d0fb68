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

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The slice's 800 MHz run as released is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice/views/irf_slice.lef"
gds  = "build/irf_slice/final.gds"
lib  = { slow = "build/irf_slice/views/irf_slice_SS.lib", typical = "build/irf_slice/views/irf_slice_TT.lib", fast = "build/irf_slice/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice/report.json"
