#!/usr/bin/env tclsh
# ==============================================================================
# checks_clock_gating_fault.tcl  Slice netlist without its root and tracker gates
# ==============================================================================

# Usage: tclsh checks_clock_gating_fault.tcl SLICE_NETLIST OUTPUT
#
# Two faults: the root gate becomes a buffer, and every gate of the tracker
# is bypassed, which leaves its flops on the root clock alone.
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set root {ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(test_enable)
  );}
if { [string first $root $text] < 0 } {
  puts stderr "checks_clock_gating_fault: root gate not found in $input"
  exit 1
}
set text [string map [list $root "BUFx2_ASAP7_75t_R u_icg (.A(clk), .Y(gated_clk));"] $text]

set gate_pattern {ICGx1_ASAP7_75t_(\w+)\s+(\S+)\s+\(\s*\.CLK\(([^)]*)\),\s*\.ENA\([^)]*\),\s*\.GCLK\(([^)]*)\),\s*\.SE\([^)]*\)\s*\);}
set modules [split [string map [list "\nmodule " "\x01module "] $text] \x01]
set bypassed 0
set result {}
foreach module $modules {
  if { [string match {module \\roc_tracker$*} $module] } {
    incr bypassed [regsub -all $gate_pattern $module {BUFx2_ASAP7_75t_\1 \2 (.A(\3), .Y(\4));} module]
  }
  lappend result $module
}
if { $bypassed == 0 } {
  puts stderr "checks_clock_gating_fault: no tracker gate found in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $result \n]
close $channel
puts "checks_clock_gating_fault: root gate removed, $bypassed tracker gates bypassed in $output"
