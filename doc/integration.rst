Integration notes
=================

lancers-nlc is delivered as one hard macro, ``lancers_nlc``, which holds
eight placements of the hardened tile ``nlc_tile`` and four SRAM macros. It
sits between the linear equalizer and carrier recovery and needs two clocks,
two resets and an AXI4-Lite port. Ports and registers are listed in the
interface document (*lancers-nlc interface*).

Clocks
------

``reg_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to every other ``core_clk`` rising edge. The block times the two as
one synchronous pair and has no synchronizer between them, so the divider
and the two clock trees outside the block must keep the edges aligned within
the skew budget of the chip's clock plan. Both clocks enter at the north
edge, near the middle. The rates of release 2.0, the 1.125 GHz speed grade,
are given in the interface document (section *Top-level ports*).

Resets
------

Both resets are synchronous and active low. Each is registered twice inside
the block before use, so it must be held for at least one cycle of its own
clock; there is no further minimum. Either reset may be asserted alone at
any time. A core reset keeps the configuration and the bank contents, and a
register reset lets traffic run on in bypass. At power-up, assert both
together, so that the bank and set in use start at 0.

Bring-up sequence
-----------------

1. Assert ``core_rst_n`` and ``reg_rst_n`` together, then release both. The
   block comes up in bypass, and samples pass through 28 cycles later.
2. Write the weight words of a set: ``WADDR`` once, then ``WDATA0`` to
   ``WDATA3`` for each of the set's four words (the address advances after
   each ``WDATA3``). They go into the inactive bank, which is bank 1 after
   the resets.
3. Write the 16 entries of the PWL table (``PWL 0`` to ``PWL 15``) and
   ``SHIFT``.
4. Write ``SWITCH`` with the bank just loaded and the set. Poll
   ``STATUS.switch_busy`` until it reads 0.
5. Clear ``CTRL.bypass``. Corrected output starts with the first group whose
   whole window arrives after the write.

To retrain, capture 256 output cycles with ``CAP_CTRL``, read the entries
through ``CAP_INDEX`` and ``CAP_DATA0`` to ``CAP_DATA3``, load the new set
into the inactive bank, load the table and shifts if they change, and write
``SWITCH``. The change takes effect at a window boundary with no gap in the
output and no change of latency.

Timing at the boundary
----------------------

=========================  =================================================
item                       value
=========================  =================================================
clock periods              888 ps ``core_clk`` (the grade's 888.9 ps,
                           rounded down), 1,776 ps ``reg_clk``
``in_*`` input delay       376 ps after ``core_clk``
``out_*`` output delay     470 ps before ``core_clk`` (carrier recovery across
                           the die)
``s_axi_*`` each way       1,035 ps against ``reg_clk``
port drive and load        a BUFx2 of the kit, 5 fF
=========================  =================================================

Port budgets count from the mean clock arrival at the block's registers. The
scan ports run at 100 MHz with 3 ns each way. The SDC files refer the port
delays to the register clock pin nearest that mean, which ``at_mean_arrival``
finds. This procedure is supplied by the sign-off command, so a chip flow that
reads the files must provide it, or add the mean arrivals of the next section
to the port delays instead.

From release 2.2 the slave decodes ARADDR at the ``reg_clk`` edge that
raises ARREADY, one cycle before the handshake, so the master must hold
ARADDR from ARVALID to the handshake, as AXI4-Lite requires of every master.
The interconnect must not change ARADDR under a pending ARVALID.

Clock insertion delay
---------------------

The chip's clock plan must balance ``core_clk`` and ``reg_clk`` against the
delays below. Each figure is the mean arrival, from the clock pin, at the
registers behind the ports of that clock, with propagated clocks and the
routed parasitics, as measured by the top's sign-off in release 2.4 (run
release-14, from commit 56017e9). The figures are the same in the modes
func, bypass and shift.

==========  ========  ========  ========
clock       SS        TT        FF
==========  ========  ========  ========
core_clk    398.9 ps  285.1 ps  220.2 ps
reg_clk     416.8 ps  293.3 ps  222.9 ps
==========  ========  ========  ========

The latest arrival at any register, taken flat over both levels at SS without
derates, is 448.6 ps for ``core_clk`` and 423.4 ps for ``reg_clk``, with a
skew of 68.1 ps and 4.8 ps (run release-14, against 436.7 ps and 412.1 ps in
release 2.2). The memories are left out of these figures, because each is
clocked ahead of the registers that drive it (section *Power*). Within a
tile, ``core_clk`` reaches the registers behind the tile's ports 213.6 ps
(SS), 149.7 ps (TT) and 114.1 ps (FF) after the tile's own clock pin, as the
tile's sign-off measured it (run release-14, release part).

The tile's inputs other than ``scan_in`` must hold for 40 ps after that
mean arrival, what its input registers need (specification, section *Tile
port budgets*), and its scan inputs must arrive within 500 ps in functional
mode. The top meets both against the tile's timing views, and the flat check
of both levels times them with the routed wires (run release-14). A level
that places the tile elsewhere must keep the same budgets, since the tile
pads none of its inputs.

Outline and pins
----------------

``lancers_nlc`` is 300.672 x 200.880 um and ``nlc_tile`` is 48.384 x 82.080
um from release 2.3, as the SIZE of their abstracts states (releases 1.1 to
2.2: 314.496 x 209.520 um and 51.840 x 77.760 um; release 1.0: 321.408 x
213.840 um and 53.568 x 77.760 um). The top's abstract blocks
M1 to M9 over the whole die, so no chip wiring may cross it, and its only
pins above M5 are the supply straps on M9. The tile's abstract blocks M1 to M6 and
leaves M7 and above to the level that places it, where the top runs its M7
to M9 grid.

Signal pins are 0.024 um wide and reach 0.084 um in from the edge, and the
clock pins 0.192 um. Every pin center lies on a routing track of its layer
(0.012 + k x 0.048 um from the origin), and no two pins are closer than two
tracks (0.096 um). Positions in the tables are the pin centers of the release
2.4 layouts (run release-14; the tile's are those of release 2.3), measured
from the west edge along the north and south edges and from the south edge
along the west and east edges. The pin
placer mixes the groups of one edge, so their spans overlap. The pitch given
is the smallest spacing within a group, and it is exact where the group fills
its span without gaps.

Pins of ``lancers_nlc``:

===================================  =====  =====  ========  ========  ==========  =====
ports                                edge   layer  from um   to um     pitch um    count
===================================  =====  =====  ========  ========  ==========  =====
``in_data``, ``in_train``,           west   M4     94.572    104.172   0.096 min   67
``in_valid``
``out_data``, ``out_train``,         east   M4     99.756    106.284   0.096 min   67
``out_valid``
``s_axi_*``                          north  M5     90.348    125.196   0.096 min   106
``core_clk``                         north  M5     149.388                         1
``reg_clk``                          north  M5     151.308                         1
``core_rst_n``                       north  M5     48.684                          1
``reg_rst_n``                        north  M5     90.252                          1
``scan_en``                          north  M5     20.652                          1
``test_mode``                        north  M5     229.836                         1
``scan_in``                          north  M5     41.484    235.500   by chain    20
``scan_out``                         north  M5     28.236    277.164   by chain    20
===================================  =====  =====  ========  ========  ==========  =====

The input ports lie within the center channel (93.96 to 105.84 um), and the
output ports within it but for their last 0.44 um. The
scan ports of chains 0 to 15 stand in line with the scan pins of their tiles
(see *Scan*).

Pins of ``nlc_tile``, as placed R0 (the north row of the top places it MX):

===================================  =====  =====  ========  ========  ==========  =====
ports                                edge   layer  from um   to um     pitch um    count
===================================  =====  =====  ========  ========  ==========  =====
``wgt_word``                         north  M5     1.260     46.092    0.096 min   128
``smp_data``                         north  M5     15.372    43.020    0.096 min   64
``smp_valid``                        north  M5     31.596                          1
``tile_id``                          north  M5     30.540    31.116    0.192 min   3
``wgt_slot``                         north  M5     30.156    30.444    0.096 min   3
``cfg_*``                            north  M5     3.756     37.740    0.096 min   43
``core_clk``                         north  M5     24.204                          1
``core_rst_n``                       north  M5     31.404                          1
``scan_en``                          north  M5     22.380                          1
``test_mode``                        north  M5     22.284                          1
``scan_in[0]``, ``scan_in[1]``       north  M5     3.564     21.228                2
``cor_data``                         south  M5     9.228     18.732    0.096 min   32
``cor_valid``                        south  M5     26.796                          1
``scan_out[0]``, ``scan_out[1]``     south  M5     21.804    30.636                2
===================================  =====  =====  ========  ========  ==========  =====

Power grid and bumps
--------------------

The block has one supply, VDD and VSS, with no power domains. Its supply
pins are the straps of its top grid layer, as the final layouts of release
2.4 (run release-14, from commit 56017e9) place them:

============  =====  =====  ======  ========  ==========  ==================  ========  ===============
level         net    layer  straps  width um  direction   extent um           pitch um  first center um
============  =====  =====  ======  ========  ==========  ==================  ========  ===============
lancers_nlc   VDD    M9     37      2.000     vertical    y 1.071 to 200.080  8.0       x 7.08
lancers_nlc   VSS    M9     38      2.000     vertical    y 1.071 to 199.809  8.0       x 3.08
nlc_tile      VDD    M6     30      0.288     horizontal  x 1.080 to 47.304   2.7       y 1.977
nlc_tile      VSS    M6     30      0.288     horizontal  x 1.080 to 47.340   2.7       y 1.593
============  =====  =====  ======  ========  ==========  ==================  ========  ===============

The grid of each level:

============  ======  ==================================  =========  ========
level         layers  use                                 width um   pitch um
============  ======  ==================================  =========  ========
nlc_tile      M1, M2  rails on the cell rows              0.018      0.54
nlc_tile      M5      straps                              0.120      2.7
nlc_tile      M6      straps, the tile's supply pins      0.288      2.7
lancers_nlc   M1, M2  rails on the cell rows              0.018      0.54
lancers_nlc   M5      straps where the top's cells stand  0.120      2.7
lancers_nlc   M6      straps where the top's cells stand  0.288      5.4
lancers_nlc   M7      mesh over the whole die             0.544      10.8
lancers_nlc   M8      mesh over the whole die             2.000      8.0
lancers_nlc   M9      mesh, the block's supply pins       2.000      8.0
lancers_nlc   M5      over the memories                   0.312      1.35
lancers_nlc   M6      over the memories                   0.288      2.7
lancers_nlc   M7      over the memories                   0.544      1.6
============  ======  ==================================  =========  ========

The top's M7 straps cross the tiles' M6 straps and are joined to them by
vias. The memories' own supply pins are M4 straps, which the denser M5 grid
over them crosses.

The block has no bumps of its own. Sign-off fed each rail at points on the
M9 straps under 16 um pads, on a 50 um pitch per rail:

=====  ==================  ==================  ====  =============
rail   pad centers x um    pad centers y um    pads  source points
=====  ==================  ==================  ====  =============
VDD    20 to 270, by 50    25 to 175, by 50    24    144
VSS    50 to 250, by 50    50 to 150, by 50    15    90
=====  ==================  ==================  ====  =============

Each pad covers two straps of its rail, and each of those straps is fed at
the pad's center and 6 um to either side. Pads that would cross the die edge
are left out. The drop figures below hold for this pattern with ideal
sources, and a chip that feeds the block otherwise must measure them again.

The static drop allowed is 2% of the 0.7 V supply per rail, and all of it is
allotted to the block, 0.3% in the tile and 1.7% at the top, because the two
add. The chip's grid and package must therefore bring the supply to the bump
points without drawing on this share.

================  ======  ========  ========  ==============  ===============
level             limit   VDD       VSS       worst rail      run
================  ======  ========  ========  ==============  ===============
nlc_tile          0.3%    0.095%    0.088%    0.095%          release-14
lancers_nlc       1.7%    1.096%    1.189%    1.189%          release-14
both levels       2.0%                        1.28%           release-14
================  ======  ========  ========  ==============  ===============

The figures are those of release 2.4 (run release-14, from commit 56017e9),
and the last row adds the worst rail of each level; the tile's row is from
the tile's sign-off in the release part of the run, on the same layout. The
worst point at the top is the delay line
(``u_delay/u_ram``) on the east edge, at 8.32 mV on VSS and 7.67 mV on VDD
(8.1 mV on VDD in release 2.2).

Power
-----

Power is given for three testbench runs on the final netlists of both levels,
with the sign-off's parasitics: the workload (valid traffic, corrected, over
the bench's throughput window), bypass, and no valid input, in release 2.4
(run release-14, from commit 56017e9). The standard cells of both levels
and the memories' Liberty figures come from the activity of each run. The
memories' Liberty is that of the kit's abstract memories, which give a fixed
energy per clock edge (1.345 pJ for a 256x128 macro, 2.69 pJ for the 64x64
register file with its two clock pins) and a fixed leakage rather than
characterized figures. Sign-off adds a fixed allowance for the draw that this
Liberty leaves out, 2.0 mW for each 256x128 macro and 0.9 mW for the 64x64
register file, 6.9 mW in all. The allowance follows neither activity nor
corner, so it is the same in every row.

=================  ======  ==============  ================  ================  ========
run                corner  standard cells  memories,         memories,         total
                           mW              Liberty mW        allowance mW      mW
=================  ======  ==============  ================  ================  ========
workload           TT      62.003          9.936             6.9               78.839
workload           SS      51.150          9.935             6.9               67.985
bypass             TT      3.391           6.241             6.9               16.532
bypass             SS      3.690           6.240             6.9               16.830
no valid input     TT      5.500           0.949             6.9               13.349
no valid input     SS      5.331           0.949             6.9               13.180
=================  ======  ==============  ================  ================  ========

Release 2.2 gave 78.796, 16.616 and 13.349 mW at TT. Each memory takes its
clock through a gate of its own, which runs only while the memory is to be
accessed (specification, section *Memory clock gates*):

=======================  ==================================================================
memory                   clock runs
=======================  ==================================================================
weight bank 0 or 1       while reads are needed and the bank is active or a switch is
                         pending or in progress, and for every bank word written
capture buffer           while a capture is active (waiting for a training pair too), and
                         for each staging read
delay line               from each valid pair taken to its read 24 cycles later
=======================  ==================================================================

In bypass only the delay line is clocked, and with no valid input none of
the memories is. Each gate passes its clock while ``test_mode`` is high, so
scan shift and capture see every memory clocked. Each gate takes
its clock from a point of the tree earlier than the registers that drive
its memory, until every input of the memory meets hold. At FF in release 2.4
(run release-14) each memory is clocked 12.2 to 30.8 ps before the mean of
its drivers and 5.2 to 22.9 ps before the earliest register that reaches it
through repeaters alone. A chip that builds its own tree over the block's
netlist must keep the memories no later than their drivers.

The top's sign-off gives 62.007 mW at TT for the workload at 1.125 GHz (run
release-14), against 61.966 mW in release 2.2. It counts each tile at the
4.978 mW of the tile's sign-off (4.961 mW in release 2.2). The tile's own
workload run replays, cycle by cycle, what the top gives tile 0 in the top's
workload run, its gated clock included, and tile 0's power from the top's
bench on the same layout is 4.978 mW as well (4.9782 mW against the tile's
4.9777 mW). Over the throughput window alone, where the tile clock runs in
every cycle, a tile draws more (7.8 mW in release 2.0, run power-01).
Activity comes from simulation without cell delays, so glitch power is left
out of every figure.

Scan
----

Scan uses ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]``, all on the north edge. In functional use ``scan_en`` and
``test_mode`` are held at 0. In mode shift both are 1 and both clocks run at
100 MHz (10 ns). Every flop then takes its scan input, and every clock gate
passes its clock. The ports of each chain are timed with 3 ns each way
against the clock of that chain.

The top has 20 chains. Chains 2i and 2i+1 are the two chains of tile i,
brought straight to the top's ports. Chains 16 to 18 hold the top's
``core_clk`` flops and chain 19 its ``reg_clk`` flops, so each chain stays in
one clock domain. Once the clock tree is built, each chain visits its flops
leaf by leaf of the tree, keeping its first and last flop, and at the top
the leaves follow one another by clock gain (specification, section
*Scan*). The lengths, in flops per chain, are those of the final netlists of
release 2.4 (run release-14, from commit 56017e9), as the scan shift check
traced them. The positions of the scan ports are the centres of their pins
in the top's final DEF of the same run.

======  ============  ========  =====  ================  ================
chain   flops of      clock     flops  scan_in x um      scan_out x um
======  ============  ========  =====  ================  ================
0, 1    ``u_tile_0``  core_clk  1,122  41.580, 59.244    59.820, 68.652
2, 3    ``u_tile_1``  core_clk  1,122  100.428, 117.900  118.476, 127.308
4, 5    ``u_tile_2``  core_clk  1,122  159.084, 176.652  177.228, 186.060
6, 7    ``u_tile_3``  core_clk  1,122  217.740, 235.404  236.076, 244.812
8, 9    ``u_tile_4``  core_clk  1,122  41.484, 59.148    59.724, 68.556
10, 11  ``u_tile_5``  core_clk  1,122  100.332, 117.996  118.572, 127.404
12, 13  ``u_tile_6``  core_clk  1,122  158.988, 176.748  177.324, 186.156
14, 15  ``u_tile_7``  core_clk  1,122  217.836, 235.500  235.980, 244.908
16      top           core_clk  703    48.588            28.236
17      top           core_clk  703    100.812           159.756
18      top           core_clk  701    195.852           277.164
19      top           reg_clk   253    90.156            100.524
======  ============  ========  =====  ================  ================

The chains hold 20,312 flops, 2,244 in each tile and 2,360 at the top, the
spare flops among them. Every scan flop is an SDFH, whose only output is QN,
and the next flop's scan input takes it, so each flop inverts the bit it
passes on. A bit that leaves a chain has been inverted once for every flop it
passed, and the test program must expect it. The tiles' chains, of even
length, pass a bit on unchanged, and the top's chains 16 to 19, of odd
length, invert it, as in release 2.2. No chain has a lockup latch. A pattern
shifted through every chain of the final netlists came out as expected
(release 2.4, run release-14). The clock gates pass their clocks while
``test_mode`` is high, so the memories and every gated register are clocked
in shift and capture.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in metal
alone. They stand in groups by the units, placed and fixed before the scan
chains are stitched (the specification, section *Spare cells*, gives the
kinds and why). Every instance is named ``spare_GROUP_N`` and every tie
``spare_GROUP_tie_N``, so a script finds them by name. The layouts of release
2.0 are built anew, and their spares are placed again at about 1% of each
level's cells. The groups of the release 1.2 layouts, which release 1.3 kept,
stand here (x and y of the lower left corners, in um):

=====  ===============  =====  ==============  ================
level  group            cells  x               y
=====  ===============  =====  ==============  ================
tile   ``u_ctrl``       15     31.4 to 35.0    8.91 to 9.18
tile   ``u_act``        15     18.3 to 21.9    20.79 to 21.06
tile   ``lanes_0_``     15     38.9 to 42.5    47.79 to 48.06
tile   ``lanes_1_``     15     33.6 to 37.2    52.92 to 53.19
tile   ``lanes_2_``     15     36.8 to 40.4    65.34 to 65.61
tile   ``lanes_3_``     15     38.8 to 42.4    58.32 to 58.59
tile   ``lanes_4_``     15     22.1 to 26.0    42.93 to 43.20
tile   ``lanes_5_``     15     8.6 to 12.2     42.12 to 42.39
tile   ``lanes_6_``     15     17.4 to 21.1    46.17 to 46.44
tile   ``lanes_7_``     15     9.8 to 13.4     44.28 to 44.55
top    ``u_regs``       20     85.4 to 89.0    104.49 to 105.03
top    ``u_capture``    20     193.5 to 197.1  106.92 to 107.46
top    ``u_collector``  20     223.8 to 228.5  106.38 to 106.92
top    ``u_feeder``     20     136.2 to 139.8  102.33 to 102.87
top    ``u_wseq``       20     27.8 to 31.4    102.33 to 102.87
=====  ===============  =====  ==============  ================

The tile's coordinates are in the tile's own frame. Every spare input that no
clock or chain takes is tied low by the TIELOx1 at the start of its row, and
every gate output is open. The spare flops are in the scan chains and are
clocked, so they draw clock power like any flop. An integrator who fixes the
block in metal keeps them in place and connects their pins only.

Capture on a training pair
--------------------------

Release 1.3 added one control bit and one status bit to the capture buffer,
and release 2.0 keeps them (the interface document, section *Register map*).
A ``CAP_CTRL`` write with bits 0 and 1 set starts a capture that waits for
the first output pair that carries a training flag, which becomes entry 0.
``STATUS`` bit 5, ``capture_waiting``, is 1 while it waits, and
``capture_active`` is 1 as for a running capture, so ``CAP_INDEX`` answers
SLVERR until the capture ends. A plain start or a core reset ends a wait
that no training pair ends.

Firmware tells release 2.x from 1.x by ``ID`` bits [7:0], which hold the
release's major number. Release 1.3 kept the ``ID`` of release 1.2, so
firmware that needs the capture on a training pair in a block whose major
number is 1 starts one and reads ``STATUS`` bit 5: 1 in release 1.3, 0
before it.

Metal-only changes
------------------

A fix of release 2.0 can be made in metal alone on its routed top, with the
tile and the top's placement left as they are. The fix is written as a patch
against the sources of release 2.0 and kept in ``eco/``. It covers the RTL,
the model, the testbench and the vectors, and adds a patch under
``tests/cases/faults`` for each bug in the new logic that the testbench must
catch. The sources themselves stay at release 2.0, because the start of the
change is the routed top that the flow rebuilds from them, exactly at its
thread count. The release run of 2.0 records the digests of both streams
(``runs/release-2.0-nlc_tile-gds.txt`` and
``runs/release-2.0-lancers_nlc-gds.txt``), which the rebuilt layouts must
equal.

The steps are run in this order. Every make call names the patch and the
frozen release on its command line
(``ECO_PATCH=eco/NAME.patch FROZEN_RELEASE=2.0``):

1. ``make final-top`` rebuilds the tile and the routed top, and
   ``make check-frozen-gds`` shows that both streams, without their dates,
   equal the digests of release 2.0 in every structure.
2. ``make eco-sources`` applies the patch to a copy of the sources in
   ``build/eco/src``, writes the copy's design description and puts the
   fault patches, with their paths moved to the copy, in ``build/eco/faults``.
3. ``make eco-synth`` synthesizes the changed RTL twice: in full, for the
   equivalence check, and held to the spares' kinds.
4. ``make eco-map`` writes the routed top's netlist and runs
   ``flow/eco_map.py``. It simulates both netlists on the same random values
   to find the registers whose next state changed, patches them at nets the
   layout already has where one net or a register's old next state can
   carry the change, copies the rest of the changed cones, and maps every
   gate onto the nearest free spare that gives its function, with spare
   buffers beside the drivers of long nets. It writes ``build/eco/edits.tcl``
   and ``build/eco/map.txt``, which lists every spare used.
5. ``make eco-top`` runs ``flow/eco_route.tcl``. It wires the spares in,
   renames each spare flop that the change takes to the register it holds,
   and routes only the touched nets, the long ones at double width and
   spacing. No cell is added, moved or resized, and a change that reaches an
   output port stops the step. The final DEF and GDS of the flow variant
   ``eco`` are written with the tile's layout merged in.
6. ``make views-eco`` writes the changed top's abstract, Liberty views and
   GDS to ``build/eco/views``.
7. ``signoff run signoff/lancers_nlc_eco.toml`` signs off the changed top.
8. ``make checks-eco`` runs the block's own checks on the changed top's
   netlist, layout, sign-off and RTL. ``make check-frozen-gds-bad`` and
   ``make check-eco-bench-bad`` show that the digest check fails on a
   damaged stream and the changed testbench on its broken wrappers.

``make views`` hands off the layouts built from the sources, so the changed
top's views are taken from ``build/eco/views`` and its netlist from its
sign-off (``build/signoff/lancers_nlc-eco/layout/final.v``).

The sign-off configuration is written for each change. It is named
``lancers_nlc-eco``, whose results ``make checks-eco`` reads, and takes the
copy's design description (``build/eco/design.json``), the full synthesis
(``build/eco/synth/lancers_nlc.v``) as ``files.synth``, the layout in
``build/eco/final`` and one ``[[fault]]`` entry for each patch in
``build/eco/faults``, which the bench must fail. Its ``[frozen]`` table
starts from the rebuilt top's DEF
(``build/flow/lancers_nlc/final/lancers_nlc.def``), keeps ``base_layers``,
``placement``, ``ports``, ``pins`` and ``outline``, and lists under
``except`` every spare flop that the change renamed, with a reason.

A metal-only change normally keeps its instance names, and the ``[frozen]``
check counts a renamed spare as one cell removed and one added. The
procedure still renames every spare flop that it takes to its register and
lists the flop under ``except`` with a reason, as release 1.3 did, because
the sign-off command's equivalence check cannot take a map of register
names. Its settings have no such key, and the only register list among them
(``[[retimed]]``) is for registers that synthesis moved, whose loads then
rest on random runs. Its help states that renamed registers are handled with
no setting, and that proofs are quicker and failures clearer if flip-flops
keep their names. The equivalence checker has no name map either. It
compares registers one to one (paired) or leaves them free, so that they may
be merged, copied or moved, and the hint files it reads guide its search but
are not believed. The procedure relies on the sign-off command's equivalence
check, which proves the changed top's final netlist equal to the full
synthesis of the changed RTL.

Release 1.3 was made in this way on the routed top of release 1.2, with
release 1.2's tile, from ``eco/capture_train.patch``. Release 2.0 has folded
that patch into the sources. The change took 29 of the top's 100 spares (27
gates and two flops), and the two flops were renamed, ``spare_u_feeder_1``
to ``u_capture.capture_waiting`` and ``spare_u_regs_1`` to
``u_regs.capture_train``, and excepted in its ``[frozen]`` table. Release 1.3
can still be built from its commit, 717e6ec, and its release record
(*Release 1.3*) lists the spares used with the nets they drive.

Hand-off views
--------------

``make views`` builds the views for chip integration under
``build/handoff``, one folder for each level, and lists every file with its
size in ``manifest.txt``:

===================  =====================================  ===================================
view                 ``lancers_nlc``                        ``nlc_tile``
===================  =====================================  ===================================
layout               ``lancers_nlc.gds``                    ``nlc_tile.gds``
abstract             ``lancers_nlc.lef``                    ``nlc_tile.lef``
timing model         ``lancers_nlc_slow.lib``,              ``nlc_tile_slow.lib``,
                     ``lancers_nlc_typical.lib``,           ``nlc_tile_typical.lib``,
                     ``lancers_nlc_fast.lib``               ``nlc_tile_fast.lib``
netlist              ``lancers_nlc.v``                      ``nlc_tile.v``
parasitics           ``lancers_nlc.SS.spef``,               ``nlc_tile.SS.spef``,
                     ``lancers_nlc.TT.spef``,               ``nlc_tile.TT.spef``,
                     ``lancers_nlc.FF.spef``                ``nlc_tile.FF.spef``
constraints          ``func.sdc``, ``bypass.sdc``,          ``func.sdc``, ``shift.sdc``
                     ``shift.sdc``
===================  =====================================  ===================================

The netlists are those that sign-off wrote from the final layouts. The
top's netlist instantiates ``nlc_tile`` and the memories as cells, and its
GDS holds the tile's layout. The memories are the kit's abstract macros,
which have no layout, so their cells in the top's GDS are empty and must be
filled with the memories' layouts at the chip level. Each Liberty view is
written in mode func at its corner, with the tile's Liberty of that corner at
the top. The three SPEF files of a level are the same, because the kit has
one set of extraction rules and the corners differ in their cells only.

Estimates
---------

The memories' Liberty is typical only. Sign-off uses it at every corner and
derates the memories' cell delays by 10% each way in the SDC. The following
rest on it and are estimates:

* the timing of every path to or from a memory, at every corner, and with
  it the top's Liberty views;
* the memories' power, which is the Liberty's fixed figures plus the
  allowance, and with it the block's total power;
* the static drop at the top, which follows from that power and is worst at
  the delay line.
