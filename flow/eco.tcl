# ==============================================================================
# eco.tcl  Changes on the routed database: pins and hold repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# A level switches hold repair on in its settings (eco_hold_repair). It then
# takes two sessions: ECO_STEP=hold plans the buffers with the fast corner
# alone, and the main session (ECO_STEP=repair) places them with the slow
# corner alone, keeps each endpoint's setup, and routes the new nets.
# A level may instead switch setup repair on (eco_setup_repair): ECO_STEP=setup
# plans the changes on the routed timing with both corners, and the main
# session makes them on the global route database and routes the level again.
if { ![info exists eco_hold_repair] } {
  set eco_hold_repair 0
}
if { ![info exists eco_setup_repair] } {
  set eco_setup_repair 0
}
set step repair
if { [info exists ::env(ECO_STEP)] } {
  set step $::env(ECO_STEP)
}
set plan_file   $build_dir/eco_hold_plan.txt
# The 8 ps that flat timing of the chip needs, as before routing
set hold_margin 8.0
# RVT, the slowest flavour loaded, gives the most delay per buffer. Its
# buffers and their nets are named apart (eco_hold, eco_hold_net): under one
# name the netlist declared a wire and an instance alike, which Verilator
# refused, and sign-off found the nets without parasitics (signoff-slice-7).
set chain_cell  BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Hold plan at FF
# ------------------------------------------------------------------------------

# With both corners loaded, the top's divided AXI clock takes the slow
# corner's latency up to its divider at FF too, and hold then misses where
# sign-off does not (flow/cts_hold.tcl), so the plan is made at FF alone.
# Each endpoint under the margin gets a chain of buffers right ahead of its
# own pin, so that only paths ending there are slowed. The chain's length
# is what this session needs to bring the endpoint to the margin.
if { $step eq "hold" } {
  if { !$eco_hold_repair } {
    puts "eco: no hold repair on $level"
    exit
  }
  file delete $plan_file
  read_stage route {ff}
  set ::clock_tree_built 1
  read_spef $build_dir/route.spef
  read_constraints flow
  set_propagated_clock [all_clocks]

  proc hold_misses { margin } {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend misses [get_property $path endpoint] [get_property $path slack]
    }
    return $misses
  }

  # Chains grow in rounds. A buffer of the chain cell gives about 11 ps at
  # FF, and from the second round on each endpoint's own gain per buffer
  # sets how many more it needs.
  set chains [dict create]
  set longest_chain 24
  for { set round 0 } { $round < 5 } { incr round } {
    set misses [hold_misses $hold_margin]
    puts "eco hold round $round: [expr { [llength $misses] / 2 }] endpoints under $hold_margin ps"
    if { [llength $misses] == 0 } {
      break
    }
    foreach {pin slack} $misses {
      set name [get_full_name $pin]
      if { ![dict exists $chains $name] } {
        dict set chains $name [list 0 $slack 11.0]
      }
      lassign [dict get $chains $name] links first_slack gain
      if { $links > 0 } {
        set gain [expr { max(4.0, ($slack - $first_slack) / $links) }]
      }
      set count [expr { min(int(ceil(($hold_margin - $slack) / $gain)), $longest_chain - $links) }]
      for { set i 0 } { $i < $count } { incr i } {
        insert_buffer -buffer_cell $chain_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      }
      dict set chains $name [list [expr { $links + $count }] $first_slack $gain]
    }
  }

  set buffers 0
  set plan [open $plan_file w]
  dict for {name entry} $chains {
    puts $plan [list $name [lindex $entry 0] [lindex $entry 1]]
    incr buffers [lindex $entry 0]
  }
  close $plan
  set scene [sta::find_scene ff]
  puts [format "eco hold plan: %d endpoints, %d buffers; ff hold wns %.1f ps tns %.1f ps, setup wns %.1f ps" \
    [dict size $chains] $buffers [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }] \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }]]
  exit
}

# ------------------------------------------------------------------------------
# Setup plan at SS and FF
# ------------------------------------------------------------------------------

if { $step eq "setup" } {
  if { !$eco_setup_repair } {
    puts "eco: no setup repair on $level"
    exit
  }
  file delete $build_dir/eco_setup_plan.txt
  read_stage route {ss ff}
  set ::clock_tree_built 1
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/route.spef
  }
  read_constraints flow
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  source [file join [file dirname [info script]] eco_setup.tcl]
}

# ------------------------------------------------------------------------------
# Setup changes and a new route
# ------------------------------------------------------------------------------

# The plan is carried out on the global route database, and the level is
# routed again in full. Routed in place on the slice, the 178 changed nets
# left 860 spacing markers after 64 passes, most of them on clock gate nets
# that the change had not touched (back-eco-10).
if { $eco_setup_repair } {
  read_stage global_route {ss ff}
  set block [ord::get_db_block]
  set new_cells {}

  # Every other cell is locked, so that legalization moves only the new and
  # sized cells. They are kept by name, since the plan deletes some.
  set locked [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      dict set locked [$inst getName] 1
    }
  }
  source [file join [file dirname [info script]] eco_setup.tcl]
  join_fences
  detailed_placement -max_displacement $max_displacement
  foreach inst [$block getInsts] {
    if { [dict exists $locked [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  # The plan's clock buffers on held clock nets are held as well, and
  # global_connect skips a held instance (ODB-0383): on final-top-6 the
  # supply pins of 30 such buffers were on no net, and sign-off's grid and
  # IR checks stopped on them (signoff-top-9). The hold is lifted while the
  # supplies are joined.
  set held [lmap inst [$block getInsts] {
    if { ![$inst isDoNotTouch] } { continue }
    set inst
  }]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # The same layers and capacity as the first global route. Without the
  # layer adjustments the top's second route laid a wire of u_slice6's
  # cmd_credit over about 300 um with 52.9 fF, and setup fell from a planned
  # -45.1 ps to -205.2 ps at SS (back-top-eco-1).
  global_route_setup
  set route_options {}
  if { [info exists global_route_options] } {
    set route_options $global_route_options
  }
  global_route -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose {*}$route_options
  # The detailed router keeps to the level's own layers, as in the route
  # stage: the global route's ceiling layer above them has no capacity but
  # stays open to the router, and on final-top-6 it laid 755 nets partly on
  # M8 (signoff-top-9)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
  set route_options {}
  if { [info exists detail_route_options] } {
    set route_options $detail_route_options
  }
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 {*}$route_options
  check_antennas -report_file $build_dir/reports/antenna_eco.rpt
  if { ![design_is_routed] } {
    error "unrouted nets remain"
  }

  set changed [eco_block_pins]
  puts "eco: pins changed: [expr { [llength $changed] > 0 ? [join $changed {, }] : {none} }]"
  write_stage eco
  exit
}

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# With hold repair the session judges setup, so it loads the slow corner alone
set corners {ss ff}
if { $eco_hold_repair } {
  set corners {ss}
}
read_stage route $corners
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
read_constraints flow
set_propagated_clock [all_clocks]

proc report_slack { label } {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $label $corner [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }]]
  }
}
report_slack before

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin shapes are ended at the outline and the level's added shapes placed
# (eco_block_pins in common.tcl). Neither needs routing: the part beyond the
# outline carries no wire, and an added shape lies on the pin's own wire.
set changed [eco_block_pins]
puts "eco: pins changed: [expr { [llength $changed] > 0 ? [join $changed {, }] : {none} }]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Without hold repair no cell changes. Sizing and buffering on the slice
# left more nets to reroute than the router finished (1,138 nets in
# back-eco-3, 243 in back-eco-4, 30 in back-eco-5), since every pass then
# also took up the wires around the new cells. Vt swaps keep footprint and
# pins, but made after global_route -start_incremental they left the swapped
# cells' nets open (signoff-slice-1 and 2), and without it the router's
# callback on the swap crashed (signal 11 in GlobalRouter::addDirtyNet,
# back-eco-7). The slice's remaining misses are left to the clock tree and
# placement of the next build.
if { !$eco_hold_repair } {
  write_stage eco
  exit
}

set block [ord::get_db_block]
# The setup margin of the global route stage
set setup_margin 15.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer
if { [info procs global_route_ceiling] ne "" } {
  global_route_ceiling
}

# Every cell of the routed database is locked, so that legalization moves
# only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

remove_fillers
global_route -start_incremental

# Chains of the plan
set plan [open $plan_file]
set chains [dict create]
set skipped 0
while { [gets $plan line] >= 0 } {
  lassign $line name count
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports $name]
  }
  # An endpoint already under the setup margin at SS keeps its path as it is
  set slack_before [get_property $pin slack_max]
  if { $slack_before < $setup_margin } {
    incr skipped
    continue
  }
  set buffers {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend buffers [get_name [insert_buffer -buffer_cell $chain_cell -load_pins $pin \
                                 -buffer_name eco_hold -net_name eco_hold_net]]
  }
  dict set chains $name [list $pin $slack_before $buffers]
}
close $plan
puts "eco: [dict size $chains] chains placed, $skipped endpoints left under the setup margin of $setup_margin ps at SS"

# Setup at SS. A chain that takes its endpoint under the margin loses the
# buffers that the chain's own delay per buffer says are too many. The new
# nets have no parasitics yet, so a few picoseconds of wire are not seen.
for { set round 0 } { $round < 4 } { incr round } {
  set remove {}
  dict for {name entry} $chains {
    lassign $entry pin slack_before buffers
    set slack [get_property $pin slack_max]
    if { $slack >= $setup_margin || [llength $buffers] == 0 } {
      continue
    }
    set per_buffer [expr { max(1.0, ($slack_before - $slack) / [llength $buffers]) }]
    set keep [expr { max(0, min([llength $buffers] - 1, int(floor(($slack_before - $setup_margin) / $per_buffer)))) }]
    lappend remove {*}[lrange $buffers $keep end]
    dict set chains $name [list $pin $slack_before [lrange $buffers 0 [expr { $keep - 1 }]]]
  }
  puts "eco setup round $round: [llength $remove] buffers taken out"
  if { [llength $remove] == 0 } {
    break
  }
  remove_buffers {*}$remove
}

set new_cells {}
set buffered 0
dict for {name entry} $chains {
  set buffers [lindex $entry 2]
  lappend new_cells {*}$buffers
  if { [llength $buffers] > 0 } {
    incr buffered
  }
}
puts "eco: [llength $new_cells] hold buffers at $buffered endpoints"
report_slack repaired

# Legalization
join_fences
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets of the new buffers, the endpoints' old nets among them, lose their
# wires so that the incremental router takes them up
set reroute [dict create]
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute $net 1
    }
  }
}
foreach net [dict keys $reroute] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $reroute] nets to reroute"

set route_options {}
if { [info exists global_route_options] } {
  set route_options $global_route_options
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt {*}$route_options

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# On a routed database the router's first three passes route only the nets
# without wires and leave every other wire as it is. Later passes take up
# the markers of the whole die, which on the top took 10 to 15 minutes a
# pass on twelve threads (back-top-route-4), so the route ends after the
# third. The first pass still opens every worker of the die: on the top it
# took as long as the main route's first pass (back-top-eco-1).
proc route_eco {} {
  global build_dir
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 2 -verbose 1
}

# The router can stop with DRT-1231 on the pin of a cell that the repair did
# not touch. The nets of that cell then lose their wires too, and the route
# runs again.
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { tee -variable route_log route_eco } message] } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $pins eq {} || $attempt == 3 } {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: attempt $attempt stopped at $pin, its cell's nets are routed again"
  }
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_$attempt.rpt \
    {*}$route_options
}
if { ![design_is_routed] } {
  error "unrouted nets remain"
}

# As after the main route, the session ends once the database is written
write_stage eco
exit
