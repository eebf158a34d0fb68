# ----------------------------------------------------------------------
# 4_pdn.tcl: top power grid from the M9 bumps to the slices
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/3_scan.odb
source flow/common/platform.tcl
read_liberty $views/irf_slice_$corner.lib

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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

# M8 and M9 form the mesh under the bumps, and M7 takes it down over the
# whole die. Rows exist only in the strips and channels, so the rails and
# the M5 and M6 straps that feed the top's own cells are drawn there
# alone; the slices cut them with their halo. The M5 straps stand at
# 2.7 um, half the pitch inside the slices, because the rails between
# straps set most of the drop of the top's own cells.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 6.4 -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Default V6 and V8 arrays break the cut spacing of the kit's rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The slices' M6 supply pins are joined to the M7 straps that cross them.
# The halo keeps the top's lower straps and rails off the slice pins.
define_pdn_grid -name slices -macro -cells irf_slice -voltage_domains CORE -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

source flow/irf_top/bumps.tcl
write_bump_sources $build/bumps.toml $build/reports/bumps.txt

# The sign-off configuration includes the committed copy of the feed
# points, so a grid that has moved them stops the flow until the copy is
# renewed from the one written here.
set committed flow/irf_top/bumps.toml
if {![file exists $committed]} {
  utl::error FLW 422 "$committed is missing; copy it from $build/bumps.toml"
}
set file [open $committed]
set committed_points [read $file]
close $file
set file [open $build/bumps.toml]
set written_points [read $file]
close $file
if {$committed_points ne $written_points} {
  utl::error FLW 423 "the bump feed points moved; copy $build/bumps.toml to $committed"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      utl::error FLW 421 "[$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db  $build/4_pdn.odb
write_def $build/4_pdn.def
