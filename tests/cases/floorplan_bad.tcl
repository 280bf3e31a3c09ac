# ============================================================================
# floorplan_bad.tcl  Placed database with a broken pin order and macro
# ============================================================================
# Reads PLACED_ODB, swaps the places of phv_data[0] and phv_data[1], turns
# the first macro of the row to R0, cuts scan_out[0] from its chain and
# writes BAD_ODB. The floorplan rules must then fail pins/south_order,
# macros/orientation and chains/ends.

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Swap two pin shapes
proc pin_shape {block name} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
}
lassign [pin_shape $block "phv_data\[0\]"] first_pin layer ax1 ay1 ax2 ay2 first_box
lassign [pin_shape $block "phv_data\[1\]"] second_pin layer bx1 by1 bx2 by2 second_box
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin $layer $bx1 $by1 $bx2 $by2
odb::dbBox_create $second_pin $layer $ax1 $ay1 $ax2 $ay2

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *key_a_layout0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Cut the last chain buffer from scan_out[0]
set net    [[$block findBTerm "scan_out\[0\]"] getNet]
set driver [$net getFirstOutput]
$driver disconnect
$driver connect [odb::dbNet_create $block scan_out_cut]

write_db $::env(BAD_ODB)
