# ----------------------------------------------------------------------
# bumps.tcl: VDD and VSS bump feed points on the M9 mesh
# ----------------------------------------------------------------------

# Each rail has its own lattice of 50 um pitch, and the VSS lattice is
# offset from the VDD lattice by half the pitch in both directions, over
# the whole die, with each 16 um pad inside it.
# A pad feeds every M9 strap of its net that it covers, at three points
# along the strap, because M9 is thin enough that one point a bump
# overstates the drop.
set bump_pitch 50.0
set bump_pad   16.0
set bump_layer M9

proc bump_sites {} {
  global bump_pitch bump_pad
  set die [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set step [expr {$bump_pitch / 2.0}]

  # Sites of half the pitch, centred on the die. VDD takes those of even
  # column and row, VSS those of odd column and row, and the rest stay
  # empty.
  set columns [expr {int(floor(($width - $bump_pad) / $step)) + 1}]
  set rows    [expr {int(floor(($height - $bump_pad) / $step)) + 1}]
  set x0 [expr {($width - ($columns - 1) * $step) / 2.0}]
  set y0 [expr {($height - ($rows - 1) * $step) / 2.0}]

  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$row % 2 != $column % 2} {
        continue
      }
      set net [expr {$row % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
    }
  }
  return $sites
}

# M9 straps of a net as {x0 y0 x1 y1} in um.
proc bump_straps {net_name} {
  global bump_layer
  set layer [[ord::get_db_tech] findLayer $bump_layer]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  return $straps
}

proc write_bump_sources {toml report} {
  global bump_pad bump_layer
  set half [expr {$bump_pad / 2.0}]
  set points [dict create VDD {} VSS {}]
  set straps [dict create VDD [bump_straps VDD] VSS [bump_straps VSS]]

  set out [open $report w]
  puts $out [format "%-4s %9s %9s %7s" net x y points]
  foreach site [bump_sites] {
    lassign $site net x y
    set count 0
    foreach strap [dict get $straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      set centre [expr {($sx0 + $sx1) / 2.0}]
      if {$centre < $x - $half || $centre > $x + $half} {
        continue
      }
      foreach offset [list [expr {-$half * 0.75}] 0.0 [expr {$half * 0.75}]] {
        set py [expr {$y + $offset}]
        if {$py >= $sy0 && $py <= $sy1} {
          dict lappend points $net [format {["%s", %.3f, %.3f]} $bump_layer $centre $py]
          incr count
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 431 "bump $net at ($x, $y) covers no $bump_layer strap of its net"
    }
    puts $out [format "%-4s %9.3f %9.3f %7d" $net $x $y $count]
  }
  close $out

  # sign-off's power.sources, one list of feed points a net
  set rule [string repeat - 70]
  set out [open $toml w]
  puts $out "# $rule"
  puts $out "# bumps.toml: VDD and VSS bump feed points of the top"
  puts $out "# $rule"
  puts $out ""
  puts $out "# Written by flow/irf_top/bumps.tcl from the die outline. The power"
  puts $out "# grid stage stops when the committed copy differs from a new one."
  puts $out ""
  puts $out "\[power.sources\]"
  foreach net {VDD VSS} {
    puts $out "$net = \["
    puts $out "  [join [dict get $points $net] ",\n  "]"
    puts $out "\]"
  }
  close $out
  utl::info FLW 432 "bump feed points: [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS"
}
