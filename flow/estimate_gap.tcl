# hold slack at the fast corner as the flow estimates it at placement and
# after the tree (clock wires on M5), against extracted parasitics, on one
# routed database: the gap sets the flow's hold margin
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc hold_slacks {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 60] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [hold_slacks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/estimate_gap.spef
read_spef $::env(RESULTS_DIR)/estimate_gap.spef
set extracted [hold_slacks]

set out [open $::env(REPORTS_DIR)/estimate_gap.txt w]
set gaps {}
dict for {pin slack} $estimated {
  if {![dict exists $extracted $pin]} continue
  set gap [expr {[dict get $extracted $pin] - $slack}]
  lappend gaps $gap
  puts $out [format "%8.1f %8.1f %8.1f  %s" $slack [dict get $extracted $pin] $gap $pin]
}
close $out
set gaps [lsort -real $gaps]
set n [llength $gaps]
if {!$n} {
  utl::error FLW 975 "no endpoint under 60 ps of hold slack in both estimates"
}
puts [format "estimate_gap: %d endpoints under 60 ps in both; extracted minus estimated hold slack: min %.1f, 1%% %.1f, 5%% %.1f, median %.1f, max %.1f ps" \
  $n [lindex $gaps 0] [lindex $gaps [expr {$n / 100}]] [lindex $gaps [expr {$n / 20}]] [lindex $gaps [expr {$n / 2}]] [lindex $gaps end]]
