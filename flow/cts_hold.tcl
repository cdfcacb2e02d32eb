# ==============================================================================
# cts_hold.tcl  Hold repair after the clock tree
# ==============================================================================

# For a level whose settings name hold_repair_corner. The clock tree stage
# (cts.tcl) built the tree and repaired setup with the corners its settings
# name (stage_corners) and wrote cts_tree. With both corners loaded, the
# top's divided AXI clock takes the slow corner's latency up to the divider
# at the fast corner too, and fast-corner hold read -413.5 ps there against
# -169.5 ps with the fast corner alone (runs/2026-12-21-top-clock-tree.rst).
#
# A level that also names hold_setup_corner repairs in two sessions
# (HOLD_PASS). The core pass loads both corners, so that no hold buffer
# costs setup at the slow corner, and repairs the core clock's own paths;
# the divided pass loads the fast corner alone and repairs the paths that
# begin or end on another clock. With the fast corner alone for every path,
# the repair could not see setup and chained up to ten buffers on shared
# link input nets, whose setup then missed by 450.5 ps at global route.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_moves.tcl]
if { ![info exists cts_setup_moves] } {
  set cts_setup_moves 0
}

if { ![info exists hold_repair_corner] } {
  error "cts_hold: $level has no hold_repair_corner in its settings"
}
set pass single
if { [info exists hold_setup_corner] } {
  set pass $::env(HOLD_PASS)
}
set corners [list $hold_repair_corner]
set stage_in cts_tree
set stage_out cts
switch $pass {
  core {
    set corners [list $hold_setup_corner $hold_repair_corner]
    set stage_out cts_hold_core
  }
  divided {
    set stage_in cts_hold_core
  }
}
read_stage $stage_in $corners
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# After the parasitics, so that the port budgets' reference register is the
# one nearest the mean as sign-off times it (flow/cts.tcl)
read_constraints flow
set_propagated_clock [all_clocks]

# In shift the tester drives every port against the scan clock at the core
# registers' mean (roc_top.shift.sdc), and the AXI4-Lite inputs reach the
# register file's flops on the divided clock's tree, about 150 ps after
# that mean. The flow's SDC times those inputs against the forwarded clock
# only, so the hold repair never saw the shift case, and sign-off's shift
# mode missed hold by 96.8 ps at SS on s_axil_wdata and s_axil_awaddr into
# the register file (41 endpoints, on final-top-3). A min-only delay from
# the core clock's mean adds that case to this repair; being min only, it
# adds no setup path. It stands here and not in the flow SDC, which the
# global route stage reads twice in one session: the second reading of the
# forwarded clock's budget cannot replace a delay with a reference pin.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports s_axil_* -filter "direction == input"]

# Paths left to the other pass
set core_clock [get_clocks clk]
set other_clocks [lsearch -all -inline -not -exact [lmap clock [all_clocks] { get_name $clock }] clk]
if { $pass eq "core" && [llength $other_clocks] > 0 } {
  set_false_path -hold -from [get_clocks $other_clocks]
  set_false_path -hold -to [get_clocks $other_clocks]
}
if { $pass eq "divided" } {
  set_false_path -hold -from $core_clock -to $core_clock
}

proc report_hold { label } {
  global corners pass
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "cts_hold %s %s %s: hold wns %.1f ps tns %.1f ps, setup wns %.1f ps tns %.1f ps" \
      $pass $label $corner \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }]]
  }
}
report_hold before

# Setup again with the routed wires' resistance and capacitance (a level's
# derated_wire_rc: ohm and fF per um, with the kit's per-layer figures
# restored for the hold repair that follows). On the top the estimate with
# the kit's mean signal figures left the long wires from the router, the
# home-agent port and the gather to the far slices 50 to 170 ps faster than
# the routed database: those endpoints read +11.6 to +60.6 ps after the tree
# and -39.7 to -88.4 ps on final-top-3, at SS.
if { $pass eq "core" && [info exists derated_wire_rc] } {
  lassign $derated_wire_rc resistance capacitance
  set_wire_rc -signal -resistance [expr { $resistance * 1e-3 }] -capacitance $capacitance
  estimate_parasitics -placement
  report_hold "derated wires"
  repair_design

  # Moves that the repair does not make (flow/timing_moves.tcl), where a
  # level's settings ask for them (cts_setup_moves). On the top's repaired
  # RTL the enables of the home-agent port's gates missed by up to 131.0 ps
  # at global route (back-top-gr-17): u_slice4's hasrsp_valid, arriving
  # across the die, entered the deepest of four OR levels, and the RTL's
  # RVT gates showed 77 ps of setup time.
  if { $cts_setup_moves } {
    placed_setup_moves 10 200
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose
  report_hold "derated wires, repaired"
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_hold "kit wires"
}

# The top repairs hold only here, so this margin is the global route stage's
# (16 ps: 8 ps for flat timing of the chip, 8 ps for what routing takes).
# The buffer count is bounded so that a miss the repair cannot close ends the
# stage with a figure instead of running on.
set hold_margin 16
# The repair stops with RSZ-0060 at the bound; what it inserted stays, and
# the stage goes on to legalize and report what is left.
if { [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
                -verbose } message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  puts "cts_hold: repair stopped at the bound of $hold_buffer_percent% buffers ($message)"
}

# Loads that do not need the hold buffers ahead of them. The repair buffers
# a net once for all the loads that need hold, and the loads that share the
# buffered net take its delay too: on final-top-3, 111 of the 397 endpoints
# that missed setup at SS had hold buffers on their worst path, among them
# the enables of the router's and the home-agent port's entry gates, whose
# clock comes about 280 ps before the registers' mean (lnk_req0_valid into
# the router's entry gate, -125.9 ps with 97.5 ps of one hold buffer). Each
# load whose setup slack is under setup_keep moves up the chain of hold
# buffers, as far as its hold slack, less the delay it skips, stays over the
# margin. Every moved load is timed again and goes back if its hold misses.
# Slacks and arrivals are read in the libraries' unit, ps.
proc hold_buffer_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { ![regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    return NULL
  }
  return $inst
}

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc min_arrival { pin } {
  return [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
}

# Loads of hold buffers whose setup slack is under setup_keep
proc setup_critical_hold_loads { setup_keep } {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if { ![regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if { [$load isOutputSignal] || [regexp {(^|/)hold[0-9]+$} [[$load getInst] getName]] } {
        continue
      }
      set setup [get_property [pin_of $load] slack_max]
      if { [string is double -strict $setup] && $setup < $setup_keep } {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc unshare_hold_buffers { hold_margin loads } {
  set moves {}
  foreach load $loads {
    set out_net [$load getNet]
    set inst [hold_buffer_driver $out_net]
    if { $inst eq "NULL" } {
      continue
    }
    set pin [pin_of $load]
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] } {
      continue
    }
    set here [min_arrival $pin]
    # Up the chain: the net ahead of each hold buffer, nearest first
    set target NULL
    set buffer $inst
    while { $buffer ne "NULL" } {
      set input [$buffer findITerm A]
      set skipped [expr { $here - [min_arrival [pin_of $input]] }]
      if { $hold - $skipped < $hold_margin } {
        break
      }
      set target [$input getNet]
      set buffer [hold_buffer_driver $target]
    }
    if { $target ne "NULL" } {
      lappend moves [list $load $out_net $target]
    }
  }
  foreach move $moves {
    lassign $move load from to
    $load disconnect
    $load connect $to
  }
  estimate_parasitics -placement
  set kept 0
  set back 0
  foreach move $moves {
    lassign $move load from to
    set hold [get_property [pin_of $load] slack_min]
    if { ![string is double -strict $hold] || $hold < $hold_margin } {
      $load disconnect
      $load connect $from
      incr back
    } else {
      incr kept
      puts [format "unshare_hold_buffers: %s from %s to %s, hold %.1f ps" [get_full_name [pin_of $load]] \
              [$from getName] [$to getName] $hold]
    }
  }
  puts "unshare_hold_buffers: [llength $loads] loads under the setup slack kept, [llength $moves] moved up past hold buffers, $back moved back for hold, $kept kept"
  return $kept
}

# The loads are chosen on the derated wires where the level gives them, and
# their hold is judged on the kit's.
if { $pass eq "core" } {
  report_hold "after repair"
  if { [info exists derated_wire_rc] } {
    lassign $derated_wire_rc resistance capacitance
    set_wire_rc -signal -resistance [expr { $resistance * 1e-3 }] -capacitance $capacitance
    estimate_parasitics -placement
  }
  set loads [setup_critical_hold_loads 15]
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  if { [unshare_hold_buffers $hold_margin $loads] > 0 } {
    puts "unshare_hold_buffers: [remove_unloaded_buffers] buffers without a load taken out"
    estimate_parasitics -placement
  }
  report_hold "after unsharing"

  # The hold repair puts buffers on input paths into gate enables, so the
  # gate swaps are tried again, with 40 ps in hand: on the top, ha_snp_valid
  # took a 27 ps hold buffer ahead of snoop entry gates that then read more
  # than 10 ps on the kit's wires here and -9.1 ps at global route
  # (scratch-top-moves-2)
  if { $cts_setup_moves } {
    placed_setup_moves 40 400 0 $hold_margin
    report_hold "after gate swaps"
  }
}

join_fences
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_hold after

set report_dir $build_dir/reports
file mkdir $report_dir
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 \
    > $report_dir/cts_hold_${pass}_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage $stage_out
