# ==========================================================================
# roc_top.flow.sdc : roc_top constraints for implementation
# ==========================================================================

# The functional clocks and budgets with test_mode, scan_en and bist_en left
# free, so that one SDC carries the BIST and scan paths through placement,
# tree and repair. Sign-off holds them per mode instead, except scan_en in
# shift, where it is a clocked input.
set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_top.common.sdc
source $sdc_dir/roc_top.clocks.sdc
source $sdc_dir/roc_top.drivers.sdc
source $sdc_dir/roc_top.ports.sdc

# --------------------------------------------------------------------------
# Transition limit for repair
# --------------------------------------------------------------------------

# A slice's timing view gives its input pins no transition limit, so repair
# left wires of 500 um from the edges to the far slices unbuffered (2.4 ns
# at u_slice3's command pins). A limit on the whole design reaches them.
set_max_transition 250 [current_design]

# --------------------------------------------------------------------------
# Test controls, south edge
# --------------------------------------------------------------------------

# test_mode and bist_en change only between modes, and scan_en at most once
# a scan_clk cycle, which this SDC does not create. Each keeps a hold check
# against clk, and a bound of one scan_clk period replaces the core cycle for
# setup. scan_en takes its shift budget, so that with the bound the flow
# meets the check of shift mode on the slices' scan-enable pins.
set test_pins [get_ports {test_mode scan_en bist_en}]
port_budget $core 500  {test_mode bist_en}
port_budget $core 2000 scan_en
set_max_delay 10000 -from $test_pins

# --------------------------------------------------------------------------
# Hold margin for what routing takes
# --------------------------------------------------------------------------

# The pass-through's input stage lost up to 42 ps of hold between the
# repair's 16 ps margin and the routed database (sign-off at FF: -25.8 ps on
# final-top-2, -14.6 ps on final-top-3, pt_in_data into stage 1). Its data
# inputs take 30 ps more hold margin here; the stage's setup budget is the
# south edge's 500 ps on a path of one wire and one flop.
set_input_delay {*}$core -min -30 [get_ports pt_in_data*]
