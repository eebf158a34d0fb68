# ----------------------------------------------------------------------
# 13_views.tcl: hand-off views of the routed top
# ----------------------------------------------------------------------

set build build/irf_top
set views $build/views
set slice_views build/irf_slice/views
file mkdir $views
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, with the slice view of
# the same corner, as for the slice. The view is timed from a copy of the
# constraints without set_driving_cell, which would be counted into
# every arc.
if {[info exists env(VIEW_CORNER)]} {
  set env(CORNER) $env(VIEW_CORNER)
  read_db $build/final.odb
  source flow/common/platform.tcl
  read_liberty $slice_views/irf_slice_$corner.lib

  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set ::clock_tree_built 1
  read_sdc $views/irf_top_view.sdc
  write_timing_model -library_name irf_top_$corner -cell_name irf_top \
    $views/irf_top_$corner.lib

  # ASAP7 has one set of extraction rules, so one SPEF serves every corner.
  if {$corner eq "SS"} {
    write_spef $views/irf_top.spef
  }

} else {

  # --------------------------------------------------------------------
  # Abstract and netlist
  # --------------------------------------------------------------------

  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/irf_top.lef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
      dict set physical $master 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $views/irf_top.v

  # --------------------------------------------------------------------
  # Constraints of the views
  # --------------------------------------------------------------------

  set source [open constraints/irf_top_func.sdc]
  set copy   [open $views/irf_top_view.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy

  # --------------------------------------------------------------------
  # Timing views
  # --------------------------------------------------------------------

  foreach view_corner {SS TT FF} {
    set env(VIEW_CORNER) $view_corner
    exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
  }
  unset env(VIEW_CORNER)
}
