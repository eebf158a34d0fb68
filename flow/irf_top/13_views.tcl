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

  # The chip places its monitor in the keep-out, so the abstract leaves it
  # open on the layers that the top keeps free there (implant layers and
  # M1 to M5). The bloated abstract covers the whole die on every layer.
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    utl::error FLW 1301 "expected the monitor keep-out alone, found [llength $blockages] blockages"
  }
  set die [$block getDieArea]
  set box [[lindex $blockages 0] getBBox]
  set to_um {value {format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]}}
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {apply $to_um $value}] \
    die_x0 die_y0 die_x1 die_y1
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {apply $to_um $value}] \
    cut_x0 cut_y0 cut_x1 cut_y1
  set around [join [list \
    "     RECT  $die_x0 $die_y0 $die_x1 $cut_y0 ;" \
    "     RECT  $die_x0 $cut_y1 $die_x1 $die_y1 ;" \
    "     RECT  $die_x0 $cut_y0 $cut_x0 $cut_y1 ;" \
    "     RECT  $cut_x1 $cut_y0 $die_x1 $cut_y1 ;"] "\n"]

  set file [open $views/irf_top.lef]
  set text [read $file]
  close $file
  set obs [string first "  OBS\n" $text]
  if {$obs < 0} {
    utl::error FLW 1304 "the abstract has no obstructions"
  }
  set head [string range $text 0 [expr {$obs - 1}]]
  set tail [string range $text $obs end]
  set opened 0
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
    set pattern "(    LAYER $layer ;\n)\\s*RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp -indices $pattern $tail whole] ||
        ![regexp $pattern $tail -> label x0 y0 x1 y1] ||
        abs($x0 - $die_x0) > 0.001 || abs($y0 - $die_y0) > 0.001 ||
        abs($x1 - $die_x1) > 0.001 || abs($y1 - $die_y1) > 0.001} {
      utl::error FLW 1302 "the abstract has no whole-die obstruction on $layer to open"
    }
    set tail [string replace $tail {*}$whole "$label$around"]
    incr opened
  }
  set text $head$tail
  set file [open $views/irf_top.lef w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 1303 "abstract opened at the keep-out ($cut_x0 $cut_y0 $cut_x1 $cut_y1) on $opened layers"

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
