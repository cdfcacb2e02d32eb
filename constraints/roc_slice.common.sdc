# ==========================================================================
# roc_slice.common.sdc : roc_slice settings shared by every mode
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's SRAM views are typical only, so those macros take 10% each way
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# --------------------------------------------------------------------------
# Output loads
# --------------------------------------------------------------------------

set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Input and output delays of one interface, from 0 to its budget
proc port_budget { reference budget patterns } {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if { [llength $ports] == 0 } {
      continue
    }
    set_${direction}_delay {*}$reference -max $budget $ports
    set_${direction}_delay {*}$reference -min 0       $ports
  }
}
