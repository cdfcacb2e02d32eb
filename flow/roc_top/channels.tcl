# ==============================================================================
# channels.tcl  Wire count at the cuts of the horizontal channels
# ==============================================================================

# A net loads a channel when it has a slice pin on an edge facing it, and
# crosses a cut when its pins lie on both sides of the cut's x.
proc report_channel_wires { path } {
  global column_channel side_channel edge_channel spine_channel slice_columns

  set block [ord::get_db_block]
  set slice_master [[ord::get_db] findMaster roc_slice]
  set slice_width  [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
  set die_height   [um [[$block getDieArea] yMax]]
  set spine_south [expr { $edge_channel + $slice_height }]
  set channels [list \
    south [list 0 $edge_channel] \
    spine [list $spine_south [expr { $spine_south + $spine_channel }]] \
    north [list [expr { $die_height - $edge_channel }] $die_height]]
  set cuts {}
  for { set column 1 } { $column < $slice_columns } { incr column } {
    lappend cuts [expr { $side_channel + $column * ($slice_width + $column_channel) - $column_channel / 2.0 }]
  }

  set counts [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set xs {}
    set faces {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend xs [um $x]
      if { [[[$iterm getInst] getMaster] isBlock] } {
        foreach {channel span} $channels {
          lassign $span low high
          if { [um $y] >= $low - 1.0 && [um $y] <= $high + 1.0 } {
            lappend faces $channel
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
    if { [llength $faces] == 0 || [llength $xs] < 2 } {
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    foreach channel [lsort -unique $faces] {
      foreach cut $cuts {
        if { $west < $cut && $east > $cut } {
          dict incr counts "$channel $cut"
        }
      }
    }
  }

  set report [open $path w]
  puts $report [format "%-8s %s" channel [join [lmap cut $cuts { format "x=%-8.1f" $cut }] " "]]
  foreach {channel span} $channels {
    set row {}
    foreach cut $cuts {
      set count 0
      if { [dict exists $counts "$channel $cut"] } {
        set count [dict get $counts "$channel $cut"]
      }
      lappend row [format "%-10d" $count]
    }
    puts $report [format "%-8s %s" $channel [join $row " "]]
  }
  close $report
  puts [exec cat $path]
}
