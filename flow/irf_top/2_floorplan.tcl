# ----------------------------------------------------------------------
# 2_floorplan.tcl: top outline, slice row, keep-out and pins
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]
file mkdir $build/reports

source flow/common/platform.tcl
read_lef     $views/irf_slice.lef
read_liberty $views/irf_slice_$corner.lib
read_verilog $build/1_synth.v
link_design irf_top

# A constraint that names nothing is only a warning to the timer, so the
# messages of the read are kept and any such warning stops the flow.
utl::teeStringBegin
read_sdc $build/1_synth.sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found} $line]} {
    utl::error FLW 221 "constraint matches nothing: $line"
  }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set site  [[$db findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# slices by query, west to east by instance number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
  utl::error FLW 222 "found [llength $slices] slices instead of 8"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Sizes in um. runs/irf_top_place.rst derives the die from them.
set margin_x      2.0
set channel       5.0
set monitor       30.0
set monitor_after 2
set south_strip   4.0
set north_strip   30.0
set core_margin   0.54

# Slice origins step on 0.144 um, the common pitch of M3 and M5, so that
# the slices' pins stay on the top's tracks.
set pin_step 0.144
set slice_x {}
set x [snap_up $margin_x $pin_step]
for {set k 0} {$k < 8} {incr k} {
  lappend slice_x $x
  set gap [expr {$k == $monitor_after ? $monitor : $channel}]
  set x [snap_up [expr {$x + $slice_width + $gap}] $pin_step]
}
set slice_y [snap_up $south_strip $row_height]

set die_width  [snap_up [expr {[lindex $slice_x end] + $slice_width + $margin_x}] $site_width]
set die_height [snap_up [expr {$slice_y + $slice_height + $north_strip}] $row_height]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------

foreach inst $slices x $slice_x {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# The keep-out sits at mid-height in the monitor channel and so stays out
# of the north strip, where the select trunk runs.
set keepout_width  25.0
set keepout_height 40.0
set channel_west [expr {[lindex $slice_x $monitor_after] + $slice_width}]
set channel_east [lindex $slice_x [expr {$monitor_after + 1}]]
set keepout_x0 [expr {($channel_west + $channel_east - $keepout_width) / 2.0}]
set keepout_y0 [expr {$slice_y + ($slice_height - $keepout_height) / 2.0}]
set keepout [list $keepout_x0 $keepout_y0 \
               [expr {$keepout_x0 + $keepout_width}] [expr {$keepout_y0 + $keepout_height}]]

create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}

# Rows are split at the keep-out, so that no rail or tap is drawn in it.
lassign [lmap value $keepout {ord::microns_to_dbu $value}] cut_x0 cut_y0 cut_x1 cut_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 ||
      [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set name   [$row getName]
  set step   [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {($cut_x0 - $row_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x + (($cut_x1 - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_end - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Rows end at the slices, the keep-out and the die many times over, so
# they get no end caps, which the kit does not need.
tapcell \
  -tapcell_master $tap_master \
  -distance       14 \
  -halo_width_x   0.5 \
  -halo_width_y   0.54

# A row piece in a channel can be shorter than the tap step. Each piece
# left without a tap gets one at its west end.
set tap [$db findMaster $tap_master]
set tap_sites [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend tap_sites [$box yMin] [$box xMin]
  }
}
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tap_sites [$box yMin]]} {
    foreach x [dict get $tap_sites [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $tap TAP_[$row getName]]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr taps_added
  }
}

# ----------------------------------------------------------------------
# Pins under and over the slices
# ----------------------------------------------------------------------

# Slice pin that a top port reaches, directly or through one buffer.
proc slice_pin_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set far [$other getNet]
      if {$other eq $iterm || $far eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      foreach next [$far getITerms] {
        if {[[[$next getInst] getMaster] isBlock]} {
          return $next
        }
      }
    }
  }
  return ""
}

# Each data and slice scan port goes on the die edge straight below or
# above its slice pin, on that pin's layer.
proc place_at_slice_pin {bterm y} {
  set iterm [slice_pin_of $bterm]
  if {$iterm eq ""} {
    utl::error FLW 223 "port [$bterm getName] reaches no slice pin"
  }
  set box   [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set rect  [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
}

suppress_message PPL 70
set data_pins 0
set scan_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(res_data|opd_data)\[} $name]} {
    place_at_slice_pin $bterm 0
    incr data_pins
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain < 32} {
    place_at_slice_pin $bterm $die_height
    incr scan_pins
  }
}

# ----------------------------------------------------------------------
# Other pins
# ----------------------------------------------------------------------

proc edge_span {edge centre half} {
  format "%s:%.3f-%.3f" $edge [expr {$centre - $half}] [expr {$centre + $half}]
}
set die_centre [expr {$die_width / 2.0}]

# group, stall, clock, reset and scan enable over the S stage
set_io_pin_constraint -region [edge_span top $die_centre 100] \
  -pin_names [get_ports {grp_* clk rst_n scan_en}]

# the top's own chains beside them
set top_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind chain] && $chain >= 32} {
    lappend top_chains [$bterm getName]
  }
}
set_io_pin_constraint -region [edge_span top $die_centre 130] \
  -pin_names [get_ports $top_chains]

# operand valids under the plain channel nearest the die centre
set valid_centre ""
for {set k 0} {$k < 7} {incr k} {
  if {$k == $monitor_after} {
    continue
  }
  set middle [expr {([lindex $slice_x $k] + $slice_width + [lindex $slice_x [expr {$k + 1}]]) / 2.0}]
  if {$valid_centre eq "" || abs($middle - $die_centre) < abs($valid_centre - $die_centre)} {
    set valid_centre $middle
  }
}
set_io_pin_constraint -region [edge_span bottom $valid_centre 2.0] \
  -pin_names [get_ports opd_valid*]

# AXI4-Lite on the west edge of the north strip
set north_y0 [expr {$slice_y + $slice_height}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $north_y0 [expr {$die_height - 1.0}]] \
  -pin_names [get_ports {s_axi_* axi_clk axi_rst_n}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Each slice is fixed in orientation N, inside the core, on the
# manufacturing grid, apart from the others and from the keep-out.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes [list [list keep-out $cut_x0 $cut_y0 $cut_x1 $cut_y1]]
foreach inst $slices {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne "R0"} {
    utl::error FLW 224 "$name is not fixed in orientation R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 225 "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 226 "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      utl::error FLW 227 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The keep-out stays between its two slices and below the north strip.
set west_edge [ord::microns_to_dbu $channel_west]
set east_edge [ord::microns_to_dbu $channel_east]
set strip_edge [ord::microns_to_dbu [expr {$slice_y + $slice_height}]]
if {$cut_x0 < $west_edge || $cut_x1 > $east_edge || $cut_y1 > $strip_edge} {
  utl::error FLW 229 "the keep-out leaves the monitor channel"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 228 "port [$bterm getName] has no place on the edges"
  }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set out [open $build/reports/2_floorplan.txt w]
puts $out [format "%-16s %9.3f x %.3f um" die $die_width $die_height]
puts $out [format "%-16s %9.3f x %.3f um" slice $slice_width $slice_height]
puts $out [format "%-16s %9.3f um" "south strip" $slice_y]
puts $out [format "%-16s %9.3f um" "north strip" [expr {$die_height - $slice_y - $slice_height}]]
foreach inst $slices x $slice_x {
  puts $out [format "%-16s %9.3f %9.3f" [$inst getName] $x $slice_y]
}
for {set k 0} {$k < 7} {incr k} {
  set width [expr {[lindex $slice_x [expr {$k + 1}]] - [lindex $slice_x $k] - $slice_width}]
  puts $out [format "%-16s %9.3f um" "channel $k-[expr {$k + 1}]" $width]
}
puts $out [format "%-16s %9.3f %9.3f %9.3f %9.3f" keep-out {*}$keepout]
puts $out [format "%-16s %9d" rows [llength [$block getRows]]]
puts $out [format "%-16s %9d" "taps added" $taps_added]
puts $out [format "%-16s %9d" "data pins" $data_pins]
puts $out [format "%-16s %9d" "slice scan pins" $scan_pins]
close $out

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
