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
