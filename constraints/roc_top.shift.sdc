# ==========================================================================
# roc_top.shift.sdc : roc_top scan shift mode
# ==========================================================================

set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_top.common.sdc

# --------------------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]

# test_mode opens the divider's gate, so the register port forwards scan_clk
# itself through the gate.
create_generated_clock -name axil_clk_out -source [get_ports clk] \
  -divide_by 1 -combinational [get_ports axil_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every clock gate open, the divider's too
set_case_analysis 1 [get_ports test_mode]
# SRAMs on their functional ports
set_case_analysis 0 [get_ports bist_en]

source $sdc_dir/roc_top.drivers.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The tester drives and samples every port against scan_clk. scan_en is
# left free and timed with them, since it switches between shift and
# capture, and the capture pulses come on scan_clk with test_mode high.
set shift [at_mean_arrival scan_clk]
port_budget $shift 2000 {lnk_* ha_* s_axil_* pt_* scan_* bist_done bist_fail}
