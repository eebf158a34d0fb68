# ---------------------------------------------------------------------
# grade_paths.tcl: setup slack of one level by path group, at one grade
# ---------------------------------------------------------------------

# Reads a level's database, a SPEF and its functional SDC at the period
# that CLK_PERIOD_PS gives, and sorts every endpoint whose worst setup
# path has less than GRADE_SLACK_MAX ps into a group by the kind of its
# start and end: a port group, a slice pin, or a register of a clock.
# For each group it gives the number of such endpoints, of failing ones,
# the worst slack and the three worst paths. This is a reading of paths
# for the closure work, not a sign-off figure.
#
#   GRADE_DB     database (.odb)
#   GRADE_SPEF   parasitics at SS
#   GRADE_LEVEL  irf_slice or irf_top
#   GRADE_OUT    report file
#   GRADE_SLACK_MAX  endpoints up to this slack, ps (default 300)
#   GRADE_MACRO_LIB  the slice's slow Liberty, for the top

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "GRADE FAIL: $name is not set"
    exit 1
  }
  return $default
}

set database  [setting GRADE_DB]
set spef      [setting GRADE_SPEF]
set level     [setting GRADE_LEVEL]
set out       [setting GRADE_OUT]
set slack_max [setting GRADE_SLACK_MAX 300]
set env(CORNER) SS
if {$level eq "irf_top"} {
  set env(VT_FLAVORS) {R L SL}
  set env(LIB_SS) [concat [setting SS_RVT_LIB_FILES] [setting SS_LVT_LIB_FILES] [setting SS_SLVT_LIB_FILES]]
}

foreach path [list $database $spef] {
  if {![file readable $path]} {
    puts "GRADE FAIL: cannot read $path"
    exit 1
  }
}

read_db $database
source flow/common/platform.tcl
if {$level eq "irf_top"} {
  read_liberty [setting GRADE_MACRO_LIB]
}
# The port references count from the mean clock arrival, so the
# parasitics are read ahead of the constraints.
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Kinds of start and end
# ---------------------------------------------------------------------

set port_groups {
  res_data  res_data*
  opd       {opd_data* opd_valid*}
  grp_in    {grp_valid grp_op_valid* grp_dst* grp_src*}
  grp_stall grp_stall
  axi       s_axi_*
  broadcast {rd_addr* byp_sel* chk_en* wr_addr* wr_en* par_inj*}
  par_err   par_err*
  scan      scan_*
  reset     {rst_n axi_rst_n}
}

proc port_group {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return "port"
}

# kind of a path's start or end pin, with the clock of a register
proc kind {pin clock} {
  if {[$pin is_top_level_port]} {
    return "[port_group [get_full_name $pin]] port"
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[string match "u_slice_*" $name]} {
    return "slice pin"
  }
  return "$clock reg"
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "none"
  }
  return [get_name $clock]
}

# ---------------------------------------------------------------------
# Endpoints under the bar
# ---------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$slack_max * 1.0}] -sort_by_slack]
set groups [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock   [clock_name [get_property $path_end endpoint_clock]]
  set group "[kind $start $start_clock] -> [kind $end $end_clock]"
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 failing 0 worst $slack paths {}]
  }
  dict with groups $group {
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
    }
    if {[llength $paths] < 3} {
      lappend paths $path_end
    }
  }
}

set file [open $out w]
puts $file "setup at SS, $level, clk period [get_property [get_clocks clk] period] ps"
puts $file "database $database, parasitics $spef"
puts $file "endpoints with less than $slack_max ps, grouped by start and end"
puts $file ""
puts $file [format "%-36s %8s %8s %9s" group endpoints failing "worst ps"]
set order [lsort -real -index 1 [lmap {group figures} $groups {list $group [dict get $figures worst]}]]
foreach item $order {
  set group [lindex $item 0]
  puts $file [format "%-36s %8d %8d %9.1f" $group [dict get $groups $group count] \
    [dict get $groups $group failing] [dict get $groups $group worst]]
}
puts $file ""
close $file

foreach item $order {
  set group [lindex $item 0]
  set file [open $out a]
  puts $file "=== $group"
  close $file
  foreach path_end [dict get $groups $group paths] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    report_checks -path_delay max -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -fields {fanout} \
      -digits 1 >> $out
  }
}
puts "GRADE DONE: $out"
