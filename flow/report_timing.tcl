# ==============================================================================
# report_timing.tcl  Placement timing of one mode at SS
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_stage detail_place {ss}
read_constraints $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report_dir $build_dir/timing
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_$mode.rpt

# One line per endpoint: slack, logic levels, start and end
set summary [open $report_dir/summary_$mode.txt w]
# The timer's own unit is the second
set wns  [expr { [sta::worst_slack_cmd max] * 1e12 }]
set tns  [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
puts $summary [format "%-10s %-6s wns %8.1f ps  tns %10.1f ps  hold %8.1f ps" \
  $level $mode $wns $tns $hold]

set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path $paths {
  set instances {}
  foreach pin [[$path path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" } {
      continue
    }
    set inst [$db_pin getInst]
    if { [lsearch -exact $instances $inst] < 0 } {
      lappend instances $inst
    }
  }
  set levels [expr { max(0, [llength $instances] - 2) }]
  puts $summary [format "  %8.1f ps  %3d levels  %s -> %s" [expr { [$path slack] * 1e12 }] $levels \
    [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
}
close $summary
