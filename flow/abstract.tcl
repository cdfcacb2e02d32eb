# ==============================================================================
# abstract.tcl  roc_slice abstract and timing view for the top
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] abstract_lef.tcl]

# One corner per session, because a session with several gives the fast view
# the slow clock-to-output.
set corner $::env(CORNER)
read_stage detail_place [list $corner]
read_constraints views
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name roc_slice_$corner -cell_name roc_slice \
  $build_dir/roc_slice_$corner.lib

if { $corner eq "ss" } {
  # The pins as the ECO stage leaves them on the routed slice (this session
  # writes no database)
  eco_block_pins
  write_abstract_lef -bloat_occupied_layers $build_dir/roc_slice.lef
  clip_abstract_obstructions $build_dir/roc_slice.lef
  cover_outline_obstructions $build_dir/roc_slice.lef
}
