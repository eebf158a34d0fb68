# ----------------------------------------------------------------------
# 4_pdn.tcl: slice power grid with M6 supply pins
# ----------------------------------------------------------------------

set build build/irf_slice
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/3_scan.odb
source flow/common/platform.tcl

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Straps on M5 and M6 at 5.4 um hold the slice's share of the drop (1.0%)
# at the power-virus power. The M6 straps are the slice's supply pins,
# which the top reaches with M7 straps. The M5 offset and span must match
# the pin clearance in 2_floorplan.tcl.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# M5 pins clear of the straps
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set spacing [[ord::get_db_tech] getDbUnitsPerMicron]
set spacing [expr {int(0.072 * $spacing)}]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m5 || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach strap $straps {
        lassign $strap low high
        if {[$box xMax] + $spacing > $low && [$box xMin] - $spacing < $high} {
          utl::error FLW 401 "pin [$bterm getName] lies on an M5 strap"
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db  $build/4_pdn.odb
write_def $build/4_pdn.def
