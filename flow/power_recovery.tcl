# ==============================================================================
# power_recovery.tcl  Leakage recovery by threshold-voltage swap
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# The Vt flavours of a cell share one footprint and pin layout and differ
# only in the implant layers, so a swap needs no new placement or routing.
# Swaps are judged in a session with the slow corner alone. With both corners
# loaded, a swapped cell kept one corner's timing in the other, and setup
# read -9 ps where a slow-corner session read -237 ps.
set stage_in $::env(RECOVERY_FROM)
set corner   $::env(RECOVERY_CORNER)
set spef     $build_dir/$stage_in.spef
if { $corner eq "ff" } {
  set stage_in ${stage_in}_recovered
}
read_stage $stage_in [list $corner]
set ::clock_tree_built 1
# A swapped cell's nets lose their parasitics, which makes them look fast,
# so the parasitics are read again after every batch of swaps.
proc refresh_parasitics {} {
  global spef
  if { [file exists $spef] } {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
refresh_parasitics
read_constraints flow
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Each step goes to the flavour that leaks less: SLVT to LVT to RVT. Clock
# tree cells keep their flavour, so insertion delay and skew stay as built.
set next_vt {SL L L R}
set margin  15.0

proc vt_of { master_name } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt] } {
    return $vt
  }
  return ""
}

proc drives_clock { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

proc cell_slack { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set name [$master getName]
  if { [vt_of $name] eq "" || [string match TAPCELL* $name] || [string match TIE* $name] } {
    continue
  }
  if { [drives_clock $cell] } {
    continue
  }
  lappend candidates $inst $cell
}
puts "Vt recovery: [expr { [llength $candidates] / 2 }] candidate cells"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if { $vt ne "" } {
      dict incr counts $vt
    }
  }
  return $counts
}

proc leakage_mw { corner } {
  tee -variable text [list report_power -corner $corner]
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if { ![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage] } {
      error "report_power has no $group row"
    }
    set total [expr { $total + $leakage * 1e3 }]
  }
  return $total
}

proc summary { label } {
  global corner
  puts [format "%-8s %s setup %.1f ps, hold %.1f ps, leakage %.4f mW, cells %s" $label $corner \
    [expr { [sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12 }] [expr { [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 }] \
    [leakage_mw $corner] [vt_counts]]
}

# The fast-corner session only reports the swapped database
if { $corner eq "ff" } {
  summary after
  report_checks -path_delay min -group_path_count 5 -digits 1
  exit
}

summary before

# ------------------------------------------------------------------------------
# Setup swaps
# ------------------------------------------------------------------------------

# Cells on paths under 0 ps go one flavour faster, RVT to LVT to SLVT, before
# any recovery. The ECO stage plans its moves on global-route parasitics,
# and on a slice's ECO route a clock gate's enable ended 13.5 ps short where
# the plan had left 7.7 ps (back-eco-26). Flops, latches and clock gates
# keep their flavour, and no cell takes a flavour that the flow does not use.
set faster_vt {R L L SL}
set candidate_cells [dict create]
foreach {inst cell} $candidates {
  if { ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
    dict set candidate_cells $inst $cell
  }
}
set sped [dict create]
for { set round 0 } { $round < 10 } { incr round } {
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 \
                  -group_path_count 10000 -endpoint_path_count 10] {
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst ne "NULL" && [dict exists $candidate_cells $inst]
           && [dict exists $faster_vt [vt_of [[$inst getMaster] getName]]] } {
        dict set chosen $inst [dict get $candidate_cells $inst]
      }
    }
  }
  set count 0
  dict for {inst cell} $chosen {
    set name [[$inst getMaster] getName]
    set vt [vt_of $name]
    set faster_name [string range $name 0 end-[string length $vt]][dict get $faster_vt $vt]
    set faster [get_lib_cells -quiet */$faster_name]
    if { [llength $faster] == 0 } {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $faster_name] } {
        set allowed 0
      }
    }
    if { !$allowed } {
      continue
    }
    replace_cell $cell [lindex $faster 0]
    dict set sped $inst 1
    incr count
  }
  if { $count == 0 } {
    break
  }
  refresh_parasitics
}
puts "Setup swaps: [dict size $sped] cells moved down in [expr { $round + 1 }] rounds"
summary swapped

# The cells sped up stay out of the recovery
foreach inst [dict keys $sped] {
  set index [lsearch -exact $candidates $inst]
  if { $index >= 0 } {
    set candidates [lreplace $candidates $index [expr { $index + 1 }]]
  }
}

# ------------------------------------------------------------------------------
# Swap by slack, then undo swaps on paths under the margin
# ------------------------------------------------------------------------------

# Swapped cells back to their flavour before the swap
proc undo_swaps { insts } {
  global swapped undone
  foreach inst $insts {
    replace_cell {*}[dict get $swapped $inst]
    dict unset swapped $inst
    incr undone
  }
  refresh_parasitics
}

foreach threshold {150 80 40} {
  # Slack of every candidate first, since each swap invalidates the timing
  set chosen {}
  foreach {inst cell} $candidates {
    if { [dict exists $next_vt [vt_of [[$inst getMaster] getName]]] && [cell_slack $cell] >= $threshold } {
      lappend chosen $inst $cell
    }
  }

  # replace_cell keeps the timing graph in step; a swap in the database
  # alone left the old delays in place until the next session.
  set swapped {}
  foreach {inst cell} $chosen {
    set name [[$inst getMaster] getName]
    set vt [vt_of $name]
    set higher [get_lib_cells -quiet */[string range $name 0 end-[string length $vt]][dict get $next_vt $vt]]
    if { [llength $higher] == 0 } {
      continue
    }
    dict set swapped $inst [list $cell [get_lib_cells */$name]]
    replace_cell $cell [lindex $higher 0]
  }
  refresh_parasitics

  # Several paths an endpoint, since with one the undo took more than 20
  # rounds on a slice that missed setup by 27 ps (final-slice-2)
  set undone 0
  for { set round 0 } { $round < 40 } { incr round } {
    set undo {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 10] {
      foreach pin [[$path path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { $inst ne "NULL" && [dict exists $swapped $inst] } {
          dict set undo $inst 1
        }
      }
    }
    if { [dict size $undo] == 0 } {
      break
    }
    undo_swaps [dict keys $undo]
  }
  if { $round == 40 } {
    error "Vt recovery at $threshold ps: swapped cells still on paths under $margin ps after 40 rounds of undo"
  }
  # A swap that leaves a pin over its slew limit is undone at the pin's
  # driver, since the timing undo above sees only setup. An INVx2 driving
  # twenty loads in the BIST controller went to 378 ps at SS (final-slice-11).
  for { set round 0 } { $round < 10 } { incr round } {
    tee -variable text {report_check_types -max_slew -violators}
    set undo {}
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] == 0 } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if { [dict exists $swapped $inst] } {
          dict set undo $inst 1
        }
      }
    }
    if { [dict size $undo] == 0 } {
      break
    }
    undo_swaps [dict keys $undo]
  }
  if { $round == 10 } {
    error "Vt recovery at $threshold ps: swapped drivers still over their slew limit after 10 rounds of undo"
  }
  puts "Vt recovery at $threshold ps: [dict size $swapped] cells moved up, $undone undone"
  summary "$threshold ps"
}

report_checks -path_delay max -group_path_count 5 -digits 1
write_stage ${stage_in}_recovered
