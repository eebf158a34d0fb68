# ----------------------------------------------------------------------
# irf_top_axi.goals.toml: own targets of the AXI ready ECO
# ----------------------------------------------------------------------

# no start cell moves
[[goal]]
figure = "cells_moved"
max    = 0
