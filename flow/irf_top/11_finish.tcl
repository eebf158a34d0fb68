# ----------------------------------------------------------------------
# 11_finish.tcl: top route checks, final database, routed timing
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

# ----------------------------------------------------------------------
# Flat clock check of one corner
# ----------------------------------------------------------------------

# The slices' port registers must sit within 5% of the period (62.5 ps)
# of the mean clk arrival at the top's registers, which the slice views
# cannot show. This session links the top netlist with the slice
# netlist, reads the top's parasitics and the slice's for each copy, and
# compares the late clock arrivals at one corner.
if {[info exists env(FLAT_CORNER)]} {
  set env(CORNER) $env(FLAT_CORNER)
  source flow/common/platform.tcl
  read_verilog $build/final.v
  read_verilog $views/irf_slice.v
  link_design -hier irf_top

  read_spef $build/final.spef
  set slices $env(FLAT_SLICES)
  foreach inst $slices {
    read_spef -path $inst $views/irf_slice.spef
  }
  set ::clock_tree_built 1
  read_sdc $build/1_synth.sdc
  set_propagated_clock [all_clocks]

  # clock pins of the top's own clk registers, clock gates aside
  proc late_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
  }
  proc is_register_clock {pin} {
    expr {![string match ICG* [get_property [get_property $pin instance] ref_name]]}
  }
  set top_clocks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]] &&
        [is_register_clock $pin]} {
      lappend top_clocks $pin
    }
  }
  set top_arrivals [late_arrivals $top_clocks]
  set mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set limit [expr {0.05 * 1250.0}]
  set out [open $reports/11_finish_flat_$corner.rpt w]
  puts $out [format "%-12s %8s %8s %8s %8s %6s %s" slice "pin" "min" "mean" "max" registers "worst, ps from the top's mean"]
  set faults 0
  foreach inst $slices {
    set inputs  [get_pins $inst/* -filter "direction == input && name != clk && name != scan_en"]
    set outputs [get_pins $inst/* -filter "direction == output"]
    set registers [concat \
      [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]]
    set pins {}
    foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
      if {$register eq ""} {
        continue
      }
      foreach pin [get_pins -quiet $register/CLK] {
        if {[is_register_clock $pin]} {
          lappend pins $pin
        }
      }
    }
    set arrivals [late_arrivals $pins]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst [expr {abs($low - $mean) > abs($high - $mean) ? $low - $mean : $high - $mean}]
    set pin [get_property [get_pins $inst/clk] arrival_max_rise]
    puts $out [format "%-12s %8.1f %8.1f %8.1f %8.1f %6d %+.1f" $inst $pin $low $average $high \
      [llength $arrivals] $worst]
    if {abs($worst) > $limit} {
      incr faults
    }
  }
  puts $out [format "top registers: %d, mean late clk arrival %.1f ps, limit +-%.1f ps" \
    [llength $top_arrivals] $mean $limit]
  puts $out "slices outside the limit: $faults"
  close $out
  exit
}

read_db $build/10_droute.odb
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
# Checks
# ----------------------------------------------------------------------

set faults 0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_placement -verbose

# Every row must be full for the deck. The rows lie outside the slices
# and the keep-out, so the cells, taps, decap and fill must cover them.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set areas  {cells 0.0 taps 0.0 decap 0.0 fill 0.0 slices 0.0}
set counts {cells 0 taps 0 decap 0 fill 0 slices 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind slices
  } else {
    switch -glob -- [$master getName] {
      TAPCELL* { set kind taps }
      DECAP*   { set kind decap }
      FILLER*  { set kind fill }
      default  { set kind cells }
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set covered [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas decap] + \
                   [dict get $areas fill]}]
if {abs($covered - $row_area) > 0.01} {
  puts "CHECK fill: instances cover [format %.2f $covered] of [format %.2f $row_area] um2 of rows"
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

set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/final.v

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build/final.spef

proc worst_slack {kind scene args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $kind -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return NaN
  }
  get_property $path slack
}

# Late clock arrival at a slice clk pin, from the launch clock of a path
# that the slice starts.
proc slice_pin_arrival {inst scene} {
  utl::teeStringBegin
  report_checks -from [get_pins $inst/clk] -path_delay max -scenes $scene -format full_clock_expanded
  set text [utl::teeStringEnd]
  regexp -line "(\\S+)\\s+\\^ $inst/clk " $text -> arrival
  return $arrival
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -scenes SS -include_internal_latency -digits 1
report_clock_latency -scenes FF -include_internal_latency -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/11_finish_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/11_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_finish_limits.rpt

# worst slack by path class, setup and hold at both corners
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == irf_slice" *]]
set classes [list \
  "registers to registers"  [list -from [all_registers] -to [all_registers]] \
  "top to slices"           [list -from [all_registers] -to $slice_pins] \
  "slices to top"           [list -from $slice_pins -to [all_registers]] \
  "res_data to slices"      [list -from [get_ports res_data*]] \
  "slices to opd_data"      [list -to [get_ports opd_data*]] \
  "issue group inputs"      [list -from [get_ports grp_* -filter "direction == input"]] \
  "stall output"            [list -to [get_ports grp_stall]] \
  "clk to axi_clk"          [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
  "axi_clk to clk"          [list -from [get_clocks axi_clk] -to [get_clocks clk]] \
  "AXI ports"               [list -through [get_ports s_axi_*]]]
set timing [open $reports/11_finish_timing.rpt w]
puts $timing [format "%-24s %9s %9s %9s %9s" class "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {name selection} $classes {
  set row {}
  foreach scene {SS FF} {
    lappend row [worst_slack max $scene {*}$selection] [worst_slack min $scene {*}$selection]
  }
  puts $timing [format "%-24s %9.1f %9.1f %9.1f %9.1f" $name {*}$row]
}
set row {}
foreach scene {SS FF} {
  lappend row [worst_slack max $scene] [worst_slack min $scene]
}
puts $timing [format "%-24s %9.1f %9.1f %9.1f %9.1f" "all paths" {*}$row]
puts $timing [format "%-24s %9.1f" "total negative slack" [total_negative_slack -max]]
puts $timing ""
puts $timing [format "%-24s %9s %9s" "clock arrival, ps" SS FF]
foreach clock {clk axi_clk} {
  puts $timing [format "%-24s %9.1f %9.1f" "$clock registers, mean" \
    [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}
foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == irf_slice" *] {get_full_name $cell}]] {
  puts $timing [format "%-24s %9.1f %9.1f" "$inst/clk" \
    [slice_pin_arrival $inst SS] [slice_pin_arrival $inst FF]]
}
close $timing

# area, utilization and wire
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/11_finish_area.rpt w]
puts $summary [format "%-12s %9.1f um2 (%.2f x %.2f um)" core $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-12s %9.1f um2" rows $row_area]
foreach kind {slices cells taps decap fill} {
  puts $summary [format "%-12s %9.1f um2 in %d instances" $kind [dict get $areas $kind] [dict get $counts $kind]]
}
puts $summary [format "%-12s %9.1f %%" "row use" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}]]
puts $summary [format "%-12s %9.1f %%" utilization \
  [expr {100 * ([dict get $areas slices] + [dict get $areas cells] + [dict get $areas taps]) / $core_area}]]
puts $summary [format "%-12s %9d" violations $violations]

# logic cells by threshold flavour, taps, decap and fill aside
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  dict incr flavours $flavour
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $summary [format "%-12s %9d cells, %.1f %%" "${flavour}VT" $count [expr {100.0 * $count / $logic}]]
}
close $summary
puts [exec cat $reports/11_finish_area.rpt $reports/11_finish_timing.rpt]

# ----------------------------------------------------------------------
# Flat clock check
# ----------------------------------------------------------------------

# The linked slices are hierarchical there, so their names come along.
set env(FLAT_SLICES) [lsort -dictionary [lmap cell [get_cells -filter "ref_name == irf_slice" *] {get_full_name $cell}]]
foreach flat_corner {SS FF} {
  set env(FLAT_CORNER) $flat_corner
  exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
}
unset env(FLAT_CORNER)
foreach flat_corner {SS FF} {
  set text [exec cat $reports/11_finish_flat_$flat_corner.rpt]
  puts $text
  if {![regexp {slices outside the limit: (\d+)} $text -> outside] || $outside} {
    puts "CHECK flat clocks: slice port registers off the top's mean at $flat_corner"
    incr faults
  }
}

if {$faults} {
  utl::error FLW 1101 "$faults faults in the checks of the routed top"
}
