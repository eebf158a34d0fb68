# ----------------------------------------------------------------------
# irf_slice.grade_900.toml: the byte slice's modes and budgets at 900 MHz
# ----------------------------------------------------------------------

# The slice as released and with the checks of release 1.3 is signed
# off at this grade with these settings.

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The workload runs clk at the grade's period (the bench's period_ns).
[power]
workload = "test=workload +period_ns=1.111"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The same constraints, at the 900 MHz grade's period.
[[mode]]
name = "func"
sdc  = ["constraints/irf_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/irf_slice_shift.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Derived from the top's budgets: the top's port buffer and wire come off
# its 497.7 ps and 444.4 ps (44.8% and 40.0% of 1,111 ps), and the
# broadcast and the log path share the rest as the specification sets.

# results from the top's port buffers
[[timing.port]]
name     = "res_data*"
input_ns = [0.0, 0.5377]

# operands to the top's port buffers
[[timing.port]]
name      = "opd_data*"
output_ns = [0.0, 0.4894]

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
output_ns = [0.0, 0.780]
