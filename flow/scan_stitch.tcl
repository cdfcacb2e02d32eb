# ==============================================================================
# scan_stitch.tcl  Scan chains ordered by placed location
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage global_place
set block [ord::get_db_block]
lassign [list [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]] die_x die_y

# A chain visits its flops in bands of band_height, across the west half of
# its span and back over the east half, so that it starts and ends near the
# edge of its scan ports.
set band_height 5.0

proc flop_location { inst } {
  lassign [$inst getLocation] x y
  list [um $x] [um $y]
}

# Items of {x y value} in bands of a height, up or down, each band west to
# east and the next back: their values in that order
proc banded_order { items height direction } {
  set bands [dict create]
  foreach item $items {
    lassign $item x y value
    dict lappend bands [expr { int($y / $height) }] [list $x $value]
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if { $direction eq "down" } {
    set band_keys [lreverse $band_keys]
  }
  set east_to_west 0
  foreach key $band_keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if { $east_to_west } {
      set row [lreverse $row]
    }
    foreach pair $row {
      lappend order [lindex $pair 1]
    }
    set east_to_west [expr { !$east_to_west }]
  }
  return $order
}

proc serpentine { flops direction } {
  global band_height
  set items {}
  foreach flop $flops {
    lappend items [list {*}[flop_location $flop] $flop]
  }
  return [banded_order $items $band_height $direction]
}

# A level may keep each clock net's flops together along its chains
# (scan_clock_groups in its settings). A scan hop between registers of two
# gates' subtrees carries the skew between them and needs hold delay, while
# neighbours on one subtree share its leaves. The groups follow each other
# in the serpentine order of their centroids, each group's flops in
# serpentine order of their own.
proc clock_net_name { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  return [$net getName]
}

proc grouped_serpentine { flops direction } {
  global scan_group_band
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_net_name $flop] $flop
  }
  # Each group stands at its centroid in the order of the groups
  set centroids {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [flop_location $flop] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    lappend centroids [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $name]
  }
  set order {}
  foreach name [banded_order $centroids $scan_group_band $direction] {
    lappend order {*}[serpentine [dict get $groups $name] $direction]
  }
  puts "scan_stitch: [dict size $groups] clock groups, $direction"
  return $order
}

proc chain_order { flops direction } {
  if { [info exists ::scan_clock_groups] && $::scan_clock_groups } {
    return [grouped_serpentine $flops $direction]
  }
  return [serpentine $flops $direction]
}

proc compare_x { a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}

proc connect_port_net { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" } {
    error "scan port $port_name not found"
  }
  return $bterm
}

# The RTL ties each scan output low, through a tie cell and often a port
# buffer. Those cells are taken off the port's net, and each net behind them
# goes too once nothing else loads it.
proc remove_constant_drivers { port_net port_name } {
  set pending [list $port_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $net ne $port_net && $loads > 0 } {
      continue
    }

    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if { ![regexp {^(TIE|BUF|HB|INV)} $master] } {
        error "$port_name is driven by $name ($master), not by a tie-off"
      }
      foreach pin [$driver getITerms] {
        set pin_net [$pin getNet]
        if { $pin_net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        $pin disconnect
        if { [$pin isInputSignal] } {
          lappend pending $pin_net
        }
      }
      odb::dbInst_destroy $driver
      puts "  removed tie-off cell $name ($master) from $port_name"
    }
    if { $net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Several chains split the flops by x into groups of equal length, west to
# east, in the order the settings list them.
set scan_flops [lsort -command compare_x [insts_of_master SDFH*]]

# Synchronizers are never swapped to scan flops, so no chain can start or end
# on a first stage. A scan flop inside one means the swap went wrong.
set sync_paths [sync_instances]
foreach flop $scan_flops {
  if { [is_sync_flop [$flop getName] $sync_paths] } {
    error "synchronizer flop [$flop getName] is a scan flop"
  }
}

set chain_count [llength $scan_chains]
set per_chain [expr { int(ceil([llength $scan_flops] / double($chain_count))) }]
set assigned 0

foreach chain $scan_chains {
  lassign $chain in_port out_port
  set members [lrange $scan_flops $assigned [expr { $assigned + $per_chain - 1 }]]
  incr assigned [llength $members]
  set region_west [lindex [flop_location [lindex $members 0]] 0]
  set region_east [lindex [flop_location [lindex $members end]] 0]
  set middle [expr { ($region_west + $region_east) / 2 }]
  set west_half {}
  set east_half {}
  foreach flop $members {
    if { [lindex [flop_location $flop] 0] < $middle } {
      lappend west_half $flop
    } else {
      lappend east_half $flop
    }
  }
  # Leave from the edge that holds the scan ports, and come back to it
  set port_box [[connect_port_net $in_port] getBBox]
  if { [um [$port_box yMin]] < $die_y / 2 } {
    set order [concat [chain_order $west_half up] [chain_order $east_half down]]
  } else {
    set order [concat [chain_order $west_half down] [chain_order $east_half up]]
  }

  # Scan in to the first SI, each QN to the next SI, the last QN to scan out
  set in_net [[connect_port_net $in_port] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $in_net
    set in_net [[$flop findITerm QN] getNet]
    if { $in_net eq "NULL" } {
      set in_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $in_net
    }
  }

  # The tie-off and its port buffer go, and a new buffer at the port drives
  # it from the chain's last flop, as every other port has one. The port
  # keeps its own net with that buffer as its one driver.
  set out_bterm [connect_port_net $out_port]
  set port_net [$out_bterm getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block [string map {[ _ ] _} $out_port]_port]
    $out_bterm connect $port_net
  } else {
    remove_constant_drivers $port_net $out_port
  }
  set name [string map {[ _ ] _} $out_port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt] $name]
  lassign [$out_bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $port_net
  puts "Chain $in_port -> $out_port: [llength $order] flops"
}

global_connect

if { $assigned != [llength $scan_flops] } {
  error "[expr { [llength $scan_flops] - $assigned }] scan flops left off every chain"
}

write_stage scan_stitch
