# ----------------------------------------------------------------------
# layout_picture.tcl: PNG of a routed DEF for the documents
# ----------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# At 0.22 um a pixel the slice comes out at 220 by 807 pixels, under
# 300 KB. Fill, decap and the supply straps are left out, so that the
# cells and signal wires show.
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.22}]
save_image -resolution $resolution \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(PICTURE_FILE)
