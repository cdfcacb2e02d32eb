# ==============================================================================
# images.tcl  Placement pictures of a level
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage detail_place {ss}
set image_dir $build_dir/images
file mkdir $image_dir

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width 900 $image_dir/${level}_placement.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -width 900 $image_dir/${level}_grid.png
