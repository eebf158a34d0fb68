# ----------------------------------------------------------------------
# 5_gplace.tcl: port buffers, global placement and constraint checks
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/4_pdn.odb
source flow/common/platform.tcl
read_liberty $views/irf_slice_$corner.lib

# Messages of the constraints are kept for the check below.
utl::teeStringBegin
read_sdc $build/1_synth.sdc
set sdc_messages [utl::teeStringEnd]

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# The slices must be fixed in orientation N, inside the core and apart
# before anything is placed around them.
set block [ord::get_db_block]
set faults 0
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne "R0"} {
    puts "CHECK macro: [$inst getName] is not fixed in orientation R0"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro: [$inst getName] is not inside the core"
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
if {[llength $macros] != 8} {
  puts "CHECK macro: [llength $macros] slices instead of 8"
  incr faults
}

if {$faults} {
  utl::error FLW 522 "$faults faults in the slice placement"
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets a buffer. Placement puts those of the result
# and operand bits in the south strip, between each port and the slice
# pin above it.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Logic placed in a channel can leave it only through its ends, because
# the slices block M2 to M6. In a first placement the monitor channel
# filled up and 5% of the die asked for more than the router can fill.
# The channels are held to a low density while the cells are spread, so
# that they keep room for repeaters and the clock tree. The limits go
# again afterwards, since the taps in the channels would break them.
set spans {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set spans [lsort -integer -index 0 $spans]
set channel_limits {}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  set region [lmap value [list [lindex $west 1] [lindex $west 2] [lindex $east 0] [lindex $west 3]] {
    ord::dbu_to_microns $value
  }]
  lappend channel_limits [create_blockage -region $region -max_density 20]
}

# The monitor channel's wires come up into the north strip at the north
# west corner of u_slice_3, where the first routed top kept six shorts
# under a strip 71% full. The strip over the channel and its neighbours
# is held to a lower density while the cells are spread, so that the wires
# find room there. The limit goes afterwards with the channels' ones.
set slice_top [ord::dbu_to_microns [lindex $spans 0 3]]
set die_top   [ord::dbu_to_microns [[$block getDieArea] yMax]]
lappend channel_limits [create_blockage -region [list 130 $slice_top 190 $die_top] -max_density 35]

# The rows outside the slices hold over five times the top's cell area.
# A target of 0.55 keeps the S stage compact in the north strip.
global_placement -timing_driven -routability_driven -density 0.55

foreach limit $channel_limits {
  odb::dbBlockage_destroy $limit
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

# every check of the timer: unconstrained endpoints, unclocked registers,
# ports without delay, loops
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[string match {Warning*} $line]} {
    puts "CHECK timing: $line"
    incr faults
  }
}

# every supply pin on a supply net of its kind, and the grid whole;
# cells reach the rails only once they are legalized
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
  utl::error FLW 521 "$faults faults in the checks after global placement"
}
