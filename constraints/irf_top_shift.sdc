# ----------------------------------------------------------------------
# irf_top_shift.sdc: register file top, scan shift mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The functional clk period in ps of the grade, as in the func mode: the
# functional ports keep their budgets of that grade in this mode.
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1250}]
if {$period ni {1250 1111}} {
  error "CLK_PERIOD_PS is $period: the grades are 1250 and 1111 ps"
}

# ----------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------

# The clock controller bypasses the divider in shift, so clk and axi_clk
# carry the same 100 MHz tester clock with aligned edges.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk axi_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# scan_en is high for the whole of this mode, which selects the scan
# inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, and the
# synchronizer flops are outside the chains.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 4 [all_outputs]

set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# 2,000 ps on either side of the tester's edge at the pins.
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# These keep their functional budgets, so that no path is left untimed
# while the tester holds them.
set group [get_ports {grp_valid grp_op_valid* grp_dst* grp_src*}]
set_input_delay  {*}$outside -max [expr {0.500 * $period}] $group
set_input_delay  {*}$outside -min 0   $group
set_output_delay {*}$outside -max [expr {0.552 * $period}] [get_ports grp_stall]
set_output_delay {*}$outside -min 0   [get_ports grp_stall]

set_input_delay  {*}$outside -max [expr {0.448 * $period}] [get_ports res_data*]
set_input_delay  {*}$outside -min 0   [get_ports res_data*]
set_output_delay {*}$outside -max [expr {0.400 * $period}] [get_ports {opd_data* opd_valid*}]
set_output_delay {*}$outside -min 0   [get_ports {opd_data* opd_valid*}]

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay  {*}$axi_outside -max [expr {0.400 * 2 * $period}] $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max [expr {0.400 * 2 * $period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs
