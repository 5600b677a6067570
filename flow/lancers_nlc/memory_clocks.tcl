# memory gates on earlier branches
# A gate in front of a memory adds its own delay to the macro's clock pin,
# against macro inputs that need some 50 ps of hold, so each memory gate is
# moved up the tree, one buffer at a time, until the macro's clock at the
# fast corner arrives at least MEMORY_CLOCK_LEAD ps before the mean of the
# registers that drive it.
if {[info commands all_fanin] eq ""} {
  interp alias {} all_fanin {} get_fanin
}

proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc memory_offset {macro clock_pin} {
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend data_pins $pin
    }
  }
  set arrivals {}
  foreach start [all_fanin -to $data_pins -startpoints_only] {
    if {[get_property $start is_port] || ![sta::is_clock $start]} {
      continue
    }
    if {[get_property [get_cells -of_objects $start] is_macro]} {
      continue
    }
    set at [fast_arrival $start]
    if {$at ne ""} {
      lappend arrivals $at
    }
  }
  return [expr {[fast_arrival $clock_pin] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set lead $::env(MEMORY_CLOCK_LEAD)
set block [ord::get_db_block]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set clock_pin [lindex [get_pins -of_objects $macro -filter "direction == input"] \
    [lsearch -exact [lmap pin [get_pins -of_objects $macro -filter "direction == input"] {sta::is_clock $pin}] 1]]
  # the gate, behind any buffers of its own branch
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  while {[string match BUF* [get_property $gate ref_name]]} {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]] -filter "direction == output"]]
  }
  if {![string match ICG* [get_property $gate ref_name]]} {
    utl::warn FLW 962 "[get_full_name $macro] is not clocked by a gate; left as it is"
    continue
  }
  set clock_input [$block findITerm "[get_full_name $gate]/CLK"]
  set offset [memory_offset $macro $clock_pin]
  set start $offset
  set moves 0
  while {$offset > -$lead} {
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set offset [memory_offset $macro $clock_pin]
    incr moves
  }
  utl::info FLW 963 "[get_full_name $gate] moved up $moves buffers: [get_full_name $macro] clocked [format %.1f $start] ps, now [format %.1f $offset] ps, from its drivers at the fast corner"
}
