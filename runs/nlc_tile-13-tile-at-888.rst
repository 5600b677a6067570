nlc_tile-13 and nlc_tile-14: the tile at 888 ps
===============================================

The tile of release 2.0, on release 1.3's outline (51.840 x 77.760 um), with
the budgets of run retime-01 (700 ps in, 530 ps out). Both layouts were
built from synthesis in the working build and timed by sign-off's timing
group (``--only slack,clocks,electrical``).

=================================  ==========================  ==========================
figure                             nlc_tile-13                 nlc_tile-14
=================================  ==========================  ==========================
synthesis target                   888 ps (the constraints)    913 ps (``SYNTH_PERIOD``)
synthesized cells, area            14,009, 1,939.0 um2         13,564, 1,904.9 um2
placed setup (flow)                +40.2 ps, SLVT 11.1%        +31.3 ps, SLVT 12.9%
routed utilization                 59.8%                       58.8%
hold buffers (after tree + ECO)    172 + 173                   142 + 6
setup at SS (sign-off)             +22.8 ps                    +15.7 ps
hold at FF (sign-off)              +2.4 ps                     +7.6 ps
=================================  ==========================  ==========================

nlc_tile-13 closed timing but stood 0.8 points over the 59% that the
specification's 58% within a point allows. Two causes, about equal:

- Synthesis for 888 ps took 22 um2 more than release 1.3's synthesis for
  941 ps (1,916.8 um2), mostly in the lanes' complex multiply.
- The ECO after routing, with a hold margin of 2 ps, put 173 buffers on the
  tile while its worst hold slack was 1.6 ps, and the slack after it was
  1.3 ps. In the hold classes on sign-off's extraction, 157 of the 345
  buffers sat on register paths that kept at least 18.3 ps through them.

.. code-block:: text

   tile_utilization nlc_tile: 59.8%, more than 1.0 point from the target of 58.0%
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 173 hold buffers.

nlc_tile-14 builds the logic for 913 ps, the time that release 1.3's
synthesis had (941 ps less the 28 ps of uncertainty), and lets the repairs
bring it to 888 ps, mostly by threshold voltage: the repair after the tree
changed the threshold voltage of 1,329 cells and the size of 413 (300 up,
113 down). In nlc_tile-13 it had changed the threshold voltage of 5,721. The ECO after routing repairs hold only where it fails, because the
flow's extraction read hold 1.0 ps worse than sign-off's on nlc_tile-13
(1.3 against 2.4 ps). The tile then stands at 58.8%, as in release 1.3.

nlc_tile-13's whole sign-off (working build, not recorded) passed every
check but the record, which compared with release 1.3's figures: workload
power 6.042 mW at 1.125 GHz against 5.523 mW at 1.0625 GHz.

Left open after nlc_tile-14: 148 hold buffers against release 1.3's 125,
143 of them on input ports. The placement estimate read hold within 3.3 ps
of extraction at 95% of the endpoints under 60 ps (``make
estimate-gap-tile``: 1% -5.6 ps, median -0.2 ps), so the margin after the
tree came down from 5 to 3.5 ps for the next layout.
