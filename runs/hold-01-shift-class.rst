hold-01: shift-class hold buffers at the top
============================================

The top of release 2.1 held 47 hold buffers in the shift class (paths that
end on a scan input, ``make hold-classes`` at FF) against 21 in release 2.0,
while its total fell from 551 to 327. The top's own flops are stitched into
chains 16 to 19 at placement and ordered leaf by leaf after the tree is
built. This run traces every buffer to the chain link that asked for it,
changes the order of the leaves at the top, and builds the top again from
the tree on, with the tile unchanged.

Census
------

``make scan-links`` follows each chain of the top from its ``scan_in`` port
on a signed-off netlist at FF and lists every link with a shift-class
buffer, its clock gates and arrivals, its hold slack, and the slack with the
scan input joined straight to the launching net. Release 2.0 and 2.1 were
read from their own sign-off runs and tile views:

============================================  ===========  ===========
links of chains 16 to 19                      release 2.0  release 2.1
============================================  ===========  ===========
leaves visited                                114          171
links between leaves                          117          173
of them between different clock gates         46           56
port links with buffers (buffers)             4 (15)       4 (16)
links between leaves with buffers (buffers)   6 (6)        30 (31)
of them short of 1 ps without their buffers   3            7
============================================  ===========  ===========

Every one of the 47 buffers was put in by the repair after the tree, none
after routing. The 16 on the port links sit between each ``scan_in`` port
and the first flop of its chain, which the order keeps, and they follow the
port budget as in release 2.0. The 31 others are all on links that release
2.0 did not have. By the clock gates of the launch and capture flop
(root for a flop on no gate), they lie on these links:

=====================  ===========  ===========
gates                  release 2.0  release 2.1
=====================  ===========  ===========
root to branch         5            10
branch to root         0            6
collector to root      0            4
collector to stage     1            3
root to root           0            2
five other pairs       0            5 (6 buffers)
=====================  ===========  ===========

Two lines of the release 2.1 report, with arrivals and slack in ps and the
last slack taken without the buffer::

   scan_in[18]   261 u_collector.hold[106]$_DFF_P_            u_capture.stage_data[9]$_SDFF_PP0_       collector  stage        236.2   260.0    8.4      -10.7 hold4529
   scan_in[17]   406 u_feeder.delay2_data[11]$_DFF_P_         u_feeder.delay1_data[10]$_DFFE_PP_       branch     root         240.3   236.8   22.4       11.1 hold4532

Cause
-----

The clock tree of release 2.1, built with the memory gates as new sinks of
the core tree, is balanced otherwise than release 2.0's and cuts the flops
into more leaves. The stage gate's own subtree takes 104 ps from the gate
to ``u_capture.stage_data[70]`` against 81 ps. The mean late clock arrival
at FF of the top's ``core_clk`` flops by gate, from the sign-off census:

==========  ======================  ======================
gate        release 2.0             release 2.1
==========  ======================  ======================
root        224.7 ps on 24 leaves   243.8 ps on 35 leaves
branch      239.7 ps on 24 leaves   243.4 ps on 31 leaves
collector   223.9 ps on 33 leaves   234.0 ps on 71 leaves
stage       236.0 ps on 5 leaves    259.8 ps on 6 leaves
capture     239.8 ps on 2 leaves    250.1 ps on 2 leaves
==========  ======================  ======================

The chains therefore visit 171 leaves instead of 114. The order of the
leaves follows the stitching, which knows nothing of arrival, so a link
often launches from an earlier leaf into a later one (from the collector
into the stage branch the skew is 26 ps), and between two gates the clock
paths part near the root, where the early and late derates on some 150 ps
of unshared tree cost about 15 ps at FF.

Most of these links met hold without a buffer. In a copy of the tree stage
that wrote the slack of every scan input just before the hold repair
(placement estimate, after the setup repair), 5 of the 30 links missed the
1 ps margin, and the repair padded 25 more that met it by 3 to 16 ps,
because after the tree it also keeps slack in hand at ends that meet hold
narrowly, which the repair after routing does not. In the same copy of
release 2.0's stage, 1 of its 5 padded links missed and the others met by
2 to 7 ps. With sign-off's extraction, 7 of release 2.1's 30 links would
miss.

Neither the tile's views nor the moved memory gates asked for these
buffers. No shift-class buffer ends on a tile pin, since the tiles' scan
inputs come straight from the top's ports and count as ports. Moving the
memory gates up the tree moved the mean arrival at the placement estimate
by 3.2 ps on the root flops and by 0.6 ps on the stage branch, taken before
and after the move in one run.

Fix
---

``flow/scan_order.tcl`` takes a floor for the clock gain of a link,
``SCAN_LINK_FLOOR``, which only the top sets (-15 ps). The gain is the
launch leaf's early arrival less the capture leaf's late arrival at the fast
corner, plus the pessimism that both share above their common buffer. Each
chain keeps its first and last flop and goes on to the nearest leaf whose
link gains at least the floor, or to the best leaf where none does, and
enters a leaf at whichever end flop is nearer. The tile's chains are
ordered as before, and its layout and views were built again unchanged.

In the stitched order of release 2.1 the repair after the tree padded 28 of
the 46 links between leaves with a gain under -15 ps, 2 of the 16 between
-15 and -10 ps, and none of the 111 above. Orders tried at the tree stage,
with the buffers on links between leaves and the length of all scan links:

==========================================  ==============  ===============
order of leaves                             padded links    scan links
==========================================  ==============  ===============
stitched (release 2.1)                      30              8.36 mm
latest arrival first                        5               14.73 mm
nearest, no more than 3 ps later            10              8.22 mm
floor -10 ps, first flop in                 2               9.61 mm
floor -10 ps, nearer end in                 0               9.06 mm
floor -15 ps, nearer end in (kept)          2               8.12 mm
floor -20 ps, nearer end in                 7               7.67 mm
==========================================  ==============  ===============

The kept order has 173 links between leaves, as before, but 15 between
different gates instead of 56. The flow reported::

   [INFO FLW-0987] chain 16: 1 links between leaves under the clock gain floor of -15 ps
   [INFO FLW-0987] chain 17: 3 links between leaves under the clock gain floor of -15 ps
   [INFO FLW-0987] chain 18: 5 links between leaves under the clock gain floor of -15 ps
   [INFO FLW-0987] chain 19: 0 links between leaves under the clock gain floor of -15 ps

and the repair after the tree put in 298 hold buffers, against 325 in
release 2.1.

Results
-------

The top was built from the tree on (``make cts-top``, then ``make route-top
final-top``) and its sign-off groups slack, parasitics and electrical were
run. The tile came out with the same DEF, LEF, Liberty and databases and the
same stream without dates, so release 2.1's sign-off of the tile was used
for the flat checks.

Hold buffers of the top by class (``make hold-classes``, FF):

=========  ===========  ===========  =======
class      release 2.0  release 2.1  hold-01
=========  ===========  ===========  =======
shift      21           47           18
crossing   166          85           86
memory     130          15           15
port       197          153          159
rest       37           27           27
total      551          327          305
=========  ===========  ===========  =======

.. code-block:: text

   shift         18      13.2    33.4
   crossing      86      11.2    49.2
   port         159      12.6    25.7

Of the 18, 16 are on the port links as before, and two on links between
leaves (``u_feeder.broadcast1_data[35]`` to ``u_feeder.delay1_data[34]``,
branch to root, and the spare ``spare_u_collector_0`` to
``u_capture.stage_data[35]``, root to stage), which meet hold by 4.7 and
1.6 ps without them.

Flat timing (``make check-flat-timing``), worst of the three modes:

=================  ===========  ========
figure             release 2.1  hold-01
=================  ===========  ========
setup at SS        +12.0 ps     +35.1 ps
hold at SS         +13.6 ps     +22.0 ps
setup at FF        +212.7 ps    +217.9 ps
hold at FF         +5.4 ps      +5.1 ps
=================  ===========  ========

The top's own sign-off read setup +41.4 ps and hold +5.0 ps (release 2.1:
+12.8 and +5.6 ps). ``make check-scan-shift-top`` shifted all 20 chains;
the clock tree check read 439.8 ps of insertion delay and 43.4 ps of skew
(439.4 and 42.4 ps in release 2.1), the SLVT share of the top fell from
4.4% to 2.0%, and ``make macro-clocks`` put every memory 18.8 to 36.6 ps
ahead of its drivers at FF.

Open and unchecked
------------------

- The port class rose by 6 and the crossing class by 1. After the tree the
  two stood at 152 and 86 against 151 and 85, and the repair after routing
  then padded 7 ends against 2, six of them ``in_data`` to
  ``u_feeder.pair_data`` and one ``scan_in[5]`` to ``u_tile_2/scan_in[1]``.
  Four other orders built through routing read the port class at 151 to
  160 and the crossing class at 71 to 84 on the flow's extraction, so both
  move with the routing rather than with the order.
- Flat hold at FF fell from 5.4 to 5.1 ps, on ``u_delay.flags[4][1]`` to
  ``u_delay.flags[5][1]`` (6.7 ps in release 2.1), whose launch leaf arrives
  1.7 ps earlier in the new routed tree.
- The global route's overflow read 246 tracks against 219. Over nine
  orders taken through global routing it ranged from 55 to 343 tracks with
  no relation to the length of the scan links, and detailed routing ended
  with no marker.
- The rest of the top's sign-off (layout, decks, power, gate-level and
  function groups) and the power and bench checks were not run on the new
  top.
- The slack before the repair and the trial orders come from copies of the
  tree stage that are not part of the flow. The copy of release 2.0's stage
  ran the setup and hold repairs as two calls and put in 555 hold buffers
  against the release's 548.
