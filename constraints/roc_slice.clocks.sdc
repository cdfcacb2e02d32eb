# ==========================================================================
# roc_slice.clocks.sdc : roc_slice functional clock
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
