# ----------------------------------------------------------------------
# 2_floorplan.tcl: slice outline, rows, taps and pins
# ----------------------------------------------------------------------

set build build/irf_slice
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

source flow/common/platform.tcl
read_verilog $build/1_synth.v
link_design irf_slice
read_sdc $build/1_synth.sdc

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Core of 798 sites by 638 rows (43.09 x 172.26 um) for 80 entries, sized
# from the cell area after scan insertion and placement for 50% once the
# clock tree and hold repair are in. runs/irf_slice_place.rst keeps the
# derivation.
set core_sites 798
set core_rows  638
set margin     0.54

foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The kit asks for a tap within 30 um along each well; a tap every 14 um
# leaves margin for cells that legalization moves.
tapcell -distance 14 -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins alternate between M3 and M5 along each edge. M5 pins stay clear of
# the M5 straps of 4_pdn.tcl (a VDD and VSS pair every 5.4 um from 2.7 um
# into the core); one that would touch a pair goes to M3.
set strap_offset    2.7
set strap_pitch     5.4
set strap_span      0.312
set strap_clearance 0.15

proc strap_blocks {x} {
  global margin core_width strap_offset strap_pitch strap_span strap_clearance
  for {set start [expr {$margin + $strap_offset}]} {$start < $margin + $core_width} \
      {set start [expr {$start + $strap_pitch}]} {
    if {$x > $start - $strap_clearance && $x < $start + $strap_span + $strap_clearance} {
      return 1
    }
  }
  return 0
}

proc snap_to_track {layer x} {
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$tracks getGridPatternX 0] origin count pitch
  set origin [ord::dbu_to_microns $origin]
  set pitch  [ord::dbu_to_microns $pitch]
  expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}

proc place_edge_pins {names y x_from x_to} {
  set step [expr {($x_to - $x_from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    if {$layer eq "M5" && [strap_blocks [snap_to_track M5 $x]]} {
      set layer M3
    }
    place_pin -pin_name $name -layer $layer -location [list [snap_to_track $layer $x] $y] \
      -force_to_die_boundary
    incr index
  }
}

proc bus_bits {port first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

set block     [ord::get_db_block]
set units     12
set sources   20
set byte      8
set sel_bits  7
set addr_bits [expr {[llength [get_ports {rd_addr[*]}]] / $sources}]

# South edge: each unit's result byte, then the bytes of its two operands,
# in unit order, so that every operand register sits above its own pins.
set south {}
for {set unit 0} {$unit < $units} {incr unit} {
  lappend south {*}[bus_bits res_data [expr {$unit * $byte}] $byte]
  foreach source [list [expr {2 * $unit}] [expr {2 * $unit + 1}]] {
    if {$source < $sources} {
      lappend south {*}[bus_bits opd_data [expr {$source * $byte}] $byte]
    }
  }
}

# North edge: the same unit columns, each with its write port and the read
# number, select, check enable and error flag of its two operands.
set north {}
for {set unit 0} {$unit < $units} {incr unit} {
  lappend north "wr_en\[$unit\]" "par_inj\[$unit\]"
  lappend north {*}[bus_bits wr_addr [expr {$unit * $addr_bits}] $addr_bits]
  foreach source [list [expr {2 * $unit}] [expr {2 * $unit + 1}]] {
    if {$source < $sources} {
      lappend north {*}[bus_bits rd_addr [expr {$source * $addr_bits}] $addr_bits]
      lappend north {*}[bus_bits byp_sel [expr {$source * $sel_bits}] $sel_bits]
      lappend north "chk_en\[$source\]" "par_err\[$source\]"
    }
  }
}

# Clock and scan enable go to the middle. Chain i runs down and back up
# the i-th quarter of the slice, so its input and output pins sit over the
# two halves of that quarter.
set chains [llength [get_ports {scan_in[*]}]]
set inserts [list 0.5 clk 0.5 scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend inserts [expr {($chain + 0.25) / $chains}] "scan_in\[$chain\]"
  lappend inserts [expr {($chain + 0.75) / $chains}] "scan_out\[$chain\]"
}
set total [expr {[llength $north] + [llength $inserts] / 2}]
foreach {fraction name} [lsort -stride 2 -real -index 0 $inserts] {
  set north [linsert $north [expr {round($fraction * $total)}] $name]
}

# The lists must hold every port exactly once.
set listed [lsort -unique [concat $south $north]]
if {[llength $listed] != [llength [concat $south $north]] ||
    [llength $listed] != [llength [$block getBTerms]]} {
  utl::error FLW 201 "pin lists hold [llength $listed] ports, the slice has [llength [$block getBTerms]]"
}

suppress_message PPL 70
set edge_gap 0.5
place_edge_pins $south 0 $edge_gap [expr {$die_width - $edge_gap}]
place_edge_pins $north $die_height $edge_gap [expr {$die_width - $edge_gap}]


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
