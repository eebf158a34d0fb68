# ----------------------------------------------------------------------
# irf_top.grade_800.toml: top level settings of the 800 MHz grade
# ----------------------------------------------------------------------

# Both layouts of the top, released and after the ECO, are signed off
# at this grade.

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Without CLK_PERIOD_PS the constraints give the 800 MHz grade.

[[mode]]
name = "func"
sdc  = ["constraints/irf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irf_top_shift.sdc"]

# ----------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------

# functional ports in shift mode, as in func
[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.560]

[[timing.port]]
name      = "opd_*"
modes     = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "grp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
