# ==============================================================================
# slvt_share.tcl  SLVT share of cells, SLVT flops and clock cells
# ==============================================================================

set share_limit 0.35
set slice_count 8
set failures    0

proc fail { message } {
  global failures
  puts "FAIL slvt-share: $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Counting one level
# ------------------------------------------------------------------------------

# Cells that drive a clock pin, found by following every clock pin up
# through buffers, inverters and gates
proc clock_cells { block } {
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm clk]
    }
    if { $iterm ne "NULL" } {
      lappend pending $iterm
    }
  }
  while { [llength $pending] > 0 } {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach candidate [$net getITerms] {
      if { ![$candidate isOutputSignal] } {
        continue
      }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master] } {
        continue
      }
      dict set found [$inst getName] $master
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if { $input ne "NULL" } {
          lappend pending $input
        }
      }
    }
  }
  return $found
}

proc count_level { path } {
  if { ![file exists $path] } {
    fail "database $path not found"
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set counts [dict create cells 0 slvt 0 flops 0 slvt_flops 0 clock 0 slvt_clock 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
      fail "cell [$inst getName] has master $name of no known threshold"
      continue
    }
    dict incr counts cells
    if { $vt eq "SL" } {
      dict incr counts slvt
    }
    if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
      dict incr counts flops
      if { $vt eq "SL" } {
        dict incr counts slvt_flops
      }
    }
  }
  dict for {inst master} [clock_cells $block] {
    dict incr counts clock
    if { [string match *_SL $master] } {
      dict incr counts slvt_clock
    }
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Levels and flat
# ------------------------------------------------------------------------------

set levels [list roc_slice $::env(SLICE_DB) roc_top $::env(TOP_DB)]
set flat [dict create cells 0 slvt 0 flops 0 slvt_flops 0 clock 0 slvt_clock 0]
puts [format "%-10s %8s %8s %8s %8s %10s %8s %10s  %s" level count cells slvt share flops "slvt flops" clock "slvt clock" database]
foreach {level path} $levels {
  set counts [count_level $path]
  if { [dict size $counts] == 0 } {
    continue
  }
  if { [dict get $counts cells] == 0 } {
    fail "no standard cells in $path"
    continue
  }
  set copies [expr { $level eq "roc_slice" ? $slice_count : 1 }]
  dict for {key value} $counts {
    dict incr flat $key [expr { $copies * $value }]
  }
  puts [format "%-10s %8d %8d %8d %7.1f%% %8d %10d %8d %10d  %s" $level $copies \
    [dict get $counts cells] [dict get $counts slvt] \
    [expr { 100.0 * [dict get $counts slvt] / [dict get $counts cells] }] \
    [dict get $counts flops] [dict get $counts slvt_flops] \
    [dict get $counts clock] [dict get $counts slvt_clock] $path]
}
if { $failures > 0 } {
  puts "FAIL slvt-share: $failures failures, no flat figure"
  exit 1
}

set share [expr { double([dict get $flat slvt]) / [dict get $flat cells] }]
puts [format "%-10s %8s %8d %8d %7.1f%% %8d %10d %8d %10d" flat "" \
  [dict get $flat cells] [dict get $flat slvt] [expr { 100 * $share }] \
  [dict get $flat flops] [dict get $flat slvt_flops] \
  [dict get $flat clock] [dict get $flat slvt_clock]]

if { $share > $share_limit } {
  fail [format "%.1f%% of %d cells are SLVT, limit at most %.0f%%" [expr { 100 * $share }] \
    [dict get $flat cells] [expr { 100 * $share_limit }]]
}
if { [dict get $flat slvt_flops] > 0 } {
  fail "[dict get $flat slvt_flops] SLVT flops, limit 0"
}
if { [dict get $flat slvt_clock] > 0 } {
  fail "[dict get $flat slvt_clock] SLVT clock buffers and gates, limit 0"
}
if { $failures > 0 } {
  puts "FAIL slvt-share: $failures failures"
  exit 1
}
puts [format "PASS slvt-share: %.1f%% of %d cells SLVT (limit at most %.0f%%), 0 SLVT flops and clock cells (limit 0)" \
  [expr { 100 * $share }] [dict get $flat cells] [expr { 100 * $share_limit }]]
