# ==============================================================================
# checks_scan_fault.tcl  Stitched slice with one flop out of shift
# ==============================================================================

# One fault: the scan enable of one flop in the middle of the chain is tied
# low, so the chain is whole but that flop loads its functional input.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set flop [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops] \
  [expr { [llength $flops] / 2 }]]

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_fault_tie]
set net [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net

write_db $::env(FAULT_DB)
puts "checks_scan_fault: scan enable of [$flop getName] tied low in $::env(FAULT_DB)"
