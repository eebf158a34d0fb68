# ----------------------------------------------------------------------
# synth.tcl: synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

set threads 4
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# RVT comes first, since the first library sets the units.
read_liberty {*}$::env(LIB_SS)

# A hardened level is read by its Liberty view, once that exists.
set macro_libs {}
if {[info exists ::env(MACRO_LIB_FILES)]} {
  foreach lib $::env(MACRO_LIB_FILES) {
    if {[file exists $lib]} {
      lappend macro_libs $lib
    }
  }
}
if {[llength $macro_libs]} {
  read_liberty {*}$macro_libs
}

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap.
# Fractional drives are kept out for routability, as in the layout.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

read_lef $::env(TECH_LEF) {*}$::env(SC_LEF)
flow_source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set rtl_options {}
if {[info exists ::env(IRF_ENTRIES)] && $::env(IRF_ENTRIES) ne ""} {
  lappend rtl_options -define IRF_ENTRIES=$::env(IRF_ENTRIES)
}

# A level without a Liberty view yet stays a black box.
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    if {![llength [get_lib_cells -quiet $module]]} {
      lappend rtl_options -blackbox $module
    }
  }
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep their names, cells and polarity, so that the register
# check of sign-off and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The constraints source the port budget helper of sign-off.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, so the clocks
# reach the registers here without an estimated tree.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -effort high -stages $results/1_synth_stages

write_netlist $results/1_synth.v
file copy -force $::env(SDC_FILE) $results/1_synth.sdc

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results               > $reports/synth_results.txt
report_estimate              > $reports/synth_estimate.txt
report_cell_usage -flat      > $reports/synth_cell_usage.txt
report_checks -path_count 20 > $reports/synth_checks.txt

# cells by kind and Vt flavour
set total 0
set flops 0
set gates 0
set macros 0
set flavour [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_* $name]} {
    incr macros
    continue
  }
  incr total
  if {[string match DFF* $name]} {
    incr flops
  } elseif {[string match ICG* $name]} {
    incr gates
  }
  switch -glob -- $name {
    *_SL { dict incr flavour SLVT }
    *_L  { dict incr flavour LVT }
    *_R  { dict incr flavour RVT }
  }
}

set out [open $reports/synth_cells.txt w]
puts $out [format "%-12s %8s" design $design]
puts $out [format "%-12s %8d" cells $total]
puts $out [format "%-12s %8d" flops $flops]
puts $out [format "%-12s %8d" "clock gates" $gates]
dict for {vt count} $flavour {
  puts $out [format "%-12s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $out [format "%-12s %8d" macros $macros]
close $out
