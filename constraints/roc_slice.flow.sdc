# ==========================================================================
# roc_slice.flow.sdc : roc_slice constraints for implementation
# ==========================================================================

# The functional clock and budgets with test_mode, scan_en and bist_en left
# free, so that one SDC carries the BIST and scan paths through placement,
# tree and repair. Sign-off holds them per mode instead.
set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_slice.common.sdc
source $sdc_dir/roc_slice.clocks.sdc
source $sdc_dir/roc_slice.drivers.sdc
source $sdc_dir/roc_slice.ports.sdc
