lancers_nlc-04: global route of the top
=======================================

The top was taken to global route (``make grt-top``) and judged there by
overflow, a congestion map and a picture of the placement before any
detailed routing. Over the tiles the top has M7 alone, which runs
vertically, so every horizontal wire of the top lies in the center channel
or in the strips north and south of the tile rows.

First attempts
--------------

The first global route, on the floorplan as placed in lancers_nlc-02,
failed with 14,037 tracks of overflow (GRT-0116). The overflow lay entirely
in the center channel, most at its west mouth beside the weight banks::

  [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 146% near (29.6, 103.7) um.

The picture showed why. The strips between the memories and the tiles were
about 7.6 um wide after the 2 um halos of both, under the 14 um below which
a row gets no tap, so they had no rows at all, and the sequencer's logic sat
in the channel. The outline now gives these strips 16 um of rows
(``outline.tcl``), and the die grew from 312.8 x 209.5 um to 328.3 x 220.3 um.

With rows beside the memories, and on the routed tile's views, the overflow
was 23,560 tracks, still all in the channel. A count of the nets that cross
the channel at x = 100 um gave 532, against some 245 broadcast bits. The
register port's 128 write data nets to the banks (132 nets) and the feeder's
input pairs going east to its broadcast registers (46) ran there too, and
repair had buffered the broadcasts in trees whose branches ran side by side.

Holding units to regions made it worse. With the register port in the north
strip, the feeder at the channel's west mouth and the collector, delay line
and capture east of the tiles, the overflow rose to 50,424 tracks and setup
fell to -81.8 ps. With the register port alone held north it was 71,734, as
its wires then crossed the tiles on M7. These holds were dropped.

Changes kept
------------

Three changes add tracks to the channel:

* The center channel is 11.88 um instead of 10.8, which keeps the south
  row on the row grid and stays under the 12 um limit.
* The top's M6 straps are on a 5.4 um pitch instead of 2.7, which frees a
  quarter of M6 in the channel.
* The global router keeps 15% of each layer in hand instead of the
  platform's 25% (``fastroute.tcl``).

With these, the route closed with 1,682 tracks over the adjusted capacity,
but the repair after global routing then put 7,007 buffers on 5,503 nets
(``RSZ-9972 ... net(s) into or over blocks that need sharper edges``) and the
top grew to 19,025 cells. No limit of the project asks for these cures, and
they were turned off before the floorplan (see the tools' README).

================================  ===========  ===========  ===========
                                  first        more tracks  cures off
================================  ===========  ===========  ===========
overflow, tracks                  23,560       1,682        5,856
overflow over raw capacity        yes          no           no
tightest area                     139%         119%         125%
cells after global route          11,128 *     19,025       11,444
setup WNS, slow (ps)              \-           +43.4        +7.1
hold WNS, fast (ps)               \-           -12.1        -11.5
================================  ===========  ===========  ===========

\* after the tree; the route failed before repair.

The last route reports::

  [INFO GRT-9010] 5494 gcell edges exceed the adjusted capacity by 5856 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (132.2, 108.3) (134.5, 110.6) um: 125% of what detailed routing can fill; 3.2% of the die is above 100%.

After the memory grid of lancers_nlc-06 the same route ends with 5,144
tracks over the adjusted capacity on 4,187 edges and a tightest area of 133%.

Hold at global route reads -11.5 ps at the fast corner on the feeder's input
registers (``in_data`` to ``u_feeder.pair_data``), because the reference
register of the port budgets moves with the wires. The routed top is
repaired again after detailed routing (lancers_nlc-05).
