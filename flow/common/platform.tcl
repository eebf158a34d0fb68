# ----------------------------------------------------------------------
# platform.tcl: ASAP7 technology, cells and one timing corner
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------

# The make include exports the kit's file lists. Outside make they are
# taken from the kit's platform folder, so that a stage can be run alone.
proc platform_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [platform_setting PLATFORM_DIR \
  [file join [platform_setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set corner       [string toupper [platform_setting CORNER SS]]
set vt_flavors   [platform_setting VT_FLAVORS {R L}]

# default file lists of the kit
set lib_dir [file join $platform_dir lib NLDM]
set default_libs {}
foreach vt $vt_flavors {
  foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz
                 AO_%sVT_%s_nldm_211120.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib} {
    lappend default_libs [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
  }
}
set default_cell_lefs [lmap vt $vt_flavors {
  file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef
}]

set tech_lef    [platform_setting TECH_LEF     [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set cell_lefs   [platform_setting SC_LEF       $default_cell_lefs]
set corner_libs [platform_setting LIB_$corner  $default_libs]
set rc_script   [platform_setting SET_RC_TCL   [file join $platform_dir setRC.tcl]]
set rcx_rules   [platform_setting RCX_RULES    [file join $platform_dir rcx_patterns.rules]]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# A stage that starts from a database has its technology and cells already.
if {![ord::db_has_tech]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

foreach lib $corner_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------

source $rc_script

# ----------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ----------------------------------------------------------------------

# Fractional drives are kept out for routability. DFFHQx4 has no scan
# equivalent, and negative-edge flops and clock gates are only placed by
# the netlist.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Site, taps and port buffers
# ----------------------------------------------------------------------

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
