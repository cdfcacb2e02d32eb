# ==============================================================================
# scan_chains.tcl  Scan chains of a stitched level, and its netlist
# ==============================================================================

set database $::env(SCAN_DB)
set output   $::env(SCAN_OUT)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL scan-shift: $message"
  incr failures
}

if { ![file exists $database] } {
  fail "database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Chains of the slice, by its scan_in port, for the top's chains through it
set slice_chains [dict create]
if { [info exists ::env(SLICE_CHAINS)] && $::env(SLICE_CHAINS) ne "" } {
  set channel [open $::env(SLICE_CHAINS)]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d)$} $line -> input out length invert] } {
      dict set slice_chains $input [list $out $length $invert]
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# The scan-path loads of a net, looking through buffers and inverters:
# a list of {kind object inverted}
proc scan_loads { net } {
  set loads {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF} $master] && $pin eq "SI" } {
        lappend loads [list flop $inst $inverted]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend loads [list block $iterm $inverted]
      } elseif { [regexp {^(BUF|HB)} $master] && $pin eq "A" } {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif { [regexp {^INV} $master] && $pin eq "A" } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      }
    }
  }
  return $loads
}

set on_chain [dict create]
set chains {}
foreach bterm [lsort -dictionary -command {apply {{a b} {
      string compare -nocase [$a getName] [$b getName] }}} [$block getBTerms]] {
  if { ![string match scan_in* [$bterm getName]] } {
    continue
  }
  set start [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set invert 0
  set end {}
  while { $net ne "NULL" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain from $start has [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    set invert [expr { $invert ^ $inverted }]
    if { $kind eq "port" } {
      set end [$object getName]
      break
    } elseif { $kind eq "flop" } {
      if { [dict exists $on_chain [$object getName]] } {
        fail "chain from $start loops at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $start
      incr length
      set invert [expr { !$invert }]
      set net [[$object findITerm QN] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      if { ![dict exists $slice_chains $pin] } {
        fail "chain from $start enters [[$object getInst] getName]/$pin, whose chain is not known"
        break
      }
      lassign [dict get $slice_chains $pin] slice_out slice_length slice_invert
      incr length $slice_length
      set invert [expr { $invert ^ $slice_invert }]
      set net [[[$object getInst] findITerm $slice_out] getNet]
    }
  }
  if { $end eq "" } {
    fail "chain from $start does not reach a scan output"
    continue
  }
  lappend chains [list $start $end $length $invert]
}

# A net that keeps a port's name after the port has moved to another net is
# written to Verilog under the port's name, which gives the port two drivers.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set named [$block findNet $name]
  if { [string match scan_* $name] && $named ne "NULL" && $named ne [$bterm getNet] } {
    fail "net $name is left beside the net [[$bterm getNet] getName] of port $name, so the written netlist drives $name twice"
  }
}

# Every scan flop must sit on a chain
set scan_flops 0
set other_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF} $master] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend off_chain [$inst getName]
    }
  } elseif { [regexp {^DFF} $master] } {
    incr other_flops
  }
}
if { [llength $off_chain] > 0 } {
  fail "[llength $off_chain] scan flops on no chain, [join [lrange $off_chain 0 4] {, }] first"
}

# ------------------------------------------------------------------------------
# Chain table, bench parameters and netlist
# ------------------------------------------------------------------------------

if { [llength $chains] == 0 } {
  fail "no scan chain in $database"
}
puts [format "%-12s %-12s %8s %8s" input output flops inverts]
file mkdir $output
set channel [open $output/chains.txt w]
foreach chain $chains {
  puts [format "%-12s %-12s %8d %8d" {*}$chain]
  puts $channel "chain [join $chain]"
}
close $channel
puts "$level: [llength $chains] chains, [dict size $on_chain] of $scan_flops scan flops on them, $other_flops flops without scan"

set channel [open $output/chains.svh w]
puts $channel "// Generated by scripts/scan_chains.tcl from $database; do not edit."
puts $channel "localparam int CHAINS = [llength $chains];"
# Flat vectors, highest chain first, because Icarus has no array parameters
set reversed [lreverse $chains]
puts $channel "localparam logic \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join [lmap chain $reversed { format "32'd%d" [lindex $chain 2] }] {, }]};"
puts $channel "localparam logic \[CHAINS-1:0\] CHAIN_INVERTS = {[join [lmap chain $reversed { format "1'b%d" [lindex $chain 3] }] {, }]};"
close $channel

# Taps, fillers and end caps are left out, as in the flow's own netlist,
# because the kit has simulation models for the RVT ones alone
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} && [$master getName] ni $physical_only } {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $output/netlist.v
if { $failures > 0 } {
  puts "FAIL scan-shift: $failures failures in the chains of $level"
  exit 1
}
