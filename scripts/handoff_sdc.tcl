# ---------------------------------------------------------------------
# handoff_sdc.tcl: hand-off SDC with plain port delays, and its check
# ---------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_now "$name is not set"
  }
  return $default
}

proc fail_now {text} {
  puts "HANDOFF FAIL: $text"
  exit 1
}

set step   [setting HANDOFF_STEP]
set level  [setting HANDOFF_LEVEL]
set mode   [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set grade  [setting HANDOFF_GRADE]
set dir    [setting HANDOFF_DIR]
set name   ${level}_${mode}_${corner}_$grade

if {$step ni {write check}} {
  fail_now "unknown step $step"
}
if {$level ni {irf_slice irf_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  fail_now "unknown level, mode or corner: $level $mode $corner"
}

# grade in MHz and its core clock period in ps
set grade_periods {800 1250 900 1111}
if {![dict exists $grade_periods $grade]} {
  fail_now "unknown grade $grade"
}
set period [dict get $grade_periods $grade]

# The project SDC takes the period from CLK_PERIOD_PS, 1250 ps when unset.
if {$step eq "write" && [setting CLK_PERIOD_PS 1250] != $period} {
  fail_now "the $grade MHz grade needs a period of $period ps, but CLK_PERIOD_PS is [setting CLK_PERIOD_PS unset]"
}

set database      [setting HANDOFF_DB build/$level/final.odb]
set project_sdc   constraints/${level}_$mode.sdc
set slice_view    build/irf_slice/views/irf_slice_$corner.lib
set plain_sdc     $dir/$name.sdc
set project_slack $dir/$name.slack
set test_sdc      [setting HANDOFF_SDC $plain_sdc]
set report_file   [setting HANDOFF_REPORT $dir/$name.check]

set inputs [list $database]
if {$step eq "write"} {
  lappend inputs $project_sdc
} else {
  lappend inputs $test_sdc $project_slack
}
if {$level eq "irf_top"} {
  lappend inputs $slice_view
}
foreach path $inputs {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}
file mkdir $dir
set_thread_count [setting NUM_THREADS 4]

# ---------------------------------------------------------------------
# Database, Liberty and parasitics
# ---------------------------------------------------------------------

set env(CORNER) $corner
read_db $database
source flow/common/platform.tcl
if {$level eq "irf_top"} {
  read_liberty $slice_view
}
extract_parasitics -ext_model_file $rcx_rules -for_timing

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# Warnings while an SDC is read and first timed, each once. An error
# fails the step.
proc warnings_of {path body} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $body} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    fail_now "$path: $message"
  }
  lsort -unique [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
}

# ---------------------------------------------------------------------
# Slack at the ports
# ---------------------------------------------------------------------

proc worst_slack_of {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

# {port {setup S hold H}}, where a port without a timed path has no entry
# for that check. Inputs count to their first registers or slice pins,
# outputs from their registers.
proc port_slacks {} {
  set found {}
  foreach {selector ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach port $ports {
      set port_name [get_full_name $port]
      dict set found $port_name {}
      foreach {check delay} {setup max hold min} {
        set slack [worst_slack_of $selector $port -path_delay $delay]
        if {$slack ne ""} {
          dict set found $port_name $check $slack
        }
      }
    }
  }
  return $found
}

proc design_slacks {} {
  dict create setup [worst_slack_of -path_delay max] hold [worst_slack_of -path_delay min]
}

# =====================================================================
# Check: the written SDC against the project's port slacks
# =====================================================================

if {$step eq "check"} {
  set file [open $test_sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\M} $text]} {
    fail_now "$test_sdc sources another file"
  }
  set warnings [warnings_of $test_sdc {
    read_sdc $test_sdc
    set plain [dict create ports [port_slacks] design [design_slacks]]
  }]
  if {[namespace exists ::clock_arrival]} {
    fail_now "$test_sdc loads the port budget procedures of sign-off"
  }

  set file [open $project_slack]
  set project [read $file]
  close $file

  # The header must name the grade whose project slacks it is checked against.
  set failures {}
  if {![regexp -line {^# (\d+) MHz grade, with a core clock period of (\d+) ps\.} $text -> header_grade header_period]} {
    lappend failures "$test_sdc names no grade in its header"
  } elseif {$header_grade != $grade || $header_period != $period} {
    lappend failures "the header gives the $header_grade MHz grade ($header_period ps), not $grade MHz ($period ps)"
  }

  # A warning counts against the SDC unless the project SDC gives it too.
  foreach warning $warnings {
    if {$warning ni [dict get $project warnings]} {
      lappend failures "warning: $warning"
    }
  }
  set lines {}
  set largest 0.0
  set worst {}
  lappend lines [format "%-24s %-6s %12s %12s %9s" port check project plain difference]
  set ports [lsort -dictionary [lsort -unique [concat [dict keys [dict get $project ports]] \
    [dict keys [dict get $plain ports]]]]]
  foreach port $ports {
    foreach check {setup hold} {
      set values {}
      foreach {side result} [list project $project plain $plain] {
        if {[dict exists $result ports $port $check]} {
          lappend values [dict get $result ports $port $check]
          dict lappend worst $side,$check [dict get $result ports $port $check]
        } else {
          lappend values ""
        }
      }
      lassign $values before after
      if {$before eq "" && $after eq ""} {
        continue
      }
      if {$before eq "" || $after eq ""} {
        lappend failures "$port has a $check slack with one SDC alone (project '$before', plain '$after')"
        lappend lines [format "%-24s %-6s %12s %12s %9s" $port $check $before $after missing]
        continue
      }
      set difference [expr {$after - $before}]
      set largest [expr {max($largest, abs($difference))}]
      lappend lines [format "%-24s %-6s %12.4f %12.4f %+9.4f" $port $check $before $after $difference]
      if {abs($difference) > 0.1} {
        lappend failures [format "%s %s slack %.4f ps with the plain SDC, %.4f ps with the project's" \
          $port $check $after $before]
      }
    }
  }

  set summary {}
  foreach check {setup hold} {
    if {![dict exists $worst project,$check] || ![dict exists $worst plain,$check]} {
      fail_now "$name: no port has a $check slack"
    }
    set before [tcl::mathfunc::min {*}[dict get $worst project,$check]]
    set after  [tcl::mathfunc::min {*}[dict get $worst plain,$check]]
    lappend summary [format "worst port %s %.4f / %.4f ps" $check $before $after]
    set before [dict get $project design $check]
    set after  [dict get $plain design $check]
    lappend summary [format "worst %s %.4f / %.4f ps" $check $before $after]
    if {abs($after - $before) > 0.1} {
      lappend failures [format "worst %s slack %.4f ps with the plain SDC, %.4f ps with the project's" \
        $check $after $before]
    }
  }
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set title "$name: [llength $ports] ports, [join $summary {, }] (project / plain),\
    largest port difference [format %.4f $largest] ps, [llength $warnings] warnings: $verdict"

  set report [open $report_file w]
  puts $report "$test_sdc against $project_sdc, $mode mode at $corner, $grade MHz grade ($period ps)"
  puts $report $title
  foreach warning $warnings {
    puts $report "warning, given by the project SDC too: $warning"
  }
  puts $report ""
  puts $report [join $lines "\n"]
  close $report

  puts $title
  foreach failure [lrange $failures 0 19] {
    puts "HANDOFF FAIL: $name: $failure"
  }
  if {[llength $failures] > 20} {
    puts "HANDOFF FAIL: $name: [expr {[llength $failures] - 20}] more, see $report_file"
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# =====================================================================
# Write: the project SDC after the clock tree, made plain
# =====================================================================

# Sign-off holds scan_en low in func through SIGNOFF_MODE.
set env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set warnings [warnings_of $project_sdc {
  read_sdc $project_sdc
  set project [dict create ports [port_slacks] design [design_slacks]]
}]
dict set project warnings $warnings
foreach warning $warnings {
  puts "$name: the project SDC gives $warning"
}

set crpr [sta::crpr_enabled]
sta::set_crpr_enabled 0
set uncredited [port_slacks]
sta::set_crpr_enabled $crpr

set file [open $project_slack w]
puts $file $project
close $file

set written $dir/${name}_written.sdc
write_sdc $written

# ---------------------------------------------------------------------
# Commands of the written SDC
# ---------------------------------------------------------------------

# Each command is kept as its text, except the port delays, which are
# taken apart in a safe interpreter with the object commands stubbed.
set parser [interp create -safe]
foreach kind {ports pins clocks cells nets} {
  $parser alias get_$kind list $kind
}
foreach command {set_input_delay set_output_delay set_max_delay set_min_delay} {
  $parser alias $command list $command
}

set sections {}
set delays {}
set bounds {}
set file [open $written]
set pending ""
foreach line [split [read $file] "\n"] {
  if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append pending $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $pending]} {
    continue
  }
  set command [string trim $pending]
  set pending ""
  set word [lindex [regexp -inline {^\S+} $command] 0]
  if {$word in {set_input_delay set_output_delay}} {
    lappend delays [$parser eval $command]
    continue
  }
  if {$word in {set_max_delay set_min_delay} && [string match *-ignore_clock_latency* $command]} {
    lappend bounds [$parser eval $command]
  }
  switch -glob -- $word {
    current_design   { set section design }
    set              { set section timer }
    create_*clock    -
    set_clock_*      -
    set_propagated_clock { set section clocks }
    set_timing_derate { set section derates }
    set_case_analysis -
    set_logic_*      { set section mode }
    set_false_path   -
    set_multicycle_path -
    set_max_delay    -
    set_min_delay    -
    set_disable_timing { set section exceptions }
    default          { set section environment }
  }
  if {$word eq "set_clock_latency"} {
    fail_now "$written sets a clock latency, which the plain delays below do not take out"
  }
  dict lappend sections $section $command
}
close $file
interp delete $parser

# ---------------------------------------------------------------------
# Reference arrivals
# ---------------------------------------------------------------------

# early and late arrival of the clock's rising edge at a register pin,
# counted from that edge
proc reference_arrival {pin clock} {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail_now "no arrival of $clock at [get_full_name $pin]"
  }
  dict create early [expr {$early - $edge}] late [expr {$late - $edge}]
}

# ---------------------------------------------------------------------
# Plain port delays
# ---------------------------------------------------------------------

# Each delay is made a number against the clock's source edge, with no
# source latency on any clock. An input delay with a reference pin adds
# the pin's late arrival (-max) or early one (-min). An output delay
# subtracts the early arrival (-max) or the late one (-min), since the
# reference then stands for the capturing register.
#
# The timer also removes clock path pessimism between a launching register
# and an output's reference pin, though not on inputs. That credit is the
# port slack with the project SDC less that with pessimism removal off.
# It is folded into the number, so that the port keeps its slack.
set references {}
set by_port {}
foreach delay $delays {
  set command [lindex $delay 0]
  set value ""
  set clock ""
  set reference ""
  set ports {}
  set flags {}
  set words [lrange $delay 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock         { set clock [lindex $words [incr i] 1] }
      -reference_pin { set reference [lindex $words [incr i] 1] }
      default {
        if {[string index $word 0] eq "-"} {
          lappend flags $word
        } elseif {[string is double -strict $word]} {
          set value $word
        } elseif {[lindex $word 0] eq "ports"} {
          set ports [concat {*}[lrange $word 1 end]]
        } else {
          fail_now "$written: cannot read '$word' of $command"
        }
      }
    }
  }
  if {$value eq "" || $clock eq "" || ![llength $ports]} {
    fail_now "$written: $command without a value, clock or port"
  }
  if {"-clock_fall" in $flags && $reference ne ""} {
    fail_now "$written: $command on $ports counts from a falling edge at a reference pin"
  }
  set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  if {$reference ne "" && ![dict exists $references $clock]} {
    dict set references $clock [list $reference [reference_arrival [get_pins $reference] $clock]]
  }

  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set sign  [expr {$side eq "max" ? -1 : 1}]
    set arrival 0.0
    if {$reference ne ""} {
      lassign [dict get $references $clock] known times
      if {$known ne $reference} {
        fail_now "$clock has two reference pins, $known and $reference"
      }
      if {$command eq "set_input_delay"} {
        set arrival [dict get $times [expr {$side eq "max" ? "late" : "early"}]]
      } else {
        set arrival [expr {-[dict get $times [expr {$side eq "max" ? "early" : "late"}]]}]
      }
    }
    foreach port $ports {
      set credit 0.0
      if {[dict exists $project ports $port $check] && [dict exists $uncredited $port $check]} {
        set credit [expr {[dict get $project ports $port $check] - [dict get $uncredited $port $check]}]
      }
      set credit [format %.2f $credit]
      set number [format %.4f [expr {$value + $arrival + $sign * $credit}]]
      dict lappend by_port $port [list $command $clock [concat -$side $flags] $side $value $credit $number $reference]
    }
  }
}

# ---------------------------------------------------------------------
# Bounds that ignore clock latency
# ---------------------------------------------------------------------

# A set_max_delay or set_min_delay with -ignore_clock_latency takes an
# output delay as its bare budget, without the reference arrival. Where
# such a bound reaches an output whose delay is now a different number,
# a bound of its own from the same start to that output makes up for the
# difference. It wins over the first, since it names the end as well.
proc object_text {word} {
  if {[lindex $word 0] in {ports pins clocks cells nets}} {
    return "\[get_[lindex $word 0] {[lrange $word 1 end]}\]"
  }
  return "\[list [join [lmap item $word {object_text $item}]]\]"
}

set made_up {}
foreach bound $bounds {
  set command [lindex $bound 0]
  set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
  set value ""
  set starts {}
  set words [lrange $bound 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from    { lappend starts -from [object_text [lindex $words [incr i]]] }
      -through { lappend starts -through [object_text [lindex $words [incr i]]] }
      -ignore_clock_latency {}
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          fail_now "$written: cannot make up for '$word' of $command with -ignore_clock_latency"
        }
      }
    }
  }
  set selection {}
  foreach {option text} $starts {
    lappend selection $option [subst $text]
  }
  set shifts {}
  dict for {port delays} $by_port {
    foreach delay $delays {
      lassign $delay delay_command clock flags delay_side budget credit number
      if {$delay_command ne "set_output_delay" || $delay_side ne $side || $number == $budget} {
        continue
      }
      if {[llength [find_timing_paths {*}$selection -to [get_ports $port] -path_delay $side]]} {
        dict lappend shifts [format %.4f [expr {$value + $number - $budget}]] $port
      }
    }
  }
  dict for {shifted ports} $shifts {
    lappend made_up [list $command $shifted [join $starts] $ports $value]
  }
}

# Ports with the same delays share a group.
set groups {}
foreach port [lsort -dictionary [dict keys $by_port]] {
  dict lappend groups [lsort [dict get $by_port $port]] $port
}

# whole buses as name[*], where the pattern matches the group's ports alone
proc port_list {names} {
  set buses {}
  foreach port $names {
    dict lappend buses [regsub {\[\d+\]$} $port ""] $port
  }
  set items {}
  dict for {base members} $buses {
    set pattern "$base\[*\]"
    set matched [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
    if {[llength $members] > 1 && [lsort $matched] eq [lsort $members]} {
      lappend items $pattern
    } else {
      lappend items {*}$members
    }
  }
  return $items
}

# ---------------------------------------------------------------------
# Budgets of the grade
# ---------------------------------------------------------------------

# The project SDC is run once more in a safe interpreter, with every
# command stubbed but the port delays, which keep their values and the
# text that gave them. A budget whose expression holds the period is a
# share of it, and any other is fixed.
set budget_parser [interp create -safe]
$budget_parser eval {
  set ::budgets {}
  proc unknown {args} {}
  proc get_ports {args} {
    concat {*}[lsearch -all -inline -not -glob $args -*]
  }
  proc set_input_delay {args} {
    lappend ::budgets [list set_input_delay $args [dict get [info frame -1] cmd]]
  }
  proc set_output_delay {args} {
    lappend ::budgets [list set_output_delay $args [dict get [info frame -1] cmd]]
  }
}
foreach variable {CLK_PERIOD_PS SIGNOFF_MODE} {
  if {[info exists env($variable)]} {
    $budget_parser eval [list set ::env($variable) $env($variable)]
  }
}
set file [open $project_sdc]
set text [read $file]
close $file
if {[catch {$budget_parser eval $text} message]} {
  fail_now "$project_sdc: $message"
}
if {[$budget_parser eval {info exists period}] == 0 || [$budget_parser eval {set period}] != $period} {
  fail_now "$project_sdc does not give the period of $period ps of the $grade MHz grade"
}

set budget_rows {}
set min_budgets {}
foreach entry [$budget_parser eval {set ::budgets}] {
  lassign $entry command words source
  set value ""
  set ports {}
  set sides {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin}} {
      incr i
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string index $word 0] eq "-"} {
      continue
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend ports {*}$word
    }
  }
  if {$value eq "" || ![llength $ports]} {
    fail_now "$project_sdc: cannot read the budget of '$source'"
  }
  if {$sides eq "min"} {
    lappend min_budgets $value
    continue
  }
  set basis fixed
  if {[regexp {\[expr \{([^\}]*\$period[^\}]*)\}\]} $source -> expression]} {
    set basis [string map [list {$period} $period * x] $expression]
  }
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set side [expr {[llength $sides] == 1 ? "-$sides" : ""}]
  lappend budget_rows [list [string trim "$direction $side"] [format %g $value] $basis $ports]
}
interp delete $budget_parser

# ---------------------------------------------------------------------
# Plain SDC
# ---------------------------------------------------------------------

set titles {
  design      "Design"
  clocks      "Clocks"
  derates     "On-chip variation"
  mode        "Mode"
  timer       "Timer settings"
  environment "Port drivers and loads"
  exceptions  "Exceptions"
}
set rule "# [string repeat - 69]"

set out [open $plain_sdc.part w]
puts $out $rule
puts $out "# $name.sdc: $level, $mode mode, $corner, $grade MHz, plain port delays"
puts $out $rule
puts $out ""
puts $out "# Written from the routed database after the clock tree, in ps and fF."
puts $out "# Every port delay counts from its clock's source edge and holds the"
puts $out "# clock arrival at $corner, so this file serves $corner alone. Each other"
puts $out "# corner and grade has an SDC of its own. Clocks are propagated."
puts $out ""
puts $out "# $grade MHz grade, with a core clock period of $period ps."
if {$mode eq "shift"} {
  puts $out "# In this mode clk is the tester clock, and the functional ports keep"
  puts $out "# the budgets of the grade."
}
puts $out "# The port budgets of the project SDC at this grade are listed below,"
puts $out "# before the clock arrival at the reference is added. A budget that is"
puts $out "# a share of the period is given with its expression."
set nonzero [lmap value $min_budgets {expr {$value == 0 ? [continue] : $value}}]
if {![llength $nonzero]} {
  puts $out "# Every -min budget is 0."
} else {
  puts $out "# The -min budgets other than 0 are [join [lsort -unique -real $nonzero] {, }] ps."
}
puts $out "#"
set row_format "#   %-14s %10s  %-20s %s"
puts $out [format $row_format delay budget rule ports]
foreach row $budget_rows {
  lassign $row delay value basis ports
  set lines {}
  set line ""
  foreach port $ports {
    if {$line ne "" && [string length "$line $port"] > 36} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $port"]
  }
  lappend lines $line
  puts $out [format $row_format $delay $value $basis [lindex $lines 0]]
  foreach line [lrange $lines 1 end] {
    puts $out [format $row_format "" "" "" $line]
  }
}

dict for {section title} $titles {
  if {![dict exists $sections $section]} {
    continue
  }
  puts $out ""
  puts $out $rule
  puts $out "# $title"
  puts $out $rule
  puts $out ""
  if {$section eq "timer"} {
    puts $out "# timer variables that the project SDC sets"
  }
  foreach command [dict get $sections $section] {
    puts $out $command
  }
}

if {[llength $made_up]} {
  puts $out ""
  puts $out "# Each bound below stands for one above that ignores clock latency, on"
  puts $out "# the outputs whose delay differs from its budget. The value is the"
  puts $out "# first bound plus that difference, so that the path keeps its slack."
  foreach entry $made_up {
    lassign $entry command shifted starts ports value
    puts $out ""
    puts $out "# [format %g $value] ps to [llength $ports] output[expr {[llength $ports] > 1 ? "s" : ""}]"
    puts $out "$command -ignore_clock_latency $starts -to \[get_ports {[join [port_list $ports]]}\] $shifted"
  }
}

puts $out ""
puts $out $rule
puts $out "# Port delays"
puts $out $rule
puts $out ""
puts $out "# An input delay is its budget plus the reference pin's late clock"
puts $out "# arrival (-max) or early one (-min). An output delay is its budget less"
puts $out "# the early arrival (-max) or the late one (-min). Where the timer removed"
puts $out "# clock path pessimism between a launching register and the reference,"
puts $out "# the credit is folded in, so that every port keeps its signed-off slack."
dict for {clock entry} $references {
  lassign $entry reference times
  puts $out ""
  puts $out "# Reference of $clock: $reference, with its clock at"
  puts $out [format "# %.4f ps (early) and %.4f ps (late)." [dict get $times early] [dict get $times late]]
}

dict for {delays ports} $groups {
  set notes {}
  foreach delay $delays {
    lassign $delay command clock flags side budget credit number reference
    set note "-$side [format %g $budget]"
    if {$reference eq ""} {
      append note " without reference"
    }
    if {$credit != 0} {
      append note [format " with %.2f ps credit" $credit]
    }
    lappend notes $note
  }
  puts $out ""
  puts $out "# [llength $ports] port[expr {[llength $ports] > 1 ? "s" : ""}], budgets [join $notes {, }]"
  set objects "\[get_ports {[join [port_list $ports]]}\]"
  foreach delay $delays {
    lassign $delay command clock flags side budget credit number reference
    puts $out "$command $number -clock \[get_clocks {$clock}\] [join $flags] $objects"
  }
}
close $out
file rename -force $plain_sdc.part $plain_sdc

dict for {clock entry} $references {
  lassign $entry reference times
  puts [format "%s: %s counts from %s at %.4f ps (early) and %.4f ps (late)" $name $clock $reference \
    [dict get $times early] [dict get $times late]]
}
puts "$name: [dict size $by_port] ports in [dict size $groups] groups, written to $plain_sdc"
