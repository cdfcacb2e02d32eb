#!/usr/bin/env tclsh
# ==============================================================================
# sram_enables.tcl  SRAM enables in idle cycles and presence reads per lookup
# ==============================================================================

# Usage: tclsh scripts/sram_enables.tcl RUN=TRACE,LOG ...
set failures 0
set slice_count 8
set power_mw [dict create tag 8.0 presence 5.0 pending 4.0]
set instances [dict create tag 1 presence 4 pending 1]
set signals {clk slice_clk rst_n bist_en unit_busy lookup_valid lookup_command lookup_replay
             lookup_presence tag_enable tag_write presence_enable presence_write pending_read
             pending_write}

proc fail { message } {
  global failures
  puts "FAIL sram-enables: $message"
  incr failures
}

proc ones { bits } {
  string length [string map {0 ""} $bits]
}

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

proc read_run { run trace log } {
  global slice_count signals

  # Window and verdict of the run
  foreach path [list $trace $log] {
    if { ![file exists $path] } {
      fail "$run: $path not found"
      return {}
    }
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^BENCH PASS$} $text] } {
    fail "$run: the bench run did not pass, see $log"
    return {}
  }
  if { ![regexp -line {^FIGURE window_start_ns ([0-9.]+)$} $text -> start_ns]
       || ![regexp -line {^FIGURE window_end_ns ([0-9.]+)$} $text -> end_ns] } {
    fail "$run: no measurement window in $log"
    return {}
  }
  set start [expr { round($start_ns * 1000) }]
  set end   [expr { round($end_ns * 1000) }]

  # Signal codes by slice
  set channel [open $trace]
  set code_of [dict create]
  set slice -1
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*\$scope module u_slice(\d+) } $line -> slice] } {
      continue
    }
    if { [regexp {^\s*\$var \S+ \d+ (\S+) (\w+)} $line -> code name] && $slice >= 0 } {
      dict lappend code_of $code [list $slice $name]
    }
    if { [string match {*$enddefinitions*} $line] } {
      break
    }
  }
  for { set slice 0 } { $slice < $slice_count } { incr slice } {
    foreach name $signals {
      set value($slice,$name) 0
    }
  }
  set found [llength [concat {*}[dict values $code_of]]]
  if { $found != $slice_count * [llength $signals] } {
    fail "$run: $found probe signals in $trace, [expr { $slice_count * [llength $signals] }] expected"
    close $channel
    return {}
  }

  set counts [dict create]
  foreach key {cycles edges idle idle_enables lookups recall_reads presence_reads double_reads
               stray_reads tag presence pending window_accesses} {
    dict set counts $key 0
  }
  set reported 0
  set time 0
  set changes {}

  # An edge is judged on the values of the step before it, and an SRAM acts
  # only when the slice's gated clock rises at that edge.
  while { 1 } {
    set more [expr { [gets $channel line] >= 0 }]
    if { !$more || [string index $line 0] eq "#" } {
      set rose {}
      foreach change $changes {
        lassign $change slice name bits
        if { $name in {clk slice_clk} && $bits eq "1" && $value($slice,$name) eq "0" } {
          lappend rose $slice,$name
        }
      }
      for { set slice 0 } { $slice < $slice_count } { incr slice } {
        if { "$slice,clk" ni $rose } {
          continue
        }
        set in_window [expr { $time >= $start && $time < $end }]
        if { $in_window && $slice == 0 } {
          dict incr counts cycles
        }
        dict incr counts edges
        set functional [expr { $value($slice,rst_n) eq "1" && $value($slice,bist_en) eq "0" }]
        set enables [expr { $value($slice,tag_enable) + [ones $value($slice,presence_enable)]
                            + $value($slice,pending_read) + $value($slice,pending_write) }]
        if { $functional && $value($slice,unit_busy) eq "0" } {
          dict incr counts idle
          if { $enables > 0 } {
            dict incr counts idle_enables
            if { [incr reported] <= 5 } {
              fail "$run: slice $slice enables an SRAM in an idle cycle at [expr { $time / 1000.0 }] ns"
            }
          }
        }
        if { "$slice,slice_clk" ni $rose } {
          continue
        }

        # Presence reads of this edge belong to the lookup in the first stage
        set reads 0
        foreach enable [split $value($slice,presence_enable) ""] write [split $value($slice,presence_write) ""] {
          if { $enable eq "1" && $write ne "1" } {
            incr reads
          }
        }
        if { $functional } {
          set lookup [expr { $value($slice,lookup_valid) eq "1"
                             && ($value($slice,lookup_command) eq "1" || $value($slice,lookup_replay) eq "1") }]
          set recall [expr { $value($slice,lookup_valid) eq "1" && $value($slice,lookup_presence) eq "1" }]
          dict incr counts lookups $lookup
          dict incr counts recall_reads [expr { $recall && $reads > 0 }]
          dict incr counts presence_reads $reads
          if { $reads > 1 } {
            dict incr counts double_reads
            if { [incr reported] <= 5 } {
              fail "$run: slice $slice reads $reads presence ways in one lookup at [expr { $time / 1000.0 }] ns"
            }
          } elseif { $reads == 1 && !$lookup && !$recall } {
            dict incr counts stray_reads
            if { [incr reported] <= 5 } {
              fail "$run: slice $slice reads a presence way with no lookup at [expr { $time / 1000.0 }] ns"
            }
          }
        }
        if { $in_window } {
          dict incr counts tag $value($slice,tag_enable)
          dict incr counts presence [ones $value($slice,presence_enable)]
          dict incr counts pending [expr { $value($slice,pending_read) + $value($slice,pending_write) }]
          dict incr counts window_accesses $enables
        }
      }
      foreach change $changes {
        lassign $change slice name bits
        set value($slice,$name) $bits
      }
      set changes {}
      if { !$more } {
        break
      }
      set time [string range $line 1 end]
      continue
    }

    # Value changes, scalar or vector
    if { [regexp {^([01xz])(\S+)$} $line -> bits code] || [regexp {^b([01xz]+) (\S+)$} $line -> bits code] } {
      if { [dict exists $code_of $code] } {
        foreach target [dict get $code_of $code] {
          lassign $target slice name
          if { [regexp {[xz]} $bits] } {
            fail "$run: $name of slice $slice is unknown at [expr { $time / 1000.0 }] ns"
          }
          if { $name in {presence_enable presence_write} } {
            set bits [string repeat 0 [expr { 4 - [string length $bits] }]]$bits
          }
          lappend changes [list $slice $name $bits]
        }
      }
    } elseif { $line ne "" && ![string match {$*} $line] } {
      fail "$run: unparsed trace line '$line'"
      break
    }
  }
  close $channel
  if { [dict get $counts cycles] == 0 } {
    fail "$run: no clock edge in the window of $trace"
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Runs and report
# ------------------------------------------------------------------------------

if { [llength $argv] == 0 } {
  puts stderr "usage: sram_enables.tcl RUN=TRACE,LOG ..."
  exit 2
}

puts [format "%-10s %7s %8s %8s %8s %8s %8s %8s %8s %8s" run cycles idle "idle en" lookups \
  "pv reads" "recall" ">1 read" "no look" accesses]
set results [dict create]
foreach argument $argv {
  if { ![regexp {^(\w+)=([^,]+),(.+)$} $argument -> run trace log] } {
    fail "argument $argument is not RUN=TRACE,LOG"
    continue
  }
  set counts [read_run $run $trace $log]
  if { [dict size $counts] == 0 } {
    continue
  }
  dict set results $run $counts
  puts [format "%-10s %7d %8d %8d %8d %8d %8d %8d %8d %8d" $run [dict get $counts cycles] \
    [dict get $counts idle] [dict get $counts idle_enables] [dict get $counts lookups] \
    [dict get $counts presence_reads] [dict get $counts recall_reads] \
    [dict get $counts double_reads] [dict get $counts stray_reads] [dict get $counts window_accesses]]
}

# Enable duty per SRAM, for the IR analysis
puts ""
puts [format "%-10s %-10s %10s %12s %12s" run sram duty "slice mW" "block mW"]
dict for {run counts} $results {
  set cycles [dict get $counts cycles]
  if { $cycles == 0 } {
    continue
  }
  foreach sram {tag presence pending} {
    set duty [expr { double([dict get $counts $sram]) / ($cycles * $slice_count * [dict get $instances $sram]) }]
    set slice_mw [expr { $duty * [dict get $power_mw $sram] * [dict get $instances $sram] }]
    puts [format "%-10s %-10s %10.4f %12.3f %12.3f" $run $sram $duty $slice_mw [expr { $slice_count * $slice_mw }]]
    dict set results $run duty_$sram $duty
  }
}

# The idle run must leave every SRAM alone in its window
if { [dict exists $results idle] && [dict get $results idle window_accesses] > 0 } {
  fail "[dict get $results idle window_accesses] SRAM accesses in the idle window, limit 0"
}
if { ![dict exists $results idle] } {
  fail "no idle run"
}

set idle_enables 0
set double_reads 0
set stray_reads 0
dict for {run counts} $results {
  incr idle_enables [dict get $counts idle_enables]
  incr double_reads [dict get $counts double_reads]
  incr stray_reads [dict get $counts stray_reads]
}
if { $idle_enables > 0 } {
  fail "$idle_enables SRAM enables in idle cycles, limit 0"
}
if { $double_reads + $stray_reads > 0 } {
  fail "$double_reads lookups with more than one presence read and $stray_reads reads without a lookup, limit 0"
}
if { $failures > 0 } {
  puts "FAIL sram-enables: $failures failures"
  exit 1
}
puts "PASS sram-enables: 0 SRAM enables in idle cycles (limit 0), at most one presence read per lookup in [dict size $results] runs, 0 accesses in the idle window (limit 0)"
