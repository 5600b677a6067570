lancers_nlc-13: spares in the top
=================================

The spares were put into the tile first (run nlc_tile-12). With 23 cells a
group the tile reached 59.2% utilization, over the target's point, so its
groups were cut to 15 cells (58.8%). The tile's sign-off passed with either.

At the top the first layout with 32 cells a group kept only +28.1 ps of
setup at SS after routing with the flow's setup margin of 5 ps:

.. code-block:: text

   setup/func/SS  0.02811 ns, u_wseq.config2_pwl_data[14]$_DFF_P_/QN to u_tile_3/cfg_pwl_data[14]

The sequencer's broadcast to the far tiles leaves a register on the deep
gated clock (428 ps) for a tile pin that the early tile clock takes (180 ps),
so it is the first path that moves when placement does. The margin of the
repair after routing became 40 ps, and the top then kept +89.9 ps.

The global-route overflow moved with every change of the spares:

========================================================  ==============
top layout                                                overflow edges
========================================================  ==============
release 1.1, no spares                                    74
32 cells a group, tile with 23 a group                    54
32 cells a group, tile with 15 a group                    131
the same with a free row between the rows of a group      552
20 cells a group (release 1.2)                            109
20 cells a group, kept out of the center channel          106
========================================================  ==============

In the layout of 109 edges the congestion report put the edges beside the
register and collector groups, so the groups were moved out of the center
channel. That left 106 edges, elsewhere in the channel, and the groups went
to the side strips and the south strip, up to 85 um from their units. The
overflow follows the spread of the placement more than the groups, and the
groups went back beside their units. Every layout routed in detail with no
marker. The item stays in signoff/pending with 109 edges.
