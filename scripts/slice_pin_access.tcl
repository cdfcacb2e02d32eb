# ==============================================================================
# slice_pin_access.tcl  Pin access of the slice abstract as the top places it
# ==============================================================================

# Eight slices from the abstract at the top's places and orientations, every
# signal pin on a net of its own, and the router's pin access alone, as the
# top's detailed route starts with it. A pin without an access point stops
# the router (DRT-0073) and fails this check. The abstract is SLICE_LEF.

set project_root [file normalize [file join [file dirname [info script]] ..]]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
source [file join $project_root flow roc_top settings.tcl]

set lef $::env(SLICE_LEF)
if { ![file exists $lef] } {
  puts "FAIL: abstract $lef not found"
  exit 1
}
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef

set db [ord::get_db]
set master [$db findMaster roc_slice]
if { $master eq "NULL" } {
  puts "FAIL: no roc_slice in $lef"
  exit 1
}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pin_access_check]
set unit [$block getDbUnitsPerMicron]

set width  [$master getWidth]
set height [$master getHeight]
set column_pitch [expr { $width + round($column_channel * $unit) }]
set die_width  [expr { $slice_columns * $width + ($slice_columns - 1) * round($column_channel * $unit) \
                       + 2 * round($side_channel * $unit) }]
set die_height [expr { 2 * $height + 2 * round($edge_channel * $unit) + round($spine_channel * $unit) }]
set die [odb::Rect]
$die init 0 0 $die_width $die_height
$block setDieArea $die
source $kit_dir/openRoad/make_tracks.tcl

set pins 0
for { set index 0 } { $index < 2 * $slice_columns } { incr index } {
  set name [format $slice_pattern $index]
  set inst [odb::dbInst_create $block $master $name]
  set column [expr { $index % $slice_columns }]
  set x [expr { round($side_channel * $unit) + $column * $column_pitch }]
  if { $index < $north_row_first } {
    $inst setOrient R0
    set y [expr { round($edge_channel * $unit) }]
  } else {
    $inst setOrient MX
    set y [expr { round($edge_channel * $unit) + $height + round($spine_channel * $unit) }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [odb::dbNet_create $block "${name}_[$mterm getName]"]
    $iterm connect $net
    incr pins
  }
}
puts [format "slices placed: die %.3f x %.3f um, %d signal pins on nets" \
  [expr { double($die_width) / $unit }] [expr { double($die_height) / $unit }] $pins]

if { [catch { pin_access } message] } {
  puts "FAIL: pin access stopped: $message"
  exit 1
}
puts "PASS: every signal pin of the eight slices has an access point"
