# ----------------------------------------------------------------------
# irf_slice.common.toml: the byte slice's settings shared by all runs
# ----------------------------------------------------------------------

# One routed layout of the slice is signed off at 800 MHz and at 900 MHz,
# as released (irf_slice, irf_slice_900) and with the checks of release
# 1.3 (irf_slice_eco, irf_slice_eco_900). Each configuration names its
# design and files, and includes this file, its grade's limits and its
# grade's file of modes and budgets.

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
