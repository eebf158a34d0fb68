# ----------------------------------------------------------------------
# 11_finish.tcl: slice route checks, final database, routed timing, as released
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl
run_released_stage 11_finish
