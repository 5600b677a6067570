Release 2.1
===========

Release 2.1 recovers power at the 888 ps grade of release 2.0 with the same
function, port and register cycles, outlines, names and testbench. Its
layouts were built from a clean checkout of commit 303f89c with an empty
``build/`` by ``make signoff SIGNOFF_FLAGS=--record`` (run release-09, 35
minutes), in which both levels gave SIGNOFF PASS (tile 28 checks, top 30)
with both power goals met, every own check passed, every check failed on its
bad input, and the hand-off views were written. Commit eede365 records its
figures in ``runs/signoff.csv``. On the same build at eede365, ``make
signoff SIGNOFF_FLAGS=--release`` (release-09, second part) rebuilt no stage,
and the tile's sign-off failed on one check, its control mutants at 12 of
20 against a bar of 14, with the record compared (18 of 18) and the power
goal met; make stopped there. The top's sign-off was then run alone with
``--release`` on the same build (release-09, third part): every check passed,
the record (19 of 19), the goals and the 15 planted faults among them, but
``levels``, which needs the tile's run to pass.

.. code-block:: text

   record run
   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, record

   release run
   FAIL  mutants      1 of 2 items passed, 338 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL nlc_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  levels       0 of 1 items passed, 0 s
           fail nlc_tile: build/signoff/nlc_tile/report.json says FAIL
   SIGNOFF FAIL lancers_nlc (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The release is not signed off. Release 2.0 (commit 87fdd4b, run release-08)
stays the signed-off release.

What changed
------------

- Each memory takes its clock through a gate beside it (``u_gate`` in the
  wrapper), enabled in the cycle before every access: the banks while reads
  are needed and the bank is active or a switch is pending or in progress,
  and for every bank word; the capture buffer while a capture is active and
  for each staging read; the delay line, which now writes and reads only
  valid pairs, from each valid pair to its read (commit e65500c).
- In the tile the ring's two entries of each pointer value and the stages
  loaded once in four cycles take gated clocks (eight ring gates, four
  phase gates) in place of their feedback multiplexers (e65500c).
- After the top's tree is built each memory gate is moved up the tree until
  its memory leads its drivers by 15 ps at FF (64f300b, run power-03).
- The tile has a testbench of its own, run by its sign-off as an extra
  bench, and eight faults are planted in the gate enables (1cd33c9,
  2e26dcc).
- New reports: the power breakdown by kind and by unit, each tile's flat
  power, and the memories' clock against their drivers, each with a bad
  input.

Power, by kind
--------------

From ``make power-breakdown`` on the sign-off's power runs (TT, workload),
release 2.0 in run power-01 and release 2.1 in run release-09:

=====================================  =========  =========  ==========  ==========
kind (mW)                              tile 2.0   tile 2.1   top 2.0     top 2.1
=====================================  =========  =========  ==========  ==========
clock tree (buffers, inverters, gates) 0.784      0.584      1.571       1.659
flops' clock pins                      1.534      0.902      2.210       2.219
flops' data                            0.862      0.878      1.154       1.183
combinational                          2.802      2.761      3.101       3.146
memories, Liberty                      ..         ..         15.402      7.044
memories, constant of the sign-off     ..         ..         6.900       6.900
tiles, 8 x their own sign-off          ..         ..         48.029      41.199
leakage                                0.021      0.025      0.531       0.523
total (sign-off)                       6.004      5.150      78.899      63.873
=====================================  =========  =========  ==========  ==========

Power, by unit
--------------

===================================  =========  =========
tile unit (mW, leakage included)     2.0        2.1
===================================  =========  =========
``u_rf`` (ring, hidden entry)        0.740      0.375
lanes                                2.478      2.516
``u_accumulator``                    0.605      0.577
``u_act``                            0.683      0.417
``u_ctrl`` (PWL tables)              0.018      0.018
input registers                      0.604      0.609
output registers                     0.091      0.054
clock tree                           0.784      0.584
===================================  =========  =========

===================================  =========  =========
top unit (mW, leakage included)      2.0        2.1
===================================  =========  =========
``u_feeder``                         1.416      1.428
``u_wseq``                           2.185      2.250
``u_delay``                          0.733      0.715
``u_collector``                      1.719      1.746
``u_regs``                           0.185      0.176
``u_capture``                        0.206      0.207
``u_clkrst``                         0.035      0.034
clock tree                           1.571      1.659
bank 0, with its constant            5.158      2.138
bank 1, with its constant            5.389      4.626
capture buffer, with its constant    5.158      2.129
delay line, with its constant        7.113      5.567
tiles                                48.029     41.199
===================================  =========  =========

The tile saved 0.854 mW: 0.632 mW in the flops' clock pins and 0.200 mW in
the tree, which drives fewer pins each cycle, with 0.041 mW less in
combinational cells, where the feedback multiplexers went, and 0.020 mW
more in the flops' data and leakage. The plan expected 0.57 mW from the holding
flops; the tree's share came on top. At the top the memories' Liberty power
fell from 15.402 to 7.044 mW and the tiles' from 48.029 to 41.199 mW.

Misses
------

=============================================  ==================  =================
target                                         2.1 (release-09)    2.0 (release-08)
=============================================  ==================  =================
release bars, tile (control mutants, top's     12 of 20, bar 14    17 of 20
bench alone)
global-route overflow at the top               219 edges           26 edges
tile hold buffers                              222                 139
top hold buffers, shift class                  47 (total 327)      21 (total 551)
tile SLVT share                                17.7%               12.8%
=============================================  ==================  =================

The control mutants are the release's one failing bar. The tile's own
testbench catches all eight survivors, and counts in every run but a
release, where only the design's own testbench binds; for the tile that is
the top's testbench, which is locked for this release. The four other
misses stand in ``signoff/pending``: the overflow lies in the center channel,
at x = 170 to 230 um between the tile rows, its cause was not isolated, and
detailed routing ends with no marker; the tile's
hold buffers and SLVT share did not move in three tries (run power-04). The
top's hold buffers fell from 551 to 327 in all, and its memory class from
130 to 15 (run power-03).

Not checked: glitch power, which simulations without cell delays leave out.

