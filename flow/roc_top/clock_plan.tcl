# ==============================================================================
# clock_plan.tcl  roc_top clock trunk ahead of the tree builder
# ==============================================================================

# The trunk is built by hand from the clk port: an entry buffer at the port,
# one wire up the central column channel to a buffer at the die's centre,
# and an H of strong buffers along the spine to one point above each slice
# column. Each column point drives the clock pins of its two slices and taps
# for the top's own clock gates and groups nearest it. The tree builder then
# builds only the taps' subtrees (cts_options -clk_nets), so the slices and
# the top share the trunk down to their column.

# Trunk buffers: name, master, x and y in um (C is the die's centre x, S the
# spine's centre y), parent
set clock_trunk {
  clock_entry    BUFx16f  C        4.0  port
  clock_centre   BUFx16f  C        S    clock_entry
  clock_west     BUFx16f  C-124.3  S    clock_centre
  clock_east     BUFx16f  C+124.3  S    clock_centre
  clock_column0  BUFx12f  column0  S    clock_west
  clock_column1  BUFx12f  column1  S    clock_west
  clock_column2  BUFx12f  column2  S    clock_east
  clock_column3  BUFx12f  column3  S    clock_east
}

# Each column point drives tap buffers for the top's sinks of its quarter,
# one for each group within 100 um (half perimeter)
set clock_tap_master BUFx12f
set clock_tap_span   100.0

# x in dbu of a trunk point: an expression in C, or columnN for the clock
# pins of slice column N (ordered west to east)
proc clock_plan_x { value columns } {
  set die [[ord::get_db_block] getDieArea]
  if { [regexp {^column(\d+)$} $value -> column] } {
    return [lindex $columns $column]
  }
  set centre [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  return [dbu [expr [string map [list C $centre] $value]]]
}

# The net that the clock port drives, past any buffer that is its only load
proc clock_port_net {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The column whose point lies nearest in x: column_nets maps each column to
# {net x y}
proc nearest_column { x column_nets } {
  set best {}
  set best_distance 0
  dict for {column entry} $column_nets {
    set distance [expr { abs($x - [lindex $entry 1]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

proc clock_plan_trunk {} {
  global clock_trunk clock_tap_master clock_tap_span primary_vt
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spine_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set root [clock_port_net]

  # Sinks of the core clock that the top owns: gate clock pins, group
  # buffers and register clock pins; the slices' clock pins apart
  set slice_pins {}
  set top_sinks {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend slice_pins $iterm
    } else {
      lappend top_sinks $iterm
    }
    $iterm disconnect
  }

  # Slice columns by the x of their clock pins
  set columns [lsort -integer -unique [lmap iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    set x
  }]]

  # Trunk
  set nets [dict create port $root]
  set column_nets {}
  foreach {name master x y parent} $clock_trunk {
    set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$primary_vt]
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set x_dbu [clock_plan_x $x $columns]
    set y_dbu [expr { $y eq "S" ? $spine_y : [dbu $y] }]
    $buffer setLocation [expr { $x_dbu - [[$buffer getMaster] getWidth] / 2 }] $y_dbu
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [dict get $nets $parent]
    [$buffer findITerm Y] connect $net
    dict set nets $name $net
    if { [regexp {^clock_column(\d+)$} $name -> column] } {
      dict set column_nets $column [list $net $x_dbu $y_dbu]
    }
  }

  # Slice clock pins onto the column point nearest each
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [lindex [dict get $column_nets [nearest_column $x $column_nets]] 0]
  }

  # Taps for the top's own sinks: nearest column by x, then split by place,
  # so that no tap's sinks lie far apart. The tree builder otherwise copies
  # a tap that serves both the spine and an edge channel, hangs the far
  # sinks on the copy with no tree below it, and those gates came out up to
  # 120 ps ahead of their registers' mean at global route (back-top-gr-14).
  set by_column {}
  foreach iterm $top_sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend by_column [nearest_column $x $column_nets] [list $iterm $x $y]
  }
  set cell [[ord::get_db] findMaster ${clock_tap_master}_ASAP7_75t_$primary_vt]
  set tap_nets {}
  set counts {}
  dict for {column items} $by_column {
    lassign [dict get $column_nets $column] net x y
    set index 0
    foreach group [split_by_location $items [dbu $clock_tap_span] [llength $items]] {
      set name clock_tap${column}_[incr index]
      set buffer [odb::dbInst_create $block $cell $name]
      set tap_net [odb::dbNet_create $block ${name}_net]
      $tap_net setSigType CLOCK
      $buffer setLocation [expr { $x + [dbu 2.0] }] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tap_net
      foreach item $group {
        [lindex $item 0] connect $tap_net
      }
      lappend tap_nets $tap_net
      lappend counts "$name [llength $group]"
    }
  }
  puts "clock_plan_trunk: [llength $slice_pins] slice clock pins on [dict size $column_nets] column points,\
    top sinks by tap: [join $counts {, }]"
  return [lmap net $tap_nets { $net getName }]
}

# The nets for the tree builder: the taps and every net below them through
# clock gates and group buffers. Given the nets alone, the builder builds
# each as a tree of its own and follows no gate.
proc clock_plan_tree_nets { tap_names } {
  set block [ord::get_db_block]
  set pending [lmap name $tap_names { $block findNet $name }]
  set names {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set output [$inst findITerm GCLK]
      } elseif { [string match BUF* $master] } {
        set output [$inst findITerm Y]
      }
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Ungated registers
# ------------------------------------------------------------------------------

proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  expr { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] \
           && ![string match ICG* [$master getName]] }
}

# Items {iterm x y} halved along the longer side until each group spans at
# most span (half perimeter, dbu) and holds at most size
proc split_by_location { items span size } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] < 2 || ($width + $height <= $span && [llength $items] <= $size) } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_by_location [lrange $sorted 0 $half-1] $span $size] \
    [split_by_location [lrange $sorted $half end] $span $size]
}

proc group_ungated_registers {} {
  global clock_group_span clock_group_size primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]

  set net [clock_port_net]

  set items {}
  foreach iterm [$net getITerms] {
    if { [register_clock_pin $iterm] } {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
  }
  set groups [split_by_location $items [dbu $clock_group_span] $clock_group_size]
  set count 0
  foreach group $groups {
    set name clock_group_[incr count]
    set x [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group] }]
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  puts "group_ungated_registers: [llength $items] ungated registers of [$net getName] in $count groups"
}

# ------------------------------------------------------------------------------
# Stage hooks
# ------------------------------------------------------------------------------

# Before the tree: the ungated registers grouped, the trunk built, and the
# tree builder given the taps and the nets below them
proc before_clock_tree {} {
  global cts_options
  group_ungated_registers
  set nets [clock_plan_tree_nets [clock_plan_trunk]]
  lappend cts_options -clk_nets [join $nets " "]
  puts "before_clock_tree: [llength $nets] nets for the tree builder"
}

# ------------------------------------------------------------------------------
# Balancing below the gates
# ------------------------------------------------------------------------------

# A buffer between a gate's (or group buffer's) output and its loads, so
# that the delay stops with the gate
proc clock_buffer_below { gate master name } {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  if { $output eq "NULL" } {
    set output [$gate findITerm Y]
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  lassign [$output getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Gates and group buffers of the core clock whose registers come earlier
# than the target (s) by more than the tolerance get buffers below them, in
# rounds: each round measures every gate, adds the buffers that the last
# round's gain per buffer calls for, and updates the parasitics once.
# The clock gates and group buffers of the core clock that the balancing
# moves, each with its registers: every ICG but the divider's, and every
# group buffer, that has registers behind it
proc balanced_gates {} {
  global axil_divider_gate
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set gate_like [expr { [string match ICG* [[$inst getMaster] getName]] \
                            || [string match clock_group_* [$inst getName]] }]
    if { $gate_like && [$inst getName] ne $axil_divider_gate } {
      set registers [gate_subtree_registers $inst]
      if { [llength $registers] > 0 } {
        dict set gates $inst $registers
      }
    }
  }
  return $gates
}

proc clock_plan_balance { target tolerance } {
  global primary_vt
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  set gates [dict map {gate registers} [balanced_gates] { list $registers 0 0.0 15e-12 0 }]
  set added 0
  for { set round 0 } { $round < 6 } { incr round } {
    set measured {}
    sta::worst_slack_cmd max
    dict for {gate entry} $gates {
      dict set measured $gate [gate_subtree_mean [lindex $entry 0]]
    }
    set changed 0
    dict for {gate entry} $gates {
      lassign $entry registers links last_mean gain last_count
      lassign [dict get $measured $gate] clock mean
      if { $clock ne "clk" } {
        continue
      }
      if { $last_count > 0 && $mean > $last_mean } {
        set gain [expr { max(5e-12, ($mean - $last_mean) / $last_count) }]
      }
      set gap [expr { $target - $mean }]
      set count 0
      if { $gap > $tolerance } {
        set count [expr { $round == 0 ? 1 : max(1, min(int($gap / $gain), 12 - $links)) }]
        if { $links >= 12 } {
          set count 0
        }
      }
      for { set i 0 } { $i < $count } { incr i } {
        clock_buffer_below $gate $master clock_delay_[incr added]
      }
      if { $count > 0 } {
        set changed 1
      }
      dict set gates $gate [list $registers [expr { $links + $count }] $mean $gain $count]
    }
    estimate_parasitics -placement
    puts "clock_plan_balance: round $round, $added buffers below the gates"
    if { !$changed } {
      break
    }
  }
  set early 0.0
  set late 0.0
  sta::worst_slack_cmd max
  dict for {gate entry} $gates {
    lassign [gate_subtree_mean [lindex $entry 0]] clock mean
    if { $clock eq "clk" } {
      set early [expr { max($early, $target - $mean) }]
      set late [expr { max($late, $mean - $target) }]
    }
  }
  puts [format "clock_plan_balance: %d gates, %d buffers, subtree means from %.1f ps early to %.1f ps late" \
    [dict size $gates] $added [expr { $early * 1e12 }] [expr { $late * 1e12 }]]
}

# Each column's slice clock pins get buffers after the column point until
# the slices' registers (the pin's arrival plus the slice's own mean latency
# at SS, from its views) reach the target
proc clock_plan_slice_delay { target latency tolerance } {
  global primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_vt]
  set added 0
  set column_buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^clock_column\d+$} [$inst getName]] } {
      lappend column_buffers [$inst getName]
    }
  }
  foreach column_buffer [lsort $column_buffers] {
    set gate [$block findInst $column_buffer]
    set pins {}
    foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    # The pins move behind a buffer of their own, so that the tap stays
    for { set links 0 } { $links < 8 } { incr links } {
      sta::worst_slack_cmd max
      set sum 0.0
      foreach pin $pins {
        set sum [expr { $sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss] }]
      }
      set arrival [expr { $sum / [llength $pins] }]
      if { $arrival + $latency > $target - $tolerance } {
        break
      }
      if { $links == 0 } {
        set buffer [odb::dbInst_create $block $master ${column_buffer}_slices]
        set net [odb::dbNet_create $block ${column_buffer}_slices_net]
        $net setSigType CLOCK
        lassign [[$gate findITerm Y] getAvgXY] found x y
        $buffer setLocation $x [expr { $y + [dbu 1.0] }]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$gate findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $net
        }
        set gate $buffer
      } else {
        set gate [clock_buffer_below $gate $master ${column_buffer}_slices_[incr added]]
      }
      estimate_parasitics -placement
    }
    puts [format "clock_plan_slice_delay: %s %d buffers, slice pins at %.1f ps, registers at %.1f ps against %.1f ps" \
      $column_buffer $links [expr { $arrival * 1e12 }] [expr { ($arrival + $latency) * 1e12 }] [expr { $target * 1e12 }]]
  }
}

# Gates and clock groups whose registers come after their clock's mean by
# more than the tolerance have their clock pin moved up past the buffers
# ahead of them, one at a time while the buffer passed is later than the
# lead to be lost. A move that leaves the gate's clock pin with more slew
# than the limit is taken back, since the nets above some gates run 150 um
# and more (385 ps at SS).
proc advance_late_gates { tolerance slew_limit } {
  set mean [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  set moves 0
  dict for {inst registers} [balanced_gates] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    set gate_pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
    set steps 0
    while { $steps < 20 } {
      sta::worst_slack_cmd max
      lassign [gate_subtree_mean $registers] clock gate_mean
      set lead [expr { $gate_mean - $mean }]
      set driver [[$clock_pin getNet] getFirstOutput]
      if { $clock ne "clk" || $lead < $tolerance || $driver eq "NULL" \
           || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set upper_pin [get_pins [[$driver getInst] getName]/A]
      set here [dict get [::clock_arrival::at_vertex [lindex [$gate_pin vertices] 0] rise] clk ss]
      set upper [dict get [::clock_arrival::at_vertex [lindex [$upper_pin vertices] 0] rise] clk ss]
      if { $here - $upper > $lead + $tolerance } {
        break
      }
      set net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set vertex [lindex [$gate_pin vertices] 0]
      if { max([$vertex slew rise max], [$vertex slew fall max]) > $slew_limit } {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        break
      }
      incr steps
    }
    if { $steps > 0 } {
      incr moves $steps
      sta::worst_slack_cmd max
      puts [format "advance_late_gates: %s up %d buffers, %.1f ps after the mean" [$inst getName] $steps \
        [expr { ([lindex [gate_subtree_mean $registers] 1] - $mean) * 1e12 }]]
    }
  }
  puts "advance_late_gates: $moves moves"
}

# The clock and the mean SS arrival of a gate's registers
proc gate_subtree_mean { registers } {
  set sum 0.0
  set clock ""
  foreach pin $registers {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [lindex [dict keys $arrivals] 0]
    set sum [expr { $sum + [dict get $arrivals $clock ss] }]
  }
  return [list $clock [expr { $sum / [llength $registers] }]]
}

# The tree builder's clock-net repair and its delay buffers took SLVT cells
# (43 clock buffers on final-top-1), and no clock cell may be SLVT. Every
# buffer, inverter and gate that drives a clock pin, followed up from the
# registers', gates' and slices' clock pins, is swapped to its twin in the
# primary Vt, which has the same footprint and pins. With hold set, the
# buffers and inverters are also marked dont_touch, because the setup repair
# after the tree swapped 27 of them back to SLVT and moved the registers of
# the gates behind them up to 80 ps before the mean at SS. The gates stay
# free, since no ICG may be used by repair.
# Their output nets are held as well, so that the repairs after the tree
# leave the clock nets as the plan and the tree builder made them.
proc clock_cells_to_primary_vt { {hold 0} } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" } {
        lappend pending $iterm
      }
    }
  }
  set swapped 0
  while { [llength $pending] > 0 } {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach candidate [$net getITerms] {
      if { ![$candidate isOutputSignal] } {
        continue
      }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master] } {
        continue
      }
      dict set found [$inst getName] 1
      if { [regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] } {
        set twin [$db findMaster ${stem}$::primary_vt]
        if { $twin eq "NULL" } {
          error "clock_cells_to_primary_vt: no ${stem}$::primary_vt for [$inst getName]"
        }
        $inst swapMaster $twin
        incr swapped
      }
      if { $hold && ![string match ICG* $master] } {
        $inst setDoNotTouch 1
      }
      if { $hold } {
        [$candidate getNet] setDoNotTouch 1
      }
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if { $input ne "NULL" } {
          lappend pending $input
        }
      }
    }
  }
  puts "clock_cells_to_primary_vt: [dict size $found] clock cells, $swapped swapped from SLVT"
}

# Buffers left without a load once a clock pin has moved up the tree (the
# divider's gate, advance_late_gates and the hold script's moves) come out
# with their nets, up the chain: final-top-2 kept 14 delay buffers whose
# nets had no load, which its SPEF does not annotate, and the power check
# failed on them (checks-power-18).
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while { 1 } {
    set dead {}
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
        lappend dead [list $inst $net]
      }
    }
    if { [llength $dead] == 0 } {
      break
    }
    foreach entry $dead {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# After the tree: clock cells to the primary Vt, the core subtrees balanced
# below their gates to the registers' mean, the slices brought to it, then
# the divided and forwarded AXI4-Lite clocks
proc after_clock_tree {} {
  global axil_divider_gate forwarded_clocks
  clock_cells_to_primary_vt
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set target [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  clock_plan_balance $target 20e-12
  advance_late_gates 20e-12 150e-12
  set handle [open $::env(SLICE_VIEWS)/roc_slice_latency_ss.txt]
  set slice_latency [expr { [string trim [read $handle]] * 1e-12 }]
  close $handle
  set target [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  clock_plan_slice_delay $target $slice_latency 10e-12

  # The trunk's nets keep twice the spacing from M4 up, at the layers'
  # minimum widths. A rule of twice the width (0.048 um on M4 and M5, 0.064 um
  # on M6 and M7) left 219 router markers where those wires met vias and
  # turned (the layers take rectangles only) and 344 markers of the kit's
  # deck, since a width of an even multiple of the minimum is forbidden and
  # the tech LEF's width tables allow only the minimum or five times it
  # (back-top-route-8, signoff-top-5)
  create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6:M7 0.064}
  set rule [$block findNonDefaultRule clock_trunk]
  set trunk_nets 0
  foreach net [$block getNets] {
    if { [regexp {^clock_(entry|centre|west|east|column\d+|column\d+_slices.*)_net$} [$net getName]] } {
      $net setNonDefaultRule $rule
      incr trunk_nets
    }
  }
  puts "after_clock_tree: $trunk_nets trunk nets on the wide rule"

  set gate [$block findInst $axil_divider_gate]
  if { $gate eq "NULL" } {
    error "after_clock_tree: no divider gate $axil_divider_gate"
  }
  set clock_pin [$gate findITerm CLK]

  # If the AXI registers come after the core registers' mean, the gate's
  # clock pin moves up the tree, one buffer at a time, while the buffer it
  # passes is later than the lead it has to lose
  set gate_pin [get_pins $axil_divider_gate/CLK]
  set moves 0
  while { $moves < 20 } {
    set core [dict get [lindex [::clock_arrival::measure clk] 2] ss]
    set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
    set lead [expr { $axil - $core }]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if { $lead < 13e-12 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set upper_pin [[$driver getInst] findITerm A]
    set here [dict get [dict get [::clock_arrival::at_vertex [lindex [$gate_pin vertices] 0] rise] clk] ss]
    set upper [dict get [dict get [::clock_arrival::at_vertex \
      [lindex [[get_pins [[$driver getInst] getName]/A] vertices] 0] rise] clk] ss]
    if { $here - $upper > $lead + 13e-12 } {
      break
    }
    set upper_net [$upper_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    estimate_parasitics -placement
    incr moves
  }
  puts [format "after_clock_tree: the divider gate's clock moved up %d buffers, AXI registers %.1f ps against core registers %.1f ps at SS" \
    $moves [expr { $axil * 1e12 }] [expr { $core * 1e12 }]]

  # Chain ahead of the divider's gate up to the core registers' mean at SS
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
  for { set links 0 } { $links < 40 } { incr links } {
    set core [dict get [lindex [::clock_arrival::measure clk] 2] ss]
    set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
    if { $axil > $core - 13e-12 } {
      break
    }
    clock_buffer_ahead $clock_pin $master divider_clock_$links
    estimate_parasitics -placement
  }
  puts [format "after_clock_tree: %d clock buffers ahead of the divider, AXI registers %.1f ps against core registers %.1f ps at SS" \
    $links [expr { $axil * 1e12 }] [expr { $core * 1e12 }]]

  # The handshake gate's clock pin joins the divider gate's net, and buffers
  # below it bring its registers up to the AXI registers' mean at SS
  global axil_handshake_gate
  set handshake [$block findInst $axil_handshake_gate]
  if { $handshake eq "NULL" } {
    error "after_clock_tree: no handshake gate $axil_handshake_gate"
  }
  set handshake_pin [$handshake findITerm CLK]
  if { [$handshake_pin getNet] ne [$clock_pin getNet] } {
    $handshake_pin disconnect
    $handshake_pin connect [$clock_pin getNet]
    estimate_parasitics -placement
  }
  set handshake_registers [gate_subtree_registers $handshake]
  if { [llength $handshake_registers] == 0 } {
    error "after_clock_tree: no registers behind $axil_handshake_gate"
  }
  for { set links 0 } { $links < 12 } { incr links } {
    sta::worst_slack_cmd max
    set mean [lindex [gate_subtree_mean $handshake_registers] 1]
    set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
    if { $mean > $axil - 13e-12 } {
      break
    }
    clock_buffer_below $handshake $master handshake_clock_$links
    estimate_parasitics -placement
  }
  puts [format "after_clock_tree: %d clock buffers below the handshake gate, its registers %.1f ps against AXI registers %.1f ps at SS" \
    $links [expr { $mean * 1e12 }] [expr { $axil * 1e12 }]]

  # The AXI4-Lite budgets count from the forwarded clock at its port, so the
  # port is brought up to the AXI registers' mean at SS with a chain ahead of
  # its driver. With the delay buffers taken out and no chain, the port led
  # the registers by about 280 ps and the AXI inputs missed hold by 427.6 ps
  # at SS (scratch tree on the placement of flow-top-30).
  foreach name $forwarded_clocks {
    set port [$block findBTerm $name]
    set driver [[[$port getNet] getFirstOutput] getInst]
    set driver_input [$driver findITerm A]
    set driver_pin [get_pins [$driver getName]/Y]
    for { set links 0 } { $links < 40 } { incr links } {
      set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
      set arrival [dict get [dict get [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise] axil_clk] ss]
      if { $arrival > $axil - 13e-12 } {
        break
      }
      clock_buffer_ahead $driver_input $master forwarded_clock_$links
      estimate_parasitics -placement
    }
    puts [format "after_clock_tree: %d clock buffers ahead of %s's driver, %.1f ps against AXI registers %.1f ps at SS" \
      $links $name [expr { $arrival * 1e12 }] [expr { $axil * 1e12 }]]
  }

  puts "after_clock_tree: [remove_unloaded_buffers] buffers without a load taken out"
  estimate_parasitics -placement

  # Clock cells held through the repairs that follow. Their supply pins are
  # connected first, since global_connect skips a dont_touch instance.
  global_connect
  clock_cells_to_primary_vt 1
}
