set ::env(CORNER) SS
source [file join [file dirname [info script]] flat_design.tcl]

set latency_limit 595.0
set skew_limit 100.0
set failures 0

# register file reads, with the SDC's on-chip variation
group_path -name rf_read \
  -from [get_cells u_tile_*/u_rf.read_address*] \
  -to [get_cells u_tile_*/lanes*.u_lane.operand_q*]
set paths [find_timing_paths -path_delay max -path_group rf_read -group_path_count 1]
if {![llength $paths]} {
  puts "FAIL no path in the group rf_read"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
if {$slack < 0} {
  puts "FAIL rf_read worst setup slack [format %.1f $slack] ps ($where)"
  incr failures
} else {
  puts "rf_read worst setup slack [format %.1f $slack] ps ($where)"
}

# Insertion delay and skew are taken without the derates, at the rising edge
# of each register's clock pin. Macro clock pins are left out.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set levels {top {} tile {}}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    # the register file's Liberty marks no macro, so memories go by name too
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match fake* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL no arrival at [get_full_name $pin]"
      exit 1
    }
    dict lappend levels [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}] $arrival
  }
  set all [concat [dict get $levels top] [dict get $levels tile]]
  if {![llength $all]} {
    puts "FAIL no register on $name"
    incr failures
    continue
  }
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
  foreach level {top tile} {
    set values [dict get $levels $level]
    if {[llength $values]} {
      puts [format "%s %s registers: %d, latency %.1f to %.1f ps" $name $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  if {$latest > $latency_limit} {
    puts "FAIL $name insertion delay [format %.1f $latest] ps, over $latency_limit ps"
    incr failures
  } else {
    puts "$name insertion delay [format %.1f $latest] ps, at most $latency_limit ps"
  }
  if {$skew > $skew_limit} {
    puts "FAIL $name skew [format %.1f $skew] ps, over $skew_limit ps"
    incr failures
  } else {
    puts "$name skew [format %.1f $skew] ps, at most $skew_limit ps"
  }
}

if {$failures} {
  puts "clock_tree: $failures failed"
  exit 1
}
puts "clock_tree: all passed"
