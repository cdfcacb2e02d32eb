# ==============================================================================
# images.tcl  Placement pictures of a level
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage detail_place {ss}
set image_dir $build_dir/images
file mkdir $image_dir

save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_dir/${level}_placement.png
