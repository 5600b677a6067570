lancers_nlc-11: the top with hold repaired at its causes, and the channel
=========================================================================

The top of release 1.1, on the tile of nlc_tile-10 (51.840 x 77.760 um),
which makes the die 314.496 x 209.520 um (65,893 um2, ratio 1.501). The
baseline is the run record hold-baseline-1.0: 3,419 hold buffers, 2,584 of
them put in at global route, where the estimate reads the clock tree up to
80 ps late, and global routing over the adjusted capacity at 3,775 gcell
edges, all in the center channel.

Fifteen layouts were made, each on the stage whose inputs had changed; the
ones marked b ran beside the others in a second working tree. Each row
changes the one before it unless it says otherwise. Overflow is the count
of gcell edges over the adjusted capacity after global routing; hold buffers
count every stage.

======  =============================================================  ========  =========  ==============================
layout  change                                                         overflow  hold bufs  result
======  =============================================================  ========  =========  ==============================
1       margins 15 to 5 ps; scan by leaf; setup alone at global        3,728     879        setup +97.6 ps, hold +6.2 ps
        route; ECO hold margin 10 to 5 ps                                                   (sign-off, timing only);
                                                                                            test_mode slew 302 ps at
                                                                                            u_tile_2, limit 254 ps
2       units held to the east, west and north sides; designed         failed    683 (t)    up to 1,069% at the corner of
        broadcast trees (a repeater per tile column)                                        u_tile_7 and the channel;
                                                                                            wire demand 1,081,122
3       the west units near the channel; trees after placement;        failed    558        wire demand 908,583
        placement not timing-driven
4       trees after placement, no unit regions                         5,201     616 (t)    wire demand 522,742
b1      layout 1 with no repair at global route; test_mode freed       3,741     620        setup +67.2 ps, hold +6.3 ps
                                                                                            (router's extraction)
5       b1 with a placement density of 0.35 for 0.55                   5,019     539
b2      b1 with the east and north regions only                        failed    753 (t)    up to 1,724%, same corner
6       b1 with 5% in hand on M4 and M6                                477       644
7       6 with the feeder and the AXI registers held                   488       597        setup +22.5 ps (router's
        to their sides                                                                      extraction)
b3      6 with the trees before placement                              791       680        hold -17.9 ps after routing
8       6 again                                                        477       644        the same layout as 6
b4      6 with 10% on M2                                               134       758
9       6 with 10% on M2 and none on M6                                323       490
b5, 10  5% on M2, M4 and M6                                            74        418        the same layout in both trees
======  =============================================================  ========  =========  ==============================

Layout 1's wire demand at global route was 503,814 (about 9% of the
resource); layouts b1 to 10, without unit regions, stayed between 503,571
and 536,504, except layout 7 (638,237).

"(t)" counts the buffers put in after the tree only, for layouts that
did not reach routing or were stopped there.

Hold
----

Layout 1 took the hold margin after the tree from 15 to 5 ps and repaired
setup alone at global route, yet global route still put in 421 buffers: the
stage's setup repair also mends the hold misses that it sees, and on its
estimate the fast corner missed hold by up to 65 ps. From b1 on, global
route repairs nothing; the after-route repair on extracted wires covers what
the placement estimate misses. Layout 1 also failed the sign-off's slew
check on ``test_mode`` at two tiles (302 ps against the tiles' 254 ps):
``test_mode`` was held at 0 in the flow's timing, which left its net out of
repair. It is freed like ``scan_en`` from b1 on, and the net is buffered.

Channel
-------

Global routing overflowed in the center channel alone, by one to three
tracks an edge, at every layout that routed; detailed routing completed
each one with no marker. In layout 4's global routes, 466 to 494 nets
cross the channel on M2, M4 and M6 at x = 70, 130 and 200 um: about 240
broadcasts, and the feeder's branch to the delay line, the capture buffer's
inputs and the placer's repeaters. Its 11.88 um, the most that the
specification's 12 um allows on the 2.16 um row grid, give those layers
about 740 tracks at the router's pitches (0.039, 0.048 and 0.064 um), 630
with 15% in hand.

Three kinds of fix were tried from what the congestion map showed:

- Units held to their sides of the plan (layouts 2, 3, b2, 7). Held east,
  the collector, delay line and capture buffer drew the strips' and the
  channel's wires into the corner of ``u_tile_7`` (up to 1,724%); the
  feeder and the AXI registers held west and north changed nothing (488 for
  477) and lengthened the broadcasts' setup paths.
- Designed broadcast trees, one repeater per tile column in the channel at
  the column's pin, chaining outwards from the register (layouts 2, 3, 4,
  b3). The trees held, but the channel's wires did not fall (5,201 and 791
  edges against 3,741 and 477), and with their nets kept from repair the
  inputs of the nearest tiles missed hold by 17.9 ps after routing.
- The router's reserve (layouts 6, b4, 9, 10): in the channel M2, M4 and
  M6 carry through-wires and the pins are reached on the vertical layers,
  so 5% is kept in hand there and 15% on M3, M5 and M7. That took the
  overflow from 3,741 to 74 edges, each over by one track, at the corner
  where the gap between tile columns 2 and 3 meets the channel.

A lower placement density (layout 5) spread the channel's cells and made it
worse. The last 74 edges stand in the pending list; the broadcasts are
driven as the placer buffers them, from the feeder's and sequencer's
registers.
