# ----------------------------------------------------------------------
# irf_top.common.toml: top level settings of every grade and release
# ----------------------------------------------------------------------

# The routed top is signed off at 800 MHz and at 900 MHz, as released
# (irf_top, irf_top_900) and after the release 1.2 ECO (irf_top_eco,
# irf_top_eco_900). Each configuration names its design and layout, and
# includes its limits, this file and the file of its grade.

patience = 3

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released through a two-flop synchronizer of each domain"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan, functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# scan, shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "address bits 1 and 0 are ignored for word access, and no register field lies in these write data bits"
