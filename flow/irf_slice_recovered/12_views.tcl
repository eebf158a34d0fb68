# ----------------------------------------------------------------------
# 12_views.tcl: hand-off views of the routed slice, as released
# ----------------------------------------------------------------------

source flow/irf_slice_recovered/released_stage.tcl
run_released_stage 12_views
