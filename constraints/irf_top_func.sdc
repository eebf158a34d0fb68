# ----------------------------------------------------------------------
# irf_top_func.sdc: register file top, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The core clock period in ps: 1250 (800 MHz, the default) or 1111
# (900 MHz). The 900 MHz sign-off configurations and the flow set it as
# CLK_PERIOD_PS. Each port budget is its share of the period, as the
# specification's section on speed grades gives it.
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1250}]
if {$period ni {1250 1111}} {
  error "CLK_PERIOD_PS is $period: the grades are 1250 and 1111 ps"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# axi_clk is clk divided by two outside the block, so its rising edges
# fall on every other clk edge and the crossings are timed as synchronous.
create_clock -name clk     -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports axi_clk]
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

set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The timer skips clear-to-output arcs by default. The synchronizers'
# clears drive grp_stall, opd_valid and the AXI ready and valid outputs.
set ::sta_preset_clear_arcs_enabled 1

# The input delays only give the timer a start point for the bounds below.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# rst_n asserts asynchronously, so its paths to the synchronizer clears and
# on to the blocked outputs are bounded to one clk cycle, and hold is cut.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, bounded to one axi_clk cycle.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ----------------------------------------------------------------------
# Issue group and stall (north edge)
# ----------------------------------------------------------------------

set group [get_ports {grp_valid grp_op_valid* grp_dst* grp_src*}]
set_input_delay {*}$outside -max [expr {0.500 * $period}] $group
set_input_delay {*}$outside -min 0   $group

set_output_delay {*}$outside -max [expr {0.552 * $period}] [get_ports grp_stall]
set_output_delay {*}$outside -min 0   [get_ports grp_stall]

# ----------------------------------------------------------------------
# Results and operands (south edge)
# ----------------------------------------------------------------------

set_input_delay {*}$outside -max [expr {0.448 * $period}] [get_ports res_data*]
set_input_delay {*}$outside -min 0   [get_ports res_data*]

set_output_delay {*}$outside -max [expr {0.400 * $period}] [get_ports {opd_data* opd_valid*}]
set_output_delay {*}$outside -min 0   [get_ports {opd_data* opd_valid*}]

# ----------------------------------------------------------------------
# AXI4-Lite (west edge)
# ----------------------------------------------------------------------

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max [expr {0.400 * 2 * $period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0    $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max [expr {0.400 * 2 * $period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ----------------------------------------------------------------------
# Scan (north edge)
# ----------------------------------------------------------------------

# Scan ports are static in this mode. Chain 38 is captured by axi_clk,
# whose edges are a subset of clk's, so clk serves as its reference too.
set_input_delay  {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
