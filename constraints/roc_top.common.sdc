# ==========================================================================
# roc_top.common.sdc : roc_top settings shared by every mode
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The slices' SRAMs have typical views only and take 10% each way. They
# count where the top is timed flat, with the slices' netlists.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# --------------------------------------------------------------------------
# Output loads
# --------------------------------------------------------------------------

set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and land only on the first stage of
# their two-flop synchronizers on clk. The wire to that stage is bounded to
# one core period, and hold is cut because the synchronizer absorbs the
# arrival in any cycle.
set reset_pins [get_ports {rst_n axil_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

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
