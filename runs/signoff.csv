name,figure,value
lancers_nlc,bench_latency_cycles,28
lancers_nlc,bench_symbols_per_kcycle,2000
lancers_nlc,bench_window_end_ns,1570.43
lancers_nlc,bench_window_start_ns,682.428
lancers_nlc,cell_area_um2,1416.8
lancers_nlc,core_area_um2,59320.3
lancers_nlc,die_area_um2,60399
lancers_nlc,excepted_endpoints,0
lancers_nlc,exceptions,6
lancers_nlc,hold_slack_ns,0.00112
lancers_nlc,latency_spread_cycles,0
lancers_nlc,period_ns,0.888
lancers_nlc,power_mw,62.007
lancers_nlc,setup_slack_ns,0.02216
lancers_nlc,synth_cells,5890
lancers_nlc,timed_endpoints,21844
lancers_nlc,wire_length_um,241305
nlc_tile,bench_symbols_per_kcycle,250
nlc_tile,cell_area_um2,2121.19
nlc_tile,core_area_um2,3694.22
nlc_tile,die_area_um2,3971.36
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,4
nlc_tile,hold_slack_ns,0.002747
nlc_tile,period_ns,0.888
nlc_tile,power_mw,4.97771
nlc_tile,setup_slack_ns,0.020125
nlc_tile,synth_cells,12877
nlc_tile,timed_endpoints,9086
nlc_tile,wire_length_um,68162.8
