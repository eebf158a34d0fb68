# ---------------------------------------------------------------------
# loop_paths.tcl: parts and Vt mix of the top's S-cycle loop
# ---------------------------------------------------------------------

# A reading for the closure work, not a sign-off figure. It is run as
# grade_paths.tcl is, with CLK_PERIOD_PS giving the grade.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "LOOP FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc fail_now {text} {
  puts "LOOP FAIL: $text"
  exit 1
}

set database  [setting LOOP_DB]
set spef      [setting LOOP_SPEF]
set macro_lib [setting LOOP_MACRO_LIB]
set out       [setting LOOP_OUT]
set count     [setting LOOP_PATHS 200]

foreach path [list $database $spef $macro_lib] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}

set env(CORNER) SS
set env(VT_FLAVORS) {R L SL}
set env(LIB_SS) [concat [setting SS_RVT_LIB_FILES] [setting SS_LVT_LIB_FILES] [setting SS_SLVT_LIB_FILES]]
read_db $database
source flow/common/platform.tcl
read_liberty $macro_lib
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/irf_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------
# Loop nets
# ---------------------------------------------------------------------

# The wait bits and the stall copies keep their RTL names, since both
# are kept through synthesis.
set wait_nets  [get_nets -quiet u_scoreboard.waiting*]
set stall_nets [get_nets -quiet u_scoreboard.stall*]
if {[llength $wait_nets] != 20} {
  fail_now "[llength $wait_nets] wait bit nets found, 20 expected"
}
if {[llength $stall_nets] == 0} {
  fail_now "no stall copy nets found"
}
set wait_names  [lmap net $wait_nets {get_full_name $net}]
set stall_names [lmap net $stall_nets {get_full_name $net}]

set period [expr {[get_property [get_clocks clk] period]}]

# late derate and setup uncertainty of both grades' constraints
set derate      1.05
set uncertainty 35.0

# ---------------------------------------------------------------------
# Parts of each path
# ---------------------------------------------------------------------

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  get_full_name $net
}

proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    return $flavour
  }
  return ""
}

set ends [find_timing_paths -path_delay max -through $stall_nets \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail_now "no path passes the stall copies"
}

set part_names {launch select wait_or copy_fanout next_state setup clock uncertainty}
set rows {}
set cells [dict create]
set copies [dict create]

foreach path_end $ends {
  set slack  [ps [$path_end slack]]
  set start  [get_property $path_end startpoint]
  set end    [get_property $path_end endpoint]
  set launch_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
  if {[llength $launch_pin] != 1} {
    fail_now "no clock pin on [get_full_name $start]"
  }
  set launch_latency [get_property $launch_pin arrival_max_rise]

  set points [get_property $path_end points]
  set q_time ""
  set wait_time ""
  set stall_time ""
  set stall_net ""
  set logic_time ""
  set previous_net ""
  foreach point $points {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    set net  [net_of $pin]
    set cell [get_property [$pin instance] ref_name]
    if {$q_time eq ""} {
      set q_time $time
    }
    dict incr cells "[get_full_name [$pin instance]] $cell" 0
    if {$wait_time eq "" && $net in $wait_names} {
      set wait_time $time
    }
    if {$stall_time eq "" && $net in $stall_names} {
      set stall_time $time
      set stall_net $net
    }
    # The fanout of a copy ends at the first cell on the path past the
    # stall net that is not a buffer: the enable logic starts there.
    if {$stall_time ne "" && $logic_time eq "" && $previous_net ne "" \
        && [$pin is_load] && ![string match BUF* $cell]} {
      set logic_time $time
    }
    if {$stall_time ne ""} {
      set previous_net $net
    }
    set end_time $time
  }
  if {$wait_time eq "" || $stall_time eq "" || $logic_time eq ""} {
    fail_now "path to [get_full_name $end] does not show a wait bit, a stall copy and enable logic"
  }

  set capture [ps [$path_end target_clk_delay]]
  set crpr    [ps [$path_end crpr]]
  set setup   [ps [$path_end margin]]
  set parts [dict create \
    launch      [expr {$q_time - $launch_latency}] \
    select      [expr {$wait_time - $q_time}] \
    wait_or     [expr {$stall_time - $wait_time}] \
    copy_fanout [expr {$logic_time - $stall_time}] \
    next_state  [expr {$end_time - $logic_time}] \
    setup       $setup \
    clock       [expr {$launch_latency - $capture - $crpr}] \
    uncertainty $uncertainty]
  # A part missed or counted twice, or another uncertainty, shows here.
  set used [tcl::mathop::+ {*}[dict values $parts]]
  if {abs($used - ($period - $slack)) > 0.5} {
    fail_now "parts of the path to [get_full_name $end] add to [format %.1f $used] ps, not [format %.1f [expr {$period - $slack}]]"
  }
  lappend rows [list [get_full_name $start] [get_full_name $end] $stall_net $slack $parts]
  dict lappend copies $stall_net $slack
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set file [open $out w]
puts $file "S-cycle loop at SS, clk period [format %.0f $period] ps"
puts $file "database $database, parasitics $spef"
puts $file "[llength $rows] worst endpoints through the stall copies"
puts $file ""

# worst path, part by part, as timed and without the 5% late derate
lassign [lindex $rows 0] start end stall_net slack parts
puts $file "worst path: $start -> $end through $stall_net, slack [format %.1f $slack] ps"
puts $file [format "%-12s %8s %12s" part "timed" "no derate"]
set data_total 0.0
foreach name $part_names {
  set value [dict get $parts $name]
  if {$name in {launch select wait_or copy_fanout next_state}} {
    set data_total [expr {$data_total + $value}]
    puts $file [format "%-12s %8.1f %12.1f" $name $value [expr {$value / $derate}]]
  } else {
    puts $file [format "%-12s %8.1f %12s" $name $value -]
  }
}
puts $file [format "%-12s %8.1f" "late derate" [expr {$data_total * ($derate - 1) / $derate}]]
puts $file [format "%-12s %8.1f" "used" [expr {$period - $slack}]]
puts $file ""

# worst of each part over all endpoints taken
puts $file "largest of each part over the endpoints taken, timed"
foreach name $part_names {
  set largest [tcl::mathfunc::max {*}[lmap row $rows {dict get [lindex $row 4] $name}]]
  puts $file [format "%-12s %8.1f" $name $largest]
}
puts $file ""

# endpoints by kind of start and end
puts $file "worst slack by start and end register"
set kinds [dict create]
foreach row $rows {
  lassign $row start end stall_net slack
  regsub {\[[0-9]+\].*$} $start {} start_kind
  regsub {\[[0-9]+\].*$} $end {} end_kind
  regsub {\.g_[a-z_]+\[[0-9]+\]} $end_kind {} end_kind
  set key "$start_kind -> $end_kind"
  if {![dict exists $kinds $key] || $slack < [lindex [dict get $kinds $key] 0]} {
    dict set kinds $key [list $slack [expr {[dict exists $kinds $key] ? [lindex [dict get $kinds $key] 1] + 1 : 1}]]
  } else {
    dict set kinds $key [list [lindex [dict get $kinds $key] 0] [expr {[lindex [dict get $kinds $key] 1] + 1}]]
  }
}
foreach {key figures} [lsort -stride 2 -real -index {1 0} $kinds] {
  puts $file [format "%-64s %5d %8.1f" $key [lindex $figures 1] [lindex $figures 0]]
}
puts $file ""

# each copy, its register loads and its worst slack
puts $file "stall copies: endpoints reached, worst slack among those taken"
foreach net [lsort -dictionary $stall_names] {
  set reached [llength [get_fanout -from [get_nets $net] -endpoints_only -flat]]
  set worst [expr {[dict exists $copies $net] ? [format %.1f [tcl::mathfunc::min {*}[dict get $copies $net]]] : "-"}]
  puts $file [format "%-28s %6d %8s" $net $reached $worst]
}
puts $file ""

# threshold flavour of the cells on the paths taken
set flavours [dict create R 0 L 0 SL 0]
foreach key [dict keys $cells] {
  set flavour [vt_of [lindex $key 1]]
  if {$flavour ne ""} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts $file "cells on the paths taken, by threshold flavour"
foreach flavour {R L SL} {
  puts $file [format "%-4s %6d %6.1f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
puts $file ""

# every path taken, one line each
puts $file [format "%-44s %-44s %-24s %7s  %s" start end copy slack [join $part_names " "]]
foreach row $rows {
  lassign $row start end stall_net slack parts
  puts $file [format "%-44s %-44s %-24s %7.1f  %s" $start $end $stall_net $slack \
    [join [lmap name $part_names {format %.1f [dict get $parts $name]}] " "]]
}
close $file
puts "LOOP DONE: $out"
