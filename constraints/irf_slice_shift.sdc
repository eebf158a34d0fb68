# ----------------------------------------------------------------------
# irf_slice_shift.sdc: byte slice, scan shift mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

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
set_input_delay  {*}$outside -max 600 [get_ports res_data*]
set_input_delay  {*}$outside -min 0   [get_ports res_data*]
set_output_delay {*}$outside -max 545 [get_ports opd_data*]
set_output_delay {*}$outside -min 0   [get_ports opd_data*]

set broadcast [get_ports {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}]
set_input_delay  {*}$outside -max 480 $broadcast
set_input_delay  {*}$outside -min 0   $broadcast
set_output_delay {*}$outside -max 850 [get_ports par_err*]
set_output_delay {*}$outside -min 0   [get_ports par_err*]
