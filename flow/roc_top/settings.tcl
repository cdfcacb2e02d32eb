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
set south_ports         {rst_n axil_rst_n test_mode scan_en bist_*}
# The clock enters on the south edge at the die's centre line, under the
# central column channel, where the trunk of the clock plan runs up to the
# spine (flow/roc_top/clock_plan.tcl)
set clock_port_layer    M5
# Each slice's scan pair under its column, the top's own two chains under
# the west and east halves of the die, all on the south edge
set scan_port_span      12.0
set passthrough_ports   {pt_in_data*}
set passthrough_outputs {pt_out_data*}
# The valids stand at the span's centre, since each valid enables one gate
# per 32 bits along the whole span
set passthrough_valids  {pt_in_valid pt_out_valid}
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
# The pass-through stages sit in the spine under the bus pins' span. A bit's
# wire from its pin to its flop runs about 140 um down a column channel,
# mostly on M3, because the global router takes most of M7 over a slice as
# used (runs/2026-12-24-top-slew.rst).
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
  passthrough_south {u_passthrough/stage1_* u_passthrough/g_group*.u_stage1_gate/*}
             {C-200 H/2-5 C+200 H/2}
  passthrough_north {u_passthrough/pt_out_* u_passthrough/g_group*.u_stage2_gate/*}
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
# It still counts about two thirds of M7's tracks over a slice as used.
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
# Setup misses left after routing are repaired on the routed database
# (flow/eco_setup.tcl) as on the slice, and the top is routed again from its
# global route. The routed top of back-top-route-8 missed by 84.0 ps on 99
# endpoints where its global route had read -31.3 ps on 4: slice outputs and
# link inputs into clock gate enables and into registers behind gates, with
# hold buffers on several of them (signoff-top-5). The plan aims at 15 ps,
# as the slice's does. The new route after the plan applies the first
# route's layer adjustments: without them it read -205.2 ps at SS where the
# plan had reached -45.1 ps (back-top-eco-1).
set eco_setup_repair    1
set eco_setup_target    15.0

# Vertical runs in the column channels between the slices of a row are
# sent up to M7: these channels have no rows, so a wire from the spine to an
# edge channel has no buffer along its 140 um, and on M3 (about three times
# M7's resistance) 183 of the 191 pins over the slew limit of final-top-4
# lay on such runs (runs/2026-12-24-top-slew.rst). On the tree database of
# back-top-cts-18, with global-route parasitics at SS, the route of
# back-top-gr-19 had 87 pins over 320 ps, worst 647 ps (scratch-top-gr-7);
# with 0.9 of M3 held back in the channels 72, worst 542 ps, as the demand
# moved to M5 (scratch-top-gr-8); with 0.9 of M3 and of M5, 36, worst
# 461 ps, 26 of them pass-through first-stage inputs, with M7's demand from
# 313,116 to 387,523 and no overflow (scratch-top-gr-9).
set channel_route_adjustments {M3 0.9 M5 0.9}

proc global_route_regions {} {
  global channel_route_adjustments column_channel
  set block [ord::get_db_block]
  set slices {}
  foreach inst [insts_of_master roc_slice] {
    set box [$inst getBBox]
    lappend slices [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach west $slices {
    foreach east $slices {
      lassign $west west_x0 south west_x1 north
      set east_x0 [lindex $east 0]
      if { [lindex $east 1] == $south && $east_x0 > $west_x1 && $east_x0 - $west_x1 <= $column_channel + 0.01 } {
        foreach {layer adjustment} $channel_route_adjustments {
          set_global_routing_region_adjustment [list $west_x1 $south $east_x0 $north] \
            -layer $layer -adjustment $adjustment
        }
      }
    }
  }
}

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
# The first strap stands 2.2 um from the west edge and the first VDD strap
# 7.5 um. At an offset of 4.7 um the first VDD strap stood 10.2 um from it,
# and the rails there ran far enough to their stacks for a static drop of
# 2.279% on VDD against 1.8% (signoff-top-10, 1.695% at 2.0 um on
# final-top-5).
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
# A chain of clock buffers ahead of the gate brings the AXI registers' mean
# arrival to the core registers' mean at SS, since paths cross both ways.
set axil_divider_gate        u_clock_divider/u_divider_gate/u_icg
# The handshake gate beside it drives the register port's ready and valid
# registers on the same clock; its clock pin joins the divider gate's at the
# end of that chain and buffers below it bring its registers to the AXI
# registers' mean. Left on the core tree, they stood 108.0 ps after that
# mean at SS against a limit of 100 ps (signoff-top-5 on final-top-4).
set axil_handshake_gate      u_clock_divider/u_handshake_gate/u_icg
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
# That pass makes the moves of flow/timing_moves.tcl before its setup
# repair with derated wires: LVT gates for the RTL's RVT gates whose
# enables miss, and late inputs of OR and AND trees moved nearer the end
set cts_setup_moves     1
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
# The tree builder builds only the nets below the trunk's taps (the clock
# plan adds -clk_nets), each as a tree of its own. Registers are clustered
# within 20 um in groups of up to 10. The builder's own clustering by buffer
# load gave leaves of 14 registers over 90 um in the pass-through stages,
# and clock pins over 45 ps of slew at SS numbered 363 against 29 with these
# options (tree sessions, placement parasitics).
set cts_options         {-sink_clustering_max_diameter 20 -sink_clustering_size 10}
set hold_buffer_percent 25
# Repair after the tree keeps 40% of the slew limit in hand (flow/cts.tcl)
set repair_slew_margin  40
set tie_separation      1
set forwarded_clocks    {axil_clk_out}

# The 146 registers on the core clock with no gate ahead of them stand all
# over the die (reset synchronizer copies, idle control, the home-agent
# port's snoop entries, pass-through valids). Before the tree they are
# grouped by place, each group within 40 um behind a clock buffer at its
# centre, which the tree builder takes as a sink beside the clock gates and
# the balancing after the tree treats as a gate. A single tree of their own
# had leaves up to 150 um long (flow-top-30 tree sessions).
set clock_group_span    40
set clock_group_size    16

source [file join [file dirname [info script]] clock_plan.tcl]
