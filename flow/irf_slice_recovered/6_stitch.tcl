# ----------------------------------------------------------------------
# 6_stitch.tcl: slice scan chains by location, as released
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl
run_released_stage 6_stitch
