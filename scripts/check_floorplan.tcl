# ---------------------------------------------------------------------
# check_floorplan.tcl: placed level against floorplan and scan targets
# ---------------------------------------------------------------------

# Reads FLOORPLAN_DB (a placed database) of FLOORPLAN_LEVEL (irf_slice or
# irf_top) and FLOORPLAN_FLOW, the floorplan script whose layer setting is
# held too. Every target that fails is printed, and the script exits 1.

foreach name {FLOORPLAN_DB FLOORPLAN_LEVEL FLOORPLAN_FLOW} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FLOORPLAN FAIL: $name is not set"
    exit 1
  }
}
set level $env(FLOORPLAN_LEVEL)
foreach path [list $env(FLOORPLAN_DB) $env(FLOORPLAN_FLOW)] {
  if {![file readable $path]} {
    puts "FLOORPLAN FAIL: cannot read $path"
    exit 1
  }
}
if {$level ni {irf_slice irf_top}} {
  puts "FLOORPLAN FAIL: unknown level $level"
  exit 1
}

read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set failed 0
set checked 0

proc judge {name ok text} {
  global failed checked
  incr checked
  if {$ok} {
    puts [format "  pass  %-22s %s" $name $text]
  } else {
    puts [format "  FAIL  %-22s %s" $name $text]
    incr failed
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------

if {$level eq "irf_slice"} {
  set top_layer   M6
  set chains      4
  set south_ports {res_data opd_data}
  set west_ports  {}
  set north_layers {M3 M5}
} else {
  set top_layer   M7
  set chains      39
  set south_ports {res_data opd_data opd_valid}
  set west_ports  {axi_clk axi_rst_n s_axi_*}
  set north_layers {}
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

if {$level eq "irf_slice"} {
  set aspect [expr {$core_height / $core_width}]
  judge aspect [expr {$aspect >= 3.5 && $aspect <= 4.5}] \
    [format "core %.2f x %.2f um, 1:%.2f (target near 1:4)" $core_width $core_height $aspect]
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  judge utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] \
    [format "%.1f%% of the core (placed; 50%% is measured after routing)" $utilization]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc port_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      lappend ::pin_layers([$bterm getName]) [[$box getTechLayer] getName]
    }
  }
  lsort -unique $sides
}

proc matches {name patterns} {
  regsub {\[.*$} $name {} base
  foreach pattern $patterns {
    if {[string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

set wrong_side {}
set wrong_layer {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set sides [port_side $bterm]
  if {[matches $name $south_ports]} {
    set want south
  } elseif {[matches $name $west_ports]} {
    set want west
  } else {
    set want north
  }
  if {$sides ne $want} {
    lappend wrong_side "$name ($sides)"
  }
  foreach layer [lsort -unique [lindex [array get pin_layers $name] 1]] {
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
      lappend high_layer "$name ($layer)"
    }
    if {$want eq "north" && [llength $north_layers] && $layer ni $north_layers} {
      lappend wrong_layer "$name ($layer)"
    }
  }
}
judge pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
if {[llength $north_layers]} {
  judge north_pin_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] north pins off [join $north_layers {, }] [lrange $wrong_layer 0 4]"
}
judge pin_layers [expr {[llength $high_layer] == 0}] \
  "[llength $high_layer] pins above $top_layer [lrange $high_layer 0 4]"

# ----------------------------------------------------------------------
# Routing layers of the flow
# ----------------------------------------------------------------------

set flow_file [open $env(FLOORPLAN_FLOW)]
set flow_text [read $flow_file]
close $flow_file
set settings [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $flow_text]
set layer_ok [expr {[llength $settings] > 0}]
foreach setting $settings {
  foreach {option range} [lrange $setting 1 end] {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high] || "M$high" ne $top_layer} {
      set layer_ok 0
    }
  }
}
judge routing_layers $layer_ok "[llength $settings] settings, highest layer must be $top_layer: $settings"

# ----------------------------------------------------------------------
# Slices, channels and keep-out
# ----------------------------------------------------------------------

if {$level eq "irf_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "irf_slice"} {
      lappend slices [list [um [lindex [$inst getLocation] 0]] $inst]
    }
  }
  set slices [lsort -real -index 0 $slices]
  judge slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"

  set order {}
  set orients {}
  set rows {}
  foreach entry $slices {
    set inst [lindex $entry 1]
    lappend order [$inst getName]
    lappend orients [$inst getOrient]
    lappend rows [[$inst getBBox] yMin]
  }
  set expected {}
  for {set index 0} {$index < 8} {incr index} {
    lappend expected u_slice_$index
  }
  judge slice_order [expr {$order eq $expected}] "west to east: $order"
  judge slice_orient [expr {[lsort -unique $orients] eq "R0"}] "orientations [lsort -unique $orients] (N is R0)"
  judge slice_row [expr {[llength [lsort -unique $rows]] == 1}] "[llength [lsort -unique $rows]] distinct bottom edges"

  set channels {}
  set plain_ok 1
  set monitor {}
  for {set index 0} {$index < [llength $slices] - 1} {incr index} {
    set west [[lindex $slices $index 1] getBBox]
    set east [[lindex $slices [expr {$index + 1}] 1] getBBox]
    set gap [expr {[um [$east xMin]] - [um [$west xMax]]}]
    lappend channels [format %.2f $gap]
    if {$index == 2} {
      set monitor [list [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
    } elseif {$gap > 10.0 || $gap < 0.0} {
      set plain_ok 0
    }
  }
  judge plain_channels $plain_ok "channels $channels um, plain ones at most 10 um"

  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box dx]] - 25.0) < 0.5 && abs([um [$box dy]] - 40.0) < 0.5} {
      lappend keepout $box
    }
  }
  judge keepout_size [expr {[llength $keepout] == 1}] "[llength $keepout] placement blockages of 25 x 40 um"
  if {[llength $keepout] == 1 && [llength $monitor] == 4} {
    set box [lindex $keepout 0]
    lassign $monitor channel_west channel_east slice_bottom slice_top
    set inside [expr {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east &&
                      [$box yMin] >= $slice_bottom && [$box yMax] <= $slice_top}]
    judge keepout_place $inside [format "keep-out at (%.2f %.2f) in the monitor channel, out of the strips" \
      [um [$box xMin]] [um [$box yMin]]]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
          [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        lappend blocked [[$shape getTechLayer] getName]
      }
    }
    set blocked [lsort -unique $blocked]
    judge keepout_layers [expr {$blocked eq {M1 M2 M3 M4 M5}}] "routing blocked on $blocked (M1 to M5)"
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A chain starts at scan_in[i] and passes scan flops from SI to Q or QN,
# or a slice from scan_in[j] to scan_out[j], until it reaches scan_out[i].
proc next_sink {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      # port and repair buffers on the chain
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[next_sink [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# The net that finally reaches scan_out, through buffers.
proc reaches_port {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain_flops [$inst getName]
  }
}
judge scan_flops [expr {[llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside the synchronizers [lrange $plain_flops 0 2]"

set seen 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$chain: no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set steps 0
  set ended 0
  while {$steps < 100000} {
    incr steps
    set sinks [next_sink $net]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[llength $sinks] == 0} {
      set ended [expr {$out ne "NULL" && [reaches_port $net $out]}]
      break
    }
    if {[llength $sinks] > 1} {
      lappend broken "$chain: net [$net getName] feeds [llength $sinks] scan inputs"
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {$pin eq "SI"} {
      incr length
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
    } else {
      regsub {scan_in} $pin scan_out output_pin
      set output [$inst findITerm $output_pin]
      incr length [expr {$level eq "irf_top" ? 0 : 1}]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend broken "$chain: [$inst getName] has no scan output"
      break
    }
    set net [$output getNet]
  }
  if {!$ended} {
    lappend broken "$chain: does not reach scan_out\[$chain\]"
  }
  incr seen $length
  lappend lengths $length
}
judge chains [expr {[llength $broken] == 0}] "$chains chains, lengths $lengths [lrange $broken 0 3]"
judge chain_cover [expr {$seen == $scan_flops}] "$seen of $scan_flops scan flops in the chains"
if {$level eq "irf_top" && [info exists env(FLOORPLAN_SLICE_CHAIN)]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  judge chain_length [expr {$longest <= $env(FLOORPLAN_SLICE_CHAIN)}] \
    "longest own chain $longest, a slice chain $env(FLOORPLAN_SLICE_CHAIN)"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failed} {
  puts "FLOORPLAN FAIL: $failed of $checked targets missed on $level"
  exit 1
}
puts "FLOORPLAN PASS: $checked targets held on $level"
exit 0
