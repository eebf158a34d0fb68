# ----------------------------------------------------------------------
# sim.mk: simulator options of the scan and reset runs
# ----------------------------------------------------------------------

# The simulator is four-state, and $error makes it exit 1. The scripts
# take its command from SIM and these options from the environment.
SIM_TOP_OPTION      = --top
SIM_DEFINE_OPTION   = +define+
SIM_INCDIR_OPTION   = +incdir+
SIM_NETLIST_OPTIONS = -nospecify

export SIM SIM_TOP_OPTION SIM_DEFINE_OPTION SIM_INCDIR_OPTION SIM_NETLIST_OPTIONS
