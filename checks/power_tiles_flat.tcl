source [file join [file dirname [info script]] flat_design.tcl]

foreach name {WORKLOAD_LOG WORKLOAD_VCD TILE_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL missing $name"
    exit 1
  }
}
set scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "nlc_tb/dut"}]

# the tile's own sign-off figure, the first power_mw of its report
set channel [open $::env(TILE_REPORT)]
set text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> signoff_mw]} {
  puts "FAIL $::env(TILE_REPORT) gives no power_mw"
  exit 1
}

# throughput window of the workload, in the dump's time unit
set channel [open $::env(WORKLOAD_LOG)]
set text [read $channel]
close $channel
if {![regexp {FIGURE window_start_ns ([0-9.]+)} $text -> start] || ![regexp {FIGURE window_end_ns ([0-9.]+)} $text -> end]} {
  puts "FAIL $::env(WORKLOAD_LOG) gives no throughput window"
  exit 1
}
set channel [open $::env(WORKLOAD_VCD)]
set header ""
while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header "$line "
}
close $channel
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s} $header -> count unit]} {
  puts "FAIL no timescale in $::env(WORKLOAD_VCD)"
  exit 1
}
set tick [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]

# The clock rate at each copy's core_clk pin shows how much of the run the
# top's gate let the copy run.
proc tile_power {label} {
  global copies
  set power [dict create]
  foreach copy $copies {
    dict set power $copy 0.0
  }
  foreach inst [sta::network_leaf_instances] {
    if {[regexp {^(u_tile_[0-9]+)/} [get_full_name $inst] -> copy]} {
      set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      dict set power $copy [expr {[dict get $power $copy] + $total}]
    }
  }
  foreach copy $copies {
    if {[dict get $power $copy] <= 0} {
      puts "FAIL no power in $copy over the $label"
      exit 1
    }
    set pin [get_pins $copy/core_clk]
    set rate [expr {[lindex [get_property $pin activity] 0] / 2e9}]
    dict set ::result $copy $label [list [expr {[dict get $power $copy] * 1e3}] $rate]
  }
}

read_vcd -scope $scope $::env(WORKLOAD_VCD)
tile_power run
read_vcd -scope $scope -begin_time [expr {round($start / $tick)}] -end_time [expr {round($end / $tick)}] $::env(WORKLOAD_VCD)
tile_power window

puts "tile power flat, workload run and window $start to $end ns, against the tile's own sign-off of [format %.3f $signoff_mw] mW"
puts [format "%-9s %10s %10s %12s %12s" tile run_mw window_mw run_clk_ghz window_clk_ghz]
set sums {0.0 0.0}
foreach copy $copies {
  lassign [dict get $::result $copy run] run run_rate
  lassign [dict get $::result $copy window] window window_rate
  puts [format "%-9s %10.3f %10.3f %12.3f %12.3f" $copy $run $window $run_rate $window_rate]
  set sums [list [expr {[lindex $sums 0] + $run}] [expr {[lindex $sums 1] + $window}]]
}
puts [format "%-9s %10.3f %10.3f" mean [expr {[lindex $sums 0] / [llength $copies]}] [expr {[lindex $sums 1] / [llength $copies]}]]
puts "power_tiles_flat: done"
