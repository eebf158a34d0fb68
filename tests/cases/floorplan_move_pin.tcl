# ---------------------------------------------------------------------
# floorplan_move_pin.tcl: slice with one result pin on the north edge
# ---------------------------------------------------------------------

# Deliberately wrong input for the floorplan check, which must fail it.
read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm "res_data\[0\]"]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
write_db $env(FLOORPLAN_BAD_DB)
