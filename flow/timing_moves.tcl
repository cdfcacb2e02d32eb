# ==============================================================================
# timing_moves.tcl  Setup moves that repair_timing does not make
# ==============================================================================

# Sourced by the clock tree stage (flow/cts.tcl), where a level's settings
# switch them on, and by the ECO stage's setup plan (flow/eco_setup.tcl).
# Two moves, both without new cells:
# - a clock gate whose enable misses setup takes the LVT flavour of its own
#   RVT master (the RTL's own gates are RVT), since repair may not size
#   gates (they are in the flow's dont-use list);
# - the inputs of a tree of like gates (OR or AND) are exchanged so that the
#   latest input enters nearest the tree's end; synthesis builds such trees
#   without the arrival of each input, and the top's home-agent port ORs
#   the eight slices' valids, which arrive across the die, with its own
#   registers' bits.
# Slacks here are in picoseconds, as the sessions' time unit gives them.

proc endpoint_slack { pin } {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e9
  }
  return [get_property $path slack]
}

# ------------------------------------------------------------------------------
# A clock gate's flavour
# ------------------------------------------------------------------------------

# Worst setup slack on the data inputs of a gate's registers, and worst
# hold slack on the paths they launch
proc gate_register_slacks { registers } {
  set capture 1e9
  set launch 1e9
  foreach clock_pin $registers {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![get_property $pin is_register_clock] } {
        set capture [expr { min($capture, [get_property $pin slack_max]) }]
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set launch [expr { min($launch, [get_property $pin slack_min]) }]
    }
  }
  return [list $capture $launch]
}

# An RVT gate takes the LVT flavour of its own master, whose setup time at
# SS is shorter: the RTL builds its own gates RVT (ICGx2), where the top's
# home-agent port read 77 ps of setup time at a snoop entry gate
# (back-top-gr-17). SLVT is not used: the plan keeps flops and clock
# buffers off SLVT for leakage, and the project's slvt-share check counts
# gates among the clock cells. A trial of SLVT gates on the slice's ECO
# plan (back-eco-19, stopped in its route) moved the snoop queue's gate
# enables by 6 to 10 ps. The faster gate also clocks its registers
# earlier, so the swap is kept only where the worse of the enable's slack
# and the registers' setup on the paths they capture gains half a
# picosecond or more, and their hold on the paths they launch stays at
# hold_margin or no worse than before (a level that repairs hold after the
# move passes a margin of -1e9). Judged against the ECO plan's target of
# 15 ps instead, a gate ahead of 34 registers of the snoop queue had kept
# its enable at -22.5 ps for a capture setup of 11.4 ps. Returns the new
# master's name, or an empty string; tag starts the log line.
proc gate_fast_flavour { gate endpoint hold_margin tag } {
  set master [[$gate getMaster] getName]
  if { ![regsub {_75t_R$} $master {_75t_L} fast] } {
    return ""
  }
  set registers [gate_subtree_registers $gate]
  lassign [gate_register_slacks $registers] capture_before launch_before
  set before [endpoint_slack $endpoint]
  $gate swapMaster [[ord::get_db] findMaster $fast]
  lassign [gate_register_slacks $registers] capture launch
  set after [endpoint_slack $endpoint]
  if { min($after, $capture) < min($before, $capture_before) + 0.5
       || $launch < min($hold_margin, $launch_before) } {
    $gate swapMaster [[ord::get_db] findMaster $master]
    puts [format "%s: %s stays %s: enable %.1f ps to %.1f ps, capture setup %.1f ps, launch hold %.1f ps" \
      $tag [$gate getName] $master $before $after $capture $launch]
    return ""
  }
  puts [format "%s: %s to %s: enable %.1f ps to %.1f ps, capture setup %.1f ps, launch hold %.1f ps" \
    $tag [$gate getName] $fast $before $after $capture $launch]
  return $fast
}

# ------------------------------------------------------------------------------
# Trees of like gates
# ------------------------------------------------------------------------------

# An OR or AND of two to five inputs; inputs of one such cell may be
# exchanged with inputs of another of the same kind when each cell between
# them drives only the next one, since the function is then unchanged.
proc tree_family { inst } {
  if { [regexp {^(OR|AND)[2-5]x} [[$inst getMaster] getName] all family] } {
    return $family
  }
  return ""
}

# The cell that drives a net, when the net has that one load and no port
proc private_driver { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2 } {
    return NULL
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

# Input pins of the tree that ends at a cell, as {pin depth}, depth being the
# number of tree cells from the pin to the endpoint. A buffer between two
# cells of the tree belongs to it.
proc tree_leaves { root } {
  set family [tree_family $root]
  set leaves {}
  set pending [list [list $root 1]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] inst depth
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
        continue
      }
      set inner [private_driver [$iterm getNet]]
      if { $inner ne "NULL" && [string match BUF* [[$inner getMaster] getName]] } {
        set upper [private_driver [[$inner findITerm A] getNet]]
        if { $upper ne "NULL" && [tree_family $upper] eq $family } {
          lappend pending [list $upper [expr { $depth + 2 }]]
          continue
        }
      } elseif { $inner ne "NULL" && [tree_family $inner] eq $family } {
        lappend pending [list $inner [expr { $depth + 1 }]]
        continue
      }
      lappend leaves [list [$inst getName]/[[$iterm getMTerm] getName] $depth]
    }
  }
  return $leaves
}

proc pin_iterm { name } {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
  return [$inst findITerm [string range $name [expr { $split + 1 }] end]]
}

# The pin or port that drives the net at a tree input
proc leaf_source { pin_name } {
  set net [[pin_iterm $pin_name] getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

# The setup slacks of a tree's inputs (each entry a list that starts with
# the setup slack), worst first, each taken no higher than cap, so that
# inputs with setup to spare do not count. A swap is judged on the whole
# vector: the first entry that differs by more than half a picosecond
# decides. Judged on the worst input alone, two inputs of busy at one slack
# (cpl0_valid and cpl1_valid, 1.5 ps each) kept either from moving, since a
# swap of one left the worst where it was (back-eco-17).
proc slack_vector { slacks cap } {
  return [lsort -real [lmap entry $slacks { expr { min($cap, [lindex $entry 0]) } }]]
}

proc vector_better { trial base } {
  foreach a $trial b $base {
    if { $a > $b + 0.5 } {
      return 1
    }
    if { $a < $b - 0.5 } {
      return 0
    }
  }
  return 0
}

proc swap_pin_nets { a b } {
  set first [pin_iterm $a]
  set second [pin_iterm $b]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# Setup and hold slack from a source through the tree to its endpoint
proc source_slacks { source endpoint } {
  set result {}
  foreach kind {max min} {
    set path [lindex [find_timing_paths -through $source -to $endpoint -path_delay $kind -group_path_count 1] 0]
    lappend result [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
  }
  return $result
}

proc source_setup { source endpoint } {
  set path [lindex [find_timing_paths -through $source -to $endpoint -path_delay max -group_path_count 1] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

# ------------------------------------------------------------------------------
# Both moves on placement parasitics
# ------------------------------------------------------------------------------

# For the clock tree stage, before its setup repair: every endpoint under
# target at the slow corner, worst first and at most limit of them, whose
# pin is a gate's enable tries the gate's LVT flavour, and then, if its
# data comes from a tree of like gates, up to four exchanges of its latest
# input with a shallower one, each judged on placement parasitics. A pin's
# depth belongs to its place in the tree, whichever input it takes. Hold is
# left to the repairs that follow; after them, a call with trees at 0 and
# the hold margin makes only the gate swaps that keep the launch paths'
# hold. Returns the number of changes.
proc placed_setup_moves { target limit {trees 1} {hold_margin -1e9} } {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count $limit \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  puts "setup moves: [llength $names] endpoints under $target ps"
  set changes 0
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if { $endpoint eq "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"
         && [endpoint_slack $endpoint] < $target } {
      if { [gate_fast_flavour $inst $endpoint $hold_margin "setup moves"] ne "" } {
        incr changes
      }
    }
    if { $trees && [endpoint_slack $endpoint] < $target } {
      incr changes [placed_tree_swaps $endpoint $target]
    }
  }
  # A swapped master leaves the parasitics' state behind, and the repair
  # that follows stops on it (EST-0104)
  estimate_parasitics -placement
  puts "setup moves: $changes changes"
  return $changes
}

proc placed_tree_swaps { endpoint target } {
  set name [get_full_name $endpoint]
  set root [[[sta::sta_to_db_pin $endpoint] getNet] getFirstOutput]
  if { $root eq "NULL" || [tree_family [$root getInst]] eq "" } {
    return 0
  }
  set leaves [tree_leaves [$root getInst]]
  if { [llength [lsort -unique [lmap leaf $leaves { lindex $leaf 1 }]]] < 2 } {
    return 0
  }
  set swaps 0
  for { set round 0 } { $round < 4 } { incr round } {
    set depths [dict create]
    set slacks [dict create]
    foreach leaf $leaves {
      lassign $leaf pin depth
      dict set depths $pin $depth
      dict set slacks $pin [source_setup [leaf_source $pin] $endpoint]
    }
    set worst_pin ""
    set worst 1e9
    dict for {pin entry} $slacks {
      if { [lindex $entry 0] < $worst } {
        set worst [lindex $entry 0]
        set worst_pin $pin
      }
    }
    if { $worst >= $target } {
      break
    }
    set best_vector [slack_vector [dict values $slacks] $target]
    set best ""
    foreach leaf $leaves {
      lassign $leaf pin depth
      if { $depth >= [dict get $depths $worst_pin] } {
        continue
      }
      swap_pin_nets $worst_pin $pin
      estimate_parasitics -placement
      set vector [slack_vector [lmap other [dict keys $slacks] {
        source_setup [leaf_source $other] $endpoint
      }] $target]
      swap_pin_nets $worst_pin $pin
      if { [vector_better $vector $best_vector] } {
        set best_vector $vector
        set best $pin
      }
    }
    estimate_parasitics -placement
    if { $best eq "" } {
      break
    }
    set source [get_full_name [leaf_source $worst_pin]]
    swap_pin_nets $worst_pin $best
    estimate_parasitics -placement
    puts [format "setup moves: %s: %s takes %s (depth %d for %d), worst input %.1f ps to %.1f ps" \
      $name $source $best [dict get $depths $best] [dict get $depths $worst_pin] $worst [lindex $best_vector 0]]
    incr swaps
  }
  return $swaps
}
