# ----------------------------------------------------------------------
# 3_scan.tcl: swap the top's flops to scan flops
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/2_floorplan.odb
source flow/common/platform.tcl
read_liberty $views/irf_slice_$corner.lib
source flow/common/scan_swap.tcl

# The reset synchronizers' first two stages have asynchronous clears and
# no scan twin, so the swap leaves them, and they are the only registers
# outside the chains. The slices bring their own chains.
scan_swap_flops scan_en {}

report_design_area
write_db  $build/3_scan.odb
write_def $build/3_scan.def
