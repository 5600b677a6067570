# port budgets follow the tree
# The budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPAIR_CONSTRAINTS)] && $::env(REPAIR_CONSTRAINTS) ne ""} {
  source $::env(REPAIR_CONSTRAINTS)
}

# Ports held by case analysis in the functional constraints (scan_en) are freed,
# so that the scan paths of shift mode get hold repair as well. Their own paths
# stay untimed, since every mode holds them constant.
if {[info exists ::env(UNCASE_PORTS)] && $::env(UNCASE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(UNCASE_PORTS)]
  set_false_path -from [get_ports $::env(UNCASE_PORTS)]
}

# scan chains by clock leaf, before hold repair sees their links
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  source flow/scan_order.tcl
}

# setup and hold at both corners
# This is the only repair between placement and detailed routing: the
# placement estimate, with clock wires on M5, puts the tree's arrivals within
# 6 ps of the routed tree's, while the global-route estimate puts them up to
# 80 ps late (run record hold-baseline-1.0).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if {[info exists ::env(TREE_REPAIR_TCL)] && $::env(TREE_REPAIR_TCL) ne ""} {
  source $::env(TREE_REPAIR_TCL)
} else {
  repair_timing_helper
}

# threshold recovery
# Where some end misses on the estimate, the repair resizes cells all over
# the level while it works on that end, and leaves low-threshold cells on
# paths that then keep far more slack than the margin.
if {[info exists ::env(RECOVER_AFTER_TREE)] && $::env(RECOVER_AFTER_TREE) > 0} {
  repair_timing -recover_power $::env(RECOVER_AFTER_TREE) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
