run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
nlc_tile-01,nlc_tile,synthesis,,,,,,1917,ced4c1b,13774 cells (2234 flops) against 27000 estimated; LANES = 8 kept
lancers_nlc-01,lancers_nlc,synthesis,,,,,,,ced4c1b,5744 cells of its own (2336 flops) against 14000 estimated; tiles as black boxes
nlc_tile-02,nlc_tile,placement,40.2,0,,,,2140,add6c81,ideal clocks at SS with 5% OCV; rf_read +289.8 ps; SLVT 8.2%; 14509 placed cells; utilization 51.0%
lancers_nlc-02,lancers_nlc,placement,89.0,0,,,,,add6c81,ideal clocks at SS with 5% OCV on the placed tile's views; SLVT 3.5%; 11713 placed cells of its own
