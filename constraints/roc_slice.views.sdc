# ==========================================================================
# roc_slice.views.sdc : roc_slice constraints for the timing views
# ==========================================================================

# As for implementation but without driving cells, which write_timing_model
# would count into every arc of the view.
set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_slice.common.sdc
source $sdc_dir/roc_slice.clocks.sdc
source $sdc_dir/roc_slice.ports.sdc
