# ==========================================================================
# roc_slice.func.sdc : roc_slice functional mode
# ==========================================================================

set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_slice.common.sdc
source $sdc_dir/roc_slice.clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan flops take functional data
set_case_analysis 0 [get_ports scan_en]
# SRAMs on their functional ports
set_case_analysis 0 [get_ports bist_en]

source $sdc_dir/roc_slice.drivers.sdc
source $sdc_dir/roc_slice.ports.sdc
