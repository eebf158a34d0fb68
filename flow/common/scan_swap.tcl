# ----------------------------------------------------------------------
# scan_swap.tcl: swap plain flops to scan flops
# ----------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same drive and threshold. Both
# hold QN = !D, so the function is kept. The kit has no scan flop with an
# asynchronous reset, so such flops are left as they are, and so are the
# instances that match keep_patterns (the reset synchronizers).
#
# SE goes to the scan enable port. SI is looped back to the flop's own QN
# until the chains are stitched after global placement, because a shared
# tie net would pull every flop together in placement.

proc scan_swap_flops {scan_enable keep_patterns} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 101 "scan enable port $scan_enable has no net"
  }

  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      continue
    }

    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      utl::error FLW 102 "no scan flop for $master_name"
    }

    # nets of the plain flop
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set placed   [$inst isPlaced]

    # replacement under the old name
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}__qn"]
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }

    # scan pins
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  utl::info FLW 103 "scan swap: $swapped flops swapped, $kept kept out of scan"
  return $swapped
}
