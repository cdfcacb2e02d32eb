# ==============================================================================
# detail_place.tcl  Legal placement and setup repair before the clock tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch
read_constraints flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Scan nets are new since the last repair
estimate_parasitics -placement
repair_design

join_fences
detailed_placement -max_displacement $max_displacement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
join_fences
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_units $build_dir/units_placed.txt
write_stage detail_place
