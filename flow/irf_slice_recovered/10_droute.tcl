# ----------------------------------------------------------------------
# 10_droute.tcl: slice decap and detailed route, as released
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl
run_released_stage 10_droute
