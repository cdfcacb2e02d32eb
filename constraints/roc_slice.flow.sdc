# ==========================================================================
# roc_slice.flow.sdc : roc_slice constraints for implementation
# ==========================================================================

# The functional clock and budgets with test_mode, scan_en and bist_en left
# free, so that one SDC carries the BIST and scan paths through placement,
# tree and repair. Sign-off holds them per mode instead, except scan_en in
# shift, where it is a clocked input.
set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_slice.common.sdc
source $sdc_dir/roc_slice.clocks.sdc
source $sdc_dir/roc_slice.drivers.sdc
source $sdc_dir/roc_slice.ports.sdc

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# scan_en changes at most once a scan_clk cycle, and this SDC has no scan_clk.
# It takes the 3.0 ns shift budget against clk with its hold check, and a
# bound of one scan_clk period replaces the core cycle for setup, so that
# repair buffers the net to the scan flops and clock gates as shift mode
# times it.
port_budget $core 3000 scan_en
set_max_delay 10000 -from [get_ports scan_en]
