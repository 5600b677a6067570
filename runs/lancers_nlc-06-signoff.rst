lancers_nlc-06: first sign-off of the top
=========================================

The routed top of lancers_nlc-05, with the tiles' routed views and GDS, was
signed off in full (``signoff run signoff/lancers_nlc.toml -j 4``, 66
minutes, most of it in the DRC deck). The configuration now names the final
DEF, the merged GDS and the synthesized netlist, the memories' own power
and the bump sources of the floorplan. Twenty-six checks passed, among them
slack in every mode and corner, clocks, routing, LVS, DRC and levels. Four
failed::

  SIGNOFF FAIL lancers_nlc (not signed off): 26 passed; failed: gatesim, crossings, ir, record

Crossings
---------

Every path between ``core_clk`` and ``reg_clk`` (1,137) was taken as an
unlisted crossing, because the configuration did not say that the clocks
keep a fixed phase. ``reg_clk`` is ``core_clk`` divided by two outside the
block, and the constraints time the two together, so the configuration now
declares them related. The check then passes (run on its own)::

  PASS  crossings    4 of 4 items passed, 80 s
          note: declared related, and left to timing where the SDC times them together: core_clk, reg_clk

IR drop
-------

The static drop was 3.61% on VDD and 2.08% on VSS, against 1.6%, both at
the delay line's memory at the east edge::

  fail drop/VDD: 3.6106 % (at most 1.6), 25.3 mV at u_delay.u_ram.u_macro (323.06, 87.36)
  fail drop/VSS: 2.079 % (at most 1.6), 14.6 mV at u_delay.u_ram.u_macro (323.06, 87.36)

Sign-off feeds a memory's current at its center. Over the memory the die's
grid had three thin M5 straps, M6 straps every 5.4 um and a single M7 pair,
so 15 mV were lost between the memory and the cells beside it. The nearest
VDD bump was 48 um away, since no VDD column fitted at the east edge. The
drop analysis of sign-off, run again on its own database with other grids,
gave:

=====================================================  ========  ========
grid over the memories and bumps                        VDD       VSS
=====================================================  ========  ========
as signed off                                          3.61%     2.08%
M6 on a 2.7 um pitch over the whole die                2.54%     \-
dense M5, M6 and M7 over the memories                  1.63%     0.92%
the same, with the VDD columns from x = 20 um          0.59%     \-
=====================================================  ========  ========

The memory grid now has M5 straps of 0.312 um on a 1.35 um pitch, its own
M6 straps on 2.7 um and M7 straps on 1.6 um, and the VDD bumps start at
x = 20 um instead of 25, which puts a column at 320 um. The die's M6 stays
on 5.4 um for the tracks of the center channel (lancers_nlc-04). On the
rebuilt layout, power, grid and drop pass::

  PASS  ir           2 of 2 items passed, 299 s
  drop/VDD: 0.59257 % (at most 1.6), 4.15 mV at u_delay.u_ram.u_macro (323.06, 87.36)
  drop/VSS: 0.91671 % (at most 1.6), 6.42 mV at u_delay.u_ram.u_macro (323.06, 87.36)

Gate simulation
---------------

Every test fails at the first clock edge (1 ns) on both the synthesized and
the final netlist, from every start, in an assertion of the tile's RTL::

  [1000] %Error: nlc_rf.sv:86: Assertion failed in nlc_tb.dut.u_u_tile_0.u_rf.hidden_window[0]: 'assert' failed.

At the top the tiles are simulated as RTL inside the gate-level netlist.
The assertion is disabled only while the tile's reset reads other than 1,
and from a random or all-ones start that reset most likely reads 1 before
any reset has reached it. The tile's own gate simulation runs on its
netlist, without the assertion, and passes. The layout is not involved, and
the check is left open in the pending list.

Record
------

``runs/signoff.csv`` has no row for the top yet. The next whole run must
use ``--record``.

Figures
-------

=====================================  ============================
figure                                 sign-off
=====================================  ============================
setup slack, func and bypass, SS       +62.0 ps (TT +194.5, FF +264.5)
hold slack, func and bypass, FF        +10.8 ps (SS +27.7, TT +18.2)
setup slack, shift, SS                 +6,334.9 ps
hold slack, shift, FF                  +10.8 ps
clock latency, core_clk at SS          401 ps (mean of the top's registers)
clock skew                             46.2 ps
port skew, core_clk at SS              17.4 ps (at most 47.1)
clock slew at TT                       29.3 ps (at most 60)
DRC, judged rules                      0 (152 of 759 windows)
router violations                      0
placed cells                           11,772
cell area                              1,671.5 um2
die                                    328.32 x 220.32 um
power                                  75.8 mW (67.3 mW in macros)
=====================================  ============================

The rebuilt layout was checked again by the timing, clock and layout checks
on their own (placement, macros, routing, LVS, corners, parasitics, slack,
clocks, electrical and equivalence all pass):

=====================================  ===============  ===============
figure                                 signed off       rebuilt
=====================================  ===============  ===============
setup slack, func, SS (ps)             +62.0            +47.5
hold slack, func, FF (ps)              +10.8            +8.4
clock latency (ps)                     401              400
clock skew (ps)                        46.2             37.0
port skew, core_clk at SS (ps)         17.4             16.0
placed cells                           11,772           11,648
drop, VDD / VSS                        3.61% / 2.08%    0.59% / 0.92%
=====================================  ===============  ===============

Not checked on the rebuilt layout: the DRC deck (66 minutes in the whole
run), which is the one layout check that the new M7 straps over the
memories could break, and the functional checks, which the layout does not
change.
