foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/placed_timing.txt w]

# cells and thresholds
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "placed cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, cell area [format %.1f $area] um2"
puts $summary ""
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary ""

# worst paths by group
set groups [lmap clock [all_clocks] { get_name $clock }]
foreach group [concat $groups $::env(PATH_GROUPS)] {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 921 "no path in group $group"
  }
  puts $summary "$group: worst [format %.1f [get_property [lindex $paths 0] slack]] ps"
  foreach path $paths {
    puts $summary [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $summary ""
}
close $summary

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/placed_electrical.txt
