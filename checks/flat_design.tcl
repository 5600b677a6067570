set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL corner $corner, not SS, TT or FF"
  exit 1
}

set missing 0
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL missing $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    incr missing
  }
}
if {$missing} {
  exit 1
}

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_2*.lib*] {
  if {![string match *250407* $lib]} {
    read_liberty $lib
  }
}
# the memories have typical views only, which the SDC derates
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier lancers_nlc

# tile copies, from the flattened names
set copies {}
foreach cell [get_cells u_tile_*] {
  if {[regexp {^(u_tile_[0-9]+)/} [get_full_name $cell] -> copy]} {
    dict set copies $copy 1
  }
}
set copies [lsort -dictionary [dict keys $copies]]
if {[llength $copies] != 8} {
  puts "FAIL [llength $copies] tile copies found ([join $copies]), not 8"
  exit 1
}

# The top's SPEF is read again after the SDC, because the port loads that the
# SDC sets are otherwise timed wrongly.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# every driver annotated, or the copies' names did not match
# An output with no load (a spare's open output, an unused carry) has no
# wire to annotate and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set head [lsearch -inline -regexp $lines {Found \d+ unannotated drivers}]
if {![regexp {Found (\d+) unannotated drivers} $head -> listed]} {
  puts "FAIL cannot read the parasitic annotation report"
  exit 1
}
set unannotated 0
set open 0
set section 0
foreach line $lines {
  set name [string trim $line]
  if {[string match Found* $name]} {
    set section [regexp {Found \d+ unannotated drivers} $name]
    continue
  }
  if {$name eq "" || !$section} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FAIL unannotated driver $name is not a pin of the design"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr open
  } else {
    incr unannotated
  }
}
if {$unannotated + $open != $listed} {
  puts "FAIL the annotation report lists $listed unannotated drivers, of which [expr {$unannotated + $open}] were read"
  exit 1
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
puts "parasitics: $unannotated of $drivers drivers with a load unannotated ($open more with no load)"
if {$unannotated > 0.01 * $drivers} {
  puts "FAIL more than 1% of drivers carry no parasitics"
  exit 1
}
