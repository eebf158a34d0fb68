# ----------------------------------------------------------------------
# irf_slice_recovered.frozen.toml: frozen table of the recovered slice
# ----------------------------------------------------------------------

# The recovered slice is a second layout of the 1.1 slice's netlist from
# that slice's floorplan and grid. What the top relies on is kept: ports,
# pins, pin order and outline. Its logic is not kept, because the chains
# are stitched again for the new placement, so the scan flops' SI nets
# differ from those of the 1.1 slice. The function is proved by the
# equivalence checks, and the chains by the scan shift simulation
# through every chain. The repair buffers, clock tree and hold cells are
# what this layout changes, so no netlist keep can hold.

[frozen]
start  = "build/irf_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
