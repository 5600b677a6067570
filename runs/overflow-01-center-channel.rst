overflow-01: the top's center channel at global route
=====================================================

Release 2.1's top (commit f8c0dba) ended global routing with 219 gcell edges
over the adjusted capacity, against 26 in release 2.0, each over by one
track on M2, M4 or M6 in the center channel. Most of them lay between
x = 170 and 230 um. Detailed routing of both releases left no marker. This
run found the cause in the channel's nets, tried three placements of the
top, and kept the best one, which was routed and timed flat. That layout
doubled the top's SLVT share and added 56 hold buffers, so a second round
traced both, tried two more layouts and routed the fourth.

Cause
-----

``checks/channel_census.py`` (``make channel-census``) reads the stage's DEF
and the router's guides, sorts every net by kind and adds up its wire inside
a window of the channel from x = 170 to 230 um, over the channel's whole
height from the south row's top to the north row's bottom (y = 98.28 to
110.16 um).
A net counts as a memory gate's clock branch if it reaches a memory gate's
clock pin or leaves one, which covers the nets that the memory gates were
moved onto after the tree. A broadcast is a net whose source behind its
repeaters is a register of the feeder or the sequencer and whose loads
include a tile. The staging line below is the part of the rest that runs
from the capture buffer's registers to synthesized gates, nearly all of it
the staging bits on their way to the read multiplexer.

=========================  ======  ======  ======  ======  ======  ======
\                          2.0             2.1             kept layout
-------------------------  --------------  --------------  --------------
kind                       nets    um      nets    um      nets    um
=========================  ======  ======  ======  ======  ======  ======
memory gates' clock        0       0       1       65      1       67
rest of the clock tree     39      1,281   49      1,261   49      1,304
broadcasts                 470     18,014  464     17,848  458     17,921
other nets on tile pins    33      517     34      583     42      602
rest                       1,210   16,341  1,152   17,792  1,039   15,585
of it, staging bits        58      1,804   187     5,929   14      647
total                      1,752   36,153  1,700   37,549  1,589   35,479
=========================  ======  ======  ======  ======  ======  ======

The memory gates' clocks add one net and 65 um to the window. The delay
line's gate was moved onto ``clknet_leaf_3_core_clk``, which already ran
from the root gates at x = 147 um to a tree buffer in the east strip, and the
other gates took nets in the east and west strips beside their macros. The
broadcasts and the tiles' pins are as in release 2.0. The rest grew by
1,450 um although it lost 58 nets. The capture buffer's staging bits alone
grew by 4,125 um, from 1,804 to 5,929 um, while the nets between synthesized
gates shrank by 1,746 um. At the hottest cut of release 2.1 (x = 224.01 um)
the horizontal wires were as follows.

=====================================  ======  ======  ===========
wires across x = 224.01 um             2.0     2.1     kept layout
=====================================  ======  ======  ===========
all                                    498     533     490
``u_capture.stage_data``               26      94      2
``u_wseq.broadcast2_word``             126     125     128
``u_feeder.pair_data``                 54      62      35
=====================================  ======  ======  ===========

Synthesis flattens the AXI read multiplexer. Its first level takes the 128
staging registers (``u_capture.stage_data``), which stand beside the capture
buffer on the east edge, in 68 gates. Of these, 43 join staging bits with the
address decode alone, and 25 join them with the register words of
``u_regs`` at the west end of the channel. The netlists of both releases
have this structure, with 42 and 43 gates of the first kind. In release
2.0 the placer put 27 of the 42 at x = 240 um or more, beside the capture
buffer, so their outputs crossed the channel in place of the staging bits.
In release 2.1 it put 29 of the 43 at x = 140 to 180 um and none east of
240 um, and the staging bits ran the length of the window. The read path's
RTL is unchanged, and the memory gates are moved after placement and move
no cell, so the shift comes from the placement as a whole.

Attempts
--------

Each attempt changed ``flow/lancers_nlc/units.tcl`` and was judged at global
route (``make grt-top``). The timing is the worst setup at SS and hold at FF
in the top's own report of the stage, on the router's estimate without
repair, and the lead is the least by which a memory's clock leads its
drivers at FF after the tree. The hot spots count the edges that the
congestion report lists in each span of x (um), which are fewer than the
router's count (174 for 219).

=========  ========================================  =====  ========  ==========  ==========  ============  =========
layout     change                                    edges   x < 100  160 to 185  185 to 230  timing (ps)   lead (ps)
=========  ========================================  =====  ========  ==========  ==========  ============  =========
2.0        release 2.0                               26     16        7           1           -15.9, -42.0  none
2.1        release 2.1                               219    26        40          108         -90.1, -20.9  15.4
1          the 43 staging gates held to a box 40 um  38     20        13          0           +26.4, -24.6  18.7
           wide at the channel's east end
2          the same box cut to 10 um, in the east    63     39        13          0           -51.1, -33.8  15.5
           strip alone
3          2 with the root gates' box cut from 20    120    80        2           17          -19.5, -28.0  20.1
           to 6 um
=========  ========================================  =====  ========  ==========  ==========  ============  =========

The final congestion report of each layout reads::

  2.1  Total          5629219        492008            8.74%             3 /  0 / 219
  1    Total          5629144        489107            8.69%             3 /  0 / 38
  2    Total          5629205        486248            8.64%             3 /  0 / 63
  3    Total          5629189        485119            8.62%             3 /  0 / 120

The regions are inclusive, yet the placer keeps every other cell out of
them. The root gates' box of 20 um has held its 12 gates alone in every
layout, release 2.0 included, and the cells pile up at both of its ends,
where the column at x = 171 um overflows. Attempt 1's box (x = 254.7 to
294.7 um) held 56 cells where release 2.1 had 736, and the others went
further into the east and north strips. Attempt 2's box of 10 um held 49
where release 2.1 had 311. The east end stayed clear in both, but in
attempt 2 the west end took 39 edges. Attempt 3 cut the root gates' box to
the room that its gates need, which cleared the column at x = 171 um, but
the placement moved as a whole and the west end took 80 edges.

The west end (x = 68 to 87 um), where ``u_regs`` stands in the channel below
the AXI pins with its 128 bank words, overflowed in every layout, release
2.0 included, by 16 to 80 listed edges as the placement moved. It and the
column beside the root gates' box set the figure that is left. Layout 1 was
kept and built again from the kept script, which gave the same DEF at
global route, and it was then routed.

Result
------

The flat figures are from ``make check-flat-timing``, ``macro-clocks``,
``hold-classes`` and ``check-clock-tree``, on parasitics that the sign-off
command extracted from both routed levels (``--only parasitics``). Release
2.1's column is that of its own checks.

==================================================  ======================  ======================  ======================
figure                                              release 2.1             layout 1                layout 4
==================================================  ======================  ======================  ======================
edges over the adjusted capacity at global route    219                     38                      24
router markers after detailed routing               0                       0                       0
routed, flow's extraction: SS setup, FF hold        +16.9 ps, +6.0 ps       +59.1 ps, +8.2 ps       +21.7 ps, +1.3 ps
flat, every mode: SS setup, FF hold                 +12.0 ps, +5.4 ps       +39.5 ps, +8.2 ps       +22.0 ps, +1.8 ps
memories at FF against their drivers: capture,      -16.3, -35.2, -35.6,    -19.6, -17.6, -17.7,    -48.0, -47.5, -47.2,
delay line (rclk, wclk), bank 0, bank 1             -28.7, -19.8 ps         -19.3, -24.8 ps         -44.6, -50.7 ps
the same at SS                                      -37.4, -81.0, -81.5,    -45.0, -44.1, -44.4,    -97.4, -93.7, -93.4,
                                                    -48.5, -23.6 ps         -46.2, -50.4 ps         -96.0, -102.2 ps
top hold buffers                                    327                     383                     551
of them memory, crossing, port, shift, rest         15, 85, 153, 47, 27     93, 53, 199, 34, 4      0, 86, 361, 53, 51
core_clk insertion delay and skew, flat             439.4 ps, 42.4 ps *     451.2 ps, 46.5 ps       447.1 ps, 51.0 ps
top cells and SLVT share                            9,044, 4.4%             9,093, 9.0%             9,368, 7.6%
==================================================  ======================  ======================  ======================

\* from run power-03.

Every memory still leads its drivers by more than 15 ps at FF. The delay
line's gate moved up one buffer in layout 1, where it had moved two, so its
lead fell from 35 to 17.6 ps, and the memory class of hold buffers rose
from 15 to 93 (but see the second round: 78 of them are the capture
buffer's). The top's SLVT share rose to 9.0%, which is release 2.0's share.
The tile was not touched, and its 222 hold buffers are unchanged.

Second round
------------

Where the SLVT cells went
~~~~~~~~~~~~~~~~~~~~~~~~~

Each SLVT cell of the routed top was given the worst setup path through its
output (flow's extraction, slow corner), and the stage at which it became
SLVT was read from the databases after global placement, after the
placement repair and after the tree.

=======================================  ====  ====  ========  ========
path through the SLVT cell               2.0   2.1   layout 1  layout 4
=======================================  ====  ====  ========  ========
``s_axi_araddr`` to ``s_axi_rdata``      320   98    301       215
from ``s_axi_awaddr`` and ``s_axi_w*``   354   147   275       263
``u_collector`` to ``u_collector``       85    88    144       115
tile scan outputs to ``scan_out``        14    21    19        22
other                                    63    40    80        94
total                                    836   394   819       709
of them SLVT since global placement      514   299   559       418
=======================================  ====  ====  ========  ========

Most of the growth is on the AXI port's paths. The read path runs from
``s_axi_araddr`` (pins at x = 97 to 104 um on the north edge) through the
address decode to the first level of the read multiplexer and on to
``s_axi_rdata``, whose registers stood at x = 74 to 171 um in release 2.1.
In layout 1 it ran to the box and back. Before the placement repair, under
ideal clocks, the same endpoint read::

  layout 1                                        x (um)
    1347.5  _07419_/Y       OR2x2_ASAP7_75t_SL    146.0
    1422.8  load_slew3553/Y BUFx3_ASAP7_75t_R     199.5
    1521.3  _07458_/Y       OA332x1_ASAP7_75t_L   256.1   first level, in the box
    1578.5  _07461_/Y       OA211x2_ASAP7_75t_SL  254.7
    1670.9  load_slew3561/Y BUFx2_ASAP7_75t_R     199.0
    1731.9  u_regs.s_axi_rdata[16]/D              105.5   slack -29.5 ps
  release 2.1
    1465.9  _07460_/Y       OA332x2_ASAP7_75t_SL   63.4
    1548.0  _07461_/Y       OA211x2_ASAP7_75t_SL  143.8
    1563.7  u_regs.s_axi_rdata[16]/D              142.5   slack +141.4 ps

The placement repair of layout 1 began from three failing ends and resized
4,048 cells, 1,299 of them to another threshold, where release 2.1's began
from none and resized 2,239. The write paths took SLVT cells as well,
though none passes the staging gates. Most became SLVT in the timing-driven
global placement and kept it through the later repairs, although the write
paths end with 87 ps of slack in release 2.1 and 117 ps in layout 1.
Release 2.0, which had no region and 27 of its 42 gates east of 240 um,
shows the same split at 9.0%. The box's exclusion accounts for the
collector's part, 56 of the 425 more cells: it pushed the 256 hold
registers of ``u_collector`` from the channel (median y = 106 um) into the
north strip (191 um). The region is therefore a minor cause, and the main
one is how far east the first level stands.

The first round put the memory class's rise on the delay line. By the
class's worst path, 78 of layout 1's 93 are the capture buffer's, from
``u_capture.input_pair`` straight to its ``wd_in``, and the delay line took
14. After the tree, on the placement estimate at FF, the capture buffer's
clock led those 64 registers by 13.5 ps in layout 1 and by 18 ps in release
2.1, which took 12.

Attempts 4 and 5
~~~~~~~~~~~~~~~~

The staging bits must stay east of the hot spot, and the read path wants
the first level as far west as that allows. Release 2.1's congestion report
lists no edge east of x = 230 um, though all 128 staging bits ran there, so
``flow/lancers_nlc/staging_gates.tcl`` sets the 43 gates in two columns at
x = 232 um over the channel's 28 full rows and holds them (``FIRM``) through
global placement. It then frees them, and detailed placement legalizes
them. No region is made, and ``units.tcl`` keeps release 2.1's regions.

For the memories, a macro input needs 50 ps of hold and 8 ps of
uncertainty, and an SDFHx1 gives its data 37.5 ps after the clock at FF,
so a macro must lead each register that drives it directly by 20.5 ps. The
drivers come up to 11 ps before their mean, so ``MEMORY_CLOCK_LEAD``
became 32 ps. Attempt 5 kept that placement and moved each gate up until
the macro's inputs from ``core_clk`` also met hold with the repair's
margin.

=========  ========================================  =====  ========  ==========  ==========  ============  =========
layout     change                                    edges   x < 100  160 to 185  185 to 230  timing (ps)   lead (ps)
=========  ========================================  =====  ========  ==========  ==========  ============  =========
4          the 43 staging gates held at x = 232 um   24     14        6           0           -108.6,       41.2
           through global placement, no region;                                               -50.7
           memory lead 32 ps
5          4, and each memory gate moved up until    30     19        10          0           -35.1, -44.0  21.0
           its macro's inputs meet hold
=========  ========================================  =====  ========  ==========  ==========  ============  =========

::

  4    Total          5629194        494639            8.79%             3 /  0 / 24
  5    Total          5629212        495063            8.79%             3 /  0 / 30

Layout 4's census found 33 staging nets (1,204 um) in the window, against
187 in release 2.1 and 14 in layout 1, and 15 staging bits across
x = 224.01 um. The placement repair began from no failing end (+17.6 ps)
and left 509 SLVT cells, against 516 in release 2.1 and 715 in layout 1.

================================================  ========  ========  ========  ========
placement and tree                                2.1       layout 1  layout 4  layout 5
================================================  ========  ========  ========  ========
SLVT cells after the placement repair             516       715       509       509
worst setup at the start of the tree repair (ps)  -79.3     -186.3    -157.3    -155.5
SLVT cells after the tree repair                  394       819       709       844
hold buffers after the tree repair                325       376       551       572
================================================  ========  ========  ========  ========

The lead of 32 ps took the gates up two or three buffers. Both bank gates
joined ``clknet_leaf_6_core_clk``, which then reached from the root gates
at x = 147 um to the west end and the north strip, and which also feeds
the branch of the input registers ``u_feeder.pair_data``. With the two
gates on that net the registers are clocked at 245.4 to 250.9 ps at FF, and
at 222.0 to 227.5 ps with them taken off, against a mean of 229 ps. The inputs ``in_data`` are
held against the mean, so the port class rose to 361 buffers (332 of them
on ``in_data`` to ``pair_data``). The memories kept 27.6 to 40.8 ps of
hold slack flat at FF, well beyond their need. The tree's repair began from
-157.3 ps at the capture buffer's gate enable, whose clock came two buffers
earlier, and its sizing raised the SLVT cells from 509 to 709, on the AXI,
collector and broadcast paths alike. Attempt 5 moved all four gates up two
buffers, bank 0's onto the same net, and was worse on every count, so it
was not routed. Layout 4 was built again, which gave the same DEF at global
route, and routed. Its setup at SS into and out of the memories, flat, is
at least +161.6 ps (``u_wseq.active_bank`` to bank 0).

Third round and decision
------------------------

Layout 6 took layout 4's placement hook with the memory lead of release 2.1
(15 ps) and the scan order of run hold-01, on which the release was to be
built. Each memory gate still rose two buffers, 25.5 to 51.6 ps ahead of
its drivers at FF, and the tree changed again.

=====================================  ===========  ==========  ==========
figure                                 release 2.1  hold-01     layout 6
=====================================  ===========  ==========  ==========
edges at global route                  219          246         36
of the listed edges, x = 80 to 90 um   26           \-          24
router markers                         0            0           0
top hold buffers                       327          305         550
memory, crossing, port, shift, rest    15, 85,      15, 86,     4, 209,
                                       153, 47, 27  159, 18,    248, 22, 67
                                                    27
top SLVT share                         4.4%         2.0%        8.7%
core_clk skew, flat                    42.4 ps      43.4 ps     59.7 ps
=====================================  ===========  ==========  ==========

The centre of the channel (x = 185 to 230 um) is clear in layouts 4 to 6.
What is left lies at the west end beside ``u_regs`` and in the column beside
the root gates' box, where release 2.0 had 16 and 7 of its 26 edges. Every
placement of the first level that cleared the channel moved the tree and
the repairs with it, and cost the top 56 to 223 hold buffers and 3 to 4
points of SLVT share. Detailed routing was clean in every layout, and the
overflow is an estimate of the global router. The release therefore keeps
release 2.1's placement with the scan order of hold-01, and the overflow
stays on the pending list with this cause. Moving the first level after the
tree, where it would leave the tree and the repairs alone, was not tried:
the staging bits reach their gates through inverters and buffers that the
placement repair sets beside the registers, which such a move would have to
take apart first. The hook of layouts 4 to 6 is not kept in the project.

Not checked
-----------

Layout 4 meets the target of 26 edges, with positive flat timing, no
router marker and every memory more than 15 ps ahead at FF. It misses the
SLVT share (7.6% against 4.4%) and the hold buffers (551 against 327). The
share is limited by the read path, which any first level east of the hot
spot lengthens by some 170 um, and by the sizing of the tree's repair. The
hold buffers are limited by the single lead for all four memories: the
capture buffer and the delay line need about 20 ps on their direct
drivers, and the same lead lifts the bank gates onto a trunk net. A lead
for each memory, or a bar on moving a gate onto a net that reaches across
the die, was not tried, since this round was held to two layouts.

No whole sign-off was run on layouts 1 or 4, so power, the idle ratios, DRC
and LVS, equivalence, the netlist benches and the drop are unchecked, and
the views and hand-off files were not built again. The census is a report and judges
nothing, so it has no bad input of its own. It stops with an error on a
missing input, an unparsed guide or a pin of unknown direction.

To repeat the figures::

  make grt-top channel-census
  make channel-census CENSUS_FLOW=<release 2.0 build>/flow
  make route-top final-top
  signoff run signoff/nlc_tile.toml --only parasitics -j 4 --out build/signoff/nlc_tile
  signoff run signoff/lancers_nlc.toml --only parasitics -j 4 --out build/signoff/lancers_nlc
  make check-flat-timing macro-clocks hold-classes check-clock-tree check-slvt CHECK_THREADS=4

Release 2.1's own figures come from the same targets with the release's
``units.tcl``.
