# ==============================================================================
# settings.tcl  roc_slice floorplan, grid and placement settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization         0.53
set die_aspect          1.6
set slice_columns       4
set slice_rows          2
# The top's channels (its settings), from which the slice shape follows
set column_channel      12.0
set side_channel        21.6
set edge_channel        19.71
set spine_channel       12.0
set width_grid          0.432
set height_grid         0.54
set core_margin         {0.432 0.54}
set macro_halo          2.0
set macro_gap           6.0
set sram_gap            1.08
set pin_layer           M5
set pin_edge_margin     2.0
# Three M5 tracks a pin. At two, the 377 outer pins stood in 36 um beside
# the input registers and their hold buffers, where the detailed router
# spent most of its passes.
set pin_tracks          3
set pin_pitch           [expr { $pin_tracks * 0.048 }]

# Fixed outline, set at RTL freeze from the frozen RTL's synthesized cell
# area at 53% utilization and the top's channels (run flow-slice-8, floorplan
# stage); an empty list makes the floorplan follow the cell area again
set slice_outline       {112.320 139.320}

# Outer edge (south in R0), link side west of the home-agent side. Every
# other port goes on the inner edge.
set outer_link_ports    {wake cmd0_* cmd1_* cmd_credit* cpl0_* cpl1_* rsp_*}
set outer_agent_ports   {hareq_* hasrsp_* harsp_* hasnp_*}
set root_gate           u_root_gate/u_icg
# Ungated registers beside the root gate: clocked with the gate, or by a
# chain from its clock to a fraction of the mean register arrival.
# clock_stopped samples wake, which counts from the clk pin, and drives an
# output that counts from the mean. Clocked with the gate, its output needed
# 16 hold buffers and then missed setup by 11.6 ps (signoff-scratch-2); at
# the mean, wake needed 17 and missed setup by 69.2 ps (back-cts-12). At half
# the mean each side needs about half that delay.
set root_registers      {}
set chained_registers   {busy* clock_stopped*}
set chain_fractions     {clock_stopped* 0.5}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M6

# Shapes that the ECO stage adds to pins of the routed slice: pin, layer,
# box in um. None: the floorplan draws clk on its M5 track inside the
# outline (flow/roc_slice/floorplan.tcl), where the ECO stage once added a
# shape on the track because the pin stood 0.012 um off it and half beyond
# the north edge (run record of the top's pin access).
set eco_pin_shapes {}
# Setup misses left after routing are repaired on the routed database
# (flow/eco_setup.tcl). The plan aims at 15 ps: on the first plan, aimed at
# 5 ps, the full route that follows it took the worst path from a planned
# +3.8 ps to -6.4 ps at SS (back-eco-12).
set eco_setup_repair 1
set eco_setup_target 15.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
# The pending register file's own M5 straps. At a 1.08 um pitch its terminal
# dropped 0.861% at 1.25 times full load against the slice's 0.75% share
# (checks-ir-9, checks-ir-10), with 7 straps a net across its 8.36 um and
# its 19 M4 supply pins a net reached only where they cross; at 0.54 um each
# pin has twice the crossings, vias and parallel straps.
set regfile_m5_pitch    0.54
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

set tap_distance        25
set max_displacement    {27 27}
set place_density       0.55
# A buffer at each port, so that no port meets logic directly and the
# views see one known cell at every pin
set port_buffers        1
set scan_chains         {{scan_in scan_out}}
set sync_modules        {roc_sync*}
