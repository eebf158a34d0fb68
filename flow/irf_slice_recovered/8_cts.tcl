# ----------------------------------------------------------------------
# 8_cts.tcl: leaner clock tree, setup and hold repair
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The 1.1 tree drives about 10 sinks a buffer, most of them BUFx12, and
# takes 11% of the slice's power. Leaves of up to 64 sinks within 60 um,
# at a slew of 55 ps at SS, need about a third fewer buffers. That tree
# comes about 15 ps earlier, and the top's flat timing allows the port
# registers at most 14 ps earlier than in 1.1 and 9 ps later. A buffer at
# the root brings the tree back: each cell of the list is tried, and the
# one whose mean arrival at SS and FF lies nearest the middle of that
# window about the 1.1 tree's at this stage is kept.
set tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 60 -max_slew 55 -no_timing}
set root_delay_cells {none BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
                      BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set released_arrival {SS 223.7 FF 129.1}
set arrival_aim -2.5

proc insert_root_delay {cell} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -buffer_name clk_root_delay -net_name clk_root_delay
}

proc add_root_delay {cells released aim} {
  set best ""
  foreach cell $cells {
    begin_trial
    if {$cell ne "none"} {
      insert_root_delay $cell
    }
    estimate_parasitics -placement
    set off 0.0
    set row {}
    dict for {scene time} $released {
      set change [expr {[mean_clock_arrival clk $scene] - $time}]
      lappend row [format "%s %+.1f" $scene $change]
      set off [expr {max($off, abs($change - $aim))}]
    }
    end_trial -undo
    utl::info FLW 1403 "root delay $cell: mean arrival [join $row {, }] ps against the 1.1 tree"
    if {$best eq "" || $off < [lindex $best 1]} {
      set best [list $cell $off]
    }
  }
  set cell [lindex $best 0]
  if {$cell ne "none"} {
    insert_root_delay $cell
  }
  utl::info FLW 1404 "root delay $cell kept"
}

# ----------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------

# Once setup is repaired, paths with slack give it up for smaller cells
# and fewer buffers, before hold is repaired.
set recover_share 50

# ----------------------------------------------------------------------
# Hold at the results
# ----------------------------------------------------------------------

# The top's flat timing reads hold from res_data about 14 ps worse than
# the slice alone, and the top cannot mend it. Stage 1 ends whose hold
# at FF is under the 1.1 slice's figure plus room for extraction get a
# delay cell on their own branch.
set res_data_hold 28.0

proc top_up_res_data_hold {floor} {
  set added 0
  foreach path [find_timing_paths -from [get_ports res_data*] -path_delay min -scenes FF \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
    set pin [get_property $path endpoint]
    if {![string match {u_bypass.stage1*} [get_full_name [get_property $pin instance]]]} {
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name stage1_hold -net_name stage1_hold
    incr added
  }
  utl::info FLW 1402 "$added stage 1 branches got a delay cell for hold from res_data"
  return $added
}

run_released_stage 8_cts {
  "set_wire_rc -clock -layer M5\nread_sdc \$build/1_synth.sdc\n"
  "set_wire_rc -clock -layer M5\nread_sdc \$build/1_synth.sdc\nrecovered_power_test\n"

  "-max_skew 10 -apply_ndr none\n"
  "-max_skew 10 -apply_ndr none {*}$tree_options\n"

  "set ::clock_tree_built 1\nread_sdc \$build/1_synth.sdc\n"
  "set ::clock_tree_built 1\nread_sdc \$build/1_synth.sdc\nadd_root_delay $root_delay_cells $released_arrival $arrival_aim\n"

  "repair_design\nrepair_timing -setup\n"
  "repair_design\nrepair_timing -setup\nrepair_timing -recover_power $recover_share\n"

  "set_dont_use \$dont_use_cells\n\ndetailed_placement\n"
  "set_dont_use \$dont_use_cells\ntop_up_res_data_hold $res_data_hold\n\ndetailed_placement\n"
}
