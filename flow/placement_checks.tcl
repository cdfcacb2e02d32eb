# ==============================================================================
# placement_checks.tcl  Constraints, macros and supplies of a placed level
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_stage $::env(STAGE) {ss}
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# read_constraints stops on any reader warning, so a name that matches nothing
# ends the check here.
read_constraints $mode
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so in scan shift and BIST the registers and SRAMs behind such a gate show as
# unclocked. Those endpoints, and ports that they drive, are counted apart.
# Every other finding fails.
proc clocked_by_gate { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK" } {
        return 1
      }
    }
  }
  return 0
}

# An endpoint is left to sign-off when every register or SRAM in its fan-in
# cone is clocked by a gate. The cone is traced through combinational cells.
proc behind_held_gate { name } {
  set block [ord::get_db_block]
  set nets {}
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    lappend nets [$bterm getNet]
  } else {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      return 0
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [clocked_by_gate [$iterm getInst]] && [[$iterm getMTerm] getName] ne "SI" } {
      return 1
    }
    lappend nets [$iterm getNet]
  }

  set seen [dict create]
  set starts 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 && [lsearch -exact [lmap b [$net getBTerms] { $b getIoType }] INPUT] >= 0 } {
      return 0
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
        if { ![clocked_by_gate $inst] } {
          return 0
        }
        incr starts
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  expr { $starts > 0 }
}

tee -variable setup_log { check_setup -verbose }
set excused 0
set section ""
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { $mode in {shift bist} && [string match "*unconstrained endpoints*" $section] \
       && [behind_held_gate $name] } {
    incr excused
    continue
  }
  fail "$mode: $section $name"
}
puts "Endpoints behind clock gates held open, left to sign-off: $excused"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$macro getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $macro || [$other getName] < $name } {
      continue
    }
    set box2 [$other getBBox]
    if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] \
         && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Standard cells are legal only after detailed placement
if { $::env(STAGE) eq "detail_place" && [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    } elseif { [$net getSigType] ne $type || ![$net isSpecial] } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}

# Before legalization the cells sit off their rails, so only the fixed ones
# (macros, taps, the root gate) are held to the grid then.
set grid_options {}
if { $::env(STAGE) ne "detail_place" } {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_options } message] } {
    fail "power grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { $failures > 0 } {
  puts "placement checks of $level ($mode): $failures failures"
  exit 1
}
puts "placement checks of $level ($mode): pass"
