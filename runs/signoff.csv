name,figure,value
nlc_tile,bench_latency_cycles,28
nlc_tile,bench_symbols_per_kcycle,2000
nlc_tile,bench_window_end_ns,1664.16
nlc_tile,bench_window_start_ns,723.159
nlc_tile,cell_area_um2,2234.3
nlc_tile,core_area_um2,4246.63
nlc_tile,die_area_um2,4538.7
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,4
nlc_tile,hold_slack_ns,0.00402
nlc_tile,period_ns,0.941
nlc_tile,power_mw,5.67522
nlc_tile,setup_slack_ns,0.032889
nlc_tile,synth_cells,13774
nlc_tile,timed_endpoints,9042
nlc_tile,wire_length_um,68118.7
