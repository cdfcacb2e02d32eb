# ==============================================================================
# unit_sizes.tcl  Cells, flops and clock gates per unit after synthesis
# ==============================================================================

if { [llength $argv] != 1 } {
  puts stderr "usage: tclsh scripts/unit_sizes.tcl SYNTH_STAT"
  exit 2
}
set path [lindex $argv 0]
if { ![file readable $path] } {
  puts stderr "unit_sizes: $path not found"
  exit 1
}

proc stop { message } {
  puts stderr "unit_sizes: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Module blocks of the Yosys stat report
# ------------------------------------------------------------------------------

# A block is headed "=== module$top.instance.path ===", or "=== top ===" for
# the top module. Its cell lines follow the line that gives its cell total.
set channel [open $path]
set blocks  [dict create]
set top     {}
set block   {}
set in_cells 0
set hierarchy_total {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^=== design hierarchy ===} $line] } {
    while { [gets $channel line] >= 0 } {
      if { [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count name] && $name eq $top } {
        set hierarchy_total $count
        break
      }
    }
    break
  }
  if { [regexp {^=== (\S+) ===$} $line -> header] } {
    if { [regexp {^([^$]+)\$(.+)$} $header -> module instance] } {
      set block $instance
    } else {
      set module $header
      set block  $header
      set top    $header
    }
    dict set blocks $block module $module
    dict set blocks $block cells {}
    set in_cells 0
    continue
  }
  if { $block eq {} } {
    continue
  }
  if { [regexp {^\s+\d+\s+\S+\s+cells$} $line] } {
    set in_cells 1
    continue
  }
  if { !$in_cells } {
    continue
  }
  if { [string trim $line] eq {} || [regexp {^\s+\d+\s+-\s+submodules$} $line] } {
    set in_cells 0
    continue
  }
  if { ![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell] } {
    stop "unparsed cell line in $block: $line"
  }
  dict set blocks $block cells $cell [list $count $area]
}
close $channel
if { $top eq {} } {
  stop "no top module block in $path"
}
if { $hierarchy_total eq {} } {
  stop "no design hierarchy total for $top in $path"
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A nested block counts with the unit that the top instantiates, so a clock
# gate wrapper is counted with the unit that holds it
proc unit_of { block } {
  global top
  if { $block eq $top } {
    return $top
  }
  set parts [split [string range $block [string length $top.] end] .]
  set first [lindex $parts 0]

  # Generate blocks add a level to the path
  if { [regexp {^g_} $first] && [llength $parts] > 1 } {
    set first [join [lrange $parts 0 1] .]
  }
  return $first
}

set module_names [lsort -unique [lmap block [dict keys $blocks] { dict get $blocks $block module }]]
set units       [dict create]
set macros      0
set black_boxes [dict create]
dict for {block fields} $blocks {
  set unit [unit_of $block]
  foreach key {cells flops gates} {
    dict incr units "$unit $key" 0
  }
  if { ![dict exists $units "$unit area"] } {
    dict set units "$unit area" 0.0
  }
  if { $block eq $top || $block eq "$top.$unit" } {
    dict set units "$unit module" [dict get $fields module]
  }
  dict for {cell figures} [dict get $fields cells] {
    lassign $figures count cell_area
    if { [regexp {^(fakeram|fakeregfile)} $cell] } {
      incr macros $count
      continue
    }
    if { $cell in $module_names } {
      continue
    }

    # A hardened block read as a black box has no area in the report
    if { $cell_area eq "-" && ![string match *_ASAP7_75t_* $cell] } {
      dict incr black_boxes $cell $count
      continue
    }
    if { ![string match *_ASAP7_75t_* $cell] } {
      stop "cell $cell of $block is neither a kit cell, a macro nor a module of the design"
    }
    if { [regexp {^(DHL|DLL)} $cell] } {
      stop "latch $cell in $block is not counted"
    }
    dict incr units "$unit cells" $count
    dict set units "$unit area" [expr { [dict get $units "$unit area"] + $cell_area }]
    if { [regexp {DFF|^SDF} $cell] } {
      dict incr units "$unit flops" $count
    } elseif { [regexp {^ICG} $cell] } {
      dict incr units "$unit gates" $count
    }
  }
}

# ------------------------------------------------------------------------------
# Report, one row per module with its instance count
# ------------------------------------------------------------------------------

set rows [dict create]
foreach key [dict keys $units "* module"] {
  set unit   [lindex $key 0]
  set module [dict get $units $key]
  if { ![dict exists $rows "$module area"] } {
    dict set rows "$module area" 0.0
  }
  dict incr rows "$module instances"
  foreach what {cells flops gates} {
    dict incr rows "$module $what" [dict get $units "$unit $what"]
  }
  dict set rows "$module area" [expr { [dict get $rows "$module area"] + [dict get $units "$unit area"] }]
}

puts [format "%-22s %9s %8s %8s %11s %10s" module instances cells flops clock_gates area_um2]
set totals [dict create cells 0 flops 0 gates 0 area 0.0]
foreach key [lsort [dict keys $rows "* instances"]] {
  set module [lindex $key 0]
  puts [format "%-22s %9d %8d %8d %11d %10.1f" $module [dict get $rows $key] \
    [dict get $rows "$module cells"] [dict get $rows "$module flops"] \
    [dict get $rows "$module gates"] [dict get $rows "$module area"]]
  foreach what {cells flops gates area} {
    dict set totals $what [expr { [dict get $totals $what] + [dict get $rows "$module $what"] }]
  }
}
puts [format "%-22s %9s %8d %8d %11d %10.1f" total {} [dict get $totals cells] \
  [dict get $totals flops] [dict get $totals gates] [dict get $totals area]]
puts "macros $macros, not counted above"
dict for {module count} $black_boxes {
  puts "black boxes $module $count, not counted above"
}

# The units, macros and black boxes must add up to the report's own total
set counted [expr { [dict get $totals cells] + $macros + [tcl::mathop::+ 0 {*}[dict values $black_boxes]] }]
if { $counted != $hierarchy_total } {
  stop "$counted cells counted against $hierarchy_total in the report's hierarchy total"
}
