# ----------------------------------------------------------------------
# released_stage.tcl: a release 1.1 slice stage on this build folder
# ----------------------------------------------------------------------

# The recovered slice shares the stage scripts of the release 1.1 slice,
# which stay as released. Each runs on this flow's build folder with the
# edits that the stage here gives. An edit that does not match its text
# exactly once stops the stage, so that a change of the 1.1 script
# cannot pass unseen.
proc run_released_stage {stage {edits {}}} {
  set file [open flow/irf_slice/$stage.tcl]
  set text [read $file]
  close $file

  set edits [linsert $edits 0 "set build build/irf_slice\n" "set build build/irf_slice_recovered\n"]
  foreach {old new} $edits {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
      utl::error FLW 1401 "$stage: the edit of '[string trim [string range $old 0 60]]' does not match exactly once"
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  }
  uplevel #0 $text
}

# ----------------------------------------------------------------------
# Power test
# ----------------------------------------------------------------------

# Placement and repair price the power of the bench's workload, played
# from a dump of the slice's ports (make power-test-slice). The setting
# ends with each session, so every stage that moves or sizes cells sets
# it again. Slack beyond the target is not given away for power: on
# placement that took the par_err outputs 36 ps short at 900 MHz once
# routed.
proc recovered_power_test {} {
  set_power_test -input_vcd build/irf_slice_recovered/power_test/slice_ports.vcd \
    -scope slice_ports_dump/bench/dut/u_slice_0
}
