name,figure,value
lancers_nlc,bench_latency_cycles,28
lancers_nlc,bench_symbols_per_kcycle,2000
lancers_nlc,bench_window_end_ns,1570.43
lancers_nlc,bench_window_start_ns,682.428
lancers_nlc,cell_area_um2,1420.78
lancers_nlc,core_area_um2,64766
lancers_nlc,die_area_um2,65893.2
lancers_nlc,excepted_endpoints,0
lancers_nlc,exceptions,6
lancers_nlc,hold_slack_ns,0.001456
lancers_nlc,latency_spread_cycles,0
lancers_nlc,period_ns,0.888
lancers_nlc,power_mw,61.966
lancers_nlc,setup_slack_ns,0.017995
lancers_nlc,synth_cells,5810
lancers_nlc,timed_endpoints,21844
lancers_nlc,wire_length_um,246606
nlc_tile,bench_symbols_per_kcycle,250
nlc_tile,cell_area_um2,2115.18
nlc_tile,core_area_um2,3688.45
nlc_tile,die_area_um2,4031.08
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,4
nlc_tile,hold_slack_ns,0.004519
nlc_tile,period_ns,0.888
nlc_tile,power_mw,4.9614
nlc_tile,setup_slack_ns,0.023118
nlc_tile,synth_cells,12877
nlc_tile,timed_endpoints,9086
nlc_tile,wire_length_um,67898
