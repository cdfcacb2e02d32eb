# ==============================================================================
# floorplan.tcl  roc_slice outline, macros, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design roc_slice
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them before
# placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [um [$twin getWidth]] * [um [$twin getHeight]] }]
  }
  set cell_area [expr { $cell_area + $area }]
}

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$primary_vt]
set tap_area   [expr { [um [$tap_master getWidth]] * [um [$tap_master getHeight]] }]
set row_height [um [[$tap_master getSite] getHeight]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The slices and their channels must make a top outline die_aspect times as wide
# as it is high, so the slice width follows its height: width = a * height + b.
set column_channels [expr { 2 * $side_channel + ($slice_columns - 1) * $column_channel }]
set row_channels    [expr { 2 * $edge_channel + ($slice_rows - 1) * $spine_channel }]
set shape_a [expr { $die_aspect * $slice_rows / $slice_columns }]
set shape_b [expr { ($die_aspect * $row_channels - $column_channels) / $slice_columns }]

if { [llength $slice_outline] == 2 } {
  lassign $slice_outline width height
} else {
  # Two passes, because the tap count depends on the outline
  set tap_estimate 0.0
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set area [expr { ($cell_area + $macro_area + $tap_estimate) / $utilization }]
    set height [expr { (-$shape_b + sqrt($shape_b ** 2 + 4.0 * $shape_a * $area)) \
                       / (2.0 * $shape_a) }]
    set height [snap $height $height_grid]
    set width  [expr { round(($shape_a * $height + $shape_b) / $width_grid) * $width_grid }]
    set width  [expr { round($width * 1000.0) / 1000.0 }]
    set taps_per_row [expr { ceil($width / $tap_distance) + 4 }]
    set tap_estimate [expr { $height / $row_height * $taps_per_row * $tap_area }]
  }
}

puts [format "Outline: cells %.1f um2, macros %.1f um2, slice %.3f x %.3f um" \
  $cell_area $macro_area $width $height]

# The core is inset so that the outermost rails and pins stay inside the die
lassign $core_margin margin_x margin_y
set core_east  [expr { $width - $margin_x }]
set core_north [expr { $height - $margin_y }]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin_x $margin_y $core_east $core_north" -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set tag      [lindex [insts_of_master fakeram_256x128] 0]
set presence [insts_of_master fakeram_256x64]
set pending  [lindex [insts_of_master fakeregfile_64x64] 0]
if { $tag eq "" || [llength $presence] != 4 || $pending eq "" } {
  error "expected one tag, four presence and one pending SRAM"
}

set tag_width       [um [[$tag getMaster] getWidth]]
set tag_height      [um [[$tag getMaster] getHeight]]
set presence_width  [um [[[lindex $presence 0] getMaster] getWidth]]
set presence_height [um [[[lindex $presence 0] getMaster] getHeight]]
set pending_width   [um [[$pending getMaster] getWidth]]

# SRAMs of a column stand apart by sram_gap, because the lowest M4 pin of the
# upper one lies 48 nm above its edge and abutted macros leave no room for
# spacing to the lower one's top pins.
set tag_pitch      [expr { $tag_height + $sram_gap }]
set presence_pitch [expr { $presence_height + $sram_gap }]
set column_height  [expr { max($tag_pitch + $presence_height, 2 * $presence_pitch + $presence_height) }]

proc place_sram { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Kit SRAM pins sit on the west edge, so the west column is mirrored (MY) to
# face the logic in the middle.
set east_x [expr { $core_east - $presence_width }]
set pending_x [expr { $east_x - $macro_gap - $pending_width }]

if { $core_north - $margin_y >= $column_height + 2 * $macro_halo } {
  set arrangement columns
  place_sram $tag $margin_x $margin_y MY
  place_sram [lindex $presence 0] $margin_x [expr { $margin_y + $tag_pitch }] MY
  foreach way {1 2 3} {
    set y [expr { $margin_y + ($way - 1) * $presence_pitch }]
    place_sram [lindex $presence $way] $east_x $y R0
  }
} else {
  # Short slice: the tag stands alone on the west side, ways 0 and 1 form the
  # east column, and ways 2 and 3 stand back to back at mid-height between
  # the columns, pins facing out, which keeps the outer edge free for pins.
  set arrangement short
  place_sram $tag $margin_x $margin_y MY
  place_sram [lindex $presence 0] $east_x $margin_y R0
  place_sram [lindex $presence 1] $east_x [expr { $margin_y + $presence_pitch }] R0
  set pair_x [expr { ($margin_x + $tag_width + $east_x) / 2.0 - $presence_width }]
  set pair_x [snap $pair_x $width_grid]
  set pair_y [expr { ($margin_y + $core_north - $presence_height) / 2.0 }]
  set pair_y [snap $pair_y $height_grid]
  place_sram [lindex $presence 2] $pair_x $pair_y R0
  place_sram [lindex $presence 3] [expr { $pair_x + $presence_width }] $pair_y MY
}
place_sram $pending $pending_x $margin_y R0
puts "Macro arrangement: $arrangement"

# Keep-outs: each halo is a placement blockage, so that global placement
# already keeps cells out, and the rows are cut to match below.
foreach macro [concat $tag $presence $pending] {
  set box [$macro getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set outer_link  [port_names $outer_link_ports]
set outer_agent [port_names $outer_agent_ports]
set inner {}
foreach name [port_names *] {
  if { $name ni $outer_link && $name ni $outer_agent } {
    lappend inner $name
  }
}

# Pins keep off the macro columns and the pending SRAM so that every one faces
# the logic. On the outer edge the link side takes the west part of the span.
set logic_west [expr { $margin_x + $tag_width + $macro_halo + $pin_edge_margin }]
set logic_east [expr { $east_x - $macro_halo - $pin_edge_margin }]
set outer_east [expr { $pending_x - $macro_halo - $pin_edge_margin }]
# Where the span is short, outer pins also stand over the pending SRAM and
# reach the logic on M5 and M6, which the SRAM leaves free.
set outer_count [expr { [llength $outer_link] + [llength $outer_agent] }]
if { $outer_count * $pin_pitch > $outer_east - $logic_west } {
  set outer_east $logic_east
}
if { $outer_count * $pin_pitch > $outer_east - $logic_west } {
  error "outer edge holds [expr { int(($outer_east - $logic_west) / $pin_pitch) }] pins, $outer_count needed"
}
set link_east [expr { $logic_west + ($outer_east - $logic_west) * [llength $outer_link] / $outer_count }]

set_io_pin_constraint -pin_names $inner       -region top:$logic_west-$logic_east
set_io_pin_constraint -pin_names $outer_link  -region bottom:$logic_west-$link_east
set_io_pin_constraint -pin_names $outer_agent -region bottom:$link_east-$outer_east

# The clock pin sits mid-way along the inner edge, on the nearest track of
# its layer and wholly inside the outline. place_pin centres its shape on
# the location it is given, so a shape at the edge stood half beyond it, and
# a location on the cell grid (0.432 um) lay 0.012 um off the M5 tracks; the
# top's router then found no access point and the ECO stage added a shape on
# the track. The shape is now drawn here, on the track, from the edge down.
set pin_track_layer [[[ord::get_db] getTech] findLayer $pin_layer]
set pin_track_grid  [$block findTrackGrid $pin_track_layer]
lassign [$pin_track_grid getGridPatternX 0] track_origin track_count track_step
set clock_x [snap [expr { ($logic_west + $logic_east) / 2.0 }] $width_grid]
set clock_x [expr { [um $track_origin] + round(($clock_x - [um $track_origin]) / [um $track_step]) * [um $track_step] }]
set clock_pin_width  0.024
set clock_pin_length 0.192
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x [expr { $height - $clock_pin_length / 2.0 }]] \
  -pin_size [list $clock_pin_width $clock_pin_length]
set clock_bterm [$block findBTerm clk]
foreach bpin [$clock_bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set clock_bpin [odb::dbBPin_create $clock_bterm]
odb::dbBox_create $clock_bpin $pin_track_layer \
  [dbu [expr { $clock_x - $clock_pin_width / 2.0 }]] [dbu [expr { $height - $clock_pin_length }]] \
  [dbu [expr { $clock_x + $clock_pin_width / 2.0 }]] [dbu $height]
$clock_bpin setPlacementStatus FIRM
puts [format "clk pin on %s at x %.3f um, %.3f to %.3f um" $pin_layer $clock_x \
  [expr { $height - $clock_pin_length }] $height]

# A quick placement without pins lets the pin placer face each pin to its
# logic. The placement stage starts afresh.
source $kit_dir/setRC.tcl
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_tracks -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Root clock gate
# ------------------------------------------------------------------------------

# The wake and idle_en budgets count from the clock at the clk pin, so the
# root gate is fixed in the first row under it.
set gate [$block findInst $root_gate]
if { $gate eq "NULL" } {
  error "root clock gate $root_gate not found"
}
set gate_x [dbu $clock_x]
set row NULL
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if { [$box yMax] == [dbu $core_north] && [$box xMin] <= $gate_x && $gate_x < [$box xMax] } {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set row_y      [[$row getBBox] yMin]
set gate_x [expr { [[$row getBBox] xMin] + ($gate_x - [[$row getBBox] xMin]) / $site_width * $site_width }]
set gate_width [[$gate getMaster] getWidth]

# Step east past any tap cell in the way
set blocked 1
while { $blocked } {
  set blocked 0
  foreach tap [insts_of_master TAPCELL_*] {
    set box [$tap getBBox]
    if { [$box yMin] == $row_y && [$box xMin] < $gate_x + $gate_width && [$box xMax] > $gate_x } {
      set gate_x [expr { $gate_x + $site_width }]
      set blocked 1
    }
  }
}
$gate setOrient [$row getOrient]
$gate setLocation $gate_x $row_y
$gate setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set tap_count [llength [insts_of_master TAPCELL_*]]
set used [expr { $cell_area + $macro_area + $tap_count * $tap_area }]
puts [format "Utilization: %.1f%% (%d taps) in %.3f x %.3f um" \
  [expr { 100.0 * $used / ($width * $height) }] $tap_count $width $height]

report_units $build_dir/units_synth.txt
write_stage floorplan
