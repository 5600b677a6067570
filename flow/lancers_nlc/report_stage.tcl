source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_report.spef
} else {
  estimate_parasitics -placement
}

set summary $::env(REPORTS_DIR)/${stage}_summary.txt
set out [open $summary w]

# cells and thresholds
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $out "cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, cell area [format %.1f $area] um2"
puts $out ""

# slack by corner
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set setup_total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  puts $out [format "%-5s setup %7.1f ps (TNS %.1f)  hold %7.1f ps (TNS %.1f)" $corner $setup $setup_total $hold $hold_total]
}
puts $out ""

# clock arrival at the macros, rising edge, early:late
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(clk|rclk|wclk|core_clk)$} [[$iterm getMTerm] getName]]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
      regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      puts $out [format "%-28s %-5s %7s : %-7s slew %5.1f ps" [get_full_name $pin] $corner $early $late [get_property $pin slew_max]]
    }
  }
}
puts $out ""
close $out

report_clock_latency -digits 1 >> $summary
report_clock_skew -setup -digits 1 >> $summary
report_clock_skew -hold -digits 1 >> $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary

report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/${stage}_paths.txt
