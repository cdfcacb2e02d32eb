# ==========================================================================
# roc_slice.drivers.sdc : roc_slice input driving cells
# ==========================================================================

# Left out where the timing views are written, because the view would count
# the clock driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
