# ==========================================================================
# roc_top.drivers.sdc : roc_top input driving cells
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
