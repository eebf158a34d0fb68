# ----------------------------------------------------------------------
# irf_top.grade_900.toml: top level settings of the 900 MHz grade
# ----------------------------------------------------------------------

# Both layouts of the top, released and after the ECO, are signed off
# at this grade.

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
sdc  = ["constraints/irf_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/irf_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# ----------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------

# functional ports in shift mode, as in func: the shares of 1,111 ps
# and 2,222 ps, in ns, since a share here would count from the tester clock
[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4977]

[[timing.port]]
name      = "opd_*"
modes     = ["shift"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name      = "grp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5555]
output_ns = [0.0, 0.6132]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.8888]
output_ns = [0.0, 0.8888]
