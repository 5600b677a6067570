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
if {[info exists ::env(VT_RECOVERY_MARGIN)] && $::env(VT_RECOVERY_MARGIN) ne ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  source flow/vt_recovery.tcl
}
utl::info FLW 971 "[finish_route] router markers left"
