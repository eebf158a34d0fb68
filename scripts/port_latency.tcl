# ---------------------------------------------------------------------
# port_latency.tcl: slice port register latency against a reference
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
  puts "PORT LATENCY FAIL: $text"
  exit 1
}

set database [setting LATENCY_DB]
set report   [setting LATENCY_REPORT]
set corners  {SS FF}

# The top's flat timing allows the port registers at most 14 ps earlier
# than in release 1.3, and hold from res_data at most 9 ps later.
set earlier 14.0
set later   9.0

# ---------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------

# Each corner is timed in a session of its own, from extracted wires.
if {[info exists env(LATENCY_CORNER)]} {
  set env(CORNER) $env(LATENCY_CORNER)
  if {[catch {
    read_db $database
    source flow/common/platform.tcl
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set ::clock_tree_built 1
    read_sdc constraints/irf_slice_func.sdc
    source flow/irf_slice_recovered/port_registers.tcl
    set figures [port_register_arrivals]
  } message]} {
    fail_now "$database at $env(LATENCY_CORNER): $message"
  }
  if {[dict get $figures count] == 0} {
    fail_now "$database at $env(LATENCY_CORNER): no port register found"
  }
  set out [open $report.$env(LATENCY_CORNER) w]
  puts $out [format "%s count %d min %.2f mean %.2f max %.2f" $env(LATENCY_CORNER) \
    [dict get $figures count] [dict get $figures min] [dict get $figures mean] [dict get $figures max]]
  close $out
  exit
}

foreach corner $corners {
  set env(LATENCY_CORNER) $corner
  file delete $report.$corner
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    fail_now "the $corner session failed"
  }
}
unset env(LATENCY_CORNER)

# ---------------------------------------------------------------------
# Report and comparison
# ---------------------------------------------------------------------

proc read_figures {file} {
  if {![file readable $file]} {
    fail_now "no report $file"
  }
  set figures {}
  foreach line [split [string trim [exec cat $file]] "\n"] {
    if {[scan $line "%s count %d min %f mean %f max %f" corner count min mean max] != 5} {
      fail_now "unparsed line in $file: $line"
    }
    dict set figures $corner [dict create count $count min $min mean $mean max $max]
  }
  return $figures
}

set out [open $report w]
foreach corner $corners {
  puts $out [exec cat $report.$corner]
  file delete $report.$corner
}
close $out
set figures [read_figures $report]
puts [exec cat $report]

if {[info exists env(LATENCY_REFERENCE)]} {
  set reference [read_figures $env(LATENCY_REFERENCE)]
  set faults 0
  puts [format "%-4s %-5s %9s %9s %8s" corner kind reference layout change]
  foreach corner $corners {
    if {![dict exists $reference $corner]} {
      fail_now "no $corner line in $env(LATENCY_REFERENCE)"
    }
    foreach kind {min mean max} {
      set old [dict get $reference $corner $kind]
      set new [dict get $figures $corner $kind]
      set change [expr {$new - $old}]
      set verdict ok
      if {$change < -$earlier || $change > $later} {
        set verdict "outside -$earlier to +$later ps"
        incr faults
      }
      puts [format "%-4s %-5s %9.2f %9.2f %+8.2f %s" $corner $kind $old $new $change $verdict]
    }
  }
  if {$faults} {
    fail_now "$faults port register latencies outside -$earlier to +$later ps of the reference"
  }
  puts "PORT LATENCY PASS: within -$earlier to +$later ps of the reference at [join $corners { and }]"
}
