# setup repair at placement
# The stock flow repairs setup only after the clock tree. Repairing here, with
# ideal clocks, shows what the netlist can reach and gives the tree a design
# that is near its timing.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
