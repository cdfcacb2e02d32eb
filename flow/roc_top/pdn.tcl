# ==============================================================================
# pdn.tcl  roc_top power grid, M7 straps and M8/M9 mesh
# ==============================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_stage scan_insert

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Channel rows and mesh
# ------------------------------------------------------------------------------

# Channel rows take power from M7 through via stacks, with no M5 or M6 straps
# in the channels. The via pitches keep V6 and V8 cuts at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 have one cut per level. With a row of cuts
# across the strap their pads on M3 to M6 were 0.38 um wide and closed
# those layers' tracks under the strap at every rail: the router's markers
# gathered at the stacks of the straps nearest the west-edge link pins and
# where the home-agent port's buses turn into the spine
# (runs/2026-12-25-top-grid-and-channels.rst). One cut takes the M6 pad
# from 0.394 to 0.054 um and raises the static drop of the top's own cells
# by under a tenth (runs/2026-12-25-top-rail-stacks.rst). At pdngen's
# default cut pitch two cuts had stood 66 nm apart, under V6's 45 nm
# spacing (signoff-top-1).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The top's M7 straps land on each slice's M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells roc_slice \
  -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_stage pdn
