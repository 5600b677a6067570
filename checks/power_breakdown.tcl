# The power session of the sign-off run is taken up again from its own
# script, so that the slews and activities written here are those its power
# was computed with.
foreach name {RUN PINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set folder $::env(RUN)/power
if {![file exists $folder/power.tcl] || ![file exists $folder/ports.sdc]} {
  puts "FAIL no power session in $::env(RUN)"
  exit 1
}

namespace eval ::so {}
set channel [open $folder/power.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    puts "FAIL $folder/power.tcl sets no $name"
    exit 1
  }
}

# session
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc
source $::so::annotate

# every connected pin, with its activity and slew on the sequential cells
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set table [open $::env(PINS) w]
puts $table "instance\tpin\tdirection\tnet\tdensity\tduty\tslew_rise_ns\tslew_fall_ns"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set sequential [dict exists $registers [get_full_name $inst]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set net [string map {\\ {}} [get_full_name [$pin net]]]
    set row [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $net]
    if {$sequential} {
      lassign [get_property $pin activity] density duty
      lappend row $density $duty [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    } else {
      lappend row - - - -
    }
    puts $table [join $row \t]
    incr count
  }
}
close $table
puts "power_breakdown: $count pins written to $::env(PINS)"
