power-04: the tile's hold buffers and threshold voltages, three tries
=====================================================================

Three changes were tried on the tile of power-02, each built from the
floorplan in a working copy and judged by the routed tile's hold buffers and
cell mix. None was kept.

=============================================  ============  ============
change                                         hold buffers  SLVT cells
=============================================  ============  ============
power-02 as built (hold margin 1 ps)           222           4,546
leaves of input registers one level up         222           4,546
hold margin 0 ps after the tree                226           ..
power recovery after the tree (100%)           222           4,546
=============================================  ============  ============

- The leaves were to be moved where most of their sinks are input
  registers, to clock those 242 registers earlier than the reference of the
  port budgets. The tree builder mixes them with other registers on 102
  leaves of 1 to 10 sinks, so no leaf qualified and nothing moved.
- With no hold margin after the tree, the repair after routing took four
  more buffers than it saved.
- ``repair_timing -recover_power 100`` with the 10 ps setup margin, after
  the hold repair, resized no cell. The stock flow's recovery at global
  route could not run, since its power report names no corner of the two
  that repair loads.

The tile's hold buffers and SLVT share stay open in the pending list.
