# port hold at the fast corner's reference
# The constraints count the port budgets from the register nearest the mean
# arrival at every corner loaded. Sign-off loads one corner a run, and the
# flow's repairs load two, so the flow's reference stood 13 ps later at FF
# than sign-off's and scan_in[17] met hold in the flow but missed by 5.6 ps
# in sign-off (run branch-01). Repairs hold the ports against the register
# nearest the mean at the fast corner, as sign-off does.
proc fast_reference {clock} {
  set pins [dict get [::clock_arrival::sinks $clock] fast]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    utl::error FLW 987 "no register of $clock to hold its ports against"
  }
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  utl::info FLW 988 "$clock ports held against [lindex $chosen 1], [format %.1f [lindex $chosen 0]] ps from the mean at the fast corner"
  lindex $chosen 2
}

# core_clk inputs held against the block's flat mean arrival
# The tiles' registers bring the flat mean arrival of the block before that
# of the top's own registers at FF, so the inputs hold by less flat than in
# the top alone: 11.3 ps in release 1.3 (run lancers_nlc-14), and 5.4 ps for
# in_data and core_rst_n with the feeder's input registers on a branch at
# the mean (run branch-01). Repair takes their data 6 ps earlier than the
# constraints do.
set core_reference [list -clock core_clk -reference_pin [fast_reference core_clk]]
set port_hold_inputs [get_ports {in_* core_rst_n scan_en test_mode scan_in[*]}]
set port_hold_inputs [delete_from_list $port_hold_inputs [get_ports scan_in[19]]]
set_input_delay {*}$core_reference -min -6 $port_hold_inputs
set port_hold_outputs [get_ports {out_* scan_out[*]}]
set port_hold_outputs [delete_from_list $port_hold_outputs [get_ports scan_out[19]]]
set_output_delay {*}$core_reference -min 0 $port_hold_outputs

# reg_clk ports
set reg_reference [list -clock reg_clk -reference_pin [fast_reference reg_clk]]
set_input_delay {*}$reg_reference -min 0 [get_ports {s_axi_* reg_rst_n scan_in[19]} -filter "direction == input"]
set_output_delay {*}$reg_reference -min 0 [get_ports {s_axi_* scan_out[19]} -filter "direction == output"]
