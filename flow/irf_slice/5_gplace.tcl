# ----------------------------------------------------------------------
# 5_gplace.tcl: global placement and constraint checks
# ----------------------------------------------------------------------

set build build/irf_slice
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/4_pdn.odb
source flow/common/platform.tcl

# Messages of the constraints are kept for the check below.
utl::teeStringBegin
read_sdc $build/1_synth.sdc
set sdc_messages [utl::teeStringEnd]

# ----------------------------------------------------------------------
# North input registers
# ----------------------------------------------------------------------

# Left free, the select and read number registers settled next to their
# loads, up to 120 um from their pins, so the top's broadcast budget
# depended on this placement. Every register loaded straight from a north
# port is therefore held under its pin, stacked down from the core's top
# edge, while the rest is placed, and freed for legalization. It costs
# 0.5% of cell area and leaves the global route as it was.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [ord::microns_to_dbu 0.27]
set slot  [ord::microns_to_dbu 2.0]
set north_edge [[$block getDieArea] yMax]

set held  {}
set stack {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach port [[$data getNet] getBTerms] {
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[$pin yMax] != $north_edge} {
      continue
    }
    set column [expr {[$pin xMin] / $slot}]
    dict incr stack $column
    set x [expr {max([$core xMin], [$pin xMin] - $slot / 4)}]
    set y [expr {[$core yMax] - $row * (1 + [dict get $stack $column] % 24)}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
utl::info FLW 502 "[llength $held] north input registers held under their pins"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Global placement of this slice ends in one of two arrangements by the
# draw of its seed. With the storage array at the north edge, the read
# ports sit beside it and the vertical layers are about 65% used in the
# global route. With the array in the middle, the read ports sit above it
# and their data crosses it on the way south, M3 and M5 reach 72 to 75%
# and overflow, and the wire is 5 to 10% longer. Holding the entries or
# the read data registers in bands made it worse. Each of a fixed set of
# seeds is therefore tried and the draw with the shortest wire is kept, so
# the choice repeats for the same netlist.
set draws {}
foreach seed {1 2 3 4} {
  begin_trial
  global_placement -timing_driven -routability_driven -density 0.60 -random_seed $seed
  set length 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      set box [$net getTermBBox]
      incr length [expr {[$box dx] + [$box dy]}]
    }
  }
  end_trial -undo
  lappend draws [list $seed [expr {round([ord::dbu_to_microns $length])}]]
}
set seed [lindex [lsort -integer -index 1 $draws] 0 0]
utl::info FLW 503 "placement seeds and wire length in um: $draws; seed $seed kept"

global_placement -timing_driven -routability_driven -density 0.60 -random_seed $seed
foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set faults 0

# constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found} $line]} {
    puts "CHECK constraint: $line"
    incr faults
  }
}

# unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[string match {Warning*} $line]} {
    puts "CHECK timing: $line"
    incr faults
  }
}

# macros placed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro: [$inst getName] is not placed inside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK macro: [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net of its kind, and the grid whole
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "CHECK supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "CHECK supply: $message"
    incr faults
  }
}

write_db  $build/5_gplace.odb
write_def $build/5_gplace.def

if {$faults} {
  utl::error FLW 501 "$faults faults in the checks after global placement"
}
