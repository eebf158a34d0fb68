# ----------------------------------------------------------------------
# 9_groute.tcl: top global route and timing on routed estimates
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/8_cts.odb
source flow/common/platform.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set fast_libs [lmap lib $corner_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  read_liberty $lib
}
read_liberty $views/irf_slice_SS.lib
read_liberty $views/irf_slice_FF.lib
set_dont_use $dont_use_cells
define_scene SS -liberty [concat $corner_libs $views/irf_slice_SS.lib]
define_scene FF -liberty [concat $fast_libs $views/irf_slice_FF.lib]

source $rc_script
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals stay on M2 to M7 and M8 and M9 carry the mesh alone. The clock
# keeps to M5 and above, because its trunks on M4 added 80 ps of latency
# against the estimate of the tree. The north strip was overfull at an
# adjustment of 0.15 (944 gcell edges on M4 and M6 near the S stage),
# and 0.05 left 21 edges over their reduced capacity, though with free
# tracks.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route -verbose
estimate_parasitics -global_routing

global_route -start_incremental

# ----------------------------------------------------------------------
# axi_clk root delay
# ----------------------------------------------------------------------

# The routed clk trunks come out about 75 ps longer at SS than the tree
# stage estimated them, since the slices leave M6 only in the strips,
# and the small axi_clk tree gains a few ps. The chain at the axi_clk
# root is lengthened here to the routed gap, with the same cells.
proc clock_gap {scene} {
  expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival axi_clk $scene]}
}

set block [ord::get_db_block]
set port_box [[$block findBTerm axi_clk] getBBox]
set chain_location [list [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}] \
                         [ord::dbu_to_microns [$port_box yMin]]]
set gap_before [clock_gap SS]
set added 0
foreach {cell stop} {HB4xp67_ASAP7_75t_SL 90.0 BUFx2_ASAP7_75t_SL 6.0} {
  while {[clock_gap SS] > $stop && $added < 20} {
    set buffer [insert_buffer -net axi_clk -buffer_cell $cell -location $chain_location \
                  -buffer_name axi_clk_delay -net_name axi_clk_delay]
    set_dont_touch $buffer
    incr added
    detailed_placement
    estimate_parasitics -global_routing
  }
}
utl::info FLW 902 "axi_clk delay: $added cells added, gap [format %.1f $gap_before] ps before,\
  [format %.1f [clock_gap SS]] ps at SS and [format %.1f [clock_gap FF]] ps at FF after"

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

# Setup misses on the first route (198 ps on the write enables to
# u_slice_7) are repaired, and the touched nets are routed again.
# repair_design is left out, because on routed wires it buffered 9,700
# nets. The setup repair mends hold misses on its own, and a separate
# hold repair is left out too: asked for 2 ps more at 15 ends, it added
# 3,349 delay cells.
unset_dont_use {HB*_ASAP7_75t_R}
repair_timing -setup -skip_pin_swap
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

file delete $reports/9_groute_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/9_groute_congestion.rpt

# Any overflow stops the flow here, before the detailed route.
set overflow 0
if {[file exists $reports/9_groute_congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} \
    [exec cat $reports/9_groute_congestion.rpt]]]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc worst_slack {kind scene} {
  get_property [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0] slack
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/9_groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/9_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_groute_limits.rpt

set summary [open $reports/9_groute_timing.rpt w]
foreach scene {SS FF} {
  puts $summary [format "%-4s setup %7.1f  hold %7.1f  mean clk arrival %6.1f  mean axi_clk arrival %6.1f" \
    $scene [worst_slack max $scene] [worst_slack min $scene] \
    [mean_clock_arrival clk $scene] [mean_clock_arrival axi_clk $scene]]
}
puts $summary [format "total negative slack %.1f" [total_negative_slack -max]]
puts $summary [format "overflowing gcell edges %d" $overflow]
close $summary
puts [exec cat $reports/9_groute_timing.rpt]

write_db  $build/9_groute.odb
write_def $build/9_groute.def

if {$overflow} {
  utl::error FLW 901 "global route overflows on $overflow gcell edges"
}
