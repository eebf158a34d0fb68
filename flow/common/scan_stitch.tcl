# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placed location
# ----------------------------------------------------------------------

# Chains run from scan_in[i] to scan_out[i] and never mix clocks. The
# flops of a clock are cut into as many strips as it has chains, with
# lengths within one flop of each other, and each chain runs down one half
# of its strip and back up the other, so that both ends lie at the edge
# that holds the scan pins.
#
# SDFHx1 has only QN, and QN = !SI in shift, so every flop inverts the
# shifted data. A pattern reaches scan_out[i] inverted when the chain
# length is odd. The chain report gives each length.

# Port that a clock pin is driven from, through buffers and clock gates.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }

    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }

    set inputs [scan_inputs $driver]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      if {[string match {INV*} [[$driver getMaster] getName]]} {
        utl::error FLW 111 "clock of [[$iterm getInst] getName] is inverted at [$driver getName]"
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      utl::error FLW 112 "clock of [[$iterm getInst] getName] passes logic at [$driver getName]"
    }
  }
  return ""
}

proc scan_inputs {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  return $inputs
}

proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 113 "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# domains: clock port and its chain numbers, as {clk {0 1 2 3} ...}.
# keep_patterns: instances that must stay out of every chain.
proc scan_stitch_chains {domains keep_patterns report} {
  set block [ord::get_db_block]

  # scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    foreach pattern $keep_patterns {
      if {[string match $pattern [$inst getName]]} {
        utl::error FLW 114 "[$inst getName] is a scan flop but must stay out of the chains"
      }
    }
    if {![$inst isPlaced]} {
      utl::error FLW 115 "[$inst getName] is not placed"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      utl::error FLW 116 "[$inst getName] is clocked by '$root', which has no chains"
    }
    dict lappend flops $root $inst
  }

  set out [open $report w]
  dict for {clock chains} $domains {
    if {![dict exists $flops $clock]} {
      utl::error FLW 117 "no scan flops on clock $clock"
    }
    set members [dict get $flops $clock]

    # Strips are cut across the longer side of the clock's area. Index 0
    # of a centre is x and index 1 is y.
    set xs [lmap inst $members {lindex [scan_centre $inst] 0}]
    set ys [lmap inst $members {lindex [scan_centre $inst] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$height >= $width} {
      set across 0
      set along  1
      set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    } else {
      set across 1
      set along  0
      set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    }

    set placed [lmap inst $members {list $inst {*}[scan_centre $inst]}]
    set placed [lsort -integer -index [expr {$across + 1}] $placed]
    set ordered_chains [lsort -integer -index 1 [lmap chain $chains {
      list $chain [lindex [scan_centre [$block findBTerm "scan_in\[$chain\]"]] $across]
    }]]

    set count [llength $chains]
    set total [llength $placed]
    set first 0
    for {set strip 0} {$strip < $count} {incr strip} {
      set chain [lindex $ordered_chains $strip 0]
      set size  [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      incr first $size

      # down one half of the strip from the scan pins and back up the other
      set in_pin  [scan_centre [$block findBTerm "scan_in\[$chain\]"]]
      set out_pin [scan_centre [$block findBTerm "scan_out\[$chain\]"]]
      set half [expr {($size + 1) / 2}]
      set lane_one [lrange $group 0 [expr {$half - 1}]]
      set lane_two [lrange $group $half end]
      if {[lindex $in_pin $across] > [lindex $out_pin $across]} {
        lassign [list $lane_two $lane_one] lane_one lane_two
      }
      if {[lindex $in_pin $along] > $middle} {
        set away -decreasing
        set back -increasing
      } else {
        set away -increasing
        set back -decreasing
      }
      set lane_one [lsort -integer -index [expr {$along + 1}] $away $lane_one]
      set lane_two [lsort -integer -index [expr {$along + 1}] $back $lane_two]
      set order [lmap entry [concat $lane_one $lane_two] {lindex $entry 0}]

      # scan_in to the first flop, each QN to the next SI
      set source [scan_port_net $block "scan_in\[$chain\]"]
      set length 0
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$inst findITerm QN] getNet]
        incr length
      }

      # last QN to scan_out, through the port buffer where synthesis left one
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set port_net [$bterm getNet]
      set buffer ""
      if {$port_net ne "NULL"} {
        foreach pin [$port_net getITerms] {
          if {[$pin isOutputSignal] && [string match {BUF*} [[[$pin getInst] getMaster] getName]]} {
            set buffer [$pin getInst]
          }
        }
      }
      if {$buffer ne ""} {
        set input [lindex [scan_inputs $buffer] 0]
        $input disconnect
        $input connect $source
      } else {
        $bterm disconnect
        $bterm connect $source
      }

      puts $out "chain $chain clock $clock length $length"
      set position 0
      foreach inst $order {
        puts $out "  $position [$inst getName]"
        incr position
      }
      utl::info FLW 118 "scan chain $chain on $clock: $length flops"
    }
  }
  close $out

  # tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match {TIE*} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal] &&
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$pin isOutputSignal]} {
          $pin disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
