# ----------------------------------------------------------------------
# 10_droute.tcl: slice decap and detailed route
# ----------------------------------------------------------------------

set build build/irf_slice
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
set_dont_use $dont_use_cells
define_scene SS -liberty $corner_libs
define_scene FF -liberty $fast_libs

source $rc_script
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------

# Decap cells carry M1 shapes, so every row is filled before the route.
# Gaps narrower than a decap cell take plain fillers. A gap takes the
# threshold implant of the cells beside it, so each flavour has its own.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/10_droute_drc.rpt -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/10_droute_drc.rpt]]]

write_db  $build/10_droute.odb
write_def $build/10_droute.def

if {$violations} {
  utl::error FLW 1001 "$violations routing violations left"
}
