# core_clk inputs held against the block's flat mean arrival
# The tiles' registers bring the mean clock arrival of all the block's
# registers, timed flat, 11.3 ps before that of the top's own registers at
# FF, so an input that the top alone holds by 5 ps missed by 1.0 ps flat
# (in_data[16], run lancers_nlc-14). Repair therefore takes the inputs'
# data 12 ps earlier than the constraints do.
set port_hold_inputs [get_ports {in_* core_rst_n scan_en test_mode scan_in[*]}]
set port_hold_inputs [delete_from_list $port_hold_inputs [get_ports scan_in[19]]]
set_input_delay {*}[at_mean_arrival core_clk] -min -12 $port_hold_inputs
