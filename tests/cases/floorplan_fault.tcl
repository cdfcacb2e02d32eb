# ==============================================================================
# floorplan_fault.tcl  Bad slice floorplan that check_floorplan must reject
# ==============================================================================

# Three faults on the stitched slice: the tag SRAM turned to face the die
# edge, one command pin moved to the inner edge, one chain link cut.
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage scan_stitch {ss}
set block [ord::get_db_block]

set tag [lindex [insts_of_master fakeram_256x128] 0]
set x [[$tag getBBox] xMin]
set y [[$tag getBBox] yMin]
$tag setPlacementStatus PLACED
$tag setOrient R0
$tag setLocation $x $y
$tag setPlacementStatus FIRM

set pin [lindex [[$block findBTerm cmd0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr { $x - 12 }] [expr { [$die yMax] - 96 }] \
  [expr { $x + 12 }] [$die yMax]

set flop [lindex [insts_of_master SDFH*] 0]
[$flop findITerm SI] disconnect

write_stage floorplan_fault
