# ----------------------------------------------------------------------
# 3_scan.tcl: swap the slice's flops to scan flops
# ----------------------------------------------------------------------

set build build/irf_slice
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/2_floorplan.odb
source flow/common/platform.tcl
source flow/common/scan_swap.tcl

# The slice has no reset and no synchronizer, so every flop joins a chain.
scan_swap_flops scan_en {}

report_design_area
write_db  $build/3_scan.odb
write_def $build/3_scan.def
