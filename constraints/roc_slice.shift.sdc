# ==========================================================================
# roc_slice.shift.sdc : roc_slice scan shift mode
# ==========================================================================

set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_slice.common.sdc

# --------------------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every clock gate open, the root gate's too
set_case_analysis 1 [get_ports test_mode]
# SRAMs on their functional ports
set_case_analysis 0 [get_ports bist_en]

source $sdc_dir/roc_slice.drivers.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The top's 2.0 ns at its own pins plus up to 1.0 ns of wire across the die
set shift [at_mean_arrival scan_clk]
port_budget $shift 3000 {cmd* cpl* ha* rsp_* snp_* wake idle_en rst_n clock_stopped init_done events* bist_done bist_fail* scan_in scan_out}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# scan_en is left free here and timed as an input, since it switches between
# shift and capture, and the capture pulses come on scan_clk with test_mode
# high. The scan flops then time both their SI and D inputs.
port_budget $shift 3000 scan_en
