# ----------------------------------------------------------------------
# 9_groute.tcl: slice global route and timing on routed estimates
# ----------------------------------------------------------------------

set build build/irf_slice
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
set_dont_use $dont_use_cells
define_scene SS -liberty $corner_libs
define_scene FF -liberty $fast_libs

source $rc_script
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals use M2 to M6 and the clock M4 to M6. M6 also carries the
# supply pins, so nothing goes above it. An adjustment of 0.25 left about
# 80 gcell edges over on M3 and M5, which the detailed route cleared
# anyway, and 0.15 routes without overflow.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.15
file delete $reports/9_groute_congestion.rpt
global_route -congestion_report_file $reports/9_groute_congestion.rpt -verbose

# The route is judged here: any overflow stops the flow before the
# detailed route.
set overflow 0
if {[file exists $reports/9_groute_congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} \
    [exec cat $reports/9_groute_congestion.rpt]]]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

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
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes $scene] 0] slack]
  puts $summary [format "%-4s setup %7.1f  hold %7.1f" $scene $setup $hold]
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
