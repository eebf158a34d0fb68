# ----------------------------------------------------------------------
# 6_stitch.tcl: the top's own scan chains by location
# ----------------------------------------------------------------------

set build build/irf_top
set views build/irf_slice/views
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

read_db $build/5_gplace.odb
source flow/common/platform.tcl
read_liberty $views/irf_slice_$corner.lib
source flow/common/scan_stitch.tcl

# Chains 32 to 36 take the clk flops and chain 37 the axi_clk flops. The
# slices' chains 0 to 31 run through their own ports and are not touched.
file mkdir $build/reports
scan_stitch_chains {clk {32 33 34 35 36 37} axi_clk {38}} {} $build/reports/scan_chains.txt

write_db  $build/6_stitch.odb
write_def $build/6_stitch.def
