# ----------------------------------------------------------------------
# irf_top_eco.goals.toml: own targets of the error log ECO
# ----------------------------------------------------------------------

# Set from the trial run of the ECO on the release 1.1 database, ahead of
# the final layout work (Error log ECO runs, section 2).

# 310 cells of the copied cones in the patched synthesis (282 gates and
# 28 flops), and up to 140 for the setup sizing's buffers and the hold
# step's delay cells, which the trial added 97 of
[[goal]]
figure = "cells_added"
max    = 450

# no start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# The trial's incremental route on the 1.1 database changed the wires of
# 683 nets, 417 that the ECO touched and 266 neighbours. The hold step
# adds up to 140 delay cells, two nets each, with neighbours at the
# trial's ratio of 1.64 nets to a touched net: 683 + 280 x 1.64 = 1,142.
[[goal]]
figure = "nets_rerouted"
max    = 1150
