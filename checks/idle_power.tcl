source [file join [file dirname [info script]] flat_design.tcl]

set limit 15.0
set scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "nlc_tb/dut"}]
foreach run {workload bypass idle} {
  set name [string toupper $run]_VCD
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL no activity of the $run run ($name)"
    exit 1
  }
}

# The workload is measured over the bench's throughput window, which its log
# gives in ns, and the dump counts in its own time unit.
proc vcd_unit {path} {
  set channel [open $path]
  set header ""
  while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header "$line "
  }
  close $channel
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s} $header -> count unit]} {
    puts "FAIL no timescale in $path"
    exit 1
  }
  return [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
}
set window {}
if {[info exists ::env(WORKLOAD_LOG)]} {
  set text [read [open $::env(WORKLOAD_LOG)]]
  if {![regexp {FIGURE window_start_ns ([0-9.]+)} $text -> start] || ![regexp {FIGURE window_end_ns ([0-9.]+)} $text -> end]} {
    puts "FAIL $::env(WORKLOAD_LOG) gives no throughput window"
    exit 1
  }
  set unit [vcd_unit $::env(WORKLOAD_VCD)]
  set window [list -begin_time [expr {round($start / $unit)}] -end_time [expr {round($end / $unit)}]]
  puts "workload window $start to $end ns"
}

# standard cells are the total less macros and pads
proc cell_power {run} {
  with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      puts "FAIL the power report of the $run run has no $group row"
      exit 1
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "%-8s standard cells %.3f mW, macros %.3f mW" $run [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
  return $cells
}

foreach run {workload bypass idle} {
  set options [expr {$run eq "workload" ? $window : {}}]
  read_vcd -scope $scope {*}$options $::env([string toupper $run]_VCD)
  set power($run) [cell_power $run]
}
if {$power(workload) <= 0} {
  puts "FAIL no standard-cell power in the workload run"
  exit 1
}

set failures 0
foreach run {bypass idle} {
  set ratio [expr {100.0 * $power($run) / $power(workload)}]
  if {$ratio > $limit} {
    puts "FAIL $run at [format %.1f $ratio]% of the workload's standard-cell power, over $limit%"
    incr failures
  } else {
    puts "$run at [format %.1f $ratio]% of the workload's standard-cell power, at most $limit%"
  }
}
if {$failures} {
  puts "idle_power: failed"
  exit 1
}
puts "idle_power: passed"
