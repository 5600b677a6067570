run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
nlc_tile-01,nlc_tile,synthesis,,,,,,1917,ced4c1b,13774 cells (2234 flops) against 27000 estimated; LANES = 8 kept
lancers_nlc-01,lancers_nlc,synthesis,,,,,,,ced4c1b,5744 cells of its own (2336 flops) against 14000 estimated; tiles as black boxes
nlc_tile-02,nlc_tile,placement,40.2,0,,,,2140,add6c81,ideal clocks at SS with 5% OCV; rf_read +289.8 ps; SLVT 8.2%; 14509 placed cells; utilization 51.0%
lancers_nlc-02,lancers_nlc,placement,89.0,0,,,,,add6c81,ideal clocks at SS with 5% OCV on the placed tile's views; SLVT 3.5%; 11713 placed cells of its own
nlc_tile-03,nlc_tile,cts,26.2,0,10.0,,,2207,ff81265,estimated wires; latency 204-224 ps and skew 19.7 ps; 613 hold buffers; scan_en freed for hold with a false path from the port
nlc_tile-04,nlc_tile,route,27.8,0,5.1,0,0,2234,ff81265,flow's final report on extracted wires; core_clk pin moved inside the die onto an M5 track; 15525 cells; utilization 52.6%; SLVT 8.5%
nlc_tile-05,nlc_tile,signoff,32.9,0,4.0,0,0,2234,ff81265,SIGNOFF PASS (26 checks); latency 193 ps; skew 17.7 ps; IR drop 0.13%; 5.68 mW
