# ----------------------------------------------------------------------
# irf_slice.common.toml: the byte slice's settings shared by both grades
# ----------------------------------------------------------------------

# One routed layout of the slice is signed off at 800 MHz (irf_slice)
# and at 900 MHz (irf_slice_900). Each grade's file includes this one
# and adds its limits, its modes and the budgets that follow the period.

design = "designs/irf_slice.json"

[files]
synth = "build/irf_slice/1_synth.v"
def   = "build/irf_slice/final.def"
gds   = "build/irf_slice/final.gds"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

# scan, functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

# scan, shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.500]
output_ns = [0.0, 2.500]
