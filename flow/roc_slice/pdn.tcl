# ==============================================================================
# pdn.tcl  roc_slice power grid, M1 to M6
# ==============================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_stage scan_insert

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, where the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# SRAM supply pins run along M4 across the whole macro, and the core M5 straps
# pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [lsearch -all -inline -not $sram_macros fakeregfile_64x64] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The pending register file draws the most of any macro (5.4 mW at SS) on
# the narrowest outline (8.36 um), which two core M5 straps a net cross:
# the whole-run drop was 1.04% there against the slice's 0.6%
# (signoff-scratch-1). Its own denser M5 straps, joined to the M6 pins, cut
# the drop at the macro to a third in a grid-only analysis of its SRAMs'
# power.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $regfile_m5_pitch -offset $m5_strap_offset
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

write_stage pdn
