# ==============================================================================
# settings.tcl  roc_top floorplan, grid and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The channels between slices are 12 um. The edge channels are wider, since
# at 12 um (west, east) and 14 um (north, south) global routing overflowed
# where the router's wires turn into the north channel and where the
# home-agent traffic runs down to its port. The two widths hold the die at
# an aspect of 1.6.
set slice_columns       4
set column_channel      12.0
set side_channel        21.6
set edge_channel        19.71
set spine_channel       12.0
set core_margin         {0.432 0.54}
set slice_halo          1.0
set slice_pattern       u_slice%d
set root_gate           {}

# Slices 0 to 3 form the south row (R0), 4 to 7 the north row (MX)
set north_row_first     4

# Pins by edge: pattern, edge, layers
set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}
set west_ports          {lnk_req* lnk_gnt* lnk_active lnk_flush_done}
set spine_link_ports    {lnk_snp*}
set east_ports          {ha_*}
set north_ports         {s_axil_* axil_clk_out}
set south_ports         {clk rst_n axil_rst_n test_mode scan_en bist_*}
# Each slice's scan pair under its column, the top's own two chains under
# the west and east halves of the die, all on the south edge
set scan_port_span      12.0
set passthrough_ports   {pt_in_valid pt_in_data*}
set passthrough_outputs {pt_out_valid pt_out_data*}
set passthrough_span    400.0
set passthrough_slots   40
set passthrough_layers  {M3 M5 M7}

# The link ports' window on the west edge and its slots (flow/roc_top/floorplan.tcl)
set west_port_span      240.0
set west_port_slots     40

# Home-agent pins and port share the middle of the east edge
set agent_span          160.0

# Snoop pins face the spine, where the snoop merge sits
set spine_link_span     100.0

# ------------------------------------------------------------------------------
# Regions of the top's own logic
# ------------------------------------------------------------------------------

# Name: instance patterns, then the area as west, south, east, north in um,
# where W and H stand for the die width and height and C for the centre x.
# Each area keeps clear of the slice halos and is clipped to the core.
# The pass-through stages sit in the spine under the bus pins' span, so each
# bit runs straight up on M7 over the middle slices from pin to flop.
# Only the snoop merge's output queue is fenced. Its slice grants and the
# gates that select a slice's word are left to the placer, so they settle
# beside their slices and about one word per row runs along the spine, where
# the fenced merge had drawn all eight slices' words to the west end. The
# registers start east of the corner where the north row's link wires turn.
set regions {
  link_west  {u_router/* u_gather/*}
             {0 0 20.6 H}
  link_spine {u_snoop_merge/lnk_snp_* u_snoop_merge/skid_* u_snoop_merge/after_last*
              u_snoop_merge/grant_slice* u_snoop_merge/u_head_gate/* u_snoop_merge/u_skid_gate/*}
             {20.6 H/2-5 C-202 H/2+5}
  agent_east {u_ha_port/*}
             {W-20.6 H/2-100 W H/2+100}
  registers  {u_regs/* u_clock_divider/*}
             {44 H-18.71 155 H}
  passthrough_south {u_passthrough/stage1_* u_passthrough/u_stage1_gate/*}
             {C-200 H/2-5 C+200 H/2}
  passthrough_north {u_passthrough/pt_out_* u_passthrough/u_stage2_gate/*}
             {C-200 H/2 C+200 H/2+5}
}

# Stage flops stand at the x of their bit's pins: instance prefix, port prefix
set port_aligned {
  u_passthrough/stage1_  pt_in_
  u_passthrough/pt_out_  pt_out_
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7

# The global router treats the top routing layer above a block whose
# abstract covers every lower layer as unreachable, so with M7 on top it
# gives M7 over the slices no capacity and sends the top's wires across them
# on M2 and M3. It is given M8 as its top layer, with no capacity there.
# Global routing of the placed top still overflowed by 1,728 gcells at the
# east end of the spine and in the east channel's north half, where the
# north row's home-agent wires come down to the port's fence (congestion map
# on the placement of flow-top-30, with this level's layer adjustments in
# flow/route.tcl). Global routing may end with that overflow after ten extra
# iterations, which took about two minutes each, so the stage ends with its
# overflow reported. The detailed router stops after thirteen passes (0 to
# 12) and the stage writes its database with the markers that are left: the
# top's first pass took 43 minutes on 12 threads and its second about an
# hour (back-top-route-3), and a run stopped by hand leaves no database at
# all. On back-top-route-7 passes 5 to 8 took about two minutes each and
# left 214, 199, 167 and 163 markers, 120 of them in one 10 um square where
# the home-agent port's buses turn into the spine, so four more passes are
# given there.
# The top's timing misses lie on wires across the die, and the global router
# had laid them mostly on M2 and M3, whose resistance is two to four times
# that of M6 and M7 (the kit's layer RC): on final-top-2 the six long-wire
# buffers of the worst path, from the home-agent port to u_slice0, drove
# 100 um runs on M2 (signoff-top-3: -167.7 ps at SS). The most critical
# tenth of the nets is routed with the layers' resistance in view. On the
# tree database of back-top-cts-8 that took setup at global route from
# -182.4 ps (TNS -8.74 ns) to -73.3 ps (TNS -1.12 ns), hold at SS from
# -10.9 to +11.4 ps, M6 and M7 demand from 548,273 to 634,008 and wire
# from 1.333 to 1.308 m, with no overflow (scratch-top-gr-5); with the
# worst 30% the figures were the same (-73.4 ps, scratch-top-gr-6).
set global_route_options {-allow_congestion -congestion_iterations 10 -critical_nets_percentage 10 -resistance_aware}
set detail_route_options {-droute_end_iter 12}
# No repair after global routing (flow/route.tcl): setup was repaired after
# the tree, and repair_design on the globally routed top did not finish its
# first tenth of the nets in 20 minutes (scratch-top-gr-3)
set global_route_repairs 0

# Hold repair on the routed database (flow/eco.tcl) stays off. On the routed
# top of back-top-route-4 it took FF hold from -175.2 to -30.9 ps before
# routing, but the incremental detailed route opened every worker of the
# die, and its first pass would have taken about 140 minutes on three
# threads (back-top-eco-1).
set eco_hold_repair     0

proc global_route_ceiling {} {
  global min_routing_layer
  set_routing_layers -signal $min_routing_layer-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m7_strap_width      0.544
set m7_strap_spacing    4.8
set m7_strap_pitch      10.8
set m7_strap_offset     2.0
set m8_strap_width      1.6
set m8_strap_spacing    10.9
set m8_strap_pitch      25.0
set m8_strap_offset     6.0
set m9_strap_width      1.6
set m9_strap_spacing    10.9
set m9_strap_pitch      25.0
set m9_strap_offset     6.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

set tap_distance        25
# Repair buffers that land over a slice must reach a channel, up to half a
# slice away
set max_displacement    {100 100}
set port_buffers        1
set place_density       0.45
set scan_chains         {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
set sync_modules        {roc_sync*}
# Each chain keeps a clock net's flops together, in bands of 40 um for the
# groups (flow/scan_stitch.tcl): on the tree of back-top-cts-3, 830 of the
# 2,625 endpoints that missed fast-corner hold before repair were scan
# inputs, most of them hops between registers of different gates' subtrees
# (scratch-top-cts-5)
set scan_clock_groups   1
set scan_group_band     40.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The AXI4-Lite clock comes from the divider's gate, a sink of the core tree.
# The tree builder's latency balancing put 30 delay buffers (about 700 ps at
# SS) ahead of that gate and 33 more on the branch to the forwarded clock
# port, so the AXI registers were clocked about 900 ps after the core
# registers and axil_clk_out 1.4 ns after them (run flow-top-25: 4,447 hold
# buffers, s_axil_* outputs -1.3 ns). Those delay buffers are taken out, and
# a chain of clock buffers ahead of the gate brings the AXI registers' mean
# arrival to the core registers' mean at SS, since paths cross both ways.
set axil_divider_gate        u_clock_divider/u_divider_gate/u_icg
# Hold is repaired in a session with the fast corner alone (flow/cts_hold.tcl),
# since with both corners loaded the divided clock's latency up to the divider
# read at the slow corner's value at FF too (-413.5 ps against -169.5 ps,
# flow-top-27). Buffers are bounded at 25% of the instances. At 10% the
# repair stopped with 3,322 buffers and FF hold at -189.3 ps (TNS -25.2 ns),
# most of it on scan inputs between registers of different gates' subtrees
# and on the pass-through and link inputs (scratch tree on the placement of
# flow-top-30).
set hold_repair_corner  ff
# The core clock's own paths are repaired with the slow corner loaded as
# well, so that their hold buffers keep setup there (flow/cts_hold.tcl)
set hold_setup_corner   ss
# Setup is repaired once more before hold, with the signal wires at 45 ohm
# and 0.21 fF per um against the kit's mean of 32.3 ohm and 0.173 fF
# (flow/cts_hold.tcl). A 170 um wire that crosses a north slice read
# 7,395 ohm and 38.4 fF in the routed parasitics of final-top-3 (43.5 ohm
# and 0.226 fF per um of its bounding box), and one laid on M7 read 14.2 ohm
# and 0.114 fF.
set derated_wire_rc     {45 0.21}
# The tree, its setup repair and global routing load the slow corner alone
# (stage_corners in flow/common.tcl)
set timing_corners      {ss}
set clock_default_rule  1
# The tree builder clusters the clock gates and slice clock pins of the
# core clock (its macro sinks) in groups of up to 4 within 279 um by
# default, so one buffer drives gates across half the die. Within 60 um the
# registers' mean came 56 ps earlier at SS (790.3 against 846.0 ps, nearer
# the slices' registers), the slices' clock pins 23 to 41 ps earlier, and
# fast-corner hold before repair missed at 1,683 endpoints against 2,625
# (scratch-top-cts-5).
# Registers are clustered within 20 um in groups of up to 10. The builder's
# own clustering by buffer load gave leaves of 14 registers over 90 um in
# the pass-through stages, and clock pins over 45 ps of slew at SS numbered
# 363 against 29 with these options (tree sessions, placement parasitics).
set cts_options         {-macro_clustering_max_diameter 60 -macro_clustering_size 4
                         -sink_clustering_max_diameter 20 -sink_clustering_size 10}
set hold_buffer_percent 25
# Repair after the tree keeps 40% of the slew limit in hand (flow/cts.tcl)
set repair_slew_margin  40
set tie_separation      1
set forwarded_clocks    {axil_clk_out}

# The 146 registers on the core clock with no gate ahead of them stand all
# over the die (reset synchronizer copies, idle control, the home-agent
# port's snoop entries, pass-through valids). The tree builder gave them one
# H-tree of its own over the whole die, whose leaves reached up to 150 um,
# and its wire repair chained up to three buffers on those leaves, so the
# snoop entries at the east fence came 145 ps after the mean with 169 ps of
# clock slew at SS (placement parasitics). Before the tree, they are grouped
# by place, each group within 40 um behind a clock buffer at its centre, so
# that the builder takes each buffer as a sink beside the clock gates, and
# the balancing after the tree treats it as a gate.
set clock_group_span    40
set clock_group_size    16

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

proc before_clock_tree {} {
  global clock_group_span clock_group_size primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]

  # The root net, past the clock port's own buffer
  set net [[$block findBTerm clk] getNet]
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }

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
  puts "before_clock_tree: [llength $items] ungated registers of [$net getName] in $count groups"
}

# Take out the tree builder's delay buffers on the way from a sink pin back to
# its clock source. Plain buffers of one load are passed over, so that the
# port's own buffer and the netlist's stay.
# Buffers left without a load once a clock pin has moved up the tree (the
# divider's gate and advance_late_gates) come out with their nets, up the
# chain: final-top-2 kept 14 delay buffers whose nets had no load, which
# its SPEF does not annotate, and the power check failed on them
# (checks-power-18).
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

proc strip_delay_buffers { sink } {
  set block [ord::get_db_block]
  set removed 0
  while { 1 } {
    set net [$sink getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    if { [string match *delaybuf_* [$inst getName]] } {
      set source [$input getNet]
      $sink disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      $sink connect $source
      incr removed
    } else {
      set sink $input
    }
  }
  return $removed
}

# Registers behind the top's clock gates came out of the tree builder up to
# 120 ps ahead of the mean of the top's registers at SS (the router's row
# gates and the gather's skid gates at 778 to 805 ps against a mean of
# 888 ps, scratch tree on the placement of flow-top-30), since the builder
# balances each gate's subtree apart. Fast-corner hold then missed by up to
# 173.5 ps (TNS -66.6 ns) with the fast corner alone. A chain of clock
# buffers ahead of each such gate's clock pin brings the mean of its
# registers up to the mean of its clock's registers, in rounds: each round
# measures every gate, adds the buffers that the last round's gain per buffer
# calls for, and updates the parasitics once. The gate's registers come from
# gate_subtree_registers (common.tcl).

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

proc balance_gate_subtrees { tolerance } {
  global axil_divider_gate primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  set means {}
  foreach clock {clk axil_clk} {
    dict set means $clock [dict get [lindex [::clock_arrival::measure $clock] 2] ss]
  }
  set gates {}
  foreach inst [$block getInsts] {
    set gate_like [expr { [string match ICG* [[$inst getMaster] getName]] \
                            || [string match clock_group_* [$inst getName]] }]
    if { $gate_like && [$inst getName] ne $axil_divider_gate } {
      set registers [gate_subtree_registers $inst]
      if { [llength $registers] > 0 } {
        dict set gates $inst [list $registers 0 0.0 15e-12 0]
      }
    }
  }
  set added 0
  for { set round 0 } { $round < 5 } { incr round } {
    # Every gate is measured before any buffer goes in, since each change
    # would make the next measurement update the timing again
    set measured {}
    sta::worst_slack_cmd max
    dict for {gate entry} $gates {
      dict set measured $gate [gate_subtree_mean [lindex $entry 0]]
    }
    set changed 0
    dict for {gate entry} $gates {
      lassign $entry registers links last_mean gain last_count
      lassign [dict get $measured $gate] clock mean
      if { $last_count ne "" && $last_count > 0 && $mean > $last_mean } {
        set gain [expr { max(5e-12, ($mean - $last_mean) / $last_count) }]
      }
      set gap [expr { [dict get $means $clock] - $mean }]
      # One buffer in the first round gives each gate its gain per buffer
      set count 0
      if { $gap > $tolerance } {
        set count [expr { $round == 0 ? 1 : min(int($gap / $gain), 16 - $links) }]
      }
      set clock_pin [$gate findITerm CLK]
      if { $clock_pin eq "NULL" } {
        set clock_pin [$gate findITerm A]
      }
      for { set i 0 } { $i < $count } { incr i } {
        clock_buffer_ahead $clock_pin $master gate_balance_[incr added]
      }
      if { $count > 0 } {
        set changed 1
      }
      dict set gates $gate [list $registers [expr { $links + $count }] $mean $gain $count]
    }
    estimate_parasitics -placement
    puts "balance_gate_subtrees: round $round, $added buffers"
    if { !$changed } {
      break
    }
  }
  # What is left, gate by gate
  set worst 0.0
  sta::worst_slack_cmd max
  dict for {gate entry} $gates {
    lassign $entry registers links
    lassign [gate_subtree_mean $registers] clock mean
    set gap [expr { [dict get $means $clock] - $mean }]
    set worst [expr { max($worst, $gap) }]
    if { $links > 0 } {
      puts [format "balance_gate_subtrees: %s %d registers, %d buffers, %.1f ps short of the mean" \
        [$gate getName] [llength $registers] $links [expr { $gap * 1e12 }]]
    }
  }
  puts [format "balance_gate_subtrees: %d gates, %d buffers, worst gate %.1f ps short of its clock's mean" \
    [dict size $gates] $added [expr { $worst * 1e12 }]]
}

# Gates and clock groups whose registers come after their clock's mean by
# more than the tolerance (the gather's slot and skid gates, about 55 ps at
# SS, and groups at the die's edges) have their clock pin moved up past the
# buffers ahead of them, the tree builder's delay buffers mostly, one at a
# time while the buffer passed is later than the lead to be lost. A move
# that leaves the gate's clock pin with more slew than the limit is taken
# back, since the nets above some gates run 150 um and more (385 ps at SS).
proc advance_late_gates { tolerance slew_limit } {
  global axil_divider_gate
  set block [ord::get_db_block]
  set mean [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  set moves 0
  foreach inst [$block getInsts] {
    set gate_like [expr { [string match ICG* [[$inst getMaster] getName]] \
                            || [string match clock_group_* [$inst getName]] }]
    if { !$gate_like || [$inst getName] eq $axil_divider_gate } {
      continue
    }
    set registers [gate_subtree_registers $inst]
    if { [llength $registers] == 0 } {
      continue
    }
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

# The tree builder's clock-net repair and its delay buffers took SLVT cells
# (43 clock buffers on final-top-1), and no clock cell may be SLVT. Every
# buffer, inverter and gate that drives a clock pin, followed up from the
# registers', gates' and slices' clock pins, is swapped to its twin in the
# primary Vt, which has the same footprint and pins. With hold set, the
# buffers and inverters are also marked dont_touch, because the setup repair
# after the tree swapped 27 of them back to SLVT and moved the registers of
# the gates behind them up to 80 ps before the mean at SS. The gates stay
# free, since no ICG may be used by repair.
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

# The tree builder places its leaf buffers at the branch points of its
# H-tree, so in the narrow fences a leaf buffer stood up to 60 um from the
# registers that it drives, and a leaf's registers could spread over 90 um
# (the router's command rows, 65 ps of clock slew at SS with placement
# parasitics; global routing added about 25 ps). The registers of a leaf
# whose clock pins see more than the limit are split into groups within
# span um of at most size registers. The first group keeps the leaf buffer,
# moved to the centre of the group's bounding box with the builder's dummy
# loads, and each other group gets a copy of that buffer at its own centre,
# driven from the same net, so that every register keeps its depth.
proc split_clock_leaves { slew_limit span size } {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [register_clock_pin $iterm] && [$iterm getNet] ne "NULL" } {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]
      set net [$iterm getNet]
      if { ![dict exists $nets $net] || [dict get $nets $net] < $slew } {
        dict set nets $net $slew
      }
    }
  }
  set leaves 0
  set copies 0
  dict for {net slew} $nets {
    set driver [$net getFirstOutput]
    if { $slew <= $slew_limit || $driver eq "NULL" \
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set buffer [$driver getInst]
    set source [[$buffer findITerm A] getNet]
    set items {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { ![register_clock_pin $iterm] } {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
    set groups [split_by_location $items [dbu $span] $size]
    set first 1
    foreach group $groups {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
      set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
      if { $first } {
        foreach inst [concat [list $buffer] $dummies] {
          $inst setLocation $x $y
        }
        set first 0
        continue
      }
      set name clock_split_[incr copies]
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $copy_net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $copy_net
      }
    }
    incr leaves
  }
  estimate_parasitics -placement
  puts "split_clock_leaves: $leaves leaves, $copies buffers added"
}

proc after_clock_tree {} {
  global axil_divider_gate forwarded_clocks
  clock_cells_to_primary_vt
  estimate_parasitics -placement
  split_clock_leaves 30e-12 30 10
  set block [ord::get_db_block]
  set gate [$block findInst $axil_divider_gate]
  if { $gate eq "NULL" } {
    error "after_clock_tree: no divider gate $axil_divider_gate"
  }
  set clock_pin [$gate findITerm CLK]
  set removed [strip_delay_buffers $clock_pin]
  foreach name $forwarded_clocks {
    set port [$block findBTerm $name]
    set driver [[$port getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      error "after_clock_tree: $name has no driver"
    }
    incr removed [strip_delay_buffers [[$driver getInst] findITerm A]]
  }
  puts "after_clock_tree: $removed delay buffers taken out"
  estimate_parasitics -placement

  # If the AXI registers still come after the core registers' mean, the
  # gate's clock pin moves up the tree, one buffer at a time, while the
  # buffer it passes is later than the lead it has to lose. With the slow
  # corner alone the AXI registers stood at 1,047.7 ps against 897.4 ps
  # with no delay buffer left (scratch tree on the placement of
  # flow-top-30); with both corners loaded they had read 896.3 ps.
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

  advance_late_gates 20e-12 150e-12
  balance_gate_subtrees 20e-12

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
