# ----------------------------------------------------------------------
# irf_top_eco.toml: sign-off of the top after the ECO, 800 MHz
# ----------------------------------------------------------------------

# The release 1.2 ECO on the routed 1.1 top, against the same locked
# limits. The design reads the patched RTL, model and testbench, which
# make eco-src writes.
include = ["signoff/irf_top.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_800.toml", "signoff/irf_top_eco.frozen.toml",
           "signoff/irf_top_eco.goals.toml"]

design = "eco/design.json"

[files]
synth = "build/irf_top_eco/1_synth.v"
def   = "build/irf_top_eco/final.def"
gds   = "build/irf_top_eco/final.gds"

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The slice's 800 MHz run with the checks of release 1.3, on the same RTL
# copy as this top's, is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice/views/irf_slice.lef"
gds  = "build/irf_slice/final.gds"
lib  = { slow = "build/irf_slice/views/irf_slice_SS.lib", typical = "build/irf_slice/views/irf_slice_TT.lib", fast = "build/irf_slice/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice_eco/report.json"
