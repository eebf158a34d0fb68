# ----------------------------------------------------------------------
# 7_dplace.tcl: repair, detailed placement and placed timing
# ----------------------------------------------------------------------

set build build/irf_slice
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/6_stitch.odb
source flow/common/platform.tcl
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/7_dplace_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_dplace_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_dplace_limits.rpt

# The same-cycle bypass from res_data to the operand registers is the
# slice's critical path by design.
report_checks -from [get_ports res_data*] -path_delay max -fields {capacitance fanout} \
  -digits 1 > $reports/7_dplace_bypass.rpt

# worst slack by path class
set north [get_ports {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}]
set classes [list \
  "res_data to registers"    [list -from [get_ports res_data*]] \
  "north ports to registers" [list -from $north] \
  "registers to registers"   [list -from [all_registers] -to [all_registers]] \
  "registers to opd_data"    [list -to [get_ports opd_data*]] \
  "registers to par_err"     [list -to [get_ports par_err*]]]
set timing [open $reports/7_dplace_timing.rpt w]
puts $timing [format "%-26s %9s %9s" class setup hold]
foreach {name selection} $classes {
  set setup [get_property [lindex [find_timing_paths {*}$selection -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths {*}$selection -path_delay min] 0] slack]
  puts $timing [format "%-26s %9.1f %9.1f" $name $setup $hold]
}
puts $timing [format "%-26s %9.1f" "total negative slack" [total_negative_slack -max]]
close $timing

# area, utilization and threshold mix
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match {*_SL} [$master getName]]} {
    incr slvt
  }
}
set summary [open $reports/7_dplace_area.rpt w]
puts $summary [format "%-12s %8.1f um2 (%.2f x %.2f um)" core $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-12s %8.1f um2 in %d cells" cells $cell_area $cells]
puts $summary [format "%-12s %8.1f um2" taps $tap_area]
puts $summary [format "%-12s %8.1f %%" utilization [expr {100 * ($cell_area + $tap_area) / $core_area}]]
puts $summary [format "%-12s %8d cells, %.1f %%" slvt $slvt [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports/7_dplace_area.rpt $reports/7_dplace_timing.rpt]

write_db  $build/7_dplace.odb
write_def $build/7_dplace.def
