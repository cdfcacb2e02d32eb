# ==========================================================================
# roc_top.func.sdc : roc_top functional mode
# ==========================================================================

set sdc_dir [file dirname [info script]]
source $sdc_dir/roc_top.common.sdc
source $sdc_dir/roc_top.clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan flops take functional data
set_case_analysis 0 [get_ports scan_en]
# SRAMs on their functional ports
set_case_analysis 0 [get_ports bist_en]

source $sdc_dir/roc_top.drivers.sdc
source $sdc_dir/roc_top.ports.sdc
