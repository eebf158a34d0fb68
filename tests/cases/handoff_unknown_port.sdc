# ---------------------------------------------------------------------
# handoff_unknown_port.sdc: input delay on a port the slice lacks
# ---------------------------------------------------------------------

set_input_delay 100 -clock [get_clocks {clk}] -max [get_ports {no_such_port}]
