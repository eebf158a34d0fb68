# ----------------------------------------------------------------------
# irf_slice_shift.sdc: byte slice, scan shift mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The functional clk period in ps of the grade, as in the func mode: 1250 (800 MHz, the default) or 1111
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
# Tester clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en is high for the whole of this mode, which selects the scan
# inputs of every flop and opens every entry's clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The tester's 2,000 ps at the top's pins, plus about 420 ps across the
# top to the slice's north edge.
set_input_delay  {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# These keep their functional budgets, so that no path is left untimed
# while the tester holds them.
set_input_delay  {*}$outside -max [expr {0.448 * $period + 40}] [get_ports res_data*]
set_input_delay  {*}$outside -min 0   [get_ports res_data*]
set_output_delay {*}$outside -max [expr {0.400 * $period + 45}] [get_ports opd_data*]
set_output_delay {*}$outside -min 0   [get_ports opd_data*]

set broadcast [get_ports {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}]
set_input_delay  {*}$outside -max $broadcast_in $broadcast
set_input_delay  {*}$outside -min 0   $broadcast
set_output_delay {*}$outside -max $par_err_out [get_ports par_err*]
set_output_delay {*}$outside -min 0   [get_ports par_err*]
