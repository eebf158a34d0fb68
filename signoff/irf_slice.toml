# ----------------------------------------------------------------------
# irf_slice.toml: sign-off configuration of the byte slice
# ----------------------------------------------------------------------

include = "signoff/irf_slice.limits.toml"
design  = "designs/irf_slice.json"

[files]
synth = "build/irf_slice/1_synth.v"
def   = "build/irf_slice/final.def"
gds   = "build/irf_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irf_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Derived from the top's budgets: the top's port buffer and wire come off
# its 560 ps and 500 ps, and the broadcast and the log path share the rest.
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

# results from the top's port buffers
[[timing.port]]
name     = "res_data*"
input_ns = [0.0, 0.600]

# operands to the top's port buffers
[[timing.port]]
name      = "opd_data*"
output_ns = [0.0, 0.545]

# select and write broadcast from the north strip
[[timing.port]]
name     = "rd_addr*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "byp_sel*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "chk_en*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "wr_addr*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "wr_en*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "par_inj*"
input_ns = [0.0, 0.480]

# parity flags to the error log
[[timing.port]]
name      = "par_err*"
output_ns = [0.0, 0.850]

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
