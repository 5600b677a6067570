# speed grade 2.0: 1.125 GHz, 888.9 ps held to 888 ps
set core_period 888
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
# The timing views are written with timing_views set and no driver, since
# write_timing_model would count the driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
# The top's broadcasts reach the far tiles late in the cycle, so an input
# keeps only what the top leaves of the period. At SS the latest input of the
# re-timed release 1.3 layouts arrived 669 ps after the tile's mean clock
# arrival (the configuration bus at u_tile_7, the broadcasts 625 ps), and the
# collector needed the corrections 500 ps before the next mean edge. The
# budgets take those figures with 30 ps in hand for a new top layout.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_arrival 700
set output_required 530
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max $input_arrival [delete_from_list $inputs [get_ports scan_in*]]
# The scan inputs come from the top's scan ports, whose own budget is 376 ps,
# and arrived at most 454 ps after each copy's mean at SS in the first layout
# of release 2.2 with this budget for the other inputs.
set scan_arrival 500
set_input_delay {*}$outside -max $scan_arrival [get_ports scan_in*]
# Hold budget: what the input registers need at the fast corner. The latest
# of them is clocked 22.3 ps after the reference register's early arrival
# (late arrival, OCV included), and takes 6.3 ps of hold and 8 ps of
# uncertainty, 36.6 ps in all in the routed tile of release 2.1; 40 ps keeps
# 3.4 ps for a rebuilt tree. The top drives every input but the scan inputs
# from its own registers and keeps its data that long (at least 53 ps flat in
# release 2.1), so the tile needs no hold buffers on its inputs. The scan
# inputs come straight from the top's scan ports and keep no budget.
set input_hold 40
set_input_delay {*}$outside -min $input_hold [delete_from_list $inputs [get_ports scan_in*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_required [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# register file reads
# Reported apart, from the read address registers through the read muxes to
# the lanes' operand registers.
group_path -name rf_read \
  -from [get_cells u_rf.read_address*] \
  -to [get_cells lanes*.u_lane.operand_q*]
