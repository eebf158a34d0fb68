# ----------------------------------------------------------------------
# 8_cts.tcl: top clock trees, axi_clk delay, setup and hold repair
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/7_dplace.odb
source flow/common/platform.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, each with the slice view of
# its own corner.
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
set_wire_rc -clock -layer M5
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The tree builder reads each slice's insertion delay from the
# max_clock_tree_path arc of its view, and so reaches the slice clk pins
# that much ahead of the top's registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 15 -apply_ndr none

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# axi_clk root delay
# ----------------------------------------------------------------------

# The axi_clk tree has 56 registers and comes out about 280 ps shorter
# than the clk tree at SS. A chain of delay cells and buffers at its
# root, sized at SS, makes up the gap. SLVT cells are used, because an
# LVT chain sized the same way came out 17 ps short at FF, where the
# wire of the clk tree does not speed up.
set block [ord::get_db_block]
set axi_port [$block findBTerm axi_clk]
set port_box [$axi_port getBBox]
set chain_location [list [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}] \
                         [ord::dbu_to_microns [$port_box yMin]]]
set chain {}

proc clock_gap {scene} {
  expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival axi_clk $scene]}
}

foreach {cell stop} {HB4xp67_ASAP7_75t_SL 90.0 BUFx2_ASAP7_75t_SL 6.0} {
  while {[clock_gap SS] > $stop && [llength $chain] < 40} {
    lappend chain [insert_buffer -net axi_clk -buffer_cell $cell -location $chain_location \
                     -buffer_name axi_clk_delay -net_name axi_clk_delay]
    detailed_placement
    estimate_parasitics -placement
  }
}
set_dont_touch [get_cells [lmap inst $chain {$inst getName}]]
utl::info FLW 801 "axi_clk delay: [llength $chain] cells, gap [format %.1f [clock_gap SS]] ps at SS\
  and [format %.1f [clock_gap FF]] ps at FF"

# ----------------------------------------------------------------------
# scan_en branch to the slices
# ----------------------------------------------------------------------

# Placement repair grew scan_en into a tree of eleven levels for the
# top's flops, with the slice pins at its far leaves, where each carries
# about 190 ps of setup inside the slice. The slices get a branch of
# their own from the port buffer, placed at the middle of their pins,
# and the buffers that this leaves without loads are removed.
set enable_port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$enable_port_net getITerms] 0] getInst]
set enable_root [[$port_buffer findITerm Y] getNet]

set old_tree {}
set pending [list $enable_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend old_tree $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_insts $inst
  }
}

# The buffer and its net take different names, since a netlist reader
# refuses a cell named like a wire.
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_en_slices_buffer]
set branch_net [odb::dbNet_create $block scan_en_slices]
[$branch findITerm A] connect $enable_root
[$branch findITerm Y] connect $branch_net
set pin_x 0
set pin_y 0
foreach inst $slice_insts {
  set pin [$inst findITerm scan_en]
  set box [$pin getBBox]
  incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr pin_y [$box yMax]
  $pin disconnect
  $pin connect $branch_net
}
$branch setLocation [expr {$pin_x / [llength $slice_insts]}] [expr {$pin_y / [llength $slice_insts]}]
$branch setPlacementStatus PLACED

set removed 0
foreach inst [lreverse $old_tree] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 802 "scan_en: slice branch added, $removed buffers without loads removed"
detailed_placement

# ----------------------------------------------------------------------
# Repair behind the trees
# ----------------------------------------------------------------------

# Setup repair keeps the netlist's logic and pins, as in placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Delay cells are freed for hold repair alone, as in the slice. The
# 10 ps margin covers the change from estimated to extracted wires.
set hold_margin 10
unset_dont_use {HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -scenes SS -include_internal_latency -digits 1
report_clock_latency -scenes FF -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/8_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_limits.rpt

# Late clock arrival at a slice clk pin, from the launch clock of a path
# that the slice starts.
proc slice_pin_arrival {inst scene} {
  utl::teeStringBegin
  report_checks -from [get_pins $inst/clk] -path_delay max -scenes $scene -format full_clock_expanded
  set text [utl::teeStringEnd]
  regexp -line "(\\S+)\\s+\\^ $inst/clk " $text -> arrival
  return $arrival
}

proc worst_slack {kind scene} {
  get_property [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0] slack
}

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == irf_slice" *] {get_full_name $cell}]]
set summary [open $reports/8_cts_timing.rpt w]
foreach scene {SS FF} {
  puts $summary [format "%-4s setup %7.1f  hold %7.1f" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
puts $summary [format "total negative slack %.1f" [total_negative_slack -max]]
puts $summary ""
puts $summary [format "%-22s %8s %8s" "clock arrival, ps" SS FF]
foreach clock {clk axi_clk} {
  puts $summary [format "%-22s %8.1f %8.1f" "$clock registers, mean" \
    [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}
foreach inst $slices {
  puts $summary [format "%-22s %8.1f %8.1f" "$inst/clk" \
    [slice_pin_arrival $inst SS] [slice_pin_arrival $inst FF]]
}
puts $summary [format "%-22s %8d" "axi_clk delay cells" [llength $chain]]

# scan_en tree: the widest net behind the port
set widest 0
set tree_cells 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    incr loads
    set inst [$pin getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts $summary [format "%-22s %8d cells, widest fanout %d" "scan_en tree" $tree_cells $widest]

set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $summary [format "top cells and taps %.1f um2" $used]
close $summary
puts [exec cat $reports/8_cts_timing.rpt]

write_db  $build/8_cts.odb
write_def $build/8_cts.def
