# ==============================================================================
# clock_gating.tcl  Share of flops behind clock gates, and root gates
# ==============================================================================

set project_root  [file normalize [file join [file dirname [info script]] ..]]
set kit_dir       $::env(FLOW_HOME)/platforms/asap7
set slice_netlist $::env(SLICE_NETLIST)
set top_netlist   $::env(TOP_NETLIST)
set share_limit   0.90
set slice_count   8
set failures      0

proc fail { message } {
  global failures
  puts "FAIL clock-gating: $message"
  incr failures
}

foreach netlist [list $slice_netlist $top_netlist] {
  if { ![file exists $netlist] } {
    fail "netlist $netlist not found"
    exit 1
  }
}

# The root gate's name comes from the slice's flow settings
namespace eval slice_settings {
  source [file join $::project_root flow roc_slice settings.tcl]
}
set root_gate $slice_settings::root_gate

# The divider's gate makes axil_clk. It is a clock source, so a flop that
# sits behind it alone is not counted as gated.
set source_gates {u_clock_divider/*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The slice netlist is linked into the top, so all eight slices are counted
suppress_message ORD 2011
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $kit_dir/lef/$macro.lef
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design roc_top
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

# A flat netlist written by the flow keeps the hierarchy in escaped names,
# which the link leaves as u_slice0/u_root_gate\/u_icg, so the separator is
# unescaped before names are compared
proc inst_name { inst } {
  string map {\\/ /} [$inst getName]
}

# Driver of the net on a clock pin: a gate, a port, or a failure
proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return [list open {}]
  }
  while { 1 } {
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        lappend driver $candidate
      }
    }
    if { [llength $driver] == 0 } {
      set ports [$net getBTerms]
      if { [llength $ports] == 1 } {
        return [list port [[lindex $ports 0] getName]]
      }
      return [list open [$net getName]]
    }
    if { [llength $driver] > 1 } {
      return [list multiple [$net getName]]
    }
    set inst [[lindex $driver 0] getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list gate [inst_name $inst]]
    }
    if { ![regexp {^(BUF|INV|HB|CKINV)} $master] } {
      return [list cell "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set gates {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    lappend gates $inst
  } elseif { [regexp {^(DFF|SDF)} $master] } {
    lappend flops $inst
  } elseif { [regexp {^(DHL|DLL)} $master] } {
    fail "latch [$inst getName] ($master) is not counted"
  } elseif { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" } {
    fail "cell [$inst getName] ($master) has a clock pin of an unknown kind"
  }
}

# Gate above every gate
set parent [dict create]
foreach gate $gates {
  lassign [clock_driver [$gate findITerm CLK]] kind name
  if { $kind ni {gate port} } {
    fail "clock of gate [inst_name $gate] comes from $kind $name"
  }
  dict set parent [inst_name $gate] [list $kind $name]
}

# Level of an instance: u_sliceN for slice content, top otherwise
proc level_of { name } {
  if { [regexp {^(u_slice\d+)/} $name -> slice] } {
    return $slice
  }
  return top
}

proc is_source_gate { name } {
  global source_gates root_gate
  if { [regexp {^u_slice\d+/(.*)$} $name -> local] && $local eq $root_gate } {
    return 1
  }
  foreach pattern $source_gates {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

for { set slice 0 } { $slice < $slice_count } { incr slice } {
  set root u_slice$slice/$root_gate
  if { ![dict exists $parent $root] } {
    fail "slice $slice has no root gate $root"
    continue
  }
  lassign [dict get $parent $root] kind name
  if { $kind ne "port" || $name ne "clk" } {
    fail "root gate $root is fed from $kind $name, not from port clk"
  }

  # Every other gate of the slice must sit behind the root gate
  foreach gate $gates {
    set name [inst_name $gate]
    if { [level_of $name] ne "u_slice$slice" || $name eq $root } {
      continue
    }
    set behind 0
    set above $name
    while { [lindex [dict get $parent $above] 0] eq "gate" } {
      set above [lindex [dict get $parent $above] 1]
      if { $above eq $root } {
        set behind 1
      }
    }
    if { !$behind } {
      fail "gate $name of slice $slice is not behind its root gate"
    }
  }
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set counts [dict create]
foreach flop $flops {
  set name [inst_name $flop]
  set level [level_of $name]
  lassign [clock_driver [$flop findITerm CLK]] kind driver
  dict incr counts "$level flops"
  if { $kind eq "gate" } {
    if { ![is_source_gate $driver] } {
      dict incr counts "$level gated"
    } else {
      dict incr counts "$level root"
    }
  } elseif { $kind eq "port" } {
    dict incr counts "$level free"
  } else {
    fail "clock of flop $name comes from $kind $driver"
  }
}

proc count { level what } {
  global counts
  if { [dict exists $counts "$level $what"] } {
    return [dict get $counts "$level $what"]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-10s %8s %8s %12s %8s %8s" level flops gated root/divider free share]
set total_flops 0
set total_gated 0
set levels {}
for { set slice 0 } { $slice < $slice_count } { incr slice } {
  lappend levels u_slice$slice
}
lappend levels top
foreach level $levels {
  set level_flops [count $level flops]
  set level_gated [count $level gated]
  if { $level_flops == 0 } {
    fail "no flops found in $level"
    continue
  }
  puts [format "%-10s %8d %8d %12d %8d %7.1f%%" $level $level_flops $level_gated \
    [count $level root] [count $level free] [expr { 100.0 * $level_gated / $level_flops }]]
  incr total_flops $level_flops
  incr total_gated $level_gated
}
if { $total_flops == 0 } {
  fail "no flops found"
  exit 1
}
set share [expr { double($total_gated) / $total_flops }]
puts [format "%-10s %8d %8d %30.1f%%" flat $total_flops $total_gated [expr { 100 * $share }]]
puts "clock gates: [llength $gates], root gates checked: $slice_count"

if { $share < $share_limit } {
  fail [format "%.1f%% of %d flops behind a gate other than a root gate, limit at least %.0f%%" \
    [expr { 100 * $share }] $total_flops [expr { 100 * $share_limit }]]
}
if { $failures == 0 } {
  puts [format "PASS clock-gating: %.1f%% of %d flops behind a gate other than a root gate (limit at least %.0f%%), a root gate at the clock input of all %d slices" \
    [expr { 100 * $share }] $total_flops [expr { 100 * $share_limit }] $slice_count]
} else {
  puts "FAIL clock-gating: $failures failures"
  exit 1
}
