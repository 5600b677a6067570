create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk 376 [get_ports in_valid]
set_output_delay -clock reg_clk 1035 [get_ports out_valid]
