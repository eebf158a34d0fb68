# ---------------------------------------------------------------------
# flat_timing.tcl: both levels timed flat, slice port clock arrivals
# ---------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc fail_now {text} {
  puts "FLAT FAIL: $text"
  exit 1
}

# signed distance of the farthest arrival from a mean
proc offset {figures mean} {
  set low  [expr {[dict get $figures min] - $mean}]
  set high [expr {[dict get $figures max] - $mean}]
  expr {abs($low) > abs($high) ? $low : $high}
}

set out_dir      [setting FLAT_DIR]
set top_netlist  [setting FLAT_TOP_NETLIST $out_dir/irf_top.v]
set top_spef     [setting FLAT_TOP_SPEF $out_dir/irf_top.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST build/irf_slice/views/irf_slice.v]
set slice_spef   [setting FLAT_SLICE_SPEF build/irf_slice/views/irf_slice.spef]
set sdc_files    [dict create \
  func  [setting FLAT_SDC_FUNC constraints/irf_top_func.sdc] \
  shift [setting FLAT_SDC_SHIFT constraints/irf_top_shift.sdc]]
set session      [setting FLAT_SESSION driver]
set modes        [setting FLAT_MODES {func shift}]
set corners      [setting FLAT_CORNERS {SS FF}]
set threads      [setting NUM_THREADS 4]

# The constraints read the grade from CLK_PERIOD_PS and take 1250 ps
# without it.
set grade [expr {[info exists env(CLK_PERIOD_PS)] ? "CLK_PERIOD_PS=$env(CLK_PERIOD_PS)" : "CLK_PERIOD_PS unset"}]

# ---------------------------------------------------------------------
# Top netlist and parasitics from a database
# ---------------------------------------------------------------------

# A routed database is extracted with the kit's rules. One that is only
# globally routed gets estimates from its routes, which the report names.
if {$session eq "prepare"} {
  set database [setting FLAT_TOP_DB]
  set env(CORNER) SS
  set env(VT_FLAVORS) {R L SL}
  set env(LIB_SS) [concat [setting SS_RVT_LIB_FILES] [setting SS_LVT_LIB_FILES] [setting SS_SLVT_LIB_FILES]]
  set_thread_count $threads
  read_db $database
  source flow/common/platform.tcl

  set block [ord::get_db_block]
  set physical {}
  set routed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
      dict set physical $master 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  write_verilog -remove_cells [dict keys $physical] $top_netlist

  if {$routed} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    write_spef $top_spef
    set origin "extracted from $database"
  } else {
    set_extraction_rules_file $rcx_rules
    estimate_parasitics -global_routing -spef_file $top_spef
    set origin "ESTIMATED from the global routes of $database"
  }
  set note [open $out_dir/irf_top.origin w]
  puts $note $origin
  close $note
  exit 0
}

# ---------------------------------------------------------------------
# Driver: one session a mode and corner
# ---------------------------------------------------------------------

# The top session writes the top's netlist and SPEF alone, so that the
# runs of both grades can share them.
if {$session in {driver top}} {
  file mkdir $out_dir
  foreach name [glob -nocomplain $out_dir/*.result $out_dir/*.rpt $out_dir/*.ends $out_dir/*.log $out_dir/irf_top.origin] {
    file delete $name
  }

  set tool [info nameofexecutable]
  if {$session eq "top" || ![info exists env(FLAT_TOP_NETLIST)] || ![info exists env(FLAT_TOP_SPEF)]} {
    set database [setting FLAT_TOP_DB]
    if {![file readable $database]} {
      fail_now "cannot read the top database $database"
    }
    set env(FLAT_SESSION) prepare
    if {[catch {exec $tool -no_init -no_splash -exit [info script] > $out_dir/prepare.log 2>@1}]} {
      fail_now "the top's netlist and parasitics were not written from $database (see $out_dir/prepare.log)"
    }
    set note [open $out_dir/irf_top.origin]
    set origin [string trim [read $note]]
    close $note

    # Layout faults are sign-off's to judge, but the figures rest on them.
    set faults [regexp -all -line {RCX-05\d\d\]} [exec cat $out_dir/prepare.log]]
    if {$faults} {
      append origin ", which warned on $faults nets (shorts or opens, see $out_dir/prepare.log)"
      set note [open $out_dir/irf_top.origin w]
      puts $note $origin
      close $note
    }
    if {$session eq "top"} {
      puts "top netlist $top_netlist and parasitics $top_spef, $origin"
      exit 0
    }
  } elseif {[file readable [file rootname $top_spef].origin]} {
    set note [open [file rootname $top_spef].origin]
    set origin "[string trim [read $note]], read from $top_spef"
    close $note
  } else {
    set origin "read from $top_spef"
  }

  set missing {}
  foreach path [list $top_netlist $top_spef $slice_netlist $slice_spef {*}[dict values $sdc_files]] {
    if {![file readable $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    fail_now "cannot read [join $missing {, }]"
  }

  # The port window of shift is that of the func clk, so func goes first
  # and hands its period on.
  set modes [concat [lsearch -all -inline -exact $modes func] [lsearch -all -inline -exact -not $modes func]]
  unset -nocomplain env(FLAT_FUNC_PERIOD)

  set failures {}
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      set env(FLAT_SESSION) $mode:$corner
      set log $out_dir/${mode}_$corner.log
      puts "flat timing: $mode at $corner"
      set result $out_dir/${mode}_$corner.result
      if {[catch {exec $tool -no_init -no_splash -exit [info script] > $log 2>@1}] || ![file exists $result]} {
        lappend failures "$mode $corner: the session stopped, see $log"
        foreach line [split [exec cat $log] "\n"] {
          if {[string match "FLAT FAIL:*" $line] || [string match "Error:*" $line]} {
            lappend failures "  $line"
          }
        }
        continue
      }
      set file [open $result]
      dict set results $mode $corner [read $file]
      close $file
      if {$mode eq "func"} {
        set env(FLAT_FUNC_PERIOD) [dict get $results $mode $corner period]
      }
      foreach failure [dict get $results $mode $corner failures] {
        lappend failures "$mode $corner: $failure"
      }
    }
  }

  # -------------------------------------------------------------------
  # Summary
  # -------------------------------------------------------------------

  set summary [open $out_dir/summary.rpt w]
  set lines {}
  lappend lines "grade: $grade"
  if {[dict exists $results func]} {
    set first [lindex [dict values [dict get $results func]] 0]
    lappend lines [format "func clk period as timed %.1f ps, slice port window +-%.2f ps (5%%) about the top clk mean" \
      [dict get $first period] [dict get $first window]]
  } else {
    lappend lines "func clk period not timed, so no slice port window"
  }
  lappend lines "top parasitics: $origin"
  lappend lines "slice parasitics: $slice_spef, one copy for each slice instance"
  lappend lines ""
  lappend lines [format "%-6s %-4s %9s %10s %9s %10s" mode corner "setup" "setup TNS" "hold" "hold TNS"]
  dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
      lappend lines [format "%-6s %-4s %9.1f %10.1f %9.1f %10.1f" $mode $corner \
        [dict get $result setup] [dict get $result setup_tns] [dict get $result hold] [dict get $result hold_tns]]
    }
  }
  lappend lines ""
  lappend lines "clk arrival, ps, midway between early and late. Offset is that of the farthest register"
  lappend lines "from the top clk mean."
  lappend lines [format "%-6s %-4s %-20s %6s %8s %8s %8s %9s %8s" mode corner group registers \
    min mean max "offset" outside]
  dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
      set mean [dict get $result top mean]
      lappend lines [format "%-6s %-4s %-20s %6d %8.1f %8.1f %8.1f %9s %8s" $mode $corner "top clk registers" \
        [dict get $result top count] [dict get $result top min] $mean [dict get $result top max] "" ""]
      set axi [dict get $result axi]
      lappend lines [format "%-6s %-4s %-20s %6d %8.1f %8.1f %8.1f %+9.1f %8s" $mode $corner "top axi_clk regs" \
        [dict get $axi count] [dict get $axi min] [dict get $axi mean] [dict get $axi max] [offset $axi $mean] ""]
      set ports [dict get $result ports]
      set offset [offset $ports $mean]
      set outside [tcl::mathop::+ {*}[lmap {inst figures} [dict get $result slices] {dict get $figures outside}]]
      lappend lines [format "%-6s %-4s %-20s %6d %8.1f %8.1f %8.1f %+9.1f %8d" $mode $corner "all slice ports" \
        [dict get $ports count] [dict get $ports min] [dict get $ports mean] [dict get $ports max] $offset $outside]
      dict for {inst figures} [dict get $result slices] {
        set offset [offset $figures $mean]
        lappend lines [format "%-6s %-4s %-20s %6d %8.1f %8.1f %8.1f %+9.1f %8d" $mode $corner \
          "$inst ports" [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
          [dict get $figures max] $offset [dict get $figures outside]]
      }
      lappend lines [format "%-6s %-4s %-20s %33.1f" $mode $corner "skew, both levels" [dict get $result skew]]
    }
  }
  lappend lines ""
  lappend lines "end-to-end rows, worst slack in ps and its endpoint"
  lappend lines [format "%-6s %-6s %-10s %-6s %9s  %s" mode corner row check slack endpoint]
  dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
      dict for {row checks} [dict get $result rows] {
        dict for {check worst} $checks {
          lassign $worst slack start end
          set slack [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]
          lappend lines [format "%-6s %-6s %-10s %-6s %9s  %s" $mode $corner $row $check $slack $end]
        }
      }
    }
  }
  lappend lines ""
  if {[llength $failures]} {
    lappend lines "FLAT TIMING FAIL"
    lappend lines {*}$failures
  } else {
    lappend lines "FLAT TIMING PASS"
  }
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ---------------------------------------------------------------------
# Session of one mode and corner
# ---------------------------------------------------------------------

lassign [split $session :] mode corner
if {$mode ni $modes || $corner ni $corners} {
  fail_now "unknown session $session"
}
set failures {}
set report [open $out_dir/${mode}_$corner.rpt w]
set_thread_count $threads

foreach vt {RVT LVT SLVT} {
  foreach lib [setting ${corner}_${vt}_LIB_FILES] {
    read_liberty $lib
  }
}

# The slice's Liberty view is never read, so each slice instance links to
# its netlist and a missing one stops the link.
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design -no_black_boxes irf_top]} {
  fail_now "irf_top does not link from $top_netlist and $slice_netlist"
}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == irf_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  fail_now "no instance of irf_slice in $top_netlist"
}
foreach inst $slices {
  if {![llength [get_cells -quiet $inst/*]]} {
    fail_now "$inst holds no cells"
  }
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

read_spef $top_spef
set spef_paths [setting FLAT_SLICE_PATHS $slices]
foreach inst $spef_paths {
  utl::teeStringBegin
  set spef_error [catch {read_spef -path $inst $slice_spef} message]
  set text [utl::teeStringEnd]
  if {$spef_error} {
    regexp -line {\[ERROR [^]]*\] (.*)$} $text -> message
    fail_now "slice parasitics for $inst: $message"
  }
}
foreach inst $slices {
  if {$inst ni $spef_paths} {
    fail_now "no slice parasitics read for $inst"
  }
}

# Drivers without parasitics are accepted only where their net has no
# load (unused AXI data inputs and the full adders' CON outputs).
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail_now "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} {
    incr unannotated
    if {$unannotated <= 10} {
      lappend failures "no parasitics on $name, which has $loads loads"
    }
  }
}
if {$unannotated > 10} {
  lappend failures "[expr {$unannotated - 10}] further loaded drivers without parasitics"
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# Sign-off holds scan_en low in func through SIGNOFF_MODE. Any warning
# while the SDC is read means that a name matched nothing in the flat
# netlist, which fails.
set env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_error [catch {read_sdc [dict get $sdc_files $mode]} message]
set text [utl::teeStringEnd]
if {$sdc_error} {
  fail_now "[dict get $sdc_files $mode]: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "SDC: $line"
  }
}
set_propagated_clock [all_clocks]

# The port window is 5% of the func clk period as the timer has it. A
# shift session takes that period from the func session of its run, and
# without one it still lists its hold ends, but fails.
set clk [get_clocks clk]
set period [get_property $clk period]
if {$mode eq "func"} {
  set func_period $period
} elseif {[info exists env(FLAT_FUNC_PERIOD)]} {
  set func_period $env(FLAT_FUNC_PERIOD)
} else {
  set func_period ""
  lappend failures "no port window: $mode takes it from the func clk period, and func gave none"
}
set window [expr {$func_period eq "" ? "" : 0.05 * $func_period}]

puts $report "flat timing of irf_top, $mode mode, $corner"
puts $report "grade:  $grade"
puts $report "top:    $top_netlist, $top_spef"
puts $report "slices: $slice_netlist, $slice_spef on [join $slices {, }]"
puts $report "SDC:    [dict get $sdc_files $mode]"
if {$window eq ""} {
  puts $report [format "clk period %.1f ps, no port window" $period]
} else {
  puts $report [format "clk period %.1f ps, port window +-%.2f ps (5%% of the func clk period %.1f ps)" \
    $period $window $func_period]
}
puts $report ""

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

set setup     [worst_slack -max]
set hold      [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
foreach {name value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    lappend failures "no $name slack: no path is timed"
  } elseif {$value < 0} {
    lappend failures [format "%s slack %.1f ps" $name $value]
  }
}

proc in_slice {name} {
  foreach inst $::slices {
    if {[string first $inst/ $name] == 0} {
      return 1
    }
  }
  return 0
}

proc worst_of {kind args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    return NaN
  }
  get_property $path slack
}

set slice_inputs  [get_pins -filter "direction == input && name != clk" [lmap inst $slices {string cat $inst /*}]]
set slice_outputs [get_pins -filter "direction == output" [lmap inst $slices {string cat $inst /*}]]
set classes [list \
  "all paths"               {} \
  "into slices"             [list -through $slice_inputs] \
  "out of slices"           [list -through $slice_outputs] \
  "res_data to slices"      [list -from [get_ports res_data*]] \
  "slices to opd_data"      [list -to [get_ports opd_data*]] \
  "clk to axi_clk"          [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
  "axi_clk to clk"          [list -from [get_clocks axi_clk] -to [get_clocks clk]]]
puts $report [format "%-22s %9s %9s" "worst slack, ps" setup hold]
foreach {name selection} $classes {
  puts $report [format "%-22s %9.1f %9.1f" $name [worst_of max {*}$selection] [worst_of min {*}$selection]]
}
puts $report [format "%-22s %9.1f %9.1f" "total negative slack" $setup_tns $hold_tns]
puts $report ""

# ---------------------------------------------------------------------
# End-to-end rows
# ---------------------------------------------------------------------

# par_err runs from the slices' parity flops through their par_err pins
# to the top's error log, its clock gate included. The broadcast runs
# from the top's registers through the select and write pins of every
# slice to the slices' registers. A row without a path fails, since an
# exception or a renamed register would otherwise hide it.
set top_registers   {}
set slice_registers {}
set log_registers   {}
set parity_flops    {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[in_slice $name]} {
    lappend slice_registers $cell
    if {[string match */u_parity.par_err* $name]} {
      lappend parity_flops $cell
    }
  } else {
    lappend top_registers $cell
    if {[string match u_error_log.* $name]} {
      lappend log_registers $cell
    }
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" u_error_log.*] {
  lappend log_registers $cell
}
set slice_pins {}
foreach port {rd_addr byp_sel chk_en wr_addr wr_en par_inj} {
  lappend slice_pins {*}[get_pins [lmap inst $slices {string cat $inst / $port *}]]
}
set error_pins [get_pins -quiet [lmap inst $slices {string cat $inst /par_err*}]]
set rows [list \
  par_err   [list -from $parity_flops -through $error_pins -to $log_registers] \
  broadcast [list -from $top_registers -through $slice_pins -to $slice_registers]]

proc worst_path {kind args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    return {none {} {}}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set row_results {}
puts $report "end-to-end rows, worst slack in ps"
foreach {row selection} $rows {
  set empty [lmap {option objects} $selection {expr {[llength $objects] ? [continue] : $option}}]
  foreach {check kind} {setup max hold min} {
    if {[llength $empty]} {
      set worst {none {} {}}
    } else {
      set worst [worst_path $kind {*}$selection]
    }
    lassign $worst slack start end
    dict set row_results $row $check $worst
    if {$slack eq "none" || ![string is double -strict $slack] || abs($slack) > 1e20} {
      if {[llength $empty]} {
        lappend failures "$row $check: no path is timed, nothing found for [join $empty {, }]"
      } else {
        lappend failures "$row $check: no path is timed"
      }
      puts $report [format "  %-10s %-6s %9s" $row $check none]
      continue
    }
    if {$slack < 0} {
      lappend failures [format "%s %s slack %.1f ps at %s" $row $check $slack $end]
    }
    puts $report [format "  %-10s %-6s %9.1f  %s" $row $check $slack $start]
    puts $report [format "  %-10s %-6s %9s  to %s" "" "" "" $end]
  }
}
puts $report ""

# ---------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------

# Each arrival is taken midway between the early and the late one, as
# sign-off takes it for the mean. Clock gates are no sinks of the tree.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc spread {values} {
  if {![llength $values]} {
    return {count 0 min NaN mean NaN max NaN}
  }
  dict create count [llength $values] min [tcl::mathfunc::min {*}$values] \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] max [tcl::mathfunc::max {*}$values]
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}

set top_arrivals {}
foreach clock {clk axi_clk} {
  set values {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $registers $name] && ![in_slice $name]} {
      lappend values [arrival $pin]
    }
  }
  dict set top_arrivals $clock [spread $values]
}
set top [dict get $top_arrivals clk]
if {[dict get $top count] == 0} {
  fail_now "no clk register of the top has a clock arrival"
}
set top_mean [dict get $top mean]

# Port registers take a slice port on D, SI or QN through buffers and
# delay cells alone. Inverters count as buffers, because the scan flops
# have QN alone and each output gets its polarity back from one.
proc is_buffer {cell} {
  regexp {^(BUF|HB|INV)} [get_property $cell ref_name]
}

proc buffer_output {cell} {
  if {[is_buffer $cell]} {
    return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return {}
}

proc port_registers {inst port direction} {
  set net [get_nets -quiet $inst/$port]
  if {![llength $net]} {
    fail_now "no net $inst/$port inside the slice"
  }
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$direction eq "input"} {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[dict exists $::registers [get_full_name $cell]]} {
          if {[get_property $pin name] in {D SI}} {
            dict set found [get_full_name $cell] 1
          }
        } else {
          lappend pending {*}[buffer_output $cell]
        }
      }
    } else {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_property $pin instance]
        if {[dict exists $::registers [get_full_name $cell]]} {
          dict set found [get_full_name $cell] 1
        } elseif {[is_buffer $cell]} {
          lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
      }
    }
  }
  dict keys $found
}

puts $report "clk arrival, ps, midway between early and late"
puts $report [format "%-26s %6s %8s %8s %8s %9s" group registers min mean max "offset"]
foreach clock {clk axi_clk} {
  set figures [dict get $top_arrivals $clock]
  puts $report [format "%-26s %6d %8.1f %8.1f %8.1f" "top $clock registers" [dict get $figures count] \
    [dict get $figures min] [dict get $figures mean] [dict get $figures max]]
}

set slice_results {}
set port_arrivals {}
set outside_lines {}
set groups {}
foreach inst $slices {
  set cells {}
  foreach pin [get_pins $inst/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port eq "clk" || $direction ni {input output}} {
      continue
    }
    set group [regsub {\[\d+\]$} $port ""]
    foreach cell [port_registers $inst $port $direction] {
      dict set cells $cell 1
      dict set groups $inst $group $cell 1
    }
  }
  set values {}
  set outside 0
  foreach cell [lsort -dictionary [dict keys $cells]] {
    set time [arrival [get_pins $cell/CLK]]
    lappend values $time
    lappend port_arrivals $time
    if {$window ne "" && abs($time - $top_mean) > $window} {
      incr outside
      lappend outside_lines [format "%s %.1f ps, %+.1f ps from the top mean" $cell $time [expr {$time - $top_mean}]]
    }
  }
  set figures [spread $values]
  if {[dict get $figures count] == 0} {
    lappend failures "$inst: no port register found"
    continue
  }
  dict set figures outside $outside

  # insertion inside the slice, from its clk pin to the port registers
  set root [lindex [get_pins -quiet -of_objects [get_nets $inst/clk] -filter "direction == input"] 0]
  set pin_arrival [expr {$root eq "" ? "NaN" : [arrival $root]}]
  dict set figures pin $pin_arrival
  dict set slice_results $inst $figures

  puts $report [format "%-26s %6d %8.1f %8.1f %8.1f %+9.1f" "$inst port registers" [dict get $figures count] \
    [dict get $figures min] [dict get $figures mean] [dict get $figures max] [offset $figures $top_mean]]
  if {$outside} {
    lappend failures [format "%s: %d port registers more than %.2f ps from the top mean of %.1f ps" \
      $inst $outside $window $top_mean]
  }
}
puts $report ""

set first [lindex $slices 0]
puts $report "port registers of $first by port"
dict for {group cells} [dict get $groups $first] {
  puts $report [format "  %-24s %6d" $group [dict size $cells]]
}
puts $report ""

puts $report [format "%-26s %8s %10s %12s" "insertion delay, ps" "clk pin" "pin to port" "port to top"]
dict for {inst figures} $slice_results {
  puts $report [format "%-26s %8.1f %10.1f %+12.1f" $inst [dict get $figures pin] \
    [expr {[dict get $figures mean] - [dict get $figures pin]}] [expr {[dict get $figures mean] - $top_mean}]]
}
set ports [spread $port_arrivals]
set skew [expr {max([dict get $top max], [dict get $ports max]) - min([dict get $top min], [dict get $ports min])}]
puts $report [format "%-26s %8.1f" "top clk registers, mean" $top_mean]
puts $report [format "%-26s %8.1f" "slice port registers, mean" [dict get $ports mean]]
puts $report [format "%-26s %8.1f" "skew over both levels" $skew]
puts $report ""
if {[llength $outside_lines]} {
  puts $report [format "port registers outside +-%.2f ps of the top mean:" $window]
  foreach line $outside_lines {
    puts $report "  $line"
  }
  puts $report ""
}

close $report
report_clock_skew -setup -clocks clk -digits 1 >> $out_dir/${mode}_$corner.rpt
report_clock_skew -hold -clocks clk -digits 1 >> $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end \
  -digits 1 >> $out_dir/${mode}_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end \
  -digits 1 >> $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 >> $out_dir/${mode}_$corner.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 >> $out_dir/${mode}_$corner.rpt

# ---------------------------------------------------------------------
# Hold ends of the top's registers
# ---------------------------------------------------------------------

# The ECO of the top repairs what this analysis sees as well as its own,
# so each session can list the top's register ends under a hold limit.
set ends_limit [setting FLAT_HOLD_LIMIT none]
if {$ends_limit ne "none"} {
  set ends [open $out_dir/${mode}_$corner.ends w]
  foreach path [find_timing_paths -path_delay min -slack_max $ends_limit -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![in_slice $name]} {
      puts $ends [format "%s %.3f" $name [get_property $path slack]]
    }
  }
  close $ends
}

# ---------------------------------------------------------------------
# Result for the driver
# ---------------------------------------------------------------------

set result [open $out_dir/${mode}_$corner.result w]
puts $result [list period $period window $window setup $setup setup_tns $setup_tns hold $hold hold_tns $hold_tns \
  top $top axi [dict get $top_arrivals axi_clk] ports $ports skew $skew slices $slice_results \
  rows $row_results failures $failures]
close $result
puts [exec cat $out_dir/${mode}_$corner.rpt]
foreach failure $failures {
  puts "FLAT FAIL: $failure"
}
