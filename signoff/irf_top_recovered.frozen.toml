# ----------------------------------------------------------------------
# irf_top_recovered.frozen.toml: frozen table of the top in release 1.4
# ----------------------------------------------------------------------

# The top keeps its routed database of release 1.3 and takes the
# recovered slice's views, whose abstract is the 1.1 slice's byte for
# byte. Only the slice ECO stage may add cells, at the top's own
# register ends. Where it finds none to mend, the final top is the 1.3
# layout itself, which sign-off refuses as a start, so the start is that
# layout with its signal wires taken out (scripts/def_unrouted.py, make
# gds-top-recovered). No kept kind reads wires.

[frozen]
start  = "build/irf_top_recovered/frozen_start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
