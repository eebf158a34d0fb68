# ----------------------------------------------------------------------
# irf_top_eco_900.toml: sign-off of the top after the ECO, 900 MHz
# ----------------------------------------------------------------------

include = ["signoff/irf_top_900.limits.toml", "flow/irf_top/bumps.toml", "signoff/irf_top.common.toml",
           "signoff/irf_top.grade_900.toml", "signoff/irf_top_eco.frozen.toml",
           "signoff/irf_top_eco.goals.toml"]

design = "eco/design.json"

[files]
synth = "build/irf_top_eco/1_synth.v"
def   = "build/irf_top_eco/final.def"
gds   = "build/irf_top_eco/final.gds"

# ----------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------

# The slice's 900 MHz run with the checks of release 1.3, on the same RTL
# copy as this top's, is named for the levels check.
[[macro]]
name = "irf_slice"
lef  = "build/irf_slice/views/irf_slice.lef"
gds  = "build/irf_slice/final.gds"
lib  = { slow = "build/irf_slice/views/irf_slice_SS.lib", typical = "build/irf_slice/views/irf_slice_TT.lib", fast = "build/irf_slice/views/irf_slice_FF.lib" }
report = "build/signoff/irf_slice_eco_900/report.json"
