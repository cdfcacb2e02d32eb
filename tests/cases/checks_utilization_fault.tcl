# ==============================================================================
# checks_utilization_fault.tcl  Shrunk slice outline and a widened channel
# ==============================================================================

# Two faults: the slice outline loses a tenth of its height, and slice 1 of
# the top moves 3 um east, which widens the first column channel to 15 um.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DB)
set block [[$slice_db getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
  [expr { [$die yMin] + 9 * [$die dy] / 10 }]]
odb::write_db $slice_db $::env(FAULT_SLICE_DB)

set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set block [[$top_db getChip] getBlock]
set slice [$block findInst u_slice1]
if { $slice eq "NULL" } {
  puts stderr "checks_utilization_fault: u_slice1 not found"
  exit 1
}
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr { $x + 3 * [$block getDbUnitsPerMicron] }] $y
$slice setPlacementStatus FIRM
odb::write_db $top_db $::env(FAULT_TOP_DB)
puts "checks_utilization_fault: wrote $::env(FAULT_SLICE_DB) and $::env(FAULT_TOP_DB)"
