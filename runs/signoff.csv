name,figure,value
lancers_nlc,bench_latency_cycles,28
lancers_nlc,bench_symbols_per_kcycle,2000
lancers_nlc,bench_window_end_ns,1664.16
lancers_nlc,bench_window_start_ns,723.159
lancers_nlc,cell_area_um2,1716.17
lancers_nlc,core_area_um2,67578.4
lancers_nlc,die_area_um2,68729.9
lancers_nlc,excepted_endpoints,0
lancers_nlc,exceptions,6
lancers_nlc,hold_slack_ns,0.012017
lancers_nlc,latency_spread_cycles,0
lancers_nlc,period_ns,0.941
lancers_nlc,power_mw,74.9197
lancers_nlc,setup_slack_ns,0.014582
lancers_nlc,synth_cells,5732
lancers_nlc,timed_endpoints,21712
lancers_nlc,wire_length_um,291376
nlc_tile,bench_latency_cycles,28
nlc_tile,bench_symbols_per_kcycle,2000
nlc_tile,bench_window_end_ns,1664.16
nlc_tile,bench_window_start_ns,723.159
nlc_tile,cell_area_um2,2232.96
nlc_tile,core_area_um2,3886.44
nlc_tile,die_area_um2,4165.45
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,4
nlc_tile,hold_slack_ns,0.008729
nlc_tile,period_ns,0.941
nlc_tile,power_mw,5.60159
nlc_tile,setup_slack_ns,0.034097
nlc_tile,synth_cells,13774
nlc_tile,timed_endpoints,9042
nlc_tile,wire_length_um,67730
