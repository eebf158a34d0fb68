# ---------------------------------------------------------------------
# hold_ends.tcl: the flow's hold slack at FF of each top end
# ---------------------------------------------------------------------

set build build/irf_top
set out_dir [expr {[info exists env(HOLD_GAP_DIR)] ? $env(HOLD_GAP_DIR) : "build/hold_gap"}]
# The list reaches 50 ps, so that it holds every end under 30 ps at
# sign-off, the gaps being well under 20 ps.
set limit   [expr {[info exists env(HOLD_GAP_LIMIT)] ? $env(HOLD_GAP_LIMIT) : 50.0}]
file mkdir $out_dir

# The routed top is timed as its ECO stage times it: the kit's extraction,
# the slice's fast view and the flow's constraints, with scan_en free.
set env(CORNER) FF
read_db $build/final.odb
source flow/common/platform.tcl
read_liberty build/irf_slice/views/irf_slice_FF.lib
source $rc_script
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
extract_parasitics -ext_model_file $rcx_rules -for_timing

set out [open $out_dir/irf_top_FF.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
