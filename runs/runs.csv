run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
nlc_tile-01,nlc_tile,synthesis,,,,,,1917,ced4c1b,13774 cells (2234 flops) against 27000 estimated; LANES = 8 kept
lancers_nlc-01,lancers_nlc,synthesis,,,,,,,ced4c1b,5744 cells of its own (2336 flops) against 14000 estimated; tiles as black boxes
nlc_tile-02,nlc_tile,placement,40.2,0,,,,2140,add6c81,ideal clocks at SS with 5% OCV; rf_read +289.8 ps; SLVT 8.2%; 14509 placed cells; utilization 51.0%
lancers_nlc-02,lancers_nlc,placement,89.0,0,,,,,add6c81,ideal clocks at SS with 5% OCV on the placed tile's views; SLVT 3.5%; 11713 placed cells of its own
nlc_tile-03,nlc_tile,cts,26.2,0,10.0,,,2207,ff81265,estimated wires; latency 204-224 ps and skew 19.7 ps; 613 hold buffers; scan_en freed for hold with a false path from the port
nlc_tile-04,nlc_tile,route,27.8,0,5.1,0,0,2234,ff81265,flow's final report on extracted wires; core_clk pin moved inside the die onto an M5 track; 15525 cells; utilization 52.6%; SLVT 8.5%
nlc_tile-05,nlc_tile,signoff,32.9,0,4.0,0,0,2234,ff81265,SIGNOFF PASS (26 checks); latency 193 ps; skew 17.7 ps; IR drop 0.13%; 5.68 mW
lancers_nlc-03,lancers_nlc,cts,60.7,0,13.2,,,1463,6bc37ab,estimated wires on the final floorplan and the routed tile views; reg_clk delayed by 6 BUFx4 to the mean arrival of core_clk; skew bound 50 ps
lancers_nlc-04,lancers_nlc,grt,45.9,0,13.9,5144,,1674,6bc37ab,tracks over the 85% adjusted capacity on 4187 edges and none over raw capacity; tightest 133%; center channel 11.88 um; die M6 pitch 5.4 um; noise cures off
lancers_nlc-05,lancers_nlc,route,9.0,0,11.2,0,0,1675,6bc37ab,flow's extraction after the ECO; clock pins moved inside the die onto M5 tracks; 11648 cells; SLVT 2.6%; GDS merged with the tile's
lancers_nlc-06,lancers_nlc,signoff,62.0,0,10.8,0,0,1672,6bc37ab,SIGNOFF FAIL (26 passed): gatesim; crossings (clocks not declared related); ir 3.61%; record; latency 401 ps; skew 46 ps; 75.8 mW
lancers_nlc-07,lancers_nlc,signoff,47.5,0,8.4,0,,1674,6bc37ab,partial runs on the rebuilt layout (dense memory grid; VDD bumps from x = 20 um): ir 0.59% VDD and 0.92% VSS; crossings slack clocks routing lvs equiv pass; drc not rerun; latency 400 ps; skew 37 ps
nlc_tile-06,nlc_tile,route,25.6,0,6.6,0,0,2248,016dadb,frozen outline 53.568 x 82.080 um; utilization 54.7%; 15334 cells; SLVT 7.0%
nlc_tile-07,nlc_tile,signoff,30.7,0,5.3,0,0,2222,016dadb,SIGNOFF PASS (26 checks) on the frozen outline; 5.61 mW; figures recorded in runs/signoff.csv
lancers_nlc-08,lancers_nlc,signoff,59.3,0,10.9,0,0,1668,016dadb,SIGNOFF PASS (29 checks) on the frozen tile; die 321.408 x 216.000 um; IR 1.59% of 1.6%; latency 387 ps; skew 36 ps; 75.1 mW; figures recorded in runs/signoff.csv
checks-01,both,own checks,30.3,0,8.3,,,,016dadb,flat over both levels at SS and FF in every mode; insertion 414 ps; skew 38.8 ps; rf_read +296 ps; idle 8.5% and bypass 5.1%; IR sum 1.68%
nlc_tile-08,nlc_tile,route,29.0,0,8.4,0,0,2258,c5d7870,outline 53.568 x 77.760 um; utilization 58.1%; 15437 cells; placed +47.5 ps; tightest global-route spot 90% and none over capacity
nlc_tile-09,nlc_tile,signoff,34.1,0,8.7,0,0,2233,c5d7870,SIGNOFF FAIL on record only (die and core area moved); every other check passed; IR 0.09%; 5.60 mW; latency 195 ps; skew 19.6 ps
lancers_nlc-09,lancers_nlc,route,6.3,0,12.4,0,0,1716,c5d7870,die 321.408 x 213.840 um; at global route -9.8 ps after hold repair put in 2584 buffers (feeder broadcast to u_tile_0) with tracks over the adjusted capacity on 3775 edges; flow extraction after the ECO +6.3 ps; 12259 cells; SLVT 1.0%; no router markers
lancers_nlc-10,lancers_nlc,signoff,14.6,0,12.0,0,0,1716,c5d7870,SIGNOFF FAIL on levels only (the tile report of nlc_tile-09 said FAIL); 28 checks passed; die 68730 um2; IR 1.58% of 1.7%; latency 390 ps; skew 37 ps; 74.9 mW
checks-02,both,own checks,13.6,0,8.7,,,,54423e0,flat over both levels at SS and FF in every mode; insertion 420.5 ps; skew 43.3 ps; rf_read +237.6 ps; idle 8.5% and bypass 5.0% at TT; 10.0% and 6.6% at SS; IR sum 1.67%
release-01,both,signoff,,,,,,,1021ae4,make signoff on a clean clone with --release --record; SIGNOFF ERROR at the tile after its layout (the command records and applies the release bars only in runs of their own); 2 minutes
release-02,both,signoff,13.6,0,8.7,0,0,,f27d2ec,make signoff --record on a clean clone with an empty build; SIGNOFF PASS nlc_tile (27) and lancers_nlc (29); every own check and bad input; views built; 76.6 minutes; flat figures in the slack columns
release-03,both,signoff,14.6,0,8.7,0,0,,85eb26c,worst slack of the two levels; signoff --release at both levels on the build of release-02: SIGNOFF PASS nlc_tile (28) and lancers_nlc (30) with record compared; 52 minutes
nlc_tile-10,nlc_tile,route,38.1,0,1.7,0,0,2176,0cf0034,four layouts toward release 1.1 (record); hold buffers 853 to 115; input hold budget 20 ps; outline 51.840 x 77.760 um at 58.5%; slack from sign-off's timing group on the last
lancers_nlc-11,lancers_nlc,route,84.7,0,1.8,74,0,1474,0cf0034,fifteen layouts toward release 1.1 (record); hold buffers 3419 to 413; global route overflow 3741 to 74 edges with 5% in hand on M2 M4 M6; die 314.496 x 209.520 um; unit regions and broadcast trees made it worse
nlc_tile-11,nlc_tile,signoff,38.1,0,1.7,0,0,2176,0cf0034,working build; SIGNOFF FAIL on record only (figures moved against release 1.0's record); 27 passed; 5.521 mW; IR 0.10%
lancers_nlc-12,lancers_nlc,signoff,84.7,0,1.8,74,0,1474,0cf0034,working build; SIGNOFF FAIL on levels and record only (the tile's run said FAIL); 28 passed; own cells and memories 29.72 mW; IR 1.44%
checks-03,both,own checks,36.9,0,1.9,,,,0cf0034,working build; every own check and bad input passed; flat; insertion 418.6 and 400.8 ps; skew 43.2 and 6.2 ps; rf_read +290.7 ps; idle TT 4.9% and 8.7%; IR sum 1.53%; hold buffers 115 and 413
ci-dry-3,both,ci,,,,,,,910986f,.ci/run on a clean clone of main with an empty build: make ci passed in 14.0 minutes beside release-04
release-04,both,signoff,36.9,0,1.9,74,0,,910986f,make signoff --record on a clean clone with an empty build; SIGNOFF PASS nlc_tile (27) and lancers_nlc (29); every own check and bad input; views built; 67.4 minutes; flat figures in the slack columns; top 73.89 mW; IR sum 1.57%
release-05,both,signoff,84.7,0,1.7,74,0,,cfe2a43,worst slack of the two levels; signoff --release at both levels on the build of release-04: SIGNOFF PASS nlc_tile (28) and lancers_nlc (30) with record compared; 45.5 minutes
nlc_tile-12,nlc_tile,signoff,36.6,0,4.1,,,2188.7,45051a4,150 spares in ten groups; utilization 58.8% (59.2% with 230 spares); working sign-off with --record: SIGNOFF PASS (27); 5.523 mW
lancers_nlc-13,lancers_nlc,signoff,89.9,0,3.1,109,,1475.6,45051a4,100 spares in five groups; setup repaired to 40 ps after routing (+28.1 ps with 5); working sign-off with --record without the decks: 27 passed; overflow 54 to 552 edges over five spare layouts
release-06,both,signoff,36.3,0,3.9,109,0,,67ca76e,make signoff --release on a clean clone with an empty build: SIGNOFF PASS nlc_tile (28) and lancers_nlc (30) with the record compared; own checks then stopped on the power-source check (configuration moved); passed on the same build at 6969f98 with checks-bad and views; flat figures in the slack columns
lancers_nlc_eco-01,lancers_nlc,eco signoff,74.7,0,3.1,,,1475.6,173e3b2,metal-only change on release 1.2's top: 29 spares (27 gates and 2 flops renamed to their registers); working sign-off with --record without the decks: 28 passed with frozen base layers and placement; 10 planted faults caught; 73.844 mW
ci-dry-4,both,ci,,,,,,,cf6dcc6,.ci/run on a clean clone: failed in check-floorplan-tile after 14 minutes; the placed tile stood at 58.0% against a bound of 58%
ci-dry-5,both,ci,,,,,,,5e98ee8,.ci/run on a clean clone: make ci passed in 18 minutes; with the function checks of the changed sources
release-07,both,signoff,36.3,0,2.7,,0,,717e6ec,make signoff --release on a clean clone of 173e3b2 with an empty build: nlc_tile SIGNOFF PASS (28); tile and start streams equal release 1.2's; the change's sign-off failed for want of the full synthesis; on the same build at 717e6ec: eco-synth; lancers_nlc-eco SIGNOFF PASS (32) with frozen base layers and placement; checks-eco; checks-bad and views passed; flat figures in the slack columns; top 73.844 mW
retime-01,both,signoff timing,-16.7,-2352.4,3.1,,,,717e6ec,release 1.3 layouts (release-07) timed at 888 and 1776 ps with 1.3 constraints: flat only the tile lanes multiply fails (344 endpoints); broadcasts +54.6 ps; AXI +70.3 ps; latest tile input 668.6 ps and outputs needed 500.2 ps before the edge; top alone fails min_period of the tile view (910.6 ps)
nlc_tile-13,nlc_tile,signoff,22.8,0,2.4,,,2226.9,999f153,synthesized for 888 ps; routed utilization 59.8% (over 59%); 345 hold buffers (173 from the ECO after routing); working sign-off: 27 passed; record failed (6.042 mW against 5.523)
lancers_nlc-14,lancers_nlc,route,27.9,0,0.3,90,0,,999f153,on nlc_tile-13; top alone passes; flat hold -1.0 ps at in_data[16] (the flat mean clock arrival 11.3 ps before the top's own at FF); 713 hold buffers
nlc_tile-14,nlc_tile,route,15.7,0,7.6,,,,5b2063c,synthesized for 913 ps; utilization 58.8%; 142 + 6 hold buffers
lancers_nlc-15,lancers_nlc,route,29.6,0,9.2,32,0,,5b2063c,on nlc_tile-14; core_clk inputs repaired 15 ps early; every class passes flat (setup +30.3 ps; hold +9.2 ps); 695 + 292 hold buffers
nlc_tile-15,nlc_tile,route,16.1,0,3.6,,,,,working build between 5b2063c and 23720d6; hold margin after the tree 3.5 ps; the ECO after routing pads only failing ends; 136 hold buffers; utilization 58.8%
nlc_tile-16,nlc_tile,route,15.9,0,4.9,,,,23720d6,hold margin after the tree 1 ps; 139 hold buffers; utilization 58.8%
lancers_nlc-16,lancers_nlc,route,64.0,0,1.1,26,0,,23720d6,on nlc_tile-16; hold margins 1 ps after the tree and after routing; inputs 12 ps early; 548 + 2 hold buffers (800 with 5 ps after the tree on nlc_tile-15); flat setup +34.6 ps and hold +1.1 ps in func
release-08,both,signoff,34.6,0,1.1,26,0,,9c5acd0,make signoff --record on a clean clone of 9c5acd0 with an empty build: SIGNOFF PASS nlc_tile (27) and lancers_nlc (30); own checks and bad inputs passed; views built; 61 minutes; then make signoff --release on the same build at 87fdd4b: no stage rebuilt; SIGNOFF PASS nlc_tile (28) and lancers_nlc (31) with the record compared; flat figures in the slack columns; top 78.899 mW; tile 139 and top 551 hold buffers
power-01,both,signoff,15.9,0,4.9,26,0,,f621587,release 2.0 rebuilt on this machine with the limits of 2.1: tile 6.004 mW and top 78.899 mW as in release-08; power breakdown by kind and by unit; flat tile 6.02 mW over the run and 7.8 mW over the window
power-02,both,signoff,13.4,0,-1.0,,0,,e65500c,first gated layouts: tile 5.150 mW and top 63.888 mW; top hold -1.0 ps at FF into the capture buffer; memory hold class 174 buffers; tile control mutants 12 of 20; hold buffers tile 222 and top 381
power-03,lancers_nlc,signoff,12.8,0,5.6,219,0,,64f300b,memory gates moved up the tree 15 ps ahead of their drivers at FF; top 63.873 mW; hold buffers 327 (memory class 15); own checks passed; flat setup +12.0 ps and hold +5.4 ps
power-04,nlc_tile,route,,,,,,,eb1a77e,three working copies of eb1a77e on the tile: input-register leaves up the tree (none qualified); hold margin 0 ps after the tree (226 hold buffers); power recovery after the tree (no cell changed)
release-09,both,signoff,12.0,0,5.4,219,0,,303f89c,make signoff --record on a clean clone of 303f89c with an empty build: SIGNOFF PASS nlc_tile (28) and lancers_nlc (30); own checks and bad inputs passed; views built; 35 minutes; tile 5.150 mW and top 63.873 mW; then make signoff --release on the same build at eede365: no stage rebuilt; nlc_tile SIGNOFF FAIL on control mutants (12 of 20 with the top's bench alone); the top alone with --release failed only levels; flat figures in the slack columns
hold-01,lancers_nlc,route,35.1,0,5.1,246,0,,3d41591,top scan chains take their leaves by clock gain (floor -15 ps); shift-class hold buffers 47 to 18 and top total 327 to 305 (port 159 and crossing 86 against 153 and 85); top SLVT 2.0%; flat setup and hold in the slack columns; global route 246 edges
overflow-01,lancers_nlc,route,39.5,0,8.2,38,0,,f8c0dba,working copies of f8c0dba: the center-channel overflow traced to the read multiplexer's first level; layout 1 (region box) 38 edges with 383 hold buffers and 9.0% SLVT (in the columns); layout 4 (gates held at x = 232 um and memory lead 32 ps) 24 edges with 551 hold buffers and 7.6% SLVT; layout 6 (layout 4's placement with the lead of 15 ps and the scan order of hold-01) 36 edges with 550 hold buffers and 8.7% SLVT; none kept
tile-bench-01,nlc_tile,signoff,,,,,,,cb0295e,function sign-off of the tile's own bench in a working copy: 12 runs; 30/30 and 20/20 mutants at the default seed and at seeds 2 4 5 (29/30 at seed 3); coverage 100% and 100%; gatesim 24/24; faults 3/3; power 5.1493 mW on the release-09 tile against 5.1499 mW through the top's bench
release-10,both,signoff,35.1,0,5.1,246,0,,4eb2e75,make signoff --record on a clean clone of 4eb2e75 with an empty build: SIGNOFF PASS nlc_tile (28) and lancers_nlc (30); nlc_tile-in-top open on control mutants (12 of 20) alone; make checks stopped at the power agreement check: it took a GDS named by one report alone for a different layout (fixed in 35e280b); flat figures in the slack columns
release-11,both,signoff,35.1,0,5.1,246,0,,35e280b,make signoff --record on a clean clone of 35e280b with an empty build (34 minutes): SIGNOFF PASS nlc_tile (28) and lancers_nlc (30) with the same figures as release-10; power agreement -0.01%; own checks and bad inputs passed; views built; then make signoff --release on the same build at e80d775: no stage rebuilt; SIGNOFF PASS nlc_tile (29) and lancers_nlc (31); tile 5.149 mW and top 63.830 mW; flat figures in the slack columns
overflow-02,lancers_nlc,global route,,,,0,0,,546f5d4,working copies from release-11's build: census of the west end and the column beside the root gates on release 2.1's guides (bank words 7% of the west end; the read decode from the port the largest part); decode registered at ARREADY: 1 edge on release 2.1's tile; with the new tile and repairs the select folded west gave 36; with stage_word kept 3; last layout 0 edges and 446034 of demand against 494162
hold-02,nlc_tile,signoff,23.1,0,4.5,,0,2115,f2dd368,working copies: tile hold budget from its input registers (36.6 ps needed at FF; 40 ps); earliest data from the top 53.0 ps flat so no copy padded; shift mode and scan inputs at 500 ps; core 1.35 um from the die edges for 57.9%; tile hold buffers 222 to 8; sign-off slack of the tile in the columns
hold-03,lancers_nlc,signoff,18.1,0,1.5,0,0,1421,9a3662b,working copies: memory gates moved until every macro input meets hold; repair after the tree pads missed ends only (memory class 45 to 1); reg_clk chain never ends before core_clk (crossing class 91 to 0); flow's extraction gives long clock nets far less capacitance than sign-off's so the top keeps 8 ps of hold after routing; top 328 hold buffers (port 283); flat setup and hold in the columns
slvt-01,both,signoff,,,,,,,27f0c52,class study of 2.0 and 2.1's tile SLVT cells over seeds (activation and lane multiply grew; 2.0 12.3 to 15.9% and 2.1 12.6 to 17.8% over ten seeds; two changes judged after the tree not kept); recovery after the tree at the top (5.5% to 2.2%) and LVT swap after routing at both levels (tile 17.1% to 4.4%; top 2.4% to 0.3%)
release-12,both,signoff,18.1,0,1.5,0,0,,7b324be,make signoff --record on a clean clone of 7b324be with an empty build (38 minutes): SIGNOFF PASS nlc_tile (28) and lancers_nlc (30); nlc_tile-in-top open on control mutants (12 of 20) alone; power agreement -0.01%; own checks and bad inputs passed; views built; then make signoff --release on the same build at dfbb312 (36 minutes): no stage rebuilt; SIGNOFF PASS nlc_tile (29) and lancers_nlc (31); tile 4.961 mW and top 61.966 mW; overflow 0; hold buffers tile 8 and top 328; SLVT 5.0% and 0.3%; flat figures in the slack columns
agreement-01,both,signoff,,,,,,,1a71096,release-12's routed layouts timed in the flow's session: on sign-off's SPEF hold at FF within 0.2 ps of sign-off's at its 50 worst ends (derates alike); on the router's extraction the bank inputs read 3.1 to 9.3 ps better (two core_clk trunks with fewer larger resistors in sign-off's extraction); an open extractor with sign-off's rules stands in for the last repair (SPEF equal to sign-off's); timer differences on complex-cell arcs stay
outline-01,both,global route,,,,0,0,,9a56d35,release 2.2's trial of 48.384 x 82.080 um recorded: top 309.312 x 207.360 um under the old 12 um strip floor; routed clean; reverted because the floorplan check held the tile to 2:3
outline-02,both,signoff,24.5,0,2.7,0,0,2143,f0b8ef6,working copies: tile 48.384 x 82.080 um on the 1.08 um core (58.00%); top 300.672 x 200.880 um with strips of half the array's remainder (least 8.64 um from 238 bits at under half the tracks); 0 edges; strips' densest cut 24.7% of tracks; bank 1's gate moves while clocked after its earliest driver; top hold buffers 463 (port 408)
branch-01,lancers_nlc,signoff,27.9,0,2.8,1,0,,e63f0e4,working copies: feeder input registers on a branch within 5 ps of the mean at FF and SS (passes over memory-gate nets; head straight from the tap allowed); flat offset 12 to 6 ps from the measured 5.4 ps gap; ports held against the FF reference (flow's two-corner reference stood 13 ps late; scan_in[17] -5.6 ps at sign-off before); port class 283 to 183
release-13,both,signoff,20.1,0,2.7,1,0,,f86a6c5,make signoff --record on a clean clone of f86a6c5 with an empty build (30 minutes): SIGNOFF PASS nlc_tile (28) and lancers_nlc (30); nlc_tile-in-top open on control mutants (12 of 20) alone; own checks and bad inputs passed; views built; top die 60399 um2; tile 58.00%; hold buffers tile 10 and top 284 (port 183); power 4.978 and 62.021 mW; agreement: clock nets exact, single ends off on complex-cell arcs; then make signoff --release on the same build at b27cf71 (32 minutes): no stage rebuilt; SIGNOFF PASS nlc_tile (29) and lancers_nlc (31)
reset-01,lancers_nlc,signoff,22.2,0,1.1,0,0,,56017e9,working copies from 129f615 to 56017e9: the top laid out again for the register port's reset repair (tile unchanged); the new tree put the memory gates on the two nets above the feeder's old leaves and the input branch reached the root (-20.4/-50.7 ps; SS port skew 46.1 ps failed); the climb starts at the net above the old leaves; memory-gate nets are taken where the memories keep their gate terms; the earliest choice within 5 ps at FF is kept (-4.0 ps at FF routed); top hold buffers 249 (port 215; memory 13; rest 3)
release-14,both,signoff,20.1,0,1.1,0,0,,56017e9,make signoff --record on a clean clone of 56017e9 with an empty build (37 minutes): SIGNOFF PASS nlc_tile (28) and lancers_nlc (30); nlc_tile-in-top open on control mutants (12 of 20) alone; own checks and bad inputs passed; views built; tile stream equal to release 2.3's; top hold buffers 249 (port 215; memory 13); block 329; power 4.978 and 62.007 mW; core_clk skew 68.1 ps flat; then make signoff --release on the same build at e47bfd8 (37 minutes): no stage rebuilt; SIGNOFF PASS nlc_tile (29) and lancers_nlc (31); make signoff-agreement after it: clock nets exact, four single-end rows missed at the top and one at the tile
