# ==============================================================================
# images.tcl  Layout pictures of a level
# ==============================================================================

# IMAGE_STAGE names the database (detail_place unless set); the picture of
# the placement keeps its old name, others are named after their stage.
source [file join [file dirname [info script]] common.tcl]

set stage detail_place
if { [info exists ::env(IMAGE_STAGE)] } {
  set stage $::env(IMAGE_STAGE)
}
read_stage $stage {ss}
set image_dir $build_dir/images
file mkdir $image_dir

set name [expr { $stage eq "detail_place" ? "placement" : $stage }]
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_dir/${level}_$name.png
