# ----------------------------------------------------------------------
# 8_cts.tcl: slice clock tree, setup and hold repair
# ----------------------------------------------------------------------

set build build/irf_slice
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/7_dplace.odb
source flow/common/platform.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, so both corners are loaded.
set fast_libs [lmap lib $corner_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  read_liberty $lib
}
set_dont_use $dont_use_cells
define_scene SS -liberty $corner_libs
define_scene FF -liberty $fast_libs

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5
# at 19 ohm/um.
source $rc_script
set_wire_rc -clock -layer M5
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree runs through the 80 entry clock gates. Without a skew bound the
# tree builder spends skew on timing and moves the port registers away
# from the mean arrival that the port budgets count from. LVT buffers keep
# the insertion delay low, since 5% derates on it come off every port path.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 10 -apply_ndr none

# ----------------------------------------------------------------------
# Same-cycle bypass
# ----------------------------------------------------------------------

# Each res_data bit feeds its stage 1 register and the same-cycle select.
# Hold buffers may go on the stage 1 branch only, never on the path that
# the two share, so every stage 1 register gets a branch of its own and
# the shared nets and buffers are frozen through repair.
proc branch_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# true where every register behind the net is a stage 1 register
proc stage1_only {net} {
  foreach pin [branch_loads $net] {
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      if {![stage1_only [[$inst findITerm Y] getNet]]} {
        return 0
      }
    } elseif {![string match {u_bypass.stage1*} [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# buffers and nets from a res_data port to the same-cycle select
proc shared_path {net} {
  set buffers {}
  set nets [list [$net getName]]
  foreach pin [branch_loads $net] {
    set inst [$pin getInst]
    if {[is_buffer $inst] && ![stage1_only [[$inst findITerm Y] getNet]]} {
      lassign [shared_path [[$inst findITerm Y] getNet]] more_buffers more_nets
      lappend buffers "[$inst getName] [[$inst getMaster] getName]" {*}$more_buffers
      lappend nets {*}$more_nets
    }
  }
  list $buffers $nets
}

proc bypass_paths {} {
  set paths {}
  foreach port [get_ports res_data*] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    lassign [shared_path [$bterm getNet]] buffers nets
    dict set paths [get_full_name $port] [list [lsort $buffers] [lsort $nets]]
  }
  return $paths
}

set block [ord::get_db_block]
foreach pin [get_pins u_bypass.stage1*/D] {
  if {![stage1_only [[$block findITerm [get_full_name $pin]] getNet]]} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name stage1_branch -net_name stage1_branch
  }
}

set shared_before [bypass_paths]
set frozen_cells {}
set frozen_nets  {}
foreach path [dict values $shared_before] {
  lassign $path buffers nets
  lappend frozen_cells {*}[lmap entry $buffers {lindex $entry 0}]
  lappend frozen_nets  {*}$nets
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

estimate_parasitics -placement
repair_design
repair_timing -setup

# The kit's delay cells are barred for routability elsewhere. Here they
# repair hold at the input ports with about 450 cells, where BUFx2 took
# 1,110 and 0.9% more of the core. The 15 ps margin leaves 12 ps at FF
# after extraction, for the 4 to 6 ps that hold loses in the top's flat
# timing.
set hold_margin 15
unset_dont_use {HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]

# ----------------------------------------------------------------------
# Bypass check
# ----------------------------------------------------------------------

estimate_parasitics -placement
set shared_after [bypass_paths]
set check [open $reports/8_cts_bypass.rpt w]
set faults 0
dict for {port path} $shared_after {
  if {$path ne [dict get $shared_before $port]} {
    puts $check "$port: shared path changed from {[dict get $shared_before $port]} to {$path}"
    incr faults
  }
}
set branch_cells 0
foreach pin [get_pins u_bypass.stage1*/D] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]] &&
         [stage1_only $net]} {
    incr branch_cells
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts $check "cells on the stage 1 branches: $branch_cells"
puts $check "res_data ports whose shared path changed: $faults"
close $check
if {$faults} {
  utl::error FLW 801 "$faults res_data ports got new cells on the same-cycle path"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_clock_skew -scenes SS -digits 1
report_clock_skew -scenes FF -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/8_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_limits.rpt

set summary [open $reports/8_cts_timing.rpt w]
foreach scene {SS FF} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes $scene] 0] slack]
  puts $summary [format "%-4s setup %7.1f  hold %7.1f  mean clock arrival %6.1f" $scene $setup $hold \
    [mean_clock_arrival clk $scene]]
}
puts $summary [format "total negative slack %.1f" [total_negative_slack -max]]

set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells and taps %.1f um2, utilization %.2f %%" $used [expr {100 * $used / $core_area}]]
close $summary
puts [exec cat $reports/8_cts_timing.rpt $reports/8_cts_bypass.rpt]

write_db  $build/8_cts.odb
write_def $build/8_cts.def
