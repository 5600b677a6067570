# hold buffers of a routed level by the class of path that asked for them
#
# Reads a signed-off level (the sign-off's netlist and its fast-corner
# parasitics; at the top, the tile's fast timing view) with the functional constraints, scan_en freed as in the flow's
# repair, and follows the worst early path through each hold buffer, which the
# repair names hold<N>. The class is that of the path:
#   shift     the path ends on a scan input (SI)
#   crossing  launch and capture clocks differ (reg_clk and core_clk)
#   memory    the path starts or ends on a memory
#   port      the path starts or ends on a port or on a tile's pin
#   rest      register to register in one clock
#   untimed   no constrained path runs through the buffer
# Writes a count per class with the worst and median slack of the paths
# through its buffers, and the worst path of each class with its hold
# requirement, to REPORT. Fails if it finds no hold buffer at all or cannot
# classify one.
#
# Environment: LEVEL, NETLIST, SPEF, SDC, REPORT, and TILE_LIB at the top.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_FF_nldm_2*.lib*] {
  if {![string match *250407* $lib]} {
    read_liberty $lib
  }
}
if {$::env(LEVEL) eq "lancers_nlc"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $::env(TILE_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
read_spef $::env(SPEF)

set classes {shift crossing memory port rest untimed}
foreach class $classes {
  set count($class) 0
  set example($class) ""
  set slacks($class) {}
}

proc ref_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set buffers 0
foreach cell [get_cells -regexp {hold[0-9]+}] {
  set name [get_full_name $cell]
  incr buffers
  set input [get_pins -quiet $name/A]
  if {$input eq ""} {
    puts "FAIL hold buffer $name ([get_property $cell ref_name]) has no input A"
    exit 1
  }
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr count(untimed)
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set refs [list [ref_of $start] [ref_of $end]]
  if {[string match */SI [get_full_name $end]]} {
    set class shift
  } elseif {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    set class crossing
  } elseif {[lsearch -regexp $refs {^fake(ram|regfile)}] >= 0} {
    set class memory
  } elseif {[lsearch -regexp $refs {^(port|nlc_tile)$}] >= 0} {
    set class port
  } else {
    set class rest
  }
  incr count($class)
  set slack [get_property $path slack]
  lappend slacks($class) $slack
  if {$example($class) eq "" || $slack < [lindex $example($class) 1]} {
    set example($class) [list $name $slack]
  }
}
if {$buffers == 0} {
  puts "FAIL no hold buffer (hold<N>) in $::env(NETLIST)"
  exit 1
}

set out [open $::env(REPORT) w]
puts $out "hold buffers: $buffers"
puts $out "class     buffers  worst and median hold slack through them (ps)"
foreach class $classes {
  if {[llength $slacks($class)]} {
    set sorted [lsort -real $slacks($class)]
    puts $out [format "%-9s %6d   %7.1f %7.1f" $class $count($class) [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]]]
  } else {
    puts $out [format "%-9s %6d" $class $count($class)]
  }
}
close $out
foreach class $classes {
  if {$example($class) eq ""} continue
  set name [lindex $example($class) 0]
  set out [open $::env(REPORT) a]
  puts $out "\n== $class: the worst early path through $name"
  close $out
  report_checks -through [get_pins $name/A] -path_delay min -format full_clock_expanded \
    -fields {cap slew} -digits 1 >> $::env(REPORT)
}
puts "hold_classes $::env(LEVEL): $buffers hold buffers classified in $::env(REPORT)"
