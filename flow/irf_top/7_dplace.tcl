# ----------------------------------------------------------------------
# 7_dplace.tcl: repair, detailed placement and placed timing at SS
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/6_stitch.odb
source flow/common/platform.tcl
read_liberty $views/irf_slice_$corner.lib
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair keeps the netlist's logic and pin order, so that the
# equivalence proof stays quick. It cost no slack on the S-cycle loop.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports/7_dplace_timing.txt
report_tns                                       > $timing
report_wns                                      >> $timing
report_worst_slack -max                         >> $timing
report_worst_slack -min                         >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing

# The S-cycle loop: from the ready registers through the wait OR and the
# stall copies to the enables of the issue register and the tables.
set loop $reports/7_dplace_stall_loop.txt
report_checks -path_delay max -through [get_nets -hierarchical *stall*] \
  -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $loop

# ----------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------

# Rows above the slices form the north strip, rows below them the south
# strip, and the rest lie in the channels and margins. Taps count in the
# area but not among the cells.
set block [ord::get_db_block]
set slice_low  ""
set slice_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$slice_low eq "" || [$box yMin] < $slice_low} {
      set slice_low [$box yMin]
    }
    if {$slice_high eq "" || [$box yMax] > $slice_high} {
      set slice_high [$box yMax]
    }
  }
}
proc region_of {y} {
  global slice_low slice_high
  if {$y >= $slice_high} {
    return north
  } elseif {$y < $slice_low} {
    return south
  }
  return channels
}

set regions {north south channels}
foreach name {row_area cell_area cells taps} {
  set $name [dict create north 0 south 0 channels 0]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_area [region_of [$box yMin]] [expr {[$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set region [region_of [[$inst getBBox] yMin]]
  dict incr cell_area $region [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr taps $region
  } else {
    dict incr cells $region
  }
}

set dbu2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set out [open $reports/7_dplace_utilization.txt w]
puts $out [format "%-10s %8s %8s %11s %11s %7s" region cells taps "cell um2" "row um2" util]
foreach region $regions {
  set rows [expr {[dict get $row_area $region] / $dbu2}]
  set area [expr {[dict get $cell_area $region] / $dbu2}]
  puts $out [format "%-10s %8d %8d %11.1f %11.1f %6.1f%%" $region [dict get $cells $region] \
    [dict get $taps $region] $area $rows [expr {100.0 * $area / max($rows, 1.0)}]]
}
close $out

report_design_area
write_db  $build/7_dplace.odb
write_def $build/7_dplace.def
