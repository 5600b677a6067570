source checks/flat_design.tcl

# registers by level
set tile_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  if {[string match u_tile_* [get_full_name $register]]} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
set core_clock [get_clocks core_clk]
set reg_clock [get_clocks reg_clk]

proc class_line {name kind arguments} {
  set paths [find_timing_paths -path_delay $kind {*}$arguments -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 1e6]
  if {![llength $paths]} {
    puts [format "%-28s %-5s no path" $name $kind]
    return
  }
  set worst [lindex $paths 0]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set where "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  puts [format "%-28s %-5s worst %7.1f ps  failing %5d of %6d  total %9.1f ps  (%s)" $name $kind \
    [get_property $worst slack] $failing [llength $paths] $total $where]
}

set kind [expr {$corner eq "FF" ? "min" : "max"}]
puts "timing classes at $corner, [file tail $::env(SDC)]"
class_line "inside the tile" $kind [list -from $tile_registers -to $tile_registers]
class_line "top to tile (broadcasts)" $kind [list -from $top_registers -to $tile_registers]
class_line "tile to top (corrections)" $kind [list -from $tile_registers -to $top_registers]
class_line "reg_clk to core_clk" $kind [list -from $reg_clock -to $core_clock]
class_line "core_clk to reg_clk" $kind [list -from $core_clock -to $reg_clock]
class_line "AXI inputs" $kind [list -from [get_ports s_axi_* -filter "direction == input"]]
class_line "AXI outputs" $kind [list -to [get_ports s_axi_* -filter "direction == output"]]
class_line "sample inputs" $kind [list -from [get_ports in_*]]
class_line "sample outputs" $kind [list -to [get_ports out_*]]
class_line "inside the top" $kind [list -from $top_registers -to $top_registers]
class_line "inside the top, reg_clk" $kind [list -from $reg_clock -to $reg_clock]

# tile port budgets, from each copy's mean clock arrival at its registers
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set period [get_property $core_clock period]
puts "tile ports at $corner: data at the pins after the copy's mean clock arrival"
foreach copy $copies {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $core_clock -edge_triggered] {
    if {[string match $copy/* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latest -1e9
  set earliest 1e9
  foreach pin [get_pins $copy/* -filter "direction == input"] {
    set name [get_name $pin]
    if {![regexp {^(smp_|wgt_|cfg_)} [lindex [split $name /] end]]} continue
    set late [get_property $pin arrival_max_rise]
    set late_fall [get_property $pin arrival_max_fall]
    set early [get_property $pin arrival_min_rise]
    set early_fall [get_property $pin arrival_min_fall]
    foreach value [list $late $late_fall] {
      if {[string is double -strict $value] && $value > $latest} { set latest $value; set latest_pin $name }
    }
    foreach value [list $early $early_fall] {
      if {[string is double -strict $value] && $value < $earliest} { set earliest $value; set earliest_pin $name }
    }
  }
  set needed 1e9
  foreach pin [get_pins $copy/cor_* -filter "direction == output"] {
    foreach value [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] {
      if {[string is double -strict $value] && $value < $needed} { set needed $value; set needed_pin [get_name $pin] }
    }
  }
  puts [format "%s mean clock %.1f ps; latest input %.1f ps (%s), earliest input %.1f ps (%s); output needed %.1f ps before the next mean edge (%s)" \
    $copy $mean [expr {$latest - $mean}] $latest_pin [expr {$earliest - $mean}] $earliest_pin \
    [expr {$period + $mean - $needed}] $needed_pin]
}
