#!/usr/bin/env tclsh
# ==============================================================================
# checks_sram_fault.tcl  Enable traces with two SRAM faults added
# ==============================================================================

# Usage: tclsh checks_sram_fault.tcl WORKLOAD_TRACE IDLE_TRACE OUTPUT_DIR
#
# Two faults on copies of the real traces: in the workload, the first
# presence read of slice 0 after 2,000 ns reads ways 0 and 1 together; in the
# idle run, slice 0 enables its tag SRAM for 10 ns from 1,000 ns.
lassign $argv workload idle output

proc code_of { lines slice name } {
  set in_slice 0
  foreach line $lines {
    if { [regexp {^\s*\$scope module u_slice(\d+) } $line -> found] } {
      set in_slice [expr { $found == $slice }]
    }
    if { $in_slice && [regexp "^\\s*\\\$var \\S+ \\d+ (\\S+) $name\\M" $line -> code] } {
      return $code
    }
  }
  puts stderr "checks_sram_fault: $name of slice $slice not found"
  exit 1
}

proc read_lines { path } {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc write_lines { path lines } {
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

file mkdir $output

# Two presence ways read in one lookup
set lines [read_lines $workload]
set code [code_of $lines 0 presence_enable]
set time 0
set done 0
set result {}
foreach line $lines {
  if { [regexp {^#(\d+)$} $line -> time] } {
  } elseif { !$done && $time >= 2000000 && [regexp "^b(0*1|0*10|0*100|1000) [regsub -all {\W} $code {\\&}]\$" $line] } {
    set line "b0011 $code"
    set done 1
  }
  lappend result $line
}
if { !$done } {
  puts stderr "checks_sram_fault: no presence read of slice 0 after 2,000 ns"
  exit 1
}
write_lines $output/workload.vcd $result

# Tag SRAM enabled while the slice is idle
set lines [read_lines $idle]
set code [code_of $lines 0 tag_enable]
set result {}
set state 0
foreach line $lines {
  lappend result $line
  if { [regexp {^#(\d+)$} $line -> time] } {
    if { $state == 0 && $time >= 1000000 } {
      lappend result "1$code"
      set state 1
    } elseif { $state == 1 && $time >= 1010000 } {
      lappend result "0$code"
      set state 2
    }
  }
}
if { $state != 2 } {
  puts stderr "checks_sram_fault: the idle trace ends before 1,010 ns"
  exit 1
}
write_lines $output/idle.vcd $result
puts "checks_sram_fault: wrote $output/workload.vcd and $output/idle.vcd"
