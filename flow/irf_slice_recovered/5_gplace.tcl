# ----------------------------------------------------------------------
# 5_gplace.tcl: global placement priced by the workload's power
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl

# The wire length of the 1.1 slice's four draws spread by 5%, and wire
# is half of the switching power, so eight draws are made.
run_released_stage 5_gplace {
  "set sdc_messages \[utl::teeStringEnd\]\n"
  "set sdc_messages \[utl::teeStringEnd\]\nrecovered_power_test\n"

  "foreach seed \{1 2 3 4\} \{"
  "foreach seed \{1 2 3 4 5 6 7 8\} \{"
}
