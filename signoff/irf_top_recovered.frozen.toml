# ----------------------------------------------------------------------
# irf_top_recovered.frozen.toml: frozen table of the top in release 1.4
# ----------------------------------------------------------------------

# The top keeps its routed database of release 1.3 and takes the
# recovered slice's views, whose abstract is the 1.1 slice's byte for
# byte. Only the slice ECO stage may add cells, at the top's own
# register ends.

[frozen]
start  = "build/irf_top_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
