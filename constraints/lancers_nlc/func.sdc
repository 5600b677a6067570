# speed grade 2.0: 1.125 GHz, 888.9 ps held to 888 ps
set core_period 888
create_clock -name core_clk -period $core_period [get_ports core_clk]
# reg_clk is core_clk divided by two outside the block, rising with every other
# core_clk edge, so the two are timed together
create_clock -name reg_clk -period [expr {2 * $core_period}] [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {in_* core_rst_n scan_en test_mode scan_in[*]}]
set core_inputs [delete_from_list $core_inputs [get_ports scan_in[19]]]
set_input_delay {*}$core -max 376 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {out_* scan_out[*]}]
set core_outputs [delete_from_list $core_outputs [get_ports scan_out[19]]]
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk ports
# The AXI port and the reg_clk scan chain are timed against reg_clk.
set reg [at_mean_arrival reg_clk]
set reg_inputs [get_ports {s_axi_* reg_rst_n scan_in[19]} -filter "direction == input"]
set_input_delay {*}$reg -max 1035 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set reg_outputs [get_ports {s_axi_* scan_out[19]} -filter "direction == output"]
set_output_delay {*}$reg -max 1035 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs
