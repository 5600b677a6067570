Release 2.4
===========

Release 2.4 is release 2.3 with the register port repaired at its resets.
The tile, its layout, the outline, the grade and ``ID`` are those of release
2.3, and the top is laid out again from synthesis. It is signed off by run
release-14. From a clean checkout of commit 56017e9 with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` (37 minutes) gave
SIGNOFF PASS at both levels, the tile's function and power checks through
the top's bench ran into their own folder, every own check passed and
failed on its bad input, and the hand-off views were written. Commit
e47bfd8 records its figures in ``runs/signoff.csv``. On the same build at
e47bfd8, ``make signoff SIGNOFF_FLAGS=--release`` (release-14, second part,
37 minutes) rebuilt no stage and passed at both levels with the release
bars, and the own checks, their bad inputs and the views ran again. The
digests of both GDS streams, without their dates, are in
``runs/release-2.4-nlc_tile-gds.txt`` and
``runs/release-2.4-lancers_nlc-gds.txt``; the tile's equal release 2.3's in
every structure. A dry run of ``.ci/run`` with an empty environment but the
machine's ``PATH`` passed on commit 7e580fe in 8 minutes 21 seconds
(ci-dry-17); an earlier one with only the system's ``PATH`` (Python 3.13.5)
failed ``make check-cases`` on the top's generator, which 7e580fe mends;
the tile's held generator would fail there as well (verification, section
*Known weaknesses*).

.. code-block:: text

   record run (56017e9)
   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. code-block:: text

   release run (e47bfd8)
   SIGNOFF PASS nlc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 31 passed; not applicable: frozen, antenna, rebuilt

What changed
------------

- The register port clears AWREADY, WREADY, BVALID, ARREADY and RVALID at
  the first edge that samples ``reg_rst_n`` low, writes only at a handshake
  edge with AWVALID and WVALID high that does not sample ``reg_rst_n`` low,
  and holds the four core-domain writes on a ``core_rst_n`` presented low in
  the judging cycle (commit 129f615; review rows P1 to P3).
- The reference model, the generator, the top's testbench and the vectors
  follow the new cycles; the ``reg_reset`` and ``core_reset`` runs gained
  the cases of a reset meeting the port, and the bench's master can leave a
  response waiting and behave as a master in reset (6abbe98 to 4e59c12).
- Three faults planted in the port are fault entries of the top's sign-off
  (656bcb1).
- The input registers' clock branch starts its climb on the net above the
  old leaves, takes memory-gate nets where the memories keep their gate
  terms, and keeps the earliest choice within 5 ps at FF (56017e9, run
  reset-01).
- The interface and the specification state the capture's start and end,
  the end of a switch, unaligned addresses, the register reset's effect on
  memories, groups in flight and a switch, the strobes of held writes and
  the meeting of two switches (bfb0df1), the port at resets (1a1d903) and
  the first cycle of bypass after a register reset (6e88586).

Targets
-------

==============================================  ====================  =================
item                                            target                release 2.4
==============================================  ====================  =================
sign-off, tile and top                          SIGNOFF PASS          PASS
register reset at the port                      READY, VALID low      ``reg_reset``
                                                a+1 to b+2, no write  passes; fails on
                                                at the first edge     2.3's RTL
core reset at the port                          hold on               ``core_reset``
                                                ``core_rst_n`` in     passes; fails on
                                                the judging cycle     2.3's RTL
planted faults of the port                      each fails a run      3 of 3
==============================================  ====================  =================

The vectors of ten runs are unchanged. In ``reg_reset`` three operations
that a reset cut off in cycle a+1 are now presented a cycle earlier, with
READY in cycle a, and the new cases follow cycle 2,700; in ``core_reset``
the new cases follow cycle 2,900.

Bars kept from release 2.3
--------------------------

=============================================  =====================  =====================
item                                           release 2.3            release 2.4
=============================================  =====================  =====================
top die area, tile utilization                 60,399 um2, 58.00%     the same
top global-route overflow, router markers      1 edge, 0              0 edges, 0
flat setup at SS, hold at FF                   +20.1, +2.7 ps         +20.1, +1.1 ps
top alone, setup at SS, hold at FF             +27.9, +2.8 ps         +22.2, +1.1 ps
top's hold after routing, flow and sign-off    +2.81, +2.80 ps        +1.11, +1.12 ps
hold buffers, tile and top                     10, 284                10, 249
top port class, memory class                   183, 1                 215, 13
block hold buffers (8 x tile + top)            364                    329
SLVT share, tile and top                       3.5%, 0.1%             the same
standard-cell area, 8 x tile + top             18,386.5 um2           18,386.3 um2
``core_clk`` insertion and skew, flat          425.6, 42.0 ps         448.6, 68.1 ps
``reg_clk`` insertion and skew, flat           436.1, 7.4 ps          423.4, 4.8 ps
IR drop, tile and top                          0.09%, 1.19%           the same (sum 1.28%)
power at TT, tile and top                      4.978, 62.021 mW       4.978, 62.007 mW
idle, TT and SS                                5.5/8.9%, 7.2/10.4%    the same
power agreement                                -0.01%                 -0.01%
latency, throughput                            28, 2,000 per 1,000    the same
coverage, mutants                              100%; tile 30/30,      the same (top
                                               20/20; top 29/30,      survivor 18)
                                               20/20
=============================================  =====================  =====================

Flow against sign-off
---------------------

``make signoff-agreement`` on the build after the release part (gap is the
flow's slack less sign-off's):

.. code-block:: text

   nlc_tile
   clock nets of 5 fF or more, worst error   +0.0% (clknet_0__02235_), 52 nets     pass
   clock-net total                           420.2 fF against 420.2 fF, +0.0%      pass
   hold FF, sign-off's and flow's worst 50   +0.4 ps (-0.0 to +0.4)                pass
   setup SS, sign-off's worst 50             -0.9 ps (-0.9 to +0.1)                pass
   setup SS, flow's worst 50                 -7.2 ps (-7.2 to +0.1)                miss

   lancers_nlc
   clock nets of 5 fF or more, worst error   +0.0% (clknet_0__03063_), 66 nets     pass
   clock-net total                           666.9 fF against 666.9 fF, +0.0%      pass
   hold FF, memory inputs, both ways         -0.1 ps (-0.1 to +0.1)                pass
   hold FF, tile pins, both ways             -0.7 ps (-0.7 to +0.0)                pass
   hold FF, registers and ports, sign-off's  -0.7 ps (-0.7 to +0.1)                pass
   hold FF, registers and ports, flow's      -9.7 ps (-9.7 to +0.1)                miss
   setup SS, memory inputs, both ways        -8.8 ps (-8.8 to +0.1)                miss
   setup SS, tile pins, both ways            +2.3 ps (-0.4 to +2.3)                pass
   setup SS, registers and ports, sign-off's -1.1 ps (-1.1 to -0.3)                pass
   setup SS, registers and ports, flow's     -6.0 ps (-6.0 to -0.3)                miss

Every miss is a single end or a few that the flow reads worse than sign-off
on the same parasitics (``u_regs.word_0[15]``, bank 0's ``addr_in[5]`` and
``addr_in[7]``, ``u_collector.out_data[24]``, the tile's worst setup ends):
the router's timer prices some arcs of complex cells differently from
sign-off (run agreement-01). The memory inputs' hold, which missed by
3.4 ps in release 2.3, now agrees.

Hold buffers by class
---------------------

From ``make hold-classes`` on the sign-off's netlists and parasitics (FF):

.. code-block:: text

   nlc_tile
   hold buffers: 10
   class     buffers  worst and median hold slack through them (ps)
   shift          4       9.6    13.8
   port           6      26.4    27.1

   lancers_nlc
   hold buffers: 249
   class     buffers  worst and median hold slack through them (ps)
   shift         18       7.6    31.2
   crossing       0
   memory        13      23.2    25.7
   port         215       4.6    25.6
   rest           3      12.2    12.3

Flat timing, tree and memories
------------------------------

.. code-block:: text

   [INFO FLW-0968] 67 input registers on 6 BUFx2 leaves, a BUFx3 head and a none from
   clknet_2_2__f_core_clk (5 taps timed): -4.5 ps against the mean at the fast corner,
   -3.6 ps at the slow, from +11.4 and +23.9 ps
   func SS setup: worst 20.1 ps (u_tile_2/u_act.neuron_path[0].gain_q[0] -> ...product_real_q[22])
   func FF hold: worst 1.1 ps (s_axi_wdata[20] -> u_regs.pwl_data[16]/D)
   core_clk top registers: 2107, latency 396.6 to 448.6 ps
   core_clk insertion delay 448.6 ps, at most 595.0 ps
   core_clk skew 68.1 ps, at most 100.0 ps

   memory            pin   macro_ps drivers_ps offset_ps  direct earliest_ps   (FF)
   u_capture.u_ram   clk      210.6      222.8     -12.2     137       -5.2
   u_delay.u_ram     rclk     196.7      220.6     -23.9      78      -17.7
   u_wseq.u_bank_0   clk      196.7      227.5     -30.8     128      -22.9
   u_wseq.u_bank_1   clk      211.9      227.5     -15.6     128       -7.7

Worse, with causes
------------------

- The port class rose from 183 to 215: 35 buffers on ``in_data`` into the
  feeder's input registers (9 in release 2.3), whose branch ends 4.0 ps
  before the mean at FF but spreads from 10.0 ps before to 5.2 ps after it;
  25 on the register port's inputs with ``reg_rst_n`` (19 on those inputs
  in release 2.3); 6 on ``core_rst_n`` (4) (run reset-01).
- The memory class rose from 1 to 13 on the capture buffer, whose gate
  moved up one buffer and stopped at 2.2 ps of hold on the placement
  estimate, and which is clocked 5.2 ps before its earliest direct driver
  at FF (23.9 ps in release 2.3).
- The flat ``core_clk`` skew rose from 42.0 to 68.1 ps and its insertion
  delay from 425.6 to 448.6 ps: the new tree hangs the delay line's first
  stage (``u_feeder.delay1_data``, ``u_delay.write_data``) about 39 ps
  after the mean at SS. Both stages move together, so the rest class fell
  from 87 to 3.
- Flat hold at FF fell from +2.7 to +1.1 ps, on a path from ``s_axi_wdata``
  into ``u_regs.pwl_data``; the top's wire grew from 239,678 to 241,305 um.

Still open
----------

- ``signoff/pending``: the top's port class (215 against 159) and the
  block's hold buffers (329 against 268); the endpoint rows of the
  agreement check; through the top's bench alone the tile catches 12 of 20
  control mutants (configuration ``nlc_tile-in-top``), which its own bench
  catches in full.
- Known weaknesses: the top's survivor 18 and release 2.1's survivor 111 (not
  in this draw), the tile bench's survivor at seed 3 (verification); glitch
  power is not checked; the input branch's spread on small leaves was not
  tried further.
