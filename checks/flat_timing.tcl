source [file join [file dirname [info script]] flat_design.tcl]

set mode [file rootname [file tail $::env(SDC)]]
set failures 0
foreach {check kind} {setup max hold min} {
  set slack [sta::worst_slack -$kind]
  set total [sta::total_negative_slack -$kind]
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL $mode $corner: no $check path"
    exit 1
  }
  set path [lindex $paths 0]
  set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  set line "$mode $corner $check: worst [format %.1f $slack] ps, total negative [format %.1f $total] ps ($where)"
  if {$slack < 0} {
    puts "FAIL $line"
    incr failures
  } else {
    puts $line
  }
}

if {$failures} {
  puts "flat_timing $mode $corner: failed"
  exit 1
}
puts "flat_timing $mode $corner: passed"
