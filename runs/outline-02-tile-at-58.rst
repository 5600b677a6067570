outline-02: the tile set again at 58% and the top that follows
===============================================================

Release 2.2's tile held 2,139.5 um2 of cells and taps, 57.0% of its
3,756 um2 core, and kept its die by moving the core 1.35 um inside the die
edges (run hold-02). This run sets the outline again from the routed area
on the 1.08 um core margin, sizes the top from the tiles, and checks the
strips and the channel's west end at global route before the outline is
frozen. Both layouts were built in a working copy of commit f9f3351 with
``make FLOW_THREADS=4 grt-top``, then ``final-top``, and signed off with
``--only parasitics,slack``.

Cause
-----

At 58% the tile asks for 3,689 um2 of core. Near 2:3 no outline on the
1.728 um and 4.32 um grids gives 58% within a point, and the floorplan check
failed every tile more than 0.08 from 2:3. That ratio is the reason given
for withdrawing the 48.384 x 82.080 um trial of release 2.2 (run
outline-01). The top's outline
script also kept the north and south strips at 12 um or more and measured
the rows by the taller of a tile and a bank. With a tile that is shorter
than a bank, that floor set the top's height instead of 3:2, so the trial
top stayed at 309.312 x 207.360 um.

Fix
---

The tile is 28 x 19 grid steps, 48.384 x 82.080 um, with its core 1.08 um
inside the die (``TILE_CORE_MARGIN`` is gone): 3,694.2 um2 of core. 82.08 um
is the tallest grid height within a bank's 84 um, so the two tile rows and
the center channel (176.04 um) stay inside the banks' array (179.88 um).
``flow/check_floorplan.tcl`` now fails a tile taller than a bank in place of
one off 2:3, and the damaged tile of ``make check-floorplan-damage`` also
grows 4.32 um taller, which the check reports::

  FAIL tile outline 48.384 x 86.400 um is taller than a bank (84.000 um)

The top takes its width from the tiles and the side strips (300.672 um on
the site grid), and its height is the row multiple nearest 3:2,
200.880 um. Each of the north and south strips is half of what the taller
of the banks' array and the tile rows leaves, 10.50 um, with no floor of
12 um. The outline script stops if that falls under ``STRIP_HEIGHT``:
the north strip carries the four tiles' corrections (4 x 33 bits) and the
register port's 106 bits between ``u_regs`` and the north edge, 238 bits,
which fill under half of the 62.1 horizontal tracks per um of M2, M4 and M6
from 7.67 um, or 8.64 um on the row grid. With the strip set to 12 um the
script reads::

  [ERROR FLW-0932] strips of 10.50 um at 300.672 x 200.880 um, under 12 um

The bump sources of the top's sign-off configuration are those of the new
floorplan. The VSS row at y = 200 um no longer fits the die, so VSS has
four rows of pads where it had five. Given release 2.2's tile, the new rule
gives release 2.2's die of 314.496 x 209.520 um.

Layout 1 kept the memory gate rule of run hold-03. After routing, bank 1
was clocked 4.5 ps after the earliest of its direct drivers at FF, and
``make macro-clocks`` failed::

  FAIL u_wseq.u_bank_1.u_macro/clk 4.5 ps after its earliest direct driver

On the placement estimate its gate had stopped one buffer up, with its
inputs meeting hold by 4.8 ps and the clock 0.1 ps after the driver. In
layout 2 a gate moves on while its macro is clocked after its earliest
direct driver (``flow/lancers_nlc/memory_clocks.tcl``), and bank 1's gate
rose two buffers::

  [INFO FLW-0963] u_wseq.u_bank_1.u_gate.u_icg moved up 2 buffers: u_wseq.u_bank_1.u_macro hold -7.8 ps, now 17.3 ps at the fast corner; clocked 12.1 ps, now -11.6 ps, from the earliest of its 128 direct drivers

Global route
------------

Both layouts ended global routing with no edge over capacity::

  1  Total          4813335        434453            9.03%             0 /  0 /  0
  2  Total          4813329        434301            9.02%             0 /  0 /  0
  2  [INFO GRT-9011] Tightest area (175.6, 93.5) (177.8, 95.8) um: 116% of what detailed routing can fill; 0.9% of the die is above 100%.

The congestion report of layout 2 lists two edges, both on the south edge
of the center channel (x = 169.3 and 188.1 um), and none in the strips or
at the channel's west end. Layout 1 listed one edge in the channel
(x = 200.6 um) and one vertical edge at the channel's west end beside the
banks (x = 18.2 um, y = 105.5 um).

The horizontal guides of layout 2 were counted across cuts every 5 um in
each strip, from the tile row to the core edge. Corrections are the nets
that a tile's ``cor_*`` pins drive, with their repeaters. The collector's
``strip`` registers take each column's corrections near its tile, so no cut
carries all four tiles' bits.

===========================================  ====================  ====================
strip, figure                                release 2.2           layout 2
===========================================  ====================  ====================
north, height from the die edge              21.60 um              12.96 um
north, densest cut                           117 wires at 100 um   182 wires at 85 um
                                             (9.2% of 1,274)       (24.7% of 738)
north, most corrections across a cut         59 at 135 um          63 at 120 um
over bank 0 (x = 19 um), height              15.36 um              11.04 um
over bank 0, wires                           11                    3
south, height from the die edge              20.52 um              11.88 um
south, densest cut                           64 wires at 150 um    51 wires at 130 um
                                             (5.3% of 1,207)       (7.6% of 671)
below bank 1, height                         12.96 um              8.64 um
below bank 1, densest cut                    1 wire                10 wires
===========================================  ====================  ====================

The north strip's densest cut stands where the register port's nets from
``u_regs`` turn east towards the AXI pins (``s_axi_rdata`` 19, port nets
34, ``pwl_data`` 15), and it uses a quarter of the strip's tracks. The
channel census (``checks/channel_census.py``) over the same three windows
as run overflow-02, the column and the center window moved 6.9 um west with
the die's middle:

==========================================  ===============  ===============
window: nets, wire (um), wires at the cut   release 2.2      layout 2
==========================================  ===============  ===============
west end, x = 68 to 87 um, cut 79.5 um      650, 8,985, 394  578, 7,901, 348
column, x = 158.1 to 171.1 um, cut 164.1    730, 7,356, 420  718, 7,161, 410
center, x = 163.1 to 223.1 um, cut 217.1    1,591, 31,311,   1,573, 31,075,
                                            428              411
==========================================  ===============  ===============

Release 2.2's windows are x = 165 to 178 um and 170 to 230 um, with cuts at
171.0 and 224.01 um.

Results
-------

The routed figures are from the flow's final reports, ``make hold-classes``,
``check-flat-timing``, ``macro-clocks``, ``check-clock-tree``,
``check-slvt``, ``check-utilization``, ``check-channels`` and
``check-floorplan``, on parasitics that the sign-off command extracted.

==================================================  ================  ================  ================
figure                                              release 2.2       layout 1          layout 2
==================================================  ================  ================  ================
tile die                                            51.840 x 77.760   48.384 x 82.080   48.384 x 82.080
tile die area, core                                 4,031.1, 3,688.4  3,971.4, 3,694.2  3,971.4, 3,694.2
tile cells and taps, utilization                    2,135.5, 57.90%   2,142.8, 58.00%   2,142.8, 58.00%
top die                                             314.496 x 209.52  300.672 x 200.88  300.672 x 200.88
top die area (um2)                                  65,893            60,399            60,399
strips centered on the banks' array, on the rows    14.82, 21.06 um   10.50, 12.42 um   10.50, 12.42 um
edges over capacity at global route                 0                 0                 0
router markers, tile and top                        0, 0              0, 0              0, 0
after the tree, estimate: SS setup, FF hold         +29.5, +2.0 ps    +29.5, +4.4 ps    +31.6, +4.0 ps
global route, estimate: SS setup, FF hold           -36.7, -28.2 ps   -21.5, -36.0 ps   -35.1, -34.4 ps
routed, flow's extraction: SS setup, FF hold        +19.9, +8.4 ps    +20.6, +8.3 ps    +20.5, +8.3 ps
tile sign-off: SS setup, FF hold                    +23.1, +4.5 ps    +24.5, +2.7 ps    +24.5, +2.7 ps
top alone sign-off: SS setup, FF hold               +18.0, +1.5 ps    +22.0, +4.9 ps    +28.0, +5.0 ps
flat, every mode: SS setup, FF hold                 +18.1, +1.5 ps    +24.1, +2.7 ps    +24.1, +2.7 ps
tile hold buffers: shift, port                      8, 0              4, 6              4, 6
top hold buffers                                    328               413               463
of them shift, crossing, memory, port, rest         16, 27, 0,        15, 27, 12,       14, 29, 12,
                                                    283, 2            359, 0            408, 0
memories at FF against their earliest direct        -30.5, -10.8,     -27.0, -13.2,     -29.6, -15.0,
driver: capture, delay line (rclk), bank 0, bank 1  -10.0, -19.6 ps   -46.1, +4.5 ps    -42.2, -0.9 ps
core_clk insertion delay and skew, flat             436.7, 59.3 ps    460.6, 79.1 ps    463.3, 82.4 ps
reg_clk insertion delay and skew, flat              412.1, 11.8 ps    407.6, 6.4 ps     407.4, 6.3 ps
SLVT share, tile and top                            5.0%, 0.3%        3.9%, 0.1%        3.9%, 0.1%
standard-cell area, 8 x tile + top (um2)            18,342.2          18,403.9          18,408.8
power at TT, workload: tile, top with tiles         4.961, 61.966 mW  not run           4.981, 62.109 mW
static drop, tile and top                           0.10%, 1.16%      not run           0.09%, 1.19%
==================================================  ================  ================  ================

The tile is the same in both layouts, and the same as in run outline-01.

The top's hold buffers rose from 328 to 463, nearly all of them in the
port class. Traced forward from each hold buffer of layout 2, 296 reach
``u_feeder.pair_data`` (212 in release 2.2) and 58 reach the AND gates in
front of it (48). Those registers hang ten buffers deep on a branch that
also feeds both bank gates: bank 1's gate stands on
``clknet_4_2_0_core_clk`` and bank 0's on ``clknet_2_0__f_core_clk``, both
on the input registers' path, and ``in_data`` is held against the flat mean
arrival. Layout 2, whose only change is the further move of bank 1's gate,
holds 49 more of the port class than layout 1. The block holds 8 x 10 + 463 = 543 hold buffers against its
bar of 1,664, and the memory class 12 against 15. The flat skew of
``core_clk`` rose from 59.3 to 82.4 ps.

Layout 2 was then signed off whole at both levels (``signoff run
signoff/nlc_tile.toml -j 4``, then the top's). The tile gave SIGNOFF PASS
with 29 checks. The top passed 30 checks and failed only ``record``, whose
die area, core area and wire length differ from release 2.2's recorded
figures by more than the recorded bounds::

  fail core_area_um2: 59320, recorded as 64766 (within 1.3e+03)
  fail die_area_um2: 60399, recorded as 65893 (within 1.32e+03)
  fail wire_length_um: 2.3959e+05, recorded as 2.4661e+05 (within 4.93e+03)

Not checked
-----------

The figures were not recorded again (``--record``), so the top's record
check stands failed until they are. The tile's power through the top's
bench (``nlc_tile-in-top``), the power agreement, the idle ratios, the
other own checks and the hand-off views were not run. Moving
the bank gates off the input registers' branch, which would take back the
port class's rise, was not tried. The strip census was taken from the
guides with a working script that is not kept in the project.

To repeat the figures::

  make FLOW_THREADS=4 grt-top channel-census
  make FLOW_THREADS=4 final-top
  signoff run signoff/nlc_tile.toml --only parasitics,slack -j 4 --out build/signoff/nlc_tile
  signoff run signoff/lancers_nlc.toml --only parasitics,slack -j 4 --out build/signoff/lancers_nlc
  make hold-classes check-flat-timing macro-clocks check-clock-tree check-slvt check-utilization check-channels check-floorplan CHECK_THREADS=4 FLOW_THREADS=4
