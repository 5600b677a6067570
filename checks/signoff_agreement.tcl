# the flow's own reading of a routed level, for the comparison with sign-off

# layout with the flow's corners
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SET_RC_TCL)

# The level's constraints alone, none of the repair's own. The parasitics
# come first, so that the port budgets take their reference register on
# extracted wires, and again after the constraints, because the timer keeps
# the reduced nets that the constraints' arrivals asked for.
set spef $::env(FLOW_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ps

set out [open $::env(FLOW_TIMING) w]

# port references
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    puts $out [join [list reference [get_name $clock] [get_full_name [lindex $words $at+1]]] \t]
  }
}

# worst slack of every endpoint
set count 0
foreach {side scene} {min fast max slow} {
  foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [join [list slack $side [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]] \t]
    incr count
  }
}

# macros and tiles
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    puts $out [join [list macro [$instance getName] [$master getName]] \t]
  }
}

# Clock nets are those that the tree builder marked, and every net that a
# pin of the timer's clock network drives, which takes in the clock gates'
# outputs and the ports.
set clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set marked [expr {[$net getSigType] eq "CLOCK"}]
  set timed 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set timed 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} {
      set timed 1
    }
  }
  if {!$marked && !$timed} continue
  set how [expr {$marked && $timed ? "both" : ($marked ? "tree" : "timer")}]
  puts $out [join [list clock_net [$net getName] $how] \t]
  incr clocks
}

puts $out [join [list done $count $clocks] \t]
close $out
puts "signoff_agreement: $count endpoint slacks and $clocks clock nets in $::env(FLOW_TIMING)"
