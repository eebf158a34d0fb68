# ----------------------------------------------------------------------
# irf_top_axi.goals.toml: own targets of the AXI ready ECO
# ----------------------------------------------------------------------

# Set from the trial run of the ECO on the routed top of release 1.4,
# ahead of the sign-off runs (AXI ready ECO runs, section 2).

# The trial added 362 cells: 175 of the copied cones (146 gates and 29
# flops) and 187 of the setup and hold repair of the new cones. Up to 20
# more for the top's hold step, which added none in the trial.
[[goal]]
figure = "cells_added"
max    = 400

# no start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# The trial changed the wires of 528 nets, 417 that the ECO touched and
# 111 neighbours. Up to 20 hold cells, two nets each, with neighbours at
# the trial's ratio of 1.27 nets to a touched net: 528 + 40 x 1.27 = 579.
[[goal]]
figure = "nets_rerouted"
max    = 600
