# ==========================================================================
# roc_top.flow.sdc : roc_top constraints for implementation
# ==========================================================================

# The functional clocks and budgets with test_mode, scan_en and bist_en left
# free, so that one SDC carries the BIST and scan paths through placement,
# tree and repair. Sign-off holds them per mode instead.
set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_top.common.sdc
source $sdc_dir/roc_top.clocks.sdc
source $sdc_dir/roc_top.drivers.sdc
source $sdc_dir/roc_top.ports.sdc
