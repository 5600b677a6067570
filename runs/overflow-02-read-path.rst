overflow-02: the AXI read path moved at its cause
==================================================

Release 2.1's top ended global routing 246 gcell edges over the adjusted
capacity. Run overflow-01 traced the center channel's part to the first
level of the AXI read multiplexer, which joined the capture buffer's 128
staging bits with a decode of ``s_axi_araddr`` straight from the port. This
run first took the census over the two windows that overflow-01 left out,
then changed the read path in the RTL and judged each layout at global route.
Every layout was built in a working copy from the tree of release-11.

Census before the fix
---------------------

``checks/channel_census.py`` was run on release 2.1's guides (run release-11)
over the channel's west end (x = 68 to 87 um), the column beside the root
gates (x = 165 to 178 um) and overflow-01's window (x = 170 to 230 um). The
edges that the congestion report lists fall as 24 at x < 100 um, 49 at 160 to
185 um and 117 at 185 to 230 um. At the west end the wires of each listed
edge were followed back to their registers and ports:

======================================================  ==========
nets through the 24 west-end edges, by source           crossings
======================================================  ==========
``s_axi_araddr`` decode to ``s_axi_rdata``               83
``s_axi_wdata`` to the register words                    35
bank words ``u_regs.word_0`` to ``word_3``               about 40
``u_feeder.pair_data``, ``u_wseq.broadcast2_word``       92, 88
all                                                      566
======================================================  ==========

The bank words are 7% of the west end's crossings, and the read decode from
the port is the largest part that the layout can move. The bank words were
therefore left where they are, and the fix is the read path alone.

Fix
---

The register decode and the capture word index are registered at the edge
that raises ARREADY (commit f14c98d), and ``u_capture`` selects the 32-bit
word. In the first layout synthesis still folded that select into the read
multiplexer: 31 of its gates, OA332 cells joining staging bits with the
register words, stood at x = 45 to 110 um beside ``u_regs``. Keeping
``stage_word`` as a net of its own (commit 546f5d4) ends the select at the
word, and every load of a staging register now stands east of x = 200 um.

=======================================  ========  ======  =================
layout                                   edges     demand  west, column, east
=======================================  ========  ======  =================
release 2.1 (release-11)                 246       494162  24, 49, 117
1: decode registered, release 2.1 tile   1         478534  not listed
2: with the new tile and repairs         36        483070  26, 3, 1
3: as 2, with the word kept              3         450602  not listed
final (hold-03, last layout)             0         446034  none
=======================================  ========  ======  =================

Layout 1 was built on release 2.1's tile. Layout 2 added the tile of run
hold-02 and the top's repairs of run hold-03, whose placement took the
folded select west, so its edges all lay at the west end. The final congestion
report of the last layout reads::

  Total          5629139        446034            7.92%             0 /  0 /  0

Census after
------------

=========================================  ===========  ===========
window, wires (um) / wires across the cut  release 2.1  layout 3
=========================================  ===========  ===========
west end, all                              12,400.7     8,671.5
west end, rest                             6,315.7      2,773.5
column, all                                8,712.9      7,154.3
center window, all                         37,649.1     30,092.7
cut at x = 79.5 um                         516          380
cut at x = 171.0 um                        503          412
cut at x = 224.01 um                       533          407
=========================================  ===========  ===========

Across each cut, ``u_capture.stage_data`` went from 8, 75 and 94 wires to
none. The broadcasts of the sequencer and the feeder are as before.

Function
--------

Every response keeps its cycle: the locked top bench passes its 12 runs on
the RTL (``make bench``) and on the netlists in the sign-off of the release.
ARADDR is now decoded at the edge that ends the idle cycle, so a master must
hold it from ARVALID to the handshake, as AXI4-Lite requires; the interface
says so.
