# ==============================================================================
# checks_slvt_fault.tcl  Slice database with too many SLVT cells
# ==============================================================================

# Three faults on the placed slice: every LVT and RVT logic cell turned SLVT,
# one flop and the root gate too.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SLICE_DB)
set block [[$db getChip] getBlock]

proc slvt_twin { db inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] } {
    return 0
  }
  set master [$db findMaster $twin]
  if { $master eq "NULL" } {
    return 0
  }
  return [$inst swapMaster $master]
}

set swapped 0
set flop_done 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $name] } {
    if { !$flop_done } {
      set flop_done [slvt_twin $db $inst]
    }
  } elseif { [regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|INV)} $name] } {
    incr swapped [slvt_twin $db $inst]
  }
}
set root_done [slvt_twin $db [$block findInst u_root_gate/u_icg]]
if { $swapped == 0 || !$flop_done || !$root_done } {
  puts stderr "checks_slvt_fault: swaps failed ($swapped cells, flop $flop_done, root gate $root_done)"
  exit 1
}

odb::write_db $db $::env(FAULT_DB)
puts "checks_slvt_fault: $swapped logic cells, one flop and the root gate made SLVT in $::env(FAULT_DB)"
