# ----------------------------------------------------------------------
# irf_slice.grade_800.toml: the byte slice's modes and budgets at 800 MHz
# ----------------------------------------------------------------------

# The slice as released and with the checks of release 1.3 is signed
# off at this grade with these settings.

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Without CLK_PERIOD_PS the constraints give the 800 MHz grade.
[[mode]]
name = "func"
sdc  = ["constraints/irf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irf_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Derived from the top's budgets: the top's port buffer and wire come off
# its 560 ps and 500 ps, and the broadcast and the log path share the rest.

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
