# ----------------------------------------------------------------------
# 12_eco.tcl: hold fixes at FF on the routed top
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

# Delay cells, the hold margin at FF and the least setup slack at SS that
# an end must keep. Each end is judged by the lower of two slacks, the
# top's own with the slice views and the flat one with the slice netlists,
# since the two take their port reference from different registers. The
# margin covers the flow's extraction, which read up to 9.8 ps more hold
# than sign-off's on the top's ends under 30 ps of the first 900 MHz
# layout, plus 2.1 ps, the largest rise of that gap seen from one layout
# to the next (7.7 to 9.8 ps).
set hold_cell      HB1xp67_ASAP7_75t_R
set hold_cell_miss HB2xp67_ASAP7_75t_R
set hold_margin    12.0
set setup_reserve  60.0

# The timer gives an untimed slack as nan, -nan or inf, which expr and
# format refuse. Such a slack is carried as NaN and printed as untimed.
proc slack_value {value} {
  if {![string is double -strict $value] || [string match -nocase "*nan*" $value] ||
      [string match -nocase "*inf*" $value]} {
    return NaN
  }
  return $value
}

proc ps_text {value} {
  set value [slack_value $value]
  expr {$value eq "NaN" ? "untimed" : [format %.1f $value]}
}
set before_spef    $build/12_eco_before.spef
set before_report  $reports/12_eco_before.rpt

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# both corners as in 8_cts and 11_finish
proc load_corners {} {
  global corner_libs views dont_use_cells rc_script build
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
}

proc worst_slack {kind scene args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $kind -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return NaN
  }
  get_property $path slack
}

proc four_slacks {} {
  set row {}
  foreach scene {SS FF} {
    lappend row [worst_slack max $scene] [worst_slack min $scene]
  }
  return $row
}

# ----------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the routed database is timed in a session of its own, which leaves its
# parasitics and worst slacks for this one.
if {[info exists env(ECO_BEFORE)]} {
  read_db $build/11_finish.odb
  source flow/common/platform.tcl
  load_corners
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  write_spef $before_spef
  set out [open $before_report w]
  puts $out "slacks [four_slacks]"
  puts $out "tns [total_negative_slack -max]"
  close $out
  exit
}

set env(ECO_BEFORE) 1
exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
unset env(ECO_BEFORE)

# Flat hold ends of the top's registers at FF, both modes, with the top
# extracted from a database and the slices from their routed views
proc flat_hold_ends {database folder limit} {
  global env build
  set env(FLAT_TOP_DB)     $database
  set env(FLAT_DIR)        $build/$folder
  set env(FLAT_CORNERS)    FF
  set env(FLAT_MODES)      {func shift}
  set env(FLAT_HOLD_LIMIT) $limit
  set log $build/logs/12_eco_$folder.log
  set passed [expr {![catch {exec [info nameofexecutable] -no_init -no_splash -exit scripts/flat_timing.tcl \
                               > $log 2>@1}]}]
  foreach name {FLAT_TOP_DB FLAT_DIR FLAT_CORNERS FLAT_MODES FLAT_HOLD_LIMIT} {
    unset env($name)
  }
  set ends {}
  foreach mode {func shift} {
    set file $build/$folder/${mode}_FF.ends
    if {![file readable $file]} {
      utl::error FLW 1207 "flat timing of $database wrote no hold ends for $mode at FF, see $log"
    }
    foreach line [split [string trim [exec cat $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[scan $line "%s %f" name slack] != 2} {
        utl::error FLW 1208 "unparsed line in $file: $line"
      }
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  list $passed $ends
}

lassign [flat_hold_ends $build/11_finish.odb eco_flat_before $hold_margin] flat_passed_before flat_before
set before [exec cat $before_report]
if {![regexp -line {^slacks (.*)$} $before -> slacks_before] || [llength $slacks_before] != 4} {
  utl::error FLW 1201 "no timing of the routed top in $before_report"
}

read_db $build/11_finish.odb
source flow/common/platform.tcl
load_corners
read_spef $before_spef
file delete $before_spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0

# ----------------------------------------------------------------------
# Failing hold ends at FF
# ----------------------------------------------------------------------

# Only register data inputs (D, or SI of a scan link) whose paths have
# room at SS take a delay cell.
set candidates {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  dict set candidates [get_full_name [get_property $path endpoint]] 1
}
dict for {name slack} $flat_before {
  dict set candidates $name 1
}

set ends {}
foreach name [lsort -dictionary [dict keys $candidates]] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    utl::error FLW 1209 "flat hold end $name is not in the top's database"
  }
  set own   [slack_value [worst_slack min FF -to $pin]]
  set flat  NaN
  if {[dict exists $flat_before $name]} {
    set flat [dict get $flat_before $name]
  }
  set known [lmap value [list $own $flat] {expr {$value eq "NaN" ? [continue] : $value}}]
  if {![llength $known]} {
    utl::error FLW 1210 "hold end $name has no hold slack at FF"
  }
  set hold [tcl::mathfunc::min {*}$known]
  if {$hold >= $hold_margin} {
    continue
  }
  set setup [slack_value [worst_slack max SS -to $pin]]
  set is_data [expr {[llength [get_pins -quiet $name]] && [get_property $pin lib_pin_name] in {D SI}}]
  if {!$is_data || ![string is double -strict $setup] || $setup eq "NaN"} {
    if {$hold < 0} {
      utl::error FLW 1202 "hold end $name is no register data input with timed setup"
    }
    continue
  }
  if {$setup < $setup_reserve} {
    utl::error FLW 1203 "hold end $name has [format %.1f $setup] ps of setup at SS, under\
      $setup_reserve ps"
  }
  dict set ends $name [list $pin $hold $setup $own $flat]
  utl::info FLW 1206 "hold end $name: [ps_text $own] ps at FF, [ps_text $flat] ps flat,\
    setup [ps_text $setup] ps at SS"
}
if {![dict size $ends]} {
  utl::warn FLW 1204 "no hold end under the margin at FF"
}

# ----------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------

# Decap and filler make way; they come back once the new cells are legal.
remove_fillers
global_route -start_incremental

set added {}
set touched {}
dict for {name info} $ends {
  set cell [expr {[lindex $info 1] < 0 ? $hold_cell_miss : $hold_cell}]
  set buffer [insert_buffer -load_pins [lindex $info 0] -buffer_cell $cell \
                -buffer_name eco_hold -net_name eco_hold]
  lappend added $buffer
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}

# Only the new cells move.
set new_names [lmap inst $added {$inst getName}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unusual order: decap carries M1 shapes, so the rows are filled again
# before the route, as in 10_droute.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

proc route_violations {report} {
  llength [regexp -all -inline -line {^violation type} [exec cat $report]]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/12_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set faults 0
check_placement -verbose

# rows full, as 11_finish checks
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {abs($covered - $row_area) > 0.01} {
  puts "CHECK fill: instances cover [format %.2f $covered] of [format %.2f $row_area] um2 of rows"
  incr faults
}

set wiring [check_wiring]
if {$wiring} {
  puts "CHECK wiring: $wiring faults"
  incr faults
}

detailed_route -check_only -output_drc $reports/12_eco_check_drc.rpt
set violations [route_violations $reports/12_eco_check_drc.rpt]
if {$violations} {
  puts "CHECK route: $violations violations in $reports/12_eco_check_drc.rpt"
  incr faults
}

# Extraction drops the router's patches, so the database is written first.
write_db  $build/12_eco.odb
write_def $build/12_eco.def

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
set slacks_after [four_slacks]

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/12_eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/12_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_limits.rpt

# The flat analysis of the mended top must pass at FF. It lists ends up to
# 50 ps, so that each repaired end shows its flat slack after the ECO.
set flat_limit 50.0
lassign [flat_hold_ends $build/12_eco.odb eco_flat_after $flat_limit] flat_passed_after flat_after
if {!$flat_passed_after} {
  puts "CHECK flat timing: the flat analysis at FF of 12_eco.odb fails, see $build/eco_flat_after/summary.rpt"
  incr faults
}

proc flat_figure {ends name limit} {
  if {[dict exists $ends $name]} {
    return [format %.1f [dict get $ends $name]]
  }
  return ">$limit"
}

set timing [open $reports/12_eco_timing.rpt w]
puts $timing [format "%-24s %9s %9s %9s %9s" "all paths" "setup SS" "hold SS" "setup FF" "hold FF"]
puts $timing [format "%-24s %9.1f %9.1f %9.1f %9.1f" "before, 11_finish" {*}$slacks_before]
puts $timing [format "%-24s %9.1f %9.1f %9.1f %9.1f" "after, 12_eco" {*}$slacks_after]
puts $timing [format "%-24s %9.1f" "total negative slack" [total_negative_slack -max]]
puts $timing ""
puts $timing [format "%-52s %-14s %17s %17s %17s" "" "" "own hold FF" "flat hold FF" "setup SS"]
puts $timing [format "%-52s %-14s %8s %8s %8s %8s %8s %8s" "hold end" "delay cell" before after before after \
  before after]
foreach name [dict keys $ends] cell $added {
  lassign [dict get $ends $name] pin hold setup own flat
  puts $timing [format "%-52s %-14s %8s %8s %8s %8s %8s %8s" $name \
    [regsub {_ASAP7_75t_.*$} [[$cell getMaster] getName] ""] [ps_text $own] \
    [ps_text [worst_slack min FF -to $pin]] \
    [expr {$flat eq "NaN" ? ">[format %.1f $hold_margin]" : [format %.1f $flat]}] \
    [flat_figure $flat_after $name $flat_limit] [ps_text $setup] [ps_text [worst_slack max SS -to $pin]]]
}
set flat_worst {}
foreach ends [list $flat_before $flat_after] {
  set values [dict values $ends]
  lappend flat_worst [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}
puts $timing ""
puts $timing [format "%-24s %9s %9s" "flat hold FF, top ends" before after]
puts $timing [format "%-24s %9s %9s" "worst slack" {*}$flat_worst]
puts $timing [format "%-24s %9s %9s" "flat analysis" \
  [expr {$flat_passed_before ? "pass" : "FAIL"}] [expr {$flat_passed_after ? "pass" : "FAIL"}]]
puts $timing ""
puts $timing [format "%-24s %9d" "delay cells added" [llength $added]]
puts $timing [format "%-24s %9d" "nets rerouted" [llength $touched]]
puts $timing [format "%-24s %9d" "router violations" $violations]
close $timing
puts [exec cat $reports/12_eco_timing.rpt]

lassign $slacks_after setup_ss hold_ss setup_ff hold_ff
foreach {label value} [list "setup at SS" $setup_ss "hold at FF" $hold_ff] {
  if {![string is double -strict $value] || $value eq "NaN" || $value < 0} {
    puts "CHECK timing: $label [format %s $value] ps"
    incr faults
  }
}

if {$faults} {
  utl::error FLW 1205 "$faults faults in the checks of the top's ECO"
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

file copy -force $build/12_eco.odb $build/final.odb
file copy -force $build/12_eco.def $build/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/final.v
write_spef $build/final.spef
