# clock arrival at each memory's clock pins against the registers that drive
# its inputs, at one corner on the sign-off's netlist and parasitics: against
# the mean of its core_clk drivers, and against the earliest of its direct
# drivers, the registers of either clock that reach an input through
# repeaters alone (reg_clk rises with every other core_clk edge, so both
# arrivals count from one time); fails where a memory's clock arrives after that earliest direct
# driver, or where a memory, a clock pin or an arrival can't be found
#
# Environment: NETLIST, SPEF, SDC, TILE_LIB, CORNER (SS or FF), REPORT.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_2*.lib*] {
  if {![string match *250407* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design lancers_nlc
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# all_fanin under the name that this timer gives it
if {[info commands all_fanin] eq ""} {
  interp alias {} all_fanin {} get_fanin
}

# arrival of the rising core_clk edge at a clock pin, midway between early and late
proc clock_arrival {pin {clock core_clk}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the registers that reach the pins through repeaters alone
proc direct_drivers {data_pins} {
  set found {}
  foreach pin $data_pins {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || [get_property $driver is_port]} {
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
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          dict set found [get_full_name $input] $input
        }
      }
      break
    }
  }
  return [dict values $found]
}

set late {}
set report [open $::env(REPORT) w]
puts $report [format "%-28s %-6s %10s %10s %10s %8s %8s %8s %10s" memory pin macro_ps drivers_ps offset_ps core_clk reg_clk direct earliest_ps]
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] != 4} {
  puts "FAIL [llength $macros] memories found, four expected"
  exit 1
}
foreach macro $macros {
  set name [get_full_name $macro]

  # registers that drive the memory's inputs
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set clock_pins {}
  set data_pins {}
  foreach pin $inputs {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    puts "FAIL $name has no clocked pin"
    exit 1
  }
  set arrivals {}
  set other 0
  foreach start [all_fanin -to $data_pins -startpoints_only] {
    if {[get_property $start is_port] || ![sta::is_clock $start]} {
      continue
    }
    if {[get_property [get_cells -of_objects $start] is_macro]} {
      continue
    }
    set at [clock_arrival $start]
    if {$at ne ""} {
      lappend arrivals $at
    } elseif {[clock_arrival $start reg_clk] ne ""} {
      incr other
    } else {
      puts "FAIL no clock arrival at [get_full_name $start]"
      exit 1
    }
  }
  if {![llength $arrivals]} {
    puts "FAIL no register drives $name"
    exit 1
  }
  set drivers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set direct {}
  foreach pin [direct_drivers $data_pins] {
    set at [clock_arrival $pin]
    if {$at eq ""} {
      set at [clock_arrival $pin reg_clk]
    }
    if {$at eq ""} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend direct $at
  }
  if {![llength $direct]} {
    puts "FAIL no register drives $name directly"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$direct]
  foreach pin $clock_pins {
    set at [clock_arrival $pin]
    if {$at eq ""} {
      puts "FAIL no core_clk arrival at [get_full_name $pin]"
      exit 1
    }
    puts $report [format "%-28s %-6s %10.1f %10.1f %10.1f %8d %8d %8d %10.1f" [string map {.u_macro ""} $name] \
      [get_property $pin lib_pin_name] $at $drivers [expr {$at - $drivers}] [llength $arrivals] $other \
      [llength $direct] [expr {$at - $earliest}]]
    if {$at > $earliest} {
      lappend late "[get_full_name $pin] [format %.1f [expr {$at - $earliest}]] ps after its earliest direct driver"
    }
  }
}
close $report
foreach line $late {
  puts "FAIL $line"
}
if {[llength $late]} {
  exit 1
}
puts "macro_clocks: $corner passed"
