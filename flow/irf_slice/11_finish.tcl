# ----------------------------------------------------------------------
# 11_finish.tcl: slice route checks, final database, routed timing
# ----------------------------------------------------------------------

set build build/irf_slice
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/10_droute.odb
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
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set faults 0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_placement -verbose

# Every row must be full for the deck, so the instances cover the core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas  {cells 0.0 taps 0.0 decap 0.0 fill 0.0}
set counts {cells 0 taps 0 decap 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getName] {
    TAPCELL* { dict incr counts taps;    set kind taps }
    DECAP*   { dict incr counts decap;   set kind decap }
    FILLER*  { dict incr counts fill;    set kind fill }
    default  { dict incr counts cells;   set kind cells }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set covered [tcl::mathop::+ {*}[dict values $areas]]
if {abs($covered - $core_area) > 0.01} {
  puts "CHECK fill: instances cover [format %.2f $covered] of [format %.2f $core_area] um2"
  incr faults
}

set wiring [check_wiring]
if {$wiring} {
  puts "CHECK wiring: $wiring faults"
  incr faults
}

detailed_route -check_only -output_drc $reports/11_finish_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/11_finish_drc.rpt]]]
if {$violations} {
  puts "CHECK route: $violations violations in $reports/11_finish_drc.rpt"
  incr faults
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the database is written first.
write_db  $build/11_finish.odb
write_def $build/11_finish.def
file copy -force $build/11_finish.odb $build/final.odb
file copy -force $build/11_finish.def $build/final.def

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/11_finish_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/11_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_finish_limits.rpt
report_checks -from [get_ports res_data*] -path_delay max -scenes SS -fields {capacitance fanout} \
  -digits 1 > $reports/11_finish_bypass.rpt

# worst slack by path class, setup at SS and hold at FF
set north [get_ports {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}]
set classes [list \
  "res_data to registers"    [list -from [get_ports res_data*]] \
  "north ports to registers" [list -from $north] \
  "registers to registers"   [list -from [all_registers] -to [all_registers]] \
  "registers to opd_data"    [list -to [get_ports opd_data*]] \
  "registers to par_err"     [list -to [get_ports par_err*]]]
set timing [open $reports/11_finish_timing.rpt w]
puts $timing [format "%-26s %9s %9s %9s %9s" class "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {name selection} $classes {
  set row {}
  foreach scene {SS FF} {
    lappend row [get_property [lindex [find_timing_paths {*}$selection -path_delay max -scenes $scene] 0] slack]
    lappend row [get_property [lindex [find_timing_paths {*}$selection -path_delay min -scenes $scene] 0] slack]
  }
  puts $timing [format "%-26s %9.1f %9.1f %9.1f %9.1f" $name {*}$row]
}
puts $timing [format "%-26s %9.1f" "total negative slack" [total_negative_slack -max]]
foreach scene {SS FF} {
  puts $timing [format "%-26s %9.1f" "mean clock arrival $scene" [mean_clock_arrival clk $scene]]
}
close $timing

# area, utilization and wire
set summary [open $reports/11_finish_area.rpt w]
puts $summary [format "%-12s %8.1f um2 (%.2f x %.2f um)" core $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach kind {cells taps decap fill} {
  puts $summary [format "%-12s %8.1f um2 in %d instances" $kind [dict get $areas $kind] [dict get $counts $kind]]
}
puts $summary [format "%-12s %8.1f %%" utilization \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]]
puts $summary [format "%-12s %8d" violations $violations]
close $summary
puts [exec cat $reports/11_finish_area.rpt $reports/11_finish_timing.rpt]

if {$faults} {
  utl::error FLW 1101 "$faults faults in the checks of the routed slice"
}
