# ECO after detailed routing
# The budgets are read again from the routed tree, and the ends that miss on
# extracted wires are repaired, routed and extracted again by laypnr, which
# takes back rounds that lose. The router's last markers are mended after.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPAIR_CONSTRAINTS)] && $::env(REPAIR_CONSTRAINTS) ne ""} {
  source $::env(REPAIR_CONSTRAINTS)
}
if {[info exists ::env(UNCASE_PORTS)] && $::env(UNCASE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(UNCASE_PORTS)]
  set_false_path -from [get_ports $::env(UNCASE_PORTS)]
}
set_dont_use $::env(DONT_USE_CELLS)

# Hold is padded only at the ends that miss the margin: by default the repair
# also keeps slack in hand at ends that meet it, which put 196 buffers on the
# top for one end that failed.
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The last repair reads sign-off's extraction of the routes (flow/route_rc.tcl)
# in place of laypnr's, which gave the top's long clock trunks less wire delay.
# Threshold recovery is judged on it, and each round pads the hold misses that
# it shows and routes them with follow_edits, until the ends meet the margin.
source flow/route_rc.tcl
read_route_rc 5_2_route_rc_0
if {[info exists ::env(REPAIR_CONSTRAINTS)] && $::env(REPAIR_CONSTRAINTS) ne ""} {
  source $::env(REPAIR_CONSTRAINTS)
}
if {[info exists ::env(VT_RECOVERY_MARGIN)] && $::env(VT_RECOVERY_MARGIN) ne ""} {
  source flow/vt_recovery.tcl
}
set hold_margin $::env(ROUTE_HOLD_MARGIN)
for {set round 1} {1} {incr round} {
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  utl::info FLW 984 "sign-off's extraction, round $round: worst hold [format %.2f $hold] ps, worst setup [format %.2f $setup] ps"
  if {$hold >= $hold_margin || $round > 3} {
    break
  }
  follow_edits
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set result [follow_edits -detailed]
  utl::info FLW 985 "round $round routed: $result"
  read_route_rc 5_2_route_rc_$round
}
utl::info FLW 971 "[finish_route] router markers left"
read_route_rc 5_2_route_rc
utl::info FLW 986 "sign-off's extraction after routing: worst hold [format %.2f [sta::worst_slack -min]] ps, worst setup [format %.2f [sta::worst_slack -max]] ps"
