# ---------------------------------------------------------------------
# write_netlist.tcl: logic netlist of a placed database
# ---------------------------------------------------------------------

foreach name {NETLIST_DB NETLIST_FILE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "NETLIST FAIL: $name is not set"
    exit 1
  }
}

read_db $env(NETLIST_DB)
set block [ord::get_db_block]

# Ports that the reference lacks (the stitched scan outputs) are taken off
# this copy only. Their nets stay as inner wires.
set dropped 0
if {[info exists env(NETLIST_DROP_PORTS)]} {
  foreach pattern $env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr dropped
      }
    }
  }
  if {$dropped == 0} {
    puts "NETLIST FAIL: no port matches $env(NETLIST_DROP_PORTS)"
    exit 1
  }
}

# physical cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
        || [string match {DECAP*} [$cell getName]] || [string match {FILLER*} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $env(NETLIST_FILE)
puts "netlist: $env(NETLIST_FILE), $dropped ports dropped"
