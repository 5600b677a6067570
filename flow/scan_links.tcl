# scan links of a signed-off top at FF, with the hold buffers on each
#
# Follows every chain that starts on a scan_in port of the top through the
# scan inputs of its flops. For each link the report gives the launch and
# capture flop, the clock gate above each (root where there is none), the
# late clock arrival at both, the hold slack at the scan input, and the hold
# buffers on the link whose worst early path ends on a scan input, as
# hold_classes counts them in the shift class. For a link with such buffers
# the slack is also given with the scan input joined straight to the
# launching net, which keeps that net's parasitics, so it is an estimate.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_FF_nldm_2*.lib*] {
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
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$port ne ""} {
    return $port
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc input_of {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}

# the clock gate above a flop and its late arrival
proc clock_of {cell} {
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set gate root
  set driver [driver_of $clock_pin]
  while {$driver ne "" && ![get_property $driver is_port]} {
    set source [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $source ref_name]]} {
      set gate [regsub {^u_clkrst\.u_gate_(.*)\.u_icg$} [get_full_name $source] {\1}]
      break
    }
    set driver [driver_of [input_of $source]]
  }
  return [list $gate [get_property $clock_pin arrival_max_rise]]
}

# the flop or port before a scan input, its output pin and the hold buffers
# between
proc scan_source {si} {
  set buffers {}
  set driver [driver_of $si]
  while {$driver ne ""} {
    if {[get_property $driver is_port]} {
      return [list port $driver $driver $buffers]
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match SDFH* $ref]} {
      return [list flop $cell $driver $buffers]
    }
    if {![regexp {^(BUF|INV|HB)} $ref]} {
      break
    }
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      lappend buffers [get_full_name $cell]
    }
    set driver [driver_of [input_of $cell]]
  }
  return [list none "" "" $buffers]
}

set links [dict create]
set next [dict create]
foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
  set name [get_full_name $cell]
  set link [scan_source [get_pins $name/SI]]
  if {[lindex $link 0] eq "none"} {
    puts "FAIL the scan input of $name has no flop or port before it"
    exit 1
  }
  dict set next [get_full_name [lindex $link 1]] $name
  dict set links $name $link
}

# buffers of the shift class
set shift {}
foreach cell [get_cells -regexp {hold[0-9]+}] {
  set name [get_full_name $cell]
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {[llength $paths] && [string match */SI [get_full_name [get_property [lindex $paths 0] endpoint]]]} {
    lappend shift $name
  }
}

set rows {}
set chains 0
foreach port [get_ports scan_in*] {
  set chain [get_full_name $port]
  set at $chain
  if {![dict exists $next $at]} continue
  incr chains
  set position 0
  while {[dict exists $next $at]} {
    set name [dict get $next $at]
    lassign [dict get $links $name] kind source source_pin buffers
    set padded [lmap buffer $buffers {expr {$buffer in $shift ? $buffer : [continue]}}]
    lassign [clock_of [get_cells $name]] to_gate to_time
    if {$kind eq "port"} {
      lassign {port ""} from_gate from_time
    } else {
      lassign [clock_of $source] from_gate from_time
    }
    set slack [get_property [get_pins $name/SI] slack_min]
    lappend rows [list $chain $position [get_full_name $source] $name $from_gate $to_gate $from_time $to_time \
      $slack $source_pin $padded]
    set at $name
    incr position
    if {$position > 100000} {
      puts "FAIL the chain from [get_full_name $port] does not end"
      exit 1
    }
  }
}
if {$chains == 0} {
  puts "FAIL no chain starts on a scan_in port of the top"
  exit 1
}

# slack of each padded link without its buffers
set bare [dict create]
foreach row $rows {
  lassign $row chain position from to from_gate to_gate from_time to_time slack source_pin padded
  if {![llength $padded]} continue
  set si [get_pins $to/SI]
  set net [get_nets -of_objects $si]
  disconnect_pin $net $si
  connect_pin [get_nets -of_objects $source_pin] $si
  dict set bare $to [get_property $si slack_min]
  disconnect_pin [get_nets -of_objects $si] $si
  connect_pin $net $si
}

# summary by pair of clock gates
set pairs [dict create]
set counted 0
foreach row $rows {
  lassign $row chain position from to from_gate to_gate from_time to_time slack source_pin padded
  set key $from_gate/$to_gate
  if {![dict exists $pairs $key]} {
    dict set pairs $key {0 0 0}
  }
  lassign [dict get $pairs $key] count links_padded buffers
  dict set pairs $key [list [incr count] [expr {$links_padded + ([llength $padded] > 0)}] \
    [expr {$buffers + [llength $padded]}]]
  incr counted [llength $padded]
}

set out [open $::env(REPORT) w]
puts $out "chains $chains, links [llength $rows], shift buffers [llength $shift], on the links $counted"
puts $out ""
puts $out [format "%-22s %6s %7s %8s" "gates" links padded buffers]
foreach key [lsort [dict keys $pairs]] {
  puts $out [format "%-22s %6d %7d %8d" $key {*}[dict get $pairs $key]]
}
puts $out ""
puts $out "links with shift buffers (arrival and slack in ps)"
puts $out [format "%-12s %4s %-40s %-40s %-10s %-10s %7s %7s %6s %10s %s" \
  chain link launch capture from to from_at to_at slack unbuffered buffers]
foreach row $rows {
  lassign $row chain position from to from_gate to_gate from_time to_time slack source_pin padded
  if {![llength $padded]} continue
  puts $out [format "%-12s %4d %-40s %-40s %-10s %-10s %7s %7.1f %6.1f %10.1f %s" \
    $chain $position $from $to $from_gate $to_gate \
    [expr {$from_time eq "" ? "-" : [format %.1f $from_time]}] $to_time $slack [dict get $bare $to] [join $padded ,]]
}
close $out
if {$counted != [llength $shift]} {
  puts "FAIL [expr {[llength $shift] - $counted}] shift buffers lie on no scan link"
  exit 1
}
puts "scan_links: [llength $rows] links, $counted shift buffers, in $::env(REPORT)"
