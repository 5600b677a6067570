Release 2.3
===========

Release 2.3 is release 2.2 on a smaller outline, with the flow's last repair
on sign-off's parasitics and the top's input registers on a clock branch at
the mean arrival. Function, port and register cycles, grade, names and
locked testbenches are those of release 2.2. It is signed off by run
release-13. From a clean checkout of commit f86a6c5 with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` (30 minutes) gave SIGNOFF
PASS at both levels, the tile's function and power checks through the top's
bench ran into their own folder, every own check passed and failed on its
bad input, and the hand-off views were written. Commit b27cf71 records its
figures in ``runs/signoff.csv``. On the same build at b27cf71, ``make
signoff SIGNOFF_FLAGS=--release`` (release-13, second part, 28 minutes for the sign-offs) rebuilt no stage and passed at both levels with the release bars, and the own checks, their bad inputs and the views ran again.
The digests of both GDS streams, without their dates, are in
``runs/release-2.3-nlc_tile-gds.txt`` and
``runs/release-2.3-lancers_nlc-gds.txt``.

.. code-block:: text

   record run (f86a6c5)
   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. code-block:: text

   release run (b27cf71)
   SIGNOFF PASS nlc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 31 passed; not applicable: frozen, antenna, rebuilt

What changed
------------

- The tile is 48.384 x 82.080 um on a 1.08 um core and the top follows at
  300.672 x 200.880 um; its strips are half of what the banks' array leaves,
  at least 8.64 um; the floorplan check holds the tile within a bank's
  height; the sign-off configuration takes the new bump sources (commit
  f0b8ef6, runs outline-01 and outline-02).
- Memory gates also move while their macro is clocked after its earliest
  direct driver (1811f9e).
- The repair after routing ends in rounds on an open extractor's SPEF made
  by sign-off's rules, the tiles' views come from it, and the top keeps
  1 ps of hold (bfbfcc8, d79722b, run agreement-01).
- ``make signoff-agreement`` measures the flow's reading of each routed level
  against sign-off's, with its bad inputs (294c426, e91d0c2).
- The feeder's input registers take a branch of ``core_clk`` within 5 ps of
  the mean at FF and SS (d56b0ec), and the repairs hold the ports against the
  register nearest the mean at FF, with a flat offset of 6 ps (e63f0e4,
  9f4f10b, run branch-01).
- The damaged floorplan must show each of its five faults, and the tile's
  utilization is reported to two decimals (9f4f10b, f86a6c5).

Targets
-------

==============================================  ================  ===============  ===============
item                                            target            release 2.2      release 2.3
==============================================  ================  ===============  ===============
top die area                                    at most 62,598    65,893 um2       60,399 um2
tile utilization                                57.00 to 59.00%   57.9% (1.35 um)  58.00% (1.08 um)
clock nets of 5 fF or more, flow against        15%, total 5%     +34%, +3.8%      0.0%, 0.0%
sign-off
worst 50 endpoints each way, flow against       2 ps hold,        bank inputs      single ends
sign-off                                        5 ps setup        +4.9 to +9.3 ps  miss (below)
top's hold margin after routing                 at most 3 ps      8 ps             1 ps
top port-class hold buffers                     at most 159       283              183
hold buffers in the block (8 x tile + top)      at most 268       392              364
flat setup at SS, hold at FF, every mode        at least 0        +18.1, +1.5 ps   +20.1, +2.7 ps
power at TT, tile and top with tiles            2.2's plus 1%     4.961, 61.966    4.978, 62.021
                                                                  mW               mW
==============================================  ================  ===============  ===============

The bars of release 2.2 hold: top global-route overflow 1 edge and no router
marker, tile hold buffers 10, memory class 1, SLVT 3.5% and 0.1%,
standard-cell area 18,386.5 um2 (+0.24%), ``core_clk`` insertion 425.6 ps and
skew 42.0 ps flat, IR drop 0.09% in the tile and 1.19% at the top,
idle power at 5.5% and 8.9% at TT and 7.2% and 10.4% at SS, latency 28
cycles and two symbols per cycle on RTL and the final netlist, power
agreement -0.01% (4.9777 against 4.9782 mW), coverage 100% and mutants no
lower (tile 30/30 and 20/20 with its own bench, top 29/30 and 20/20).

Flow against sign-off
---------------------

``make signoff-agreement`` on the record build (gap is the flow's slack less
sign-off's):

.. code-block:: text

   nlc_tile
   clock nets of 5 fF or more, worst error   +0.0% (clknet_0__02235_), 52 nets     pass
   clock-net total                           420.2 fF against 420.2 fF, +0.0%      pass
   hold FF, sign-off's and flow's worst 50   +0.4 ps (-0.0 to +0.4)                pass
   setup SS, sign-off's worst 50             -0.9 ps (-0.9 to +0.1)                pass
   setup SS, flow's worst 50                 -7.2 ps (-7.2 to +0.1)                miss

   lancers_nlc
   clock nets of 5 fF or more, worst error   +0.0% (_03066_), 57 nets              pass
   clock-net total                           610.4 fF against 610.4 fF, +0.0%      pass
   hold FF, memory inputs, both ways         -3.4 ps (-3.4 to +0.2)                miss
   hold FF, tile pins, both ways             +0.1 ps (+0.0 to +0.1)                pass
   hold FF, registers and ports, sign-off's  -0.8 ps (-0.8 to +0.1)                pass
   hold FF, registers and ports, flow's      -9.6 ps (-9.6 to +0.1)                miss
   setup SS, memory inputs, both ways        -11.5 ps (-11.5 to +0.2)              miss
   setup SS, tile pins, both ways            -0.6 ps (-0.6 to +0.4)                pass
   setup SS, registers and ports, both ways  -11.6 ps (-11.6 to +0.0)              miss

Every miss is a single end or a few that the flow reads worse than sign-off
on the same parasitics (bank 1's ``addr_in[5]``, ``u_collector.out_data[48]``,
``u_regs.word_3[14]``, ``u_regs.word_1[0]``, the tile's
``lanes[1].u_lane.product_real_q[12]``): the router's timer prices some arcs
of complex cells differently from sign-off (run agreement-01). The flow's
last round read the top's worst hold at +2.81 ps and sign-off +2.80 ps.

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
   hold buffers: 284
   class     buffers  worst and median hold slack through them (ps)
   shift         13      12.6    15.4
   crossing       0
   memory         1      21.9    21.9
   port         183       5.4    20.5
   rest          87      16.1    21.1

Flat timing, tree and memories
------------------------------

.. code-block:: text

   [INFO FLW-0968] 67 input registers on 5 BUFx8 leaves, a BUFx3 head and a BUFx4 from
   clknet_4_0__f_core_clk (2 taps timed): -0.1 ps against the mean at the fast corner,
   +0.3 ps at the slow, from +4.4 and +5.3 ps
   func SS setup: worst 20.1 ps (u_tile_1/u_act.neuron_path[0].gain_q[0] -> ...product_real_q[22])
   func FF hold: worst 2.7 ps (u_tile_7/u_act.neuron_path[0].remainder_q[0] -> ...gain_q[2]/SI)
   core_clk insertion delay 425.6 ps, at most 595.0 ps
   core_clk skew 42.0 ps, at most 100.0 ps

   memory            pin   macro_ps drivers_ps offset_ps  direct earliest_ps   (FF)
   u_capture.u_ram   clk      187.5      224.1     -36.6     137      -23.9
   u_delay.u_ram     rclk     184.4      232.3     -47.9      78      -25.5
   u_wseq.u_bank_0   clk      169.7      218.1     -48.5     128      -57.6
   u_wseq.u_bank_1   clk      214.3      218.1      -3.9     128      -13.0

Still open
----------

- ``signoff/pending``: the top's port class (183 against 159) and the
  block's hold buffers (364 against 268), each after three levers (run
  branch-01); the endpoint rows of the agreement check (run agreement-01);
  through the top's bench alone the tile catches 12 of 20 control mutants
  (configuration ``nlc_tile-in-top``), which its own bench catches in full.
- Known weaknesses: the top's survivor 18 and release 2.1's survivor 111 (not
  in this draw), the tile bench's survivor at seed 3 (verification); glitch
  power is not checked; the delay line's rest class depends on where the
  tree builder puts its two stages.
