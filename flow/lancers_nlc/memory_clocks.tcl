# memory gates on earlier branches
# A gate in front of a memory adds its own delay to the macro's clock pin,
# against macro inputs that need some 50 ps of hold, so each memory gate is
# moved up the tree, one buffer at a time, until every data input of the
# macro meets hold at the fast corner by MEMORY_HOLD_SLACK ps before any
# repair. The binding inputs are those of the direct drivers, the registers
# that reach the macro through repeaters alone: a lead over the mean of all
# drivers hid them and left the capture buffer's 64 input registers 78 hold
# buffers (run overflow-01). A gate whose macro meets hold but is clocked
# after its earliest direct driver moves on as well, since bank 1 stood
# 0.1 ps after its driver on this estimate and 4.5 ps after it once routed
# (run outline-02).
if {[info commands all_fanin] eq ""} {
  interp alias {} all_fanin {} get_fanin
}

# reg_clk rises with every other core_clk edge, so both clocks' arrivals
# count from one time
proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  foreach clock {core_clk reg_clk} {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# clock pins of the registers that reach the pins through repeaters alone
proc direct_drivers {data_pins} {
  set found {}
  foreach pin $data_pins {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_macro]} {
        break
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        continue
      }
      set clock [clock_pin_of $cell]
      if {$clock ne ""} {
        dict set found [get_full_name $clock] $clock
      }
      break
    }
  }
  return [dict values $found]
}

proc memory_hold {data_pins} {
  set worst 1e9
  foreach pin $data_pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc memory_offset {clock_pin drivers} {
  set arrivals {}
  foreach driver $drivers {
    set at [fast_arrival $driver]
    if {$at ne ""} {
      lappend arrivals $at
    }
  }
  return [expr {[fast_arrival $clock_pin] - [tcl::mathfunc::min {*}$arrivals]}]
}

# the input registers' leaves, which the gates stay off
set input_leaves {}
foreach pin [get_pins -quiet u_feeder.pair_*/CLK] {
  dict set input_leaves [get_full_name [get_nets -of_objects $pin]] 1
}

set target $::env(MEMORY_HOLD_SLACK)
set block [ord::get_db_block]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set clock_pin ""
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
    } else {
      lappend data_pins $pin
    }
  }
  set drivers {}
  foreach pin [direct_drivers $data_pins] {
    if {[fast_arrival $pin] ne ""} {
      lappend drivers $pin
    }
  }
  if {![llength $drivers]} {
    utl::warn FLW 964 "[get_full_name $macro] has no direct driver; its gate is left as it is"
    continue
  }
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
  set start [memory_offset $clock_pin $drivers]
  set start_hold [memory_hold $data_pins]
  set hold $start_hold
  set moves 0
  set net [$clock_input getNet]
  while {$hold < $target || [memory_offset $clock_pin $drivers] > 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    # a gate on an input register's leaf would load it and delay those
    # registers' clock against their port budget
    if {[dict exists $input_leaves [$net getName]]} {
      continue
    }
    set from [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set before $hold
    set hold [memory_hold $data_pins]
    # a move that gains nothing is taken back: what binds is then not the clock
    if {$hold <= $before} {
      $clock_input disconnect
      $clock_input connect $from
      estimate_parasitics -placement
      set hold $before
      break
    }
    incr moves
  }
  utl::info FLW 963 "[get_full_name $gate] moved up $moves buffers: [get_full_name $macro] hold [format %.1f $start_hold] ps, now [format %.1f $hold] ps at the fast corner; clocked [format %.1f $start] ps, now [format %.1f [memory_offset $clock_pin $drivers]] ps, from the earliest of its [llength $drivers] direct drivers"
}
