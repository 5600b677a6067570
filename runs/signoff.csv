name,figure,value
lancers_nlc,bench_latency_cycles,28
lancers_nlc,bench_symbols_per_kcycle,2000
lancers_nlc,bench_window_end_ns,1664.16
lancers_nlc,bench_window_start_ns,723.159
lancers_nlc,cell_area_um2,1475.6
lancers_nlc,core_area_um2,64766
lancers_nlc,die_area_um2,65893.2
lancers_nlc,excepted_endpoints,0
lancers_nlc,exceptions,6
lancers_nlc,hold_slack_ns,0.003147
lancers_nlc,latency_spread_cycles,0
lancers_nlc,period_ns,0.941
lancers_nlc,power_mw,73.8391
lancers_nlc,setup_slack_ns,0.089888
lancers_nlc,synth_cells,5732
lancers_nlc,timed_endpoints,21742
lancers_nlc,wire_length_um,281305
lancers_nlc-eco,bench_latency_cycles,28
lancers_nlc-eco,bench_symbols_per_kcycle,2000
lancers_nlc-eco,bench_window_end_ns,1664.16
lancers_nlc-eco,bench_window_start_ns,723.159
lancers_nlc-eco,cell_area_um2,1475.6
lancers_nlc-eco,core_area_um2,64766
lancers_nlc-eco,die_area_um2,65893.2
lancers_nlc-eco,excepted_endpoints,0
lancers_nlc-eco,exceptions,6
lancers_nlc-eco,hold_slack_ns,0.003139
lancers_nlc-eco,latency_spread_cycles,0
lancers_nlc-eco,period_ns,0.941
lancers_nlc-eco,power_mw,73.8443
lancers_nlc-eco,setup_slack_ns,0.07467
lancers_nlc-eco,synth_cells,5734
lancers_nlc-eco,timed_endpoints,21748
lancers_nlc-eco,wire_length_um,282324
nlc_tile,bench_latency_cycles,28
nlc_tile,bench_symbols_per_kcycle,2000
nlc_tile,bench_window_end_ns,1664.16
nlc_tile,bench_window_start_ns,723.159
nlc_tile,cell_area_um2,2188.66
nlc_tile,core_area_um2,3755.81
nlc_tile,die_area_um2,4031.08
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,4
nlc_tile,hold_slack_ns,0.004115
nlc_tile,period_ns,0.941
nlc_tile,power_mw,5.52252
nlc_tile,setup_slack_ns,0.036616
nlc_tile,synth_cells,13774
nlc_tile,timed_endpoints,9062
nlc_tile,wire_length_um,71729.5
