# ----------------------------------------------------------------------
# 10_droute.tcl: top decap, fill and detailed route
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/9_groute.odb
source flow/common/platform.tcl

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
# Decap and fill
# ----------------------------------------------------------------------

# Every row piece in the strips and channels is filled before the route,
# because decap cells carry M1 shapes. Each gap takes the threshold of
# its neighbours, so each flavour has its own list.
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
# Detailed route
# ----------------------------------------------------------------------

proc route_violations {report} {
  llength [regexp -all -inline -line {^violation type} [exec cat $report]]
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/10_droute_drc.rpt -verbose 1
set violations [route_violations $reports/10_droute_drc.rpt]

# The first call stopped with 44 violations by the corner of u_slice_3,
# where the monitor channel's wires come up into the north strip beside
# the slice's pin field, and a second call with 9. Each further call
# goes on from the wires of the one before.
set calls 1
while {$violations && $calls < 4} {
  utl::info FLW 1002 "$violations routing violations after call $calls, routing again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/10_droute_drc.rpt -verbose 1
  set violations [route_violations $reports/10_droute_drc.rpt]
  incr calls
}

write_db  $build/10_droute.odb
write_def $build/10_droute.def

# A route that does not close is kept apart for a look.
if {$violations} {
  write_db $build/10_droute_open.odb
  utl::error FLW 1001 "$violations routing violations left after $calls calls"
}
