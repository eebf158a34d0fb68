# ---------------------------------------------------------------------
# floorplan_bad_layers.tcl: slice layer setting one layer too high
# ---------------------------------------------------------------------

# Deliberately wrong input for the floorplan check, which must fail it.
set_routing_layers -signal M2-M7 -clock M2-M7
