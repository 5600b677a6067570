# Spare cells of a routed level: count, area and power at the typical corner
# on the level's extracted wires, by kind and by group. The spares' inputs are
# tied, so their power is leakage and, for the flops, the clock.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_2*.lib*] 0]
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set spares [get_cells spare_*]
if {![llength $spares]} {
  puts "spare_report: no spare cells in $::env(DEF)"
  exit 1
}

set total_area 0.0
set count 0
array set kinds {}
array set groups {}
foreach cell $spares {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  set total_area [expr {$total_area + $area}]
  regexp {^spare_(.*?)_(tie_)?[0-9]+$} [get_full_name $cell] -> group tie
  incr kinds($master)
  incr groups($group)
  incr count
}

# the spares' share of the level's power, by instance
set internal 0.0
set switching 0.0
set leakage 0.0
foreach cell $spares {
  lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
}
puts [format "spare_report: %d cells, %.2f um2" $count $total_area]
puts [format "spare_report: power %.4f mW (internal %.4f, switching %.4f, leakage %.6f)" \
  [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}]]
foreach master [lsort [array names kinds]] {
  puts "spare_report: kind $master $kinds($master)"
}
foreach group [lsort [array names groups]] {
  puts "spare_report: group $group $groups($group)"
}
