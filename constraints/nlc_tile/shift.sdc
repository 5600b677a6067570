create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# clock gates held open
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Half a period each way, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {10000 / 2.0}]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max $half_period $inputs
# Hold budget as in functional mode: the top's registers drive every input
# but the scan inputs, and the same input registers take them.
set input_hold 40
set_input_delay {*}$outside -min $input_hold [delete_from_list $inputs [get_ports scan_in*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
