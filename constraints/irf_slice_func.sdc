# ----------------------------------------------------------------------
# irf_slice_func.sdc: byte slice, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The core clock period in ps: 1250 (800 MHz, the default) or 1111
# (900 MHz). The 900 MHz sign-off configurations and the flow set it as
# CLK_PERIOD_PS. The budgets that follow from a top port are its share
# of the period plus the top's port buffer and wire. The broadcast and
# the way to the error log come from wires and logic, so their split
# between the levels is set for each grade in the specification's
# section on speed grades.
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1250}]
if {$period == 1250} {
  set broadcast_in 480
  set par_err_out  850
} elseif {$period == 1111} {
  set broadcast_in 480
  set par_err_out  780
} else {
  error "CLK_PERIOD_PS is $period: the grades are 1250 and 1111 ps"
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Sign-off holds scan_en low in this mode. The flow reads this file with
# scan_en free, so that placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Results and operands (south edge)
# ----------------------------------------------------------------------

# The top's 560 ps at its pins, plus about 40 ps for its port buffer and
# the short wire in the south strip.
set_input_delay {*}$outside -max [expr {0.448 * $period + 40}] [get_ports res_data*]
set_input_delay {*}$outside -min 0   [get_ports res_data*]

# The top's 500 ps at its pins, plus about 45 ps for its port buffer and
# the short wire in the south strip.
set_output_delay {*}$outside -max [expr {0.400 * $period + 45}] [get_ports opd_data*]
set_output_delay {*}$outside -min 0   [get_ports opd_data*]

# ----------------------------------------------------------------------
# Select and write broadcast (north edge)
# ----------------------------------------------------------------------

# The slice's share of the broadcast from the top's registers. It bounds
# the slice's own side only. The whole path, which reaches the slice pins
# about 870 ps after the top's mean clock, is timed at the top through the
# slice's view and by the flat timing script.
set broadcast [get_ports {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}]
set_input_delay {*}$outside -max $broadcast_in $broadcast
set_input_delay {*}$outside -min 0   $broadcast

# The slice's share of the way to the error log, whose wires and logic
# take the rest. The whole path is timed at the top and flat as well.
set_output_delay {*}$outside -max $par_err_out [get_ports par_err*]
set_output_delay {*}$outside -min 0   [get_ports par_err*]

# ----------------------------------------------------------------------
# Scan (north edge)
# ----------------------------------------------------------------------

# Scan ports are static in this mode. The top gives its own scan pins
# 250 ps, and the broadcast adds about 420 ps on the way to the slice.
set_input_delay  {*}$outside -max 700 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
