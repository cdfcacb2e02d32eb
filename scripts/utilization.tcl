# ==============================================================================
# utilization.tcl  Slice utilization and top channel widths
# ==============================================================================

# The outline is rounded up to a row pair (0.54 um) and to eight sites
# (0.432 um), which moves a 107 x 132 um slice by less than one point.
set slice_target    0.53
set slice_tolerance 0.01
set channel_limit   12.0
set failures        0

proc fail { message } {
  global failures
  puts "FAIL utilization: $message"
  incr failures
}

proc open_block { path } {
  if { ![file exists $path] } {
    fail "database $path not found"
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc area { block master } {
  set micron [$block getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }
}

proc um { block value } {
  expr { double($value) / [$block getDbUnitsPerMicron] }
}

# ------------------------------------------------------------------------------
# Slice: cells, taps and macros over the outline
# ------------------------------------------------------------------------------

# Flops not yet swapped for scan count at the size of their scan twin
proc slice_utilization { path } {
  set block [open_block $path]
  if { $block eq "NULL" } {
    return {}
  }
  set used [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt] } {
      set master [[$block getDataBase] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    if { [$master isBlock] } {
      dict set used macros [expr { [dict get $used macros] + [area $block $master] }]
    } elseif { [string match TAPCELL* $name] } {
      dict set used taps [expr { [dict get $used taps] + [area $block $master] }]
    } elseif { ![regexp {^(FILLER|DECAP)} $name] } {
      dict set used cells [expr { [dict get $used cells] + [area $block $master] }]
    }
  }
  set die [$block getDieArea]
  dict set used die [expr { [um $block [$die dx]] * [um $block [$die dy]] }]
  dict set used width [um $block [$die dx]]
  dict set used height [um $block [$die dy]]
  return $used
}

set outlines [dict create]
puts [format "%-24s %9s %7s %8s %9s %-18s %6s" stage cells taps macros area outline used]
foreach {role path} [list sizing $::env(SLICE_DB) routed $::env(SLICE_ROUTED_DB)] {
  set used [slice_utilization $path]
  if { [dict size $used] == 0 } {
    continue
  }
  set filled [expr { [dict get $used cells] + [dict get $used taps] + [dict get $used macros] }]
  set share [expr { $filled / [dict get $used die] }]
  puts [format "%-24s %9.1f %7.1f %8.1f %9.1f %-18s %5.1f%%" [file tail $path] \
    [dict get $used cells] [dict get $used taps] [dict get $used macros] [dict get $used die] \
    [format "%.3f x %.3f" [dict get $used width] [dict get $used height]] [expr { 100 * $share }]]
  dict set outlines $role [format "%.3f x %.3f" [dict get $used width] [dict get $used height]]
  if { $role eq "sizing" } {
    set slice_share $share
    if { abs($share - $slice_target) > $slice_tolerance } {
      fail [format "slice utilization %.1f%% at sizing, limit %.0f%% within %.0f point" \
        [expr { 100 * $share }] [expr { 100 * $slice_target }] [expr { 100 * $slice_tolerance }]]
    }
  } else {
    set routed_share $share
  }
}

# The sizing figure holds for the routed slice only if both have one outline
if { [dict size $outlines] == 2 && [dict get $outlines sizing] ne [dict get $outlines routed] } {
  fail "routed outline [dict get $outlines routed] um differs from the outline at sizing, [dict get $outlines sizing] um"
}

# ------------------------------------------------------------------------------
# Top: channels between the slices
# ------------------------------------------------------------------------------

set block [open_block $::env(TOP_DB)]
if { $block ne "NULL" } {
  set slices {}
  set slice_area 0.0
  set top_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "roc_slice" } {
      lappend slices $inst
      set slice_area [expr { $slice_area + [area $block $master] }]
    } elseif { ![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]] } {
      set top_area [expr { $top_area + [area $block $master] }]
    }
  }
  if { [llength $slices] != 8 } {
    fail "[llength $slices] slices in [file tail $::env(TOP_DB)], 8 expected"
  } else {
    # Rows from the slice origins, channels between neighbours in a row and
    # between rows where slices face each other
    set boxes [dict create]
    foreach inst $slices {
      set box [$inst getBBox]
      dict lappend boxes [um $block [$box yMin]] [list [um $block [$box xMin]] [um $block [$box xMax]] \
        [um $block [$box yMin]] [um $block [$box yMax]] [$inst getName]]
    }
    set rows {}
    foreach y [lsort -real [dict keys $boxes]] {
      lappend rows [lsort -real -index 0 [dict get $boxes $y]]
    }
    set die [$block getDieArea]
    set die_x [um $block [$die xMax]]
    set die_y [um $block [$die yMax]]
    set all_boxes [concat {*}$rows]

    set channels {}
    lappend channels [list west edge [tcl::mathfunc::min {*}[lmap box $all_boxes { lindex $box 0 }]]]
    lappend channels [list east edge [expr { $die_x - [tcl::mathfunc::max {*}[lmap box $all_boxes { lindex $box 1 }]] }]]
    lappend channels [list south edge [tcl::mathfunc::min {*}[lmap box $all_boxes { lindex $box 2 }]]]
    lappend channels [list north edge [expr { $die_y - [tcl::mathfunc::max {*}[lmap box $all_boxes { lindex $box 3 }]] }]]
    foreach row $rows {
      for { set index 1 } { $index < [llength $row] } { incr index } {
        set west [lindex $row $index-1]
        set east [lindex $row $index]
        lappend channels [list "[lindex $west 4]-[lindex $east 4]" between \
          [expr { [lindex $east 0] - [lindex $west 1] }]]
      }
    }
    for { set index 1 } { $index < [llength $rows] } { incr index } {
      foreach lower [lindex $rows $index-1] {
        foreach upper [lindex $rows $index] {
          if { [lindex $upper 0] < [lindex $lower 1] && [lindex $upper 1] > [lindex $lower 0] } {
            lappend channels [list "[lindex $lower 4]-[lindex $upper 4]" between \
              [expr { [lindex $upper 2] - [lindex $lower 3] }]]
          }
        }
      }
    }

    puts [format "%-18s %-8s %9s" channel kind width_um]
    foreach channel $channels {
      lassign $channel name kind width
      puts [format "%-18s %-8s %9.3f" $name $kind $width]
      if { $kind eq "between" && $width > $channel_limit + 1e-6 } {
        fail [format "%s channel is %.3f um wide, limit at most %.0f um" $name $width $channel_limit]
      }
    }
    set channel_area [expr { [um $block [$die dx]] * [um $block [$die dy]] - $slice_area }]
    puts [format "top cells %.1f um2 in %.1f um2 of channels: %.1f%% used" \
      $top_area $channel_area [expr { 100 * $top_area / $channel_area }]]
    set widest [tcl::mathfunc::max {*}[lmap channel $channels {
      if { [lindex $channel 1] eq "between" } { lindex $channel 2 } else { continue }
    }]]
  }
}

if { $failures > 0 } {
  puts "FAIL utilization: $failures failures"
  exit 1
}
puts [format "PASS utilization: slice %.1f%% at sizing (limit %.0f%% within %.0f point) and %.1f%% routed, widest channel between slices %.3f um (limit at most %.0f um)" \
  [expr { 100 * $slice_share }] [expr { 100 * $slice_target }] [expr { 100 * $slice_tolerance }] \
  [expr { 100 * $routed_share }] $widest $channel_limit]
