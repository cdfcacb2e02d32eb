# ==============================================================================
# common.tcl  Libraries, databases and constraints for the stages
# ==============================================================================

set project_root [file normalize [file join [file dirname [info script]] ..]]
set level        $::env(LEVEL)
set build_dir    [file normalize $::env(FLOW_BUILD)]
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set vt_tags      [string map {VT ""} $::env(ASAP7_USE_VT)]
set primary_vt   [lindex $vt_tags 0]
set sram_macros  {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

set_thread_count $::env(NUM_CORES)
source [file join $project_root flow $level settings.tcl]

# ------------------------------------------------------------------------------
# Physical and timing views
# ------------------------------------------------------------------------------

proc liberty_files { corner_tag } {
  global kit_dir
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date suffix} {
      AO     211120 .lib.gz
      INVBUF 220122 .lib.gz
      OA     211120 .lib.gz
      SIMPLE 211120 .lib.gz
      SEQ    220123 .lib
    } {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date$suffix
    }
  }
  return $files
}

proc read_views { {corners {ss ff}} } {
  global kit_dir vt_tags sram_macros level build_dir

  source $kit_dir/liberty_suppressions.tcl
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_macros {
    read_lef $kit_dir/lef/$macro.lef
  }

  # Slow and fast corners. The SRAM views are typical only, so they load in
  # both and are derated instead.
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach macro $sram_macros {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
    }
  }

  if { $level eq "roc_top" } {
    set slice_dir [file join [file dirname $build_dir] roc_slice]
    if { [info exists ::env(SLICE_VIEWS)] } {
      set slice_dir $::env(SLICE_VIEWS)
    }
    read_lef $slice_dir/roc_slice.lef
    foreach corner $corners {
      read_liberty -corner $corner $slice_dir/roc_slice_$corner.lib
    }
  }
}

proc read_stage { stage {corners {ss ff}} } {
  global build_dir kit_dir
  read_views $corners
  read_db $build_dir/$stage.odb
  source $kit_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Corners loaded by the sessions that build the clock tree and repair setup.
# A level may name fewer in its settings (timing_corners): the top loads the
# slow corner alone, since with both loaded its divided AXI clock was timed
# with the wrong corner's latency up to the divider (flow-top-27), while
# sign-off times each corner in a session of its own.
proc stage_corners {} {
  global timing_corners
  if { [info exists timing_corners] } {
    return $timing_corners
  }
  return {ss ff}
}

# A clock buffer of the given master between a clock pin and its net, placed
# at the pin; the buffer is named NAME and its output net NAME_net. The clock
# tree stage and the top's changes to its tree build their chains with it.
proc clock_buffer_ahead { iterm master name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# The registers behind a clock gate (or a gate-like clock buffer, whose
# output is Y), followed through buffers. The top balances gates' subtrees
# with it, and the ECO stage checks a gate's registers before it moves the
# gate's clock.
proc gate_subtree_registers { gate } {
  set registers {}
  set output [$gate findITerm GCLK]
  if { $output eq "NULL" } {
    set output [$gate findITerm Y]
  }
  set pending [list [$output getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master] } {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $registers
}

# The ECO stage's changes to a block's pins. Each signal pin shape is ended
# at the outline, and the shapes that the level's settings name in
# eco_pin_shapes (pin, layer, box in um) are added to their pins; such a
# shape must lie on the pin's own routed wire, which sign-off's DRC and LVS
# of the block then judge. Returns the names of the pins changed. The ECO
# stage (flow/eco.tcl) runs it on the routed database, and the
# placement-stage abstract (flow/abstract.tcl) is written after it, so that
# the top sees the pins that the routed block will have.
proc eco_block_pins {} {
  global eco_pin_shapes
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set added [dict create]
  if { [info exists eco_pin_shapes] } {
    foreach {pin layer box} $eco_pin_shapes {
      dict lappend added $pin [list $layer $box]
    }
  }
  set changed {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set change 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [expr { max([$box xMin], [$die xMin]) }]
        set y0 [expr { max([$box yMin], [$die yMin]) }]
        set x1 [expr { min([$box xMax], [$die xMax]) }]
        set y1 [expr { min([$box yMax], [$die yMax]) }]
        if { [list $x0 $y0 $x1 $y1] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          set change 1
          puts [format "pin %s on %s: %.3f %.3f %.3f %.3f ended at the outline: %.3f %.3f %.3f %.3f" \
            $name [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
            [um [$box yMax]] [um $x0] [um $y0] [um $x1] [um $y1]]
        }
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
      if { [dict exists $added $name] } {
        foreach item [dict get $added $name] {
          lassign $item layer_name coordinates
          set layer [$tech findLayer $layer_name]
          if { $layer eq "NULL" } {
            error "eco_pin_shapes: no layer $layer_name"
          }
          set box [list $layer]
          foreach value $coordinates {
            lappend box [dbu $value]
          }
          lappend boxes $box
          set change 1
          puts [format "pin %s on %s: shape added at %.3f %.3f %.3f %.3f" $name $layer_name {*}$coordinates]
        }
        dict unset added $name
      }
      if { $change } {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
        lappend changed $name
      }
    }
  }
  if { [dict size $added] > 0 } {
    error "eco_pin_shapes: no signal pin [join [dict keys $added] {, }]"
  }
  return [lsort -unique $changed]
}

# write_abstract_lef draws each obstruction over the block's bounding box,
# which reaches past the outline wherever a shape does. With the slice's clk
# pin 0.096 um beyond its north edge, every layer's obstruction reached there
# too, and the top's router found no access point for bist_done of the west
# column's slices (DRT-0073); with the obstructions ended at the outline it
# found one. Pins are now ended at the outline (eco_block_pins), but in the
# session that changes them the abstract still reached past the edge, so
# the clip stays. It rewrites the abstract in place.
proc clip_abstract_obstructions { lef } {
  set in [open $lef r]
  set lines [split [read $in] "\n"]
  close $in
  set width ""
  set height ""
  set in_obs 0
  set clipped 0
  set out {}
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*LAYER\s+\S+\s*;\s*$} $line] } {
    } elseif { $in_obs && ![regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$} \
                 $line -> lead x0 y0 x1 y1] } {
      error "$lef: obstruction line not understood: $line"
    } elseif { $in_obs } {
      if { $width eq "" } {
        error "$lef: obstruction ahead of SIZE"
      }
      set box [list [expr { max($x0, 0.0) }] [expr { max($y0, 0.0) }] \
                 [expr { min($x1, $width) }] [expr { min($y1, $height) }]]
      if { $box ne [list [expr { double($x0) }] [expr { double($y0) }] \
                      [expr { double($x1) }] [expr { double($y1) }]] } {
        incr clipped
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead {*}$box]
    }
    lappend out $line
  }
  if { $width eq "" } {
    error "$lef: no SIZE"
  }
  set fh [open $lef w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts "abstract $lef: $clipped obstructions clipped to the outline $width x $height"
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Layers and capacity of a global route, set alike for the route stage and
# for the ECO stage's new route (flow/route.tcl, flow/eco.tcl). Clock nets
# stay on M4 and above, matching the M5 wire estimate of the tree. The top
# gives its global router a layer above its own, without capacity, so that
# M7 over the slices is not taken as blocked (global_route_ceiling in its
# settings), and may hold back capacity in regions of its own
# (global_route_regions).
#
# Capacity held back per layer for pin access and the detailed router. With
# 0.25 on every layer the slice's routes sat on M2 and M3 (33% and 42% used,
# M4 to M6 under 20%) and the first detailed pass took 37 minutes, so the
# lower layers hold back more and the upper ones less. The top's M7 carries
# long straight runs over the slices with few vias and holds back 0.05.
# The top's channels carry long wires and few pins outside its fences. On
# the placement of flow-top-30 (north-west corner packed) its congestion
# map overflowed by 9,142 gcells with 0.25 held back on M2 to M6 and 0.1
# on M7, by 3,410 with 0.15 and by 1,728 with 0.10 and 0.05. With 0.1 the
# fixed placement of flow-top-32 routed globally without overflow, but the
# detailed route's first pass then left 28,464 markers, most of them
# shorts and end-of-line keep-outs on M2 to M4 (back-top-route-3). On the
# same tree database, 0.3 on M2, 0.35 on M3, 0.15 on M4 and M5 and 0.1 on
# M6 cut the global router's demand on M2 from 452,870 to 397,740 and on
# M3 from 519,257 to 497,506 and raised it on M5 from 254,931 to 357,494,
# for 41 gcells of overflow, on the horizontal layers at the west end of
# the spine; 0.3 on M2 and M3 with 0.2 on M4 left 152, and 0.5, 0.4 and
# 0.25 left 1,537 (scratch-top-gr-4).
proc global_route_setup {} {
  global level min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
  if { [info procs global_route_ceiling] ne "" } {
    global_route_ceiling
  }
  set layer_adjustments [dict get {
    roc_slice {M2 0.6 M3 0.45 M4 0.2 M5 0.2 M6 0.2}
    roc_top   {M2 0.3 M3 0.35 M4 0.15 M5 0.15 M6 0.1 M7 0.05}
  } $level]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if { [info procs global_route_regions] ne "" } {
    global_route_regions
  }
}

proc write_stage { stage } {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC is read with its messages captured, and any warning from the reader
# (a name that matches nothing, an unknown option) stops the stage.
proc read_constraints { mode } {
  global project_root level sram_macros
  set sdc [file join $project_root constraints $level.$mode.sdc]
  if { [info exists ::env(CONSTRAINTS_DIR)] } {
    set sdc [file join $::env(CONSTRAINTS_DIR) $level.$mode.sdc]
  }
  if { ![file exists $sdc] } {
    error "constraints $sdc not found"
  }

  tee -variable sdc_log [list read_sdc $sdc]
  set problems [regexp -all -line -inline {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
  if { [llength $problems] > 0 } {
    puts $sdc_log
    error "$sdc: [llength $problems] warnings while reading"
  }

  # On-chip variation as signoff applies it
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $sram_macros {
    set cells [get_lib_cells -quiet */$macro]
    if { [llength $cells] > 0 } {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }

  # Every clock must carry its setup and hold uncertainty
  global build_dir
  set written $build_dir/$mode.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach kind {setup hold} {
      if { ![regexp -line "^set_clock_uncertainty -$kind \\S+ \\{?$name\\}?$" $text] } {
        error "clock $name has no $kind uncertainty in $sdc"
      }
    }
  }
  return $sdc
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc insts_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  string compare -nocase [$a getName] [$b getName]
}

proc um { dbu } {
  expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc dbu { microns } {
  expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }
}

proc snap { value grid } {
  expr { round(ceil($value / $grid - 1e-9) * $grid * 1000.0) / 1000.0 }
}

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Cells of each unit: instances grouped by their first hierarchy level
proc report_units { path } {
  set counts [dict create]
  set areas  [dict create]
  set slvt   0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
    set unit [lindex [split [$inst getName] /] 0]
    if { ![string match u_* $unit] || [string first / [$inst getName]] < 0 } {
      set unit (own)
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [dict exists $areas $unit] } {
      set area [expr { $area + [dict get $areas $unit] }]
    }
    dict incr counts $unit
    dict set areas $unit $area
  }
  set report [open $path w]
  puts $report [format "%-22s %8s %12s" unit cells area_um2]
  set total 0
  set total_area 0.0
  foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-22s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr { $total_area + [dict get $areas $unit] }]
  }
  puts $report [format "%-22s %8d %12.1f" total $total $total_area]
  puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr { 100.0 * $slvt / max(1, $total) }]]
  close $report
  puts [exec cat $path]
}

# Instance paths of synchronisers, from the synthesized netlist, because the
# flat database has lost module names
proc sync_instances {} {
  global level sync_modules
  set children  [dict create]
  set instances [dict create]
  set channel [open $::env(SYNTH_NETLIST)]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^module\s+\\?([^\s(]+)} $line -> module] } {
      dict set children $module {}
    } elseif { [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> child inst] } {
      dict lappend instances $module [list $child $inst]
    }
  }
  close $channel

  # Keep only instances of modules, not of cells
  dict for {module pairs} $instances {
    foreach pair $pairs {
      if { [dict exists $children [lindex $pair 0]] } {
        dict lappend children $module $pair
      }
    }
  }

  set found {}
  set pending [list [list $level ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach pair [dict get $children $module] {
      lassign $pair child inst
      foreach pattern $sync_modules {
        if { [string match $pattern $child] } {
          lappend found $prefix$inst
        }
      }
      lappend pending [list $child $prefix$inst/]
    }
  }
  return $found
}

proc is_sync_flop { name paths } {
  set name [string map {\\ ""} $name]
  foreach path $paths {
    if { [string first $path/ $name] == 0 } {
      return 1
    }
  }
  return 0
}

# Regions of the settings as fences of their instances. Global placement of
# this release diverges with a fence beside large fixed macros (it counts
# every macro against the fence's free area), so the fences are made after
# it. The members are then spread evenly over their fence in the order of
# their global placement along its long side, and detailed placement
# legalizes them there.
proc apply_regions {} {
  global regions port_aligned
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set sizes [list W [um [$die xMax]] H [um [$die yMax]] C [um [expr { [$die xMax] / 2 }]]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # The buffers that timing-driven placement left on the wires were placed
  # for the cells' places before the fences, so they go, and the repair
  # that follows buffers the wires again. They go first, so that an aligned
  # flop's own inverter is its direct load and follows it.
  set stale {}
  foreach inst [$block getInsts] {
    if { [regexp {(^|/)(place|wire|rebuffer|split|max_length|load_slew)\d+$} [$inst getName]] } {
      lappend stale [$inst getName]
    }
  }
  if { [llength $stale] > 0 } {
    remove_buffers {*}$stale
  }
  puts "Placement buffers removed: [llength $stale]"

  foreach {name patterns box} $regions {
    lassign [lmap value $box { dbu [expr [string map $sizes $value]] }] west south east north
    set west  [expr { max($west, [$core xMin]) }]
    set south [expr { max($south, [$core yMin]) }]
    set east  [expr { min($east, [$core xMax]) }]
    set north [expr { min($north, [$core yMax]) }]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $south $east $north
    set group [odb::dbGroup_create $region $name]

    # Buffers that placement put on a unit's long wires carry the unit's
    # name but belong along the wire, so only the unit's own cells join.
    set members {}
    set width_sum 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if { [regexp {(^|/)(place|wire|rebuffer|split|max_length|load_slew)\d+$} $inst_name] } {
        continue
      }
      foreach pattern $patterns {
        if { [string match $pattern $inst_name] } {
          $group addInst $inst
          lassign [$inst getLocation] x y
          lappend members [list $x $y $inst]
          incr width_sum [[$inst getMaster] getWidth]
          break
        }
      }
    }
    if { [llength $members] == 0 } {
      error "region $name holds no instance"
    }

    # Rows of the fence, in order along its long side
    set first_row [expr { ($south - [$core yMin] + $row_height - 1) / $row_height }]
    set rows {}
    for { set y [expr { [$core yMin] + $first_row * $row_height }] } \
        { $y + $row_height <= $north } { incr y $row_height } {
      lappend rows $y
    }
    set tall [expr { $north - $south > $east - $west }]
    if { $tall } {
      set members [lsort -integer -index 1 $members]
    } else {
      set members [lsort -integer -index 0 $members]
    }

    # A member named in port_aligned stands at the x of its port, so that
    # each bit of a bus runs straight from its pin.
    if { !$tall && [info exists port_aligned] } {
      set targets {}
      foreach member $members {
        lassign $member x y inst
        foreach {prefix port_prefix} $port_aligned {
          if { [string first $prefix [$inst getName]] == 0 } {
            set bit [string range [$inst getName] [string length $prefix] end]
            set bit [string map {\\ ""} [lindex [split $bit \$] 0]]
            set port [$block findBTerm $port_prefix$bit]
            if { $port ne "NULL" } {
              set pin [$port getBBox]
              set x [expr { ([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2 }]
              set y -1
            }
          }
        }
        lappend targets [list $x $y $inst]
      }
      set members [lsort -integer -index 0 $targets]
    }

    # A tall fence fills each row to an even share from the west: a member
    # goes to the row that its place in the running sum of widths falls in.
    # Filling each row up to the mean share and moving on had left every
    # row's shortfall to the last one, where some hundreds of cells were set
    # beyond the fence's east side and clamped to its corner (the top's
    # router and gather filled 76 to 91% of the north-west corner, and the
    # detailed route stalled there, back-top-route-2). A wide fence spreads
    # its members evenly along x and deals them to its rows in turn.
    set aligned {}
    set row_index 0
    set used 0
    set dealt 0
    set widest 0
    set position 0
    set count [llength $members]
    foreach member $members {
      set inst [lindex $member 2]
      set width [[$inst getMaster] getWidth]
      if { $tall } {
        set row [expr { min([llength $rows] - 1, (wide($dealt) * [llength $rows]) / $width_sum) }]
        if { $row != $row_index } {
          set row_index $row
          set used 0
        }
        set x [expr { $west + $used }]
        incr used $width
        incr dealt $width
        set widest [expr { max($widest, $used) }]
      } elseif { [lindex $member 1] < 0 } {
        set x [expr { max($west, [lindex $member 0]) }]
        set row_index [expr { $position % [llength $rows] }]
        lappend aligned $inst
      } else {
        set x [expr { $west + $position * ($east - $west - $width) / $count }]
        set row_index [expr { $position % [llength $rows] }]
      }
      incr position
      set x [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
      $inst setLocation [expr { min($x, $east - $width) }] [lindex $rows $row_index]
    }
    puts [format "Region %-18s %6d instances spread over %d rows" \
      $name [llength $members] [llength $rows]]
    if { $tall } {
      puts [format "Region %-18s widest row %.3f um of %.3f um" $name [um $widest] [um [expr { $east - $west }]]]
    }

    # The inverter or buffer that an aligned flop drives follows it, since
    # the flops of this kit have only an inverted output
    foreach inst $aligned {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set follower [$load getInst]
          if { [$load isInputSignal] && [$follower getGroup] eq "NULL" \
               && [regexp {^(INV|BUF)} [[$follower getMaster] getName]] } {
            $follower setLocation {*}[$inst getLocation]
          }
        }
      }
    }
  }

  join_fences
}

# Detailed placement keeps every other cell out of a fence, so cells that
# lie inside one (repair buffers mostly) join it before each legalization.
proc join_fences {} {
  global level
  set block [ord::get_db_block]

  # Cells beyond the core edge move inside it first. The tree builder put
  # leaf buffers of the router's entry subtrees up to 1 um west of the core,
  # so they joined no fence, and legalization then took them out of the west
  # fence to the spine, up to 75 um from their registers.
  set core [$block getCoreArea]
  set clamped 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    set inside_y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
    if { $inside_x != $x || $inside_y != $y } {
      $inst setLocation $inside_x $inside_y
      incr clamped
    }
  }
  puts "Cells moved inside the core: $clamped"

  # Buffers that repair puts on a straight line across a slice would cost
  # the legalizer a search of up to 70 um each, so at the top every cell
  # over a slice or a closed channel first moves to the nearest open row.
  if { $level eq "roc_top" } {
    set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
      if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set inside NULL
      foreach box $boxes {
        if { $x < [$box xMax] && $x + $width > [$box xMin] \
             && $y < [$box yMax] && $y + $height > [$box yMin] } {
          set inside $box
          break
        }
      }
      if { $inside eq "NULL" } {
        continue
      }
      set best {}
      set best_distance 0
      foreach target [list \
          [list $x [expr { [$inside yMin] - $height }]] [list $x [$inside yMax]] \
          [list [expr { [$inside xMin] - $width }] $y] [list [$inside xMax] $y]] {
        lassign $target target_x target_y
        if { $target_x < [$core xMin] || $target_y < [$core yMin] \
             || $target_x + $width > [$core xMax] || $target_y + $height > [$core yMax] } {
          continue
        }
        set free 1
        foreach box $boxes {
          if { $target_x < [$box xMax] && $target_x + $width > [$box xMin] \
               && $target_y < [$box yMax] && $target_y + $height > [$box yMin] } {
            set free 0
            break
          }
        }
        set distance [expr { abs($target_x - $x) + abs($target_y - $y) }]
        if { $free && ($best eq {} || $distance < $best_distance) } {
          set best $target
          set best_distance $distance
        }
      }
      if { $best ne {} } {
        $inst setLocation {*}$best
        incr moved
      }
    }
    puts "Cells moved off slices and closed channels: $moved"
  }

  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax] } {
        $group addInst $inst
        incr joined
      }
    }
    puts "Fence [$region getName]: $joined cells joined"
  }
}
