# ==============================================================================
# route.tcl  Global routing with repair, then detailed routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set step $::env(ROUTE_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if { $step eq "global" } {
  read_stage cts [stage_corners]
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]

  global_route_setup
  set_wire_rc -clock -layer M5

  # A level may let global routing end with overflow (global_route_options in
  # its settings) and leave the rest to the detailed router
  set route_options {}
  if { [info exists global_route_options] } {
    set route_options $global_route_options
  }
  global_route -congestion_report_file $report_dir/congestion.rpt -verbose {*}$route_options

  # The port budgets' reference register is chosen again on the routed wires
  estimate_parasitics -global_routing
  read_constraints flow
  set_propagated_clock [all_clocks]

  # A level may skip the repairs after global routing (global_route_repairs
  # 0 in its settings): on the top's congested grid repair_design ran for
  # over 20 minutes on one thread without finishing its first tenth of the
  # nets (scratch-top-gr-3), and each incremental reroute would start the
  # extra iterations again.
  set route_repairs 1
  if { [info exists global_route_repairs] } {
    set route_repairs $global_route_repairs
  }
  if { $route_repairs } {

  # Repair with the routed parasitics, then reroute what moved
  # Slew and load keep a margin, since nothing repairs them after routing
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  join_fences
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

  # Margins for detailed routing, on top of the 8 ps hold margin that flat
  # timing of the chip needs: the slice's FF hold went from +8 ps at global
  # route to -3.1 ps routed (back-gr-7, back-route-8), so hold keeps 16 ps
  # here, and setup 15 ps.
  set hold_margin 16
  set setup_margin 15
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
  # A level that repairs hold with one corner loaded (hold_repair_corner)
  # does so only after the clock tree, with this stage's margin there
  if { ![info exists hold_repair_corner] } {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  global_route -start_incremental
  join_fences
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
  }
  check_placement -verbose
  global_connect

  # The kit's technology LEF carries no antenna rules, so nothing is expected
  check_antennas -report_file $report_dir/antenna_global_route.rpt

  estimate_parasitics -global_routing
  set stage global_route
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

if { $step eq "detail" } {
  read_stage global_route
  set ::clock_tree_built 1
  read_constraints flow
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer

  # A marker report after every pass shows where the router spends its passes
  set route_options {}
  if { [info exists detail_route_options] } {
    set route_options $detail_route_options
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    {*}$route_options
  check_antennas -report_file $report_dir/antenna_route.rpt
  if { ![design_is_routed] } {
    error "unrouted nets remain"
  }

  # The session ends here. After the router, this release misreads later
  # commands (STA-0521 on report_check_types, a format that got a word for a
  # number), so extraction and reports run in a session of their own.
  write_stage route
  report_design_area
  exit
}

# ------------------------------------------------------------------------------
# Extraction of the routed database
# ------------------------------------------------------------------------------

# The timing repair stage after the route is extracted here too
if { $step eq "extract" } {
  set stage route
  if { [info exists ::env(EXTRACT_STAGE)] } {
    set stage $::env(EXTRACT_STAGE)
  }
  read_stage $stage
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  read_constraints flow
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_corners {ss ff}
if { $step eq "global" } {
  set report_corners [stage_corners]
}
foreach corner $report_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -digits 1 > $report_dir/${stage}_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
    $stage $corner [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e12 }]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

if { $stage eq "global_route" } {
  write_stage global_route
}
