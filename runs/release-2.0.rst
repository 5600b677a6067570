Release 2.0
===========

Release 2.0 is the 1.125 GHz speed grade of lancers-nlc: ``core_clk`` is held
to 888 ps and ``reg_clk`` to 1,776 ps, with the function and every port and
register cycle of release 1.3. Its layouts were built from a clean checkout
of commit 9c5acd0 with an empty ``build/`` by ``make signoff
SIGNOFF_FLAGS=--record`` (run release-08, first part, 61 minutes), in which
both levels gave SIGNOFF PASS (tile 27 checks, top 30), every own check
passed, every check failed on its bad input, and the hand-off views were
written. Commit 87fdd4b records its figures in ``runs/signoff.csv``. On the
same build, at commit 87fdd4b, ``make signoff SIGNOFF_FLAGS=--release``
(release-08, second part) rebuilt no stage and passed without a
continuation: SIGNOFF PASS at both levels with the record compared (tile 28
checks, top 31), then every own check, every check on its bad input and the
hand-off views.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  faults       10 of 10 items passed, 195 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lancers_nlc: 31 passed; not applicable: frozen, antenna, rebuilt

The digests of release-08's tile and top streams, without their dates, are
in ``release-2.0-nlc_tile-gds.txt`` and ``release-2.0-lancers_nlc-gds.txt``,
the start that a later change in metal alone must equal. A second build of
the same sources, in the working build with 6 threads, gave equal streams in
every structure.

What changed
------------

- The capture on a training pair, made in metal in release 1.3, is folded
  into the RTL, model, bench and vectors, and the bench equals release
  1.3's. ``ID`` reads 0x4E4C4302. The ten planted faults of the capture
  move to the top's sign-off configuration, and the metal-only steps leave
  ``make signoff`` for a procedure in the integration notes.
- The constraints hold the period as one figure. The tile's port budgets
  come from the top's measured arrivals, 700 ps in and 530 ps out, in place
  of half a period (run retime-01).
- The tile is synthesized for 913 ps and brought to 888 ps by threshold
  voltage on release 1.3's outline (nlc_tile-13 and -14).
- The top repairs setup after routing to 10 ps instead of 40 ps, and its
  ``core_clk`` inputs are repaired for hold against the flat mean clock
  arrival (lancers_nlc-14 and -15).
- Hold is repaired after the tree with 1 ps in hand at both levels, and
  after routing only at the ends that fail (lancers_nlc-16).
- Spares are placed again by the same script: 150 in the tile (1.0% of its
  cells) and 100 at the top (1.1%).

Classes of path
---------------

Setup at SS and hold at FF flat over both levels in functional mode, from
``make timing-classes`` on release 1.3's layouts at 888 ps (run retime-01)
and on release 2.0's signed-off layouts (release-08):

=============================  ============  ============  ==========  ==========
class                          setup 1.3     setup 2.0     hold 1.3    hold 2.0
=============================  ============  ============  ==========  ==========
inside the tile                -16.7         +34.6         +11.0       +9.9      
top to tile (broadcasts)       +54.6         +101.2        +39.2       +54.9     
tile to top (corrections)      +206.4        +353.8        +40.2       +20.0     
``reg_clk`` to ``core_clk``    +111.5        +122.8        +29.4       +2.0      
``core_clk`` to ``reg_clk``    +80.2         +128.5        +56.5       +36.0     
AXI inputs                     +70.3         +103.5        +15.6       +3.0      
AXI outputs                    +367.5        +318.0        +57.1       +49.3     
sample inputs                  +38.8         +76.3         +2.7        +11.1     
sample outputs                 +104.2        +131.1        +35.5       +27.9     
inside the top                 +21.4         +90.0         +8.9        +1.1      
=============================  ============  ============  ==========  ==========

Worst paths at release
----------------------

=================  ===========  ============================================================
level              slack        path
=================  ===========  ============================================================
tile, setup SS     +15.9 ps     ``scan_in[1]`` to ``smp_data_q[57]`` (scan input, timed in
                                functional mode against the 700 ps input budget)
tile, hold FF      +5.4 ps      ``wgt_word[18]`` to ``weight_q[18]``
top, setup SS      +64.0 ps     ``in_valid`` to ``u_feeder.pair_data[59]``
top, hold FF       +1.1 ps      ``u_feeder.pair_data[56]`` to ``u_wseq.broadcast2_word[79]``
                                (scan input pin)
flat, setup SS     +34.6 ps     ``u_tile_2/lanes[5].u_lane.product_imag_q[0]`` to
                                ``u_tile_2/u_accumulator.neuron_sum[1].correction_imag_q[14]``
flat, hold FF      +1.1 ps      the top's hold path above
=================  ===========  ============================================================

Sign-off timed the tile alone at +15.9 ps and the top alone, with the tile
by its timing view, at +64.0 ps. The tile's lane multiply, the only class
that failed at 888 ps in retime-01, keeps +34.6 ps flat.

Figures
-------

=============================================  =====================  =====================
item                                           1.3 (release-07)       2.0 (release-08)
=============================================  =====================  =====================
sign-off                                       PASS at 941 ps         PASS at 888 / 1,776 ps
flat setup at SS                               +36.3 ps               +34.6 ps
flat hold at FF                                +2.7 ps                +1.1 ps
hold buffers                                   tile 125, top 779      tile 139, top 551
latency, throughput                            28 cycles, 2,000       28 cycles, 2,000
tile utilization                               58.8%                  58.8%
power at TT, workload                          5.523, 73.844 mW       6.004, 78.899 mW
energy per symbol against 1.3                                         tile +2.7%, top +0.9%
idle ratio, bypass and no valid input          TT 5.0%, 8.7%          TT 5.0%, 8.8%; SS 7.3%, 11.0%
SLVT share                                     7.7%, 4.7%             12.8%, 9.0%
IR drop                                        0.10% + 1.48%          0.10% + 1.54%, worst
                                                                      rails 1.64%
insertion delay, skew (core_clk, flat)         403.5, 33.0 ps         410.2, 42.2 ps
``rf_read`` at SS                              +291.4 ps              +216.3 ps
channels                                       11.88 um               11.88 um
global-route overflow, top                     109 edges              26 edges
coverage, mutants                              100%; 29/30, 17/20;    the same
                                               29/30, 20/20
=============================================  =====================  =====================

Hold buffers of release 2.0 by class, on the sign-off's extraction at FF:

==========  ======  ======  ==========================================
class       tile    top     worst and median slack through them (top)
==========  ======  ======  ==========================================
shift       4       21      8.2, 22.5 ps
crossing    0       166     11.1, 30.9 ps
memory      0       130     12.9, 26.9 ps
port        135     197     10.6, 23.7 ps
rest        0       37      12.1, 15.6 ps
==========  ======  ======  ==========================================

Open
----

- The tile's 139 hold buffers stay over release 1.3's 125. They stand on its
  input ports, which the top drives 20 ps after the tile's mean clock
  arrival; three margins after the tree left 142, 136 and 139 (signoff/pending).
- The top's global route ends 26 gcell edges over the router's adjusted
  capacity, though detailed routing ends with no marker (signoff/pending).
- Every figure that rests on the memories' typical-only Liberty is an
  estimate.
- The layout's AXI registers and read-data multiplexer stay where the placer
  puts them, and the broadcasts keep their launch clock, since neither class
  was short at 888 ps (retime-01, and +103.5 ps and +101.2 ps at release).
