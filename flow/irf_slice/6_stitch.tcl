# ----------------------------------------------------------------------
# 6_stitch.tcl: slice scan chains by location
# ----------------------------------------------------------------------

set build build/irf_slice
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/5_gplace.odb
source flow/common/platform.tcl
source flow/common/scan_stitch.tcl

file mkdir $build/reports
scan_stitch_chains {clk {0 1 2 3}} {} $build/reports/scan_chains.txt

write_db  $build/6_stitch.odb
write_def $build/6_stitch.def
