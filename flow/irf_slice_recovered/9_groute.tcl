# ----------------------------------------------------------------------
# 9_groute.tcl: slice global route and timing on routed estimates, as released
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl
run_released_stage 9_groute
