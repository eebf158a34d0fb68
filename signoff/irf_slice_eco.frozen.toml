# ----------------------------------------------------------------------
# irf_slice_eco.frozen.toml: frozen table of the slice in release 1.3
# ----------------------------------------------------------------------

# Release 1.3 changes a check of the slice's RTL and nothing that is
# built: its ports, netlist, pins, pin order, outline, placement and
# clock tree are those of the routed release 1.1 slice, with no exception.
# The sign-off files name that layout itself, and sign-off refuses a start
# that is the final layout, so the start is the same routed layout with
# its signal wires taken out (scripts/def_unrouted.py, make eco-slice).
# No kept kind reads wires.

[frozen]
start  = "build/irf_slice_eco/frozen_start.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
