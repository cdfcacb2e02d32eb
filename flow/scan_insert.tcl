# ==============================================================================
# scan_insert.tcl  Scan flop swap and clock-gate test enables
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "port $name has no net"
  }
  return [$bterm getNet]
}

set scan_en_net   [port_net scan_en]
set test_mode_net [port_net test_mode]

# ------------------------------------------------------------------------------
# Synchronisers
# ------------------------------------------------------------------------------

# The flat database has lost module names, so the synthesized netlist gives the
# instance path of every synchroniser. Their flops stay plain and off the
# chains, so no chain touches a first stage.
set children  [dict create]
set instances [dict create]
set channel [open $::env(SYNTH_NETLIST)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^module\s+\\?([^\s(]+)} $line -> module] } {
    dict set children $module {}
  } elseif { [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> child inst] } {
    dict lappend instances $module [list $child $inst]
  }
}
close $channel

# Keep only instances of modules, not of cells
dict for {module pairs} $instances {
  foreach pair $pairs {
    if { [dict exists $children [lindex $pair 0]] } {
      dict lappend children $module $pair
    }
  }
}

proc sync_paths { module prefix } {
  global children sync_modules
  set found {}
  foreach pair [dict get $children $module] {
    lassign $pair child inst
    set path $prefix$inst
    foreach pattern $sync_modules {
      if { [string match $pattern $child] } {
        lappend found $path
      }
    }
    lappend found {*}[sync_paths $child $path/]
  }
  return $found
}

set sync_instances [sync_paths $level ""]
puts "Synchronisers: [llength $sync_instances]"

proc is_sync_flop { name } {
  global sync_instances
  set name [string map {\\ ""} $name]
  foreach path $sync_instances {
    if { [string first $path/ $name] == 0 } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

# SDFH has the D, CLK and QN of DFFHQN plus SE and SI. The instance is rebuilt
# under its own name so that registers keep their names for equivalence.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [is_sync_flop $name] } {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "Scan flops: $swapped, plain flops kept: [llength $kept]"
foreach name $kept {
  puts "  kept $name"
}

set remaining [llength [insts_of_master DFF*]]
if { $remaining != [llength $kept] } {
  error "[expr { $remaining - [llength $kept] }] flops have no scan twin"
}

# ------------------------------------------------------------------------------
# Clock-gate test enables
# ------------------------------------------------------------------------------

set moved 0
foreach gate [insts_of_master ICG*] {
  set enable [$gate findITerm SE]
  if { [$enable getNet] eq $test_mode_net } {
    continue
  }
  $enable disconnect
  $enable connect $test_mode_net
  incr moved
}
puts "Clock gates moved to test_mode: $moved"

# Tie cells left without loads
foreach tie [insts_of_master TIE*] {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

write_stage scan_insert
