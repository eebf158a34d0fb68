# ----------------------------------------------------------------------
# 11_patch.tcl: RTL ECO on the routed top
# ----------------------------------------------------------------------

# The error log ECO of release 1.2 runs with the defaults. A later ECO
# names its own start, folder and slice views.
proc eco_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set base     [eco_setting ECO_BASE build/irf_top]
set build    [eco_setting ECO_BUILD build/irf_top_eco]
set views    [eco_setting ECO_VIEWS build/irf_slice/views]
set prefix   [eco_setting ECO_PREFIX eco_]
set patterns [eco_setting ECO_PATTERNS 16384]
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $base/final.odb
source flow/common/platform.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# start cells, which must keep their places, and start nets
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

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
# Patch from the two syntheses
# ----------------------------------------------------------------------

# The cones of the changed and new registers, from the patched RTL's
# netlist, as eco_patch.py lists them
set patch_file $reports/11_patch_cones.txt
set python [platform_setting PYTHON python3]
exec $python scripts/eco_patch.py --base $base/1_synth.v --patched $build/1_synth.v \
  --lef {*}$cell_lefs $views/irf_slice.lef --lib {*}$corner_libs --out $patch_file \
  --patterns $patterns >@ stdout 2>@ stderr

set cells   {}
set pins    {}
set leaves  {}
set ends    {}
set clocks  {}
set domains {}
foreach line [split [string trim [exec cat $patch_file]] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    cell    { lappend cells [lrange $line 1 2] }
    pin     { lappend pins [lrange $line 1 3] }
    leaf    { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    end     { lappend ends [lrange $line 1 3] }
    clock   { dict set clocks [lindex $line 1] [lrange $line 2 end] }
    domain  { dict set domains [lindex $line 1] [lindex $line 2] }
    default { utl::error FLW 1301 "unparsed line in $patch_file: $line" }
  }
}
if {![llength $cells] || ![llength $ends]} {
  utl::error FLW 1302 "no cells or no changed ends in $patch_file"
}

# Names in the database keep the netlist's escaped brackets.
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1303 "no instance $name in the routed top"
  }
  return $inst
}

# A changed end is a register input, or an output port, which takes the
# input of its buffer.
proc end_iterm {name pin} {
  if {$name ne "port"} {
    return [[find_inst $name] findITerm $pin]
  }
  set bterm [[ord::get_db_block] findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1317 "output port $pin has no net"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUFx[0-9]+} [[$driver getMaster] getName]]} {
    utl::error FLW 1318 "output port $pin has no buffer"
  }
  return [$driver findITerm A]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net and the nets that plain buffers copy it to. Delay cells and the
# clock tree are left out.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^BUFx[0-9]+} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

# ----------------------------------------------------------------------
# Sources of the cones
# ----------------------------------------------------------------------

# Register outputs may be taken from any buffered copy, input ports only
# from their buffers, so that every port keeps its single buffer.
set sources {}
dict for {net leaf} $leaves {
  switch -- [lindex $leaf 0] {
    reg {
      set iterm [[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1304 "register output [lindex $leaf 1]/[lindex $leaf 2] has no net"
      }
      set choices [buffered_copies [$iterm getNet]]
    }
    port {
      set bterm [$block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1305 "input port [lindex $leaf 1] has no net"
      }
      set choices [lrange [buffered_copies [$bterm getNet]] 1 end]
      if {![llength $choices]} {
        utl::error FLW 1306 "input port [lindex $leaf 1] has no buffer"
      }
    }
    macro {
      set iterm [[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]]
      set choices [buffered_copies [$iterm getNet]]
    }
  }
  dict set sources $net $choices
}

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------

# Fill makes way for the new cells and comes back once they are legal.
# The global router records every change from here on.
remove_fillers
global_route -start_incremental

# Copied gates take the ECO's prefix, since the netlist's generated names
# are used in the database too, by the cells of the base and of each
# earlier ECO. New registers keep the RTL's names and
# become scan flops of the same drive and threshold.
set new_insts {}
set new_flops {}
foreach entry $cells {
  lassign $entry name master_name
  if {[dict exists $clocks $name]} {
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      utl::error FLW 1307 "new register $name is a $master_name"
    }
    set master_name SDFHx${drive}_$suffix
    set inst_name [db_name $name]
  } else {
    set inst_name $prefix$name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1308 "no master $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 1309 "instance $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $name $inst
  if {[dict exists $clocks $name]} {
    dict set new_flops $name $inst
  }
}

# Leaf nets are connected once their loads have planned places.
set new_nets {}
set leaf_pins {}
set leaf_loads {}
foreach entry $pins {
  lassign $entry name pin net
  set iterm [[dict get $new_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1310 "$name has no pin $pin"
  }
  if {[dict exists $leaves $net]} {
    dict lappend leaf_pins $net $iterm
    dict lappend leaf_loads $net $name
    continue
  }
  if {![dict exists $new_nets $net]} {
    dict set new_nets $net [odb::dbNet_create $block $prefix$net]
  }
  $iterm connect [dict get $new_nets $net]
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell is planned at the mean place of the old cells that it
# meets and of its new neighbours, which settles in a few rounds. The
# places are made legal after the sweep, with every old cell locked.
proc mean_point {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

set anchors {}
foreach entry $ends {
  lassign $entry name pin net
  dict lappend anchors $net [centre [[end_iterm $name $pin] getInst]]
}
dict for {net choices} $sources {
  set driver [driver_of [lindex $choices 0]]
  if {$driver ne ""} {
    dict lappend anchors $net [centre [$driver getInst]]
  }
}

set cell_nets {}
foreach entry $pins {
  lassign $entry name pin net
  dict lappend cell_nets $name $net
}

set places {}
dict for {name inst} $new_insts {
  set points {}
  foreach net [dict get $cell_nets $name] {
    if {[dict exists $anchors $net]} {
      lappend points {*}[dict get $anchors $net]
    }
  }
  if {![llength $points]} {
    set points [list [centre [[end_iterm {*}[lrange [lindex $ends 0] 0 1]] getInst]]]
  }
  dict set places $name [mean_point $points]
}

set net_cells {}
foreach entry $pins {
  lassign $entry name pin net
  dict lappend net_cells $net $name
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  dict for {name inst} $new_insts {
    set points {}
    foreach net [dict get $cell_nets $name] {
      if {[dict exists $anchors $net]} {
        lappend points {*}[dict get $anchors $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend points [dict get $places $other]
        }
      }
    }
    if {[llength $points]} {
      dict set next $name [mean_point $points]
    } else {
      dict set next $name [dict get $places $name]
    }
  }
  set places $next
}

# ----------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------

# Each leaf takes the copy whose driver lies nearest to the planned
# places of its new loads. This comes before the sweep, so that a port's
# buffer never loses all its loads.
dict for {net names} $leaf_loads {
  lassign [mean_point [lmap name $names {dict get $places $name}]] x y
  set best ""
  set best_distance ""
  foreach choice [dict get $sources $net] {
    set driver [driver_of $choice]
    if {$driver eq ""} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $choice
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1311 "leaf $net has no driven copy"
  }
  foreach iterm [dict get $leaf_pins $net] {
    $iterm connect $best
  }
  dict set sources $net [list $best]
}

# ----------------------------------------------------------------------
# Changed ends and sweep
# ----------------------------------------------------------------------

set old_nets {}
foreach entry $ends {
  lassign $entry name pin net
  set iterm [end_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  if {[dict exists $leaves $net]} {
    $iterm connect [lindex [dict get $sources $net] 0]
  } else {
    $iterm connect [dict get $new_nets $net]
  }
}

# Gates whose outputs are left without loads go, back to the registers
# and ports. Registers, macros and clock gates stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# The work list holds names, since a net may be met again after it went.
set swept {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work]} {
  set net  [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend work [$input getName]
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

dict for {name inst} $new_insts {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only cells that the ECO adds may move.
proc place_new_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# ----------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------

# Each new flop hangs on the leaf net of its clock's tree nearest to it,
# under its clock gate or straight from its clock port. The walk passes
# the delay cells that set the latency at the axi_clk root.
proc clock_leaves {root} {
  set nets [list $root]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

set clock_nets {}
dict for {name inst} $new_flops {
  set clock [dict get $clocks $name]
  if {[lindex $clock 0] eq "port"} {
    set root [[$block findBTerm [lindex $clock 1]] getNet]
  } else {
    set root [[[find_inst [lindex $clock 0]] findITerm GCLK] getNet]
  }
  lassign [centre $inst] x y
  set best ""
  foreach net [clock_leaves $root] {
    lassign [centre [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1312 "clock [dict get $clocks $name] of $name has no leaf net"
  }
  [$inst findITerm CLK] connect $best
  lappend clock_nets $best
}

# The top's chains from the release report. Each new flop follows the
# flop nearest to it on a chain of its own clock, and takes that flop's
# scan enable net.
set chain_report $base/reports/scan_chains.txt
set chains {}
set chain_clock {}
foreach line [split [string trim [exec cat $chain_report]] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
    dict set chains $chain {}
    dict set chain_clock $chain $clock
  } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> position name]} {
    dict lappend chains $chain $name
  } else {
    utl::error FLW 1313 "unparsed line in $chain_report: $line"
  }
}

set candidates {}
dict for {chain members} $chains {
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1314 "chain flop $name is not in the routed top"
    }
    lappend candidates [list $chain $name {*}[centre $inst] [dict get $chain_clock $chain]]
  }
}

# A new flop goes in where the chain leaves that flop: it takes the net
# at the next flop's SI (or the scan_out buffer's input), and that pin
# takes the new QN. A delay cell on the link then stays ahead of the new
# flop, and the new link is left to the hold step.
set inserted {}
set scan_nets {}
foreach name [lsort -dictionary [dict keys $new_flops]] {
  set inst [dict get $new_flops $name]
  lassign [centre $inst] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate chain member cx cy domain
    if {$domain ne [dict get $domains $name]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1319 "no chain of clock [dict get $domains $name] for $name"
  }
  lassign $best chain member
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $member]
  if {$position + 1 < [llength $members]} {
    set next [[$block findInst [lindex $members [expr {$position + 1}]]] findITerm SI]
  } else {
    set next [[[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst] findITerm A]
  }
  set link [$next getNet]
  if {$link eq "NULL"} {
    utl::error FLW 1315 "chain $chain has no link after $member"
  }
  set qn [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  $next disconnect
  $next connect $qn
  [$inst findITerm SE] connect [[[$block findInst $member] findITerm SE] getNet]
  lappend scan_nets $link $qn

  dict set chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
  lappend candidates [list $chain [$inst getName] $x $y [dict get $chain_clock $chain]]
  dict lappend inserted $chain [$inst getName]
}

set out [open $reports/scan_chains.txt w]
dict for {chain members} $chains {
  puts $out "chain $chain clock [dict get $chain_clock $chain] length [llength $members]"
  set position 0
  foreach name $members {
    puts $out "  $position $name"
    incr position
  }
}
close $out

# ----------------------------------------------------------------------
# Setup of the new cones
# ----------------------------------------------------------------------

# A new cone can miss setup at SS at 1,111 ps as synthesis sized it, as
# the widened count adder of release 1.2 does. Repair may size and
# buffer the new cells only: every start cell is held, so that none
# changes or moves.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 15 -skip_pin_swap

# New registers that take an input port straight through a mux, as the
# held AXI address and data do, miss hold at FF by about 28 ps, more than
# one delay cell of the top's hold step gives. Such an ECO sets a hold
# margin, and repair adds delay on new nets alone: every start net is
# held too, so that the top's own ends keep their hold step's cells.
set hold_margin [eco_setting ECO_HOLD_MARGIN ""]
if {$hold_margin ne ""} {
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
place_new_cells
estimate_parasitics -placement
report_worst_slack -max
if {$hold_margin ne ""} {
  report_worst_slack -min
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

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

# Every net on a new cell, every changed end and every net whose pins
# changed loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  if {[regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [concat $scan_nets $clock_nets] {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach entry $ends {
  set net [[end_iterm {*}[lrange $entry 0 1]] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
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
  -output_drc $reports/11_patch_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

set faults 0
check_placement -verbose
set wiring [check_wiring]
if {$wiring} {
  puts "CHECK wiring: $wiring faults"
  incr faults
}
detailed_route -check_only -output_drc $reports/11_patch_check_drc.rpt
set violations [route_violations $reports/11_patch_check_drc.rpt]
if {$violations} {
  puts "CHECK route: $violations violations in $reports/11_patch_check_drc.rpt"
  incr faults
}

# The top's hold step inserts its delay cells beside their loads, which
# pushes placed neighbours aside. Start cells are saved firm, so that
# they keep their places through it too.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

write_db  $build/11_patch.odb
write_def $build/11_patch.def

# swept start cells, for the frozen check's exceptions
set out [open $reports/11_patch_swept.txt w]
foreach entry [lsort -dictionary -index 0 $swept] {
  puts $out $entry
}
close $out

set out [open $reports/11_patch.rpt w]
puts $out [format "%-32s %6d" "changed register ends" [llength $ends]]
puts $out [format "%-32s %6d" "new registers" [dict size $new_flops]]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $out [format "%-32s %6d" "cells copied from the netlist" [dict size $new_insts]]
puts $out [format "%-32s %6d" "cells added" $added]
puts $out [format "%-32s %6d" "cells swept" [llength $swept]]
puts $out [format "%-32s %6d" "nets routed again" [dict size $touched]]
puts $out [format "%-32s %6d" "router violations" $violations]
dict for {chain names} $inserted {
  puts $out [format "%-32s %6d" "chain $chain, flops added" [llength $names]]
  puts $out [format "%-32s %6d" "chain $chain, length" [llength [dict get $chains $chain]]]
}
close $out
puts [exec cat $reports/11_patch.rpt]

if {$faults} {
  utl::error FLW 1316 "$faults faults in the checks of the ECO"
}
