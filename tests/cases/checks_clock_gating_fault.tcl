#!/usr/bin/env tclsh
# ==============================================================================
# checks_clock_gating_fault.tcl  Slice netlist without its root and tracker gates
# ==============================================================================

# Usage: tclsh checks_clock_gating_fault.tcl SLICE_NETLIST OUTPUT
#
# Two faults on the flat netlist that the flow writes: the root gate becomes
# a buffer, and every gate of the tracker is bypassed, which leaves its
# flops on the root clock alone.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

# Escaped names end at a space, so a net is either form
set net_pattern {(\\\S+ |[^\s()]+)}
set gate_pattern {ICGx\d+_ASAP7_75t_\w+\s+(\\\S+ |\S+)\s*\(([^;]*)\);}

set root_found 0
set bypassed 0
set result {}
set position 0
foreach {match_range name_range pins_range} [regexp -all -indices -inline $gate_pattern $text] {
  lassign $match_range first last
  set name [string trim [string range $text {*}$name_range]]
  set pins [string range $text {*}$pins_range]
  append result [string range $text $position [expr { $first - 1 }]]
  set position [expr { $last + 1 }]

  set is_root [expr { $name eq "\\u_root_gate/u_icg" }]
  set is_tracker [string match "\\\\u_tracker/*" $name]
  if { !$is_root && !$is_tracker } {
    append result [string range $text $first $last]
    continue
  }
  if { ![regexp "\\.CLK\\(\\s*$net_pattern\\s*\\)" $pins -> clock]
       || ![regexp "\\.GCLK\\(\\s*$net_pattern\\s*\\)" $pins -> gated] } {
    puts stderr "checks_clock_gating_fault: gate $name has no CLK or GCLK net in $input"
    exit 1
  }
  append result "BUFx2_ASAP7_75t_R $name (.A($clock), .Y($gated));"
  if { $is_root } {
    set root_found 1
  } else {
    incr bypassed
  }
}
append result [string range $text $position end]

if { !$root_found } {
  puts stderr "checks_clock_gating_fault: root gate not found in $input"
  exit 1
}
if { $bypassed == 0 } {
  puts stderr "checks_clock_gating_fault: no tracker gate found in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $result
close $channel
puts "checks_clock_gating_fault: root gate removed, $bypassed tracker gates bypassed in $output"
