# ----------------------------------------------------------------------
# 7_dplace.tcl: repair and detailed placement priced by power
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl

run_released_stage 7_dplace {
  "read_sdc \$build/1_synth.sdc\n"
  "read_sdc \$build/1_synth.sdc\nrecovered_power_test\n"
}
