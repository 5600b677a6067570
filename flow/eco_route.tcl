# Metal-only change on the routed top: the spares that flow/eco_map.py chose
# are wired in, and only the nets whose pins changed are routed again. No
# cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# names as the netlists write them, without escapes
set ::eco_insts [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_insts [string map {\\ {}} [$inst getName]] $inst
}
set ::eco_nets [dict create]
foreach net [$block getNets] {
  dict set ::eco_nets [string map {\\ {}} [$net getName]] $net
}
set ::eco_touched [dict create]

proc eco_inst {name} {
  if {![dict exists $::eco_insts $name]} {
    utl::error FLW 961 "no instance $name"
  }
  set inst [dict get $::eco_insts $name]
  $inst setDoNotTouch 0
  return $inst
}

proc eco_net {kind name} {
  if {[dict exists $::eco_nets $name]} {
    set net [dict get $::eco_nets $name]
  } elseif {$kind eq "new"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::eco_nets $name $net
  } else {
    utl::error FLW 962 "no net $name"
  }
  $net setDoNotTouch 0
  dict set ::eco_touched [$net getName] $net
  return $net
}

proc eco_input {inst_name pin kind net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::eco_touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [eco_net $kind $net_name]
}

proc eco_output {inst_name pin net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 963 "$inst_name/$pin is driven already"
  }
  $iterm connect [eco_net new $net_name]
}

# The change's nets that reach far are routed at double width and spacing,
# which halves their resistance, since a spare's drive is small.
create_ndr -name eco_wide -spacing *2 -width *2
proc eco_wide {net_name} {
  assign_ndr -ndr eco_wide -net [[eco_net old $net_name] getName]
}

proc eco_rename {inst_name new_name} {
  [eco_inst $inst_name] rename $new_name
}

proc eco_port {port kind net_name} {
  utl::error FLW 964 "output port $port changes, which this change may not do"
}

source $::env(ECO_EDITS)

# A net left with a driver and no load is taken off its driver, whose output
# then stays open as a spare's does.
set removed 0
dict for {name net} $::eco_touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
    dict unset ::eco_touched $name
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 965 "[dict size $::eco_touched] nets rewired, $removed left without loads and removed"

# routing of the touched nets alone
global_route -start_incremental
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 966 "the change left nets unrouted"
}

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_final.sdc
