# ==============================================================================
# eco_setup.tcl  Setup repair on the routed database
# ==============================================================================

# Sourced by the ECO stage (flow/eco.tcl): with the routed database, its SPEF
# and both corners loaded to plan the changes (ECO_STEP=setup), and in the
# main session to make them on the global route database.
#
# Every endpoint under the target at SS is taken in turn, worst first. Hold
# buffers on its worst path come out first, each only where the worst hold
# slack through it, less the buffer's own delay at SS, keeps the hold margin.
# A path that ends at a clock gate's enable then tries the gate's LVT
# flavour (flow/timing_moves.tcl). A path still short that ends at a clock
# gate's enable, or at a register behind a gate, gets clock buffers ahead
# of that gate, one at a time, while the gate's registers keep hold on the
# paths they capture and their clock within the bound of the mean, and the
# worst of the endpoint's slack, the setup on the paths the registers
# launch and the setup at padded pins gains on the endpoint's slack before
# the buffer, or stays at the target. Held to the target alone, the launch paths of a snoop queue gate
# at 12.2 ps kept its enable at -2.2 ps (back-eco-17).
# A capture pin may take hold buffers of its own to keep the hold margin,
# each kept while the pin's setup stays at 5 ps, and the padded pins' setup
# counts with the launch paths' against the endpoint. A fixed spare of
# 50 ps of setup before the first buffer kept a second clock buffer from
# the gate of the snoop queue whose enable missed most, where a register
# capturing hasnp_data was 1.1 ps short of the hold margin with 37.8 ps of
# setup (back-eco-17).
#
# The plan aims at setup_target (ps) at SS, or at the level's
# eco_setup_target where its settings give one: the routing that follows
# the plan moves the slack of the planned paths by some picoseconds either
# way, so the plan needs that much in hand.
set setup_target    5.0
if { [info exists eco_setup_target] } {
  set setup_target $eco_setup_target
}
# Port registers must stand within 50 ps of the mean (sign-off's clocks
# check). The route after the plan moved them by under a picosecond: the
# plan's farthest gate stood 38.1 ps from the mean and sign-off read a port
# skew of 37.6 ps (back-eco-17, signoff-slice-14).
set clock_bound     45.0
set gate_chain_max  2
set pad_chain_max   3
set pad_setup_keep  10.0
set pad_setup_floor 5.0
set gate_master     [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set setup_plan_file $build_dir/eco_setup_plan.txt
# Tree inputs with setup to spare do not count in a swap's judgement
set vector_cap      [expr { $setup_target + $pad_setup_keep }]

source [file join [file dirname [info script]] timing_moves.tcl]

# The top holds its clock nets and buffers against later repairs
# (flow/roc_top/clock_plan.tcl). The hold is lifted for the change and put
# back, and a buffer put on a held net is held as well.
proc gate_buffer_ahead { gate master name } {
  set pin [$gate findITerm CLK]
  set source [$pin getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  set buffer [clock_buffer_ahead $pin $master $name]
  if { $held } {
    $source setDoNotTouch 1
    $buffer setDoNotTouch 1
    [$pin getNet] setDoNotTouch 1
  }
  return $buffer
}

proc gate_buffer_undo { gate buffer } {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set source [[$buffer findITerm A] getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  $net setDoNotTouch 0
  $buffer setDoNotTouch 0
  $pin disconnect
  $pin connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $source setDoNotTouch $held
}

proc setup_misses {} {
  global setup_target
  return [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 10000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
}

# Hold buffers on the worst path to a pin, with their delay on it
proc path_hold_buffers { pin } {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set found {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $point_pin direction] eq "output" } {
      set cell [get_cells -of_objects $point_pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [regexp {(^|/)hold[0-9]+$} $name] && [string match BUF* $master] && $previous ne "" } {
        lappend found [list $name [expr { $arrival - $previous }]]
      }
    }
    set previous $arrival
  }
  return $found
}

# The gate that clocks an endpoint: the gate itself at its enable, or the
# gate up the register's clock net through buffers
proc endpoint_gate { pin } {
  global block root_gate
  if { [catch { get_full_name [get_cells -of_objects $pin] } name] } {
    return NULL
  }
  # The database keeps the brackets of generate blocks escaped
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    return NULL
  }
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" } {
      return NULL
    }
    set inst NULL
    set net [$clock_pin getNet]
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set candidate [$driver getInst]
      set master [[$candidate getMaster] getName]
      if { [string match ICG* $master] } {
        set inst $candidate
        break
      }
      if { ![string match BUF* $master] } {
        break
      }
      set net [[$candidate findITerm A] getNet]
    }
  }
  if { $inst eq "NULL" || [$inst getName] eq $root_gate } {
    return NULL
  }
  return $inst
}

# Capture pins of a gate and its registers: the enable and every data input
proc gate_capture_pins { gate registers } {
  set pins [list [get_pins [$gate getName]/ENA]]
  foreach clock_pin $registers {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
      if { ![get_property $pin is_register_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst setup slack on the paths that a gate's registers launch, and the
# largest distance of their clock from the mean at any corner
proc gate_launch_and_distance { registers } {
  set launch 1e9
  foreach clock_pin $registers {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
      set launch [expr { min($launch, [get_property $pin slack_max]) }]
    }
  }
  # Each register against the mean of its own clock
  set clock_means [dict create]
  set distance 0.0
  foreach clock_pin $registers {
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    dict for {clock times} $arrivals {
      if { ![dict exists $clock_means $clock] } {
        dict set clock_means $clock [lindex [::clock_arrival::measure $clock] 2]
      }
      set means [dict get $clock_means $clock]
      dict for {corner time} $times {
        set distance [expr { max($distance, abs($time - [dict get $means $corner]) * 1e12) }]
      }
    }
  }
  return [list $launch $distance]
}

proc gate_buffer_name { gate link } {
  return eco_gate_[string map {/ _ \\ "" [ _ ] _ $ _ . _} [$gate getName]]_$link
}

# ------------------------------------------------------------------------------
# Trees of like gates (flow/timing_moves.tcl)
# ------------------------------------------------------------------------------

# Predicted routed slacks of the sources, keyed by the pin each now
# drives, after a change measured as now against base
proc predicted { pins sources routed base endpoint } {
  set result {}
  foreach pin $pins {
    lassign [source_slacks [dict get $sources $pin] $endpoint] setup hold
    lassign [dict get $base $pin] base_setup base_hold
    lassign [dict get $routed $pin] routed_setup routed_hold
    dict set result $pin [list [expr { $routed_setup + $setup - $base_setup }] \
                            [expr { $routed_hold + $hold - $base_hold }] $setup $hold]
  }
  return $result
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

if { $step eq "setup" } {
  set plan {}
  set removed 0
  set gate_chains [dict create]
  set left {}
  # Hold buffers that the plan makes take numbered names, which the main
  # session's own buffers do not repeat. Each is known in the plan by its pin
  # and its place in that pin's chain, so that a later size change finds it.
  set pad_origin [dict create]
  set pad_totals [dict create]

  # Path objects do not outlive a netlist change, so the endpoints are named first
  set misses [lmap path [setup_misses] { get_full_name [get_property $path endpoint] }]
  puts "eco setup: [llength $misses] endpoints under $setup_target ps at SS"

  foreach endpoint_name $misses {
    set endpoint [get_pins -quiet $endpoint_name]
    if { $endpoint eq "" } {
      set endpoint [get_ports $endpoint_name]
    }
    if { [endpoint_slack $endpoint] >= $setup_target } {
      continue
    }

    # Hold buffers
    foreach entry [path_hold_buffers $endpoint] {
      lassign $entry name delay
      if { [endpoint_slack $endpoint] >= $setup_target } {
        break
      }
      set hold_slack [get_property [get_pins $name/Y] slack_min]
      if { $hold_slack - $delay < $hold_margin } {
        continue
      }
      remove_buffers $name
      lappend plan [list remove $name]
      incr removed
      puts [format "eco setup: %s out (%.1f ps at SS, hold %.1f ps through it) for %s" \
        $name $delay $hold_slack $endpoint_name]
    }
    if { [endpoint_slack $endpoint] >= $setup_target } {
      continue
    }

    # The gate's own flavour, then clock buffers ahead of it
    set gate [endpoint_gate $endpoint]
    if { $gate eq "NULL" } {
      puts "eco setup: no clock gate to move for $endpoint_name"
      lappend left $endpoint_name
      continue
    }
    if { [string match */ENA $endpoint_name] } {
      set swapped [gate_fast_flavour $gate $endpoint $hold_margin "eco setup"]
      if { $swapped ne "" } {
        lappend plan [list size [$gate getName] $swapped]
      }
      if { [endpoint_slack $endpoint] >= $setup_target } {
        continue
      }
    }
    set registers [gate_subtree_registers $gate]
    while { [endpoint_slack $endpoint] < $setup_target } {
      set links 0
      if { [dict exists $gate_chains [$gate getName]] } {
        set links [dict get $gate_chains [$gate getName]]
      }
      if { $links >= $gate_chain_max } {
        break
      }
      set before [endpoint_slack $endpoint]
      set buffer [gate_buffer_ahead $gate $gate_master [gate_buffer_name $gate [expr { $links + 1 }]]]

      # Hold pads on capture pins with setup to spare
      set pads {}
      set pad_pins {}
      set short {}
      set padded 1e9
      foreach pin [gate_capture_pins $gate $registers] {
        set count 0
        while { [get_property $pin slack_min] < $hold_margin && $count < $pad_chain_max } {
          set pad [get_name [insert_buffer -buffer_cell $chain_cell -load_pins $pin \
                               -buffer_name eco_hold -net_name eco_hold_net]]
          if { [get_property $pin slack_max] < $pad_setup_floor } {
            remove_buffers $pad
            break
          }
          lappend pads $pad
          set pin_name [get_full_name $pin]
          set done [expr { [dict exists $pad_totals $pin_name] ? [dict get $pad_totals $pin_name] : 0 }]
          dict set pad_origin $pad [list $pin_name [expr { $done + $count }]]
          incr count
        }
        if { $count > 0 } {
          set padded [expr { min($padded, [get_property $pin slack_max]) }]
        }
        if { [get_property $pin slack_min] < $hold_margin } {
          lappend short [format "%s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
        } elseif { $count > 0 } {
          lappend pad_pins [list [get_full_name $pin] $count]
        }
      }
      lassign [gate_launch_and_distance $registers] launch distance
      set after [endpoint_slack $endpoint]
      if { min($launch, $after, $padded) < min($setup_target, $before + 0.5) || [llength $short] > 0
           || $distance > $clock_bound } {
        if { [llength $pads] > 0 } {
          remove_buffers {*}$pads
        }
        gate_buffer_undo $gate $buffer
        puts [format "eco setup: no clock buffer on %s: launch %.1f ps, %.1f ps from the mean, hold short at %s" \
          [$gate getName] $launch $distance [expr { [llength $short] > 0 ? [join $short {, }] : {none} }]]
        break
      }
      dict set gate_chains [$gate getName] [expr { $links + 1 }]
      lappend plan [list gate [$gate getName]]
      foreach entry $pad_pins {
        lappend plan [list pad {*}$entry]
        dict incr pad_totals {*}$entry
      }
      puts [format "eco setup: clock buffer %d on %s (%d registers, %d hold buffers): launch %.1f ps, %.1f ps from the mean" \
        [expr { $links + 1 }] [$gate getName] [llength $registers] [llength $pads] $launch $distance]
    }
    if { [endpoint_slack $endpoint] < $setup_target } {
      lappend left $endpoint_name
    }
  }

  # Sizing on what is left, with cells of the same kind only, so that no
  # net is added and each sized cell's nets are routed again
  if { [llength $left] > 0 } {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_target -sequence "sizeup,vt_swap" -skip_last_gasp
    set sized 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { [dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master } {
        if { [dict exists $pad_origin [$inst getName]] } {
          lappend plan [list size_pad {*}[dict get $pad_origin [$inst getName]] $master]
        } else {
          lappend plan [list size [$inst getName] $master]
        }
        incr sized
      }
    }
    puts "eco setup: $sized cells sized"
    set left [lmap name [lsort -unique $left] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" || [endpoint_slack $pin] >= $setup_target } { continue }
      set name
    }]
  }

  set left [lsort -unique $left]
  puts "eco setup plan: $removed hold buffers out, [dict size $gate_chains] gates with clock buffers"
  puts "eco setup plan: [llength $left] endpoints left under $setup_target ps:"
  foreach name $left {
    puts [format "  %s %.1f ps" $name [endpoint_slack [get_pins $name]]]
  }
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "eco setup plan %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }]]
  }

  # Leaf swaps. An endpoint still under the target whose data comes from a
  # tree of like gates gets its latest input moved to a pin nearer the
  # endpoint, in exchange for the input there, while the tree's inputs,
  # taken worst first, gain half a picosecond or more (slack_vector in
  # flow/timing_moves.tcl). On the slice, busy ORs 24 inputs
  # in five levels, and its two latest inputs entered at the deepest cell
  # (signoff-slice-9: -0.36 ps at SS, with +1.5 ps of hold at FF on an input
  # two levels from busy). A moved pin's net has no wire in the SPEF, so
  # each change is judged on placement parasitics before and after, and the
  # difference is added to the routed slack of each input. A pin keeps its
  # depth whichever input it takes; with depths exchanged along with the
  # inputs, busy's third round found no shallower pin for its input at
  # 1.4 ps (back-eco-22, stopped after its plan). The tree's inputs under
  # the hold margin then take hold buffers (below).
  set trees {}
  foreach name $left {
    set endpoint [get_pins -quiet $name]
    if { $endpoint eq "" } {
      continue
    }
    set root [[[sta::sta_to_db_pin $endpoint] getNet] getFirstOutput]
    if { $root eq "NULL" || [tree_family [$root getInst]] eq "" } {
      continue
    }
    set leaves [tree_leaves [$root getInst]]
    if { [llength [lsort -unique [lmap leaf $leaves { lindex $leaf 1 }]]] < 2 } {
      continue
    }
    set routed {}
    foreach leaf $leaves {
      lassign $leaf pin depth
      dict set routed $pin [source_slacks [leaf_source $pin] $endpoint]
    }
    dict set trees $name [list $leaves $routed]
  }
  set swap_count 0
  if { [dict size $trees] > 0 } {
    estimate_parasitics -placement
  }
  dict for {name entry} $trees {
    lassign $entry leaves routed
    set endpoint [get_pins $name]
    set sources {}
    set base {}
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      dict set sources $pin [leaf_source $pin]
      dict set base $pin [source_slacks [dict get $sources $pin] $endpoint]
    }
    set moved_up {}
    for { set round 0 } { $round < 4 } { incr round } {
      set depths [dict create]
      foreach leaf $leaves {
        dict set depths {*}$leaf
      }
      set worst_pin ""
      set worst 1e9
      dict for {pin slacks} $routed {
        if { [lindex $slacks 0] < $worst } {
          set worst [lindex $slacks 0]
          set worst_pin $pin
        }
      }
      if { $worst >= $setup_target } {
        break
      }
      set best_score $worst
      set best_vector [slack_vector [dict values $routed] $vector_cap]
      set best {}
      foreach leaf $leaves {
        lassign $leaf pin depth
        if { $depth >= [dict get $depths $worst_pin] } {
          continue
        }
        swap_pin_nets $worst_pin $pin
        estimate_parasitics -placement
        # The sources change pins with the nets
        set trial_sources [dict replace $sources $worst_pin [dict get $sources $pin] $pin [dict get $sources $worst_pin]]
        set trial_routed [dict replace $routed $worst_pin [dict get $routed $pin] $pin [dict get $routed $worst_pin]]
        set trial_base [dict replace $base $worst_pin [dict get $base $pin] $pin [dict get $base $worst_pin]]
        set trial [predicted [dict keys $routed] $trial_sources $trial_routed $trial_base $endpoint]
        set vector [slack_vector [dict values $trial] $vector_cap]
        swap_pin_nets $worst_pin $pin
        if { [vector_better $vector $best_vector] } {
          set best_score [lindex $vector 0]
          set best_vector $vector
          set best [list $pin $trial_sources $trial]
        }
      }
      if { $best eq {} } {
        break
      }
      lassign $best pin trial_sources trial
      swap_pin_nets $worst_pin $pin
      puts [format "eco setup: %s: %s takes %s at %s (depth %d for %d), worst input %.1f ps to %.1f ps" \
        $name [get_full_name [dict get $trial_sources $pin]] $pin [get_full_name [dict get $trial_sources $worst_pin]] \
        [dict get $depths $pin] [dict get $depths $worst_pin] $worst $best_score]
      lappend plan [list swap $worst_pin $pin]
      incr swap_count
      lappend moved_up $pin
      set sources $trial_sources
      set routed {}
      set base {}
      dict for {trial_pin slacks} $trial {
        lassign $slacks setup hold base_setup base_hold
        dict set routed $trial_pin [list $setup $hold]
        dict set base $trial_pin [list $base_setup $base_hold]
      }
    }
    # Hold buffers. Once a tree has a swap, every input of it under the hold
    # margin takes buffers at its pin, one at a time, each kept only while
    # the input's setup stays pad_setup_keep over the target. The route after
    # the plan moves hold at such an input by some picoseconds: on
    # final-slice-8, harsp_valid, two levels from busy and not moved, went
    # from +1.5 ps to -1.3 ps at FF (signoff-scratch-3), where the plan had
    # padded only the two inputs it moved up.
    if { [llength $moved_up] > 0 } {
      estimate_parasitics -placement
      foreach pin [dict keys $routed] {
        set count 0
        while { $count < $pad_chain_max } {
          lassign [dict get [predicted [list $pin] $sources $routed $base $endpoint] $pin] setup hold
          if { $hold >= $hold_margin } {
            break
          }
          set pad [get_name [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $pin] \
                               -buffer_name eco_hold -net_name eco_hold_net]]
          estimate_parasitics -placement
          lassign [dict get [predicted [list $pin] $sources $routed $base $endpoint] $pin] setup hold
          if { $setup < $setup_target + $pad_setup_keep } {
            remove_buffers $pad
            estimate_parasitics -placement
            break
          }
          incr count
        }
        if { $count > 0 } {
          lappend plan [list pad $pin $count]
        }
      }
    }
    dict for {pin slacks} [predicted [dict keys $routed] $sources $routed $base $endpoint] {
      lassign $slacks setup hold
      puts [format "eco setup: %s input %s at %s: setup %.1f ps, hold %.1f ps predicted" $name \
        [get_full_name [dict get $sources $pin]] $pin $setup $hold]
    }
  }
  puts "eco setup plan: $swap_count leaf swaps"

  set file [open $setup_plan_file w]
  foreach entry $plan {
    puts $file $entry
  }
  close $file
  exit
}

# ------------------------------------------------------------------------------
# Changes of the plan
# ------------------------------------------------------------------------------

# A name of the plan that the database lacks stops the stage
proc plan_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco setup: $name of the plan not found"
  }
  return $inst
}

set gate_links [dict create]
set applied_pads [dict create]
set file [open $setup_plan_file]
while { [gets $file line] >= 0 } {
  lassign $line kind name count master
  switch $kind {
    remove {
      remove_buffers $name
    }
    gate {
      set gate [plan_inst $name]
      dict incr gate_links $name
      set buffer [gate_buffer_ahead $gate $gate_master [gate_buffer_name $gate [dict get $gate_links $name]]]
      lappend new_cells [$buffer getName]
    }
    size {
      # A larger cell may overlap its neighbours until it is legalized
      set inst [plan_inst $name]
      $inst swapMaster [[ord::get_db] findMaster $count]
      $inst setPlacementStatus PLACED
    }
    size_pad {
      # The plan's hold buffer number count on pin name, counted from the
      # first made there
      set pads [expr { [dict exists $applied_pads $name] ? [dict get $applied_pads $name] : {} }]
      if { $count >= [llength $pads] } {
        error "eco setup: hold buffer $count of $name not made"
      }
      set inst [plan_inst [lindex $pads $count]]
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setPlacementStatus PLACED
    }
    swap {
      swap_pin_nets $name $count
    }
    pad {
      for { set i 0 } { $i < $count } { incr i } {
        set pad [get_name [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $name] \
                             -buffer_name eco_hold -net_name eco_hold_net]]
        lappend new_cells $pad
        dict lappend applied_pads $name $pad
      }
    }
  }
}
close $file
puts "eco setup: plan of $setup_plan_file made, [llength $new_cells] new cells"
