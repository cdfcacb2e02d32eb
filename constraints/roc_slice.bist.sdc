# ==========================================================================
# roc_slice.bist.sdc : roc_slice at-speed memory BIST mode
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
# SRAMs driven by the BIST engine at clk
set_case_analysis 1 [get_ports bist_en]

source $sdc_dir/roc_slice.drivers.sdc
source $sdc_dir/roc_slice.ports.sdc
