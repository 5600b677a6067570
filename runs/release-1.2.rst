Release 1.2
===========

Release 1.2 of lancers-nlc is release 1.1 with spare cells in both levels,
so that a later fix can be made in metal alone. The RTL, the testbench and
the vectors are those of release 1.1. Its layouts are those of commit
67ca76e, signed off from a clean checkout by one ``make signoff`` with an
empty ``build/`` and the release bars (run release-06,
``SIGNOFF_FLAGS=--release``). That run compared every figure with
``runs/signoff.csv``, which the working sign-off of the same layouts had
recorded (runs nlc_tile-12 and lancers_nlc-13), within sign-off's 2%.

Both sign-offs passed. The project's own checks then stopped on the
power-source check, which read the top's supplies from
``signoff/lancers_nlc.toml`` after they had moved into the file that the
configurations share. Commit 6969f98 lets the check follow the
configuration's includes and changes nothing else, and ``make checks
checks-bad views`` then passed on the same build. The layouts of 67ca76e and
6969f98 are the same: the streams of both levels, without dates, are
recorded in ``release-1.2-nlc_tile-gds.txt`` and
``release-1.2-lancers_nlc-gds.txt``, and the working build of the same
sources gave the same digests.

What changed
------------

- Spare groups by every unit, fixed on free sites before the scan chains are
  stitched (``flow/spares.tcl``): 150 cells in ten groups of 15 in the tile,
  100 in five groups of 20 at the top, each row with a TIELOx1, every gate
  input tied low and every output open. The spare flops are in the scan
  chains. The kinds follow each level's synthesized logic.
- The top repairs setup after routing to 40 ps (was 5): with the spares
  placed, the broadcasts from the sequencer to the far tiles kept only 28 ps
  after routing, under the 30 ps that flat timing must keep.
- The top's supplies, modes, macros and scan stand in
  ``signoff/lancers_nlc.common.toml``, which the configurations of the
  frozen top and of its change share.

Targets
-------

=====================================  ==============  ==============================  ================
item                                   1.1 (release-04)  1.2 (release-06)               target
=====================================  ==============  ==============================  ================
spares, tile                           none            150 (1.0% of 14,864 cells)      1% to 2%
spares, top                            none            100 (1.1% of 9,666 cells)       1% to 2%
sign-off                               PASS, both      PASS, 28 and 30 checks with     PASS, both
                                                       the release bars
setup at SS, flat                      +36.9 ps        +36.3 ps                        +30 ps or more
hold at FF, flat, every mode           +1.9 ps         +3.9 ps                         0 or more
hold at FF, tile and top               +1.7, +1.8 ps   +4.1, +3.1 ps                   0 or more
outlines                               1.1's           1.1's                           1.1's
tile utilization                       58.5%           58.8%                           58% within a
                                                                                       point
power at TT, workload, tile            5.521 mW        5.523 mW (+0.03%)               within 1%
power at TT, workload, top with tiles  73.89 mW        73.84 mW (-0.07%)               within 1%
global-route overflow, top             74 edges        109 edges                       no worse
=====================================  ==============  ==============================  ================

What the spares cost, from ``flow/spare_report.tcl`` on release-06's layouts
and sign-off's typical parasitics (the spares' inputs are tied, so their
power is the flops' clock and leakage, at the default activity):

=====  =====  ========  =======  ==========
level  cells  area um2  power    leakage
=====  =====  ========  =======  ==========
tile   170    17.20     33.2 uW  0.019 uW
top    115    12.61     25.8 uW  0.011 uW
=====  =====  ========  =======  ==========

The cells include the ties (20 in the tile, 15 at the top). In the tile the
spares take 0.46 points of utilization. The workload power of the tile rose
by 0.002 mW and that of the top with its tiles fell by 0.05 mW, which is
within the spread of the layouts themselves; the repair after routing at 40
ps put 426 more cells into the top than release 1.1 had.

Other figures (release-06)
--------------------------

- Clock tree, flat at SS: insertion 403.4 ps (``core_clk``) and 370.5 ps
  (``reg_clk``), skew 32.9 and 3.3 ps; ``rf_read`` +291.4 ps.
- SLVT share: tile 7.7%, top 4.7%. Channels 11.88 um.
- Hold buffers: tile 125, top 779 (release 1.1: 115 and 413). The top's rise
  is in the memory (309) and crossing (206) classes, from the repair at 40 ps.
- Scan: all 2 chains of the tile and 20 at the top shift, with the spare
  flops in them.
- Bench: latency 28 cycles in every run, RTL and final netlist; coverage
  100% and mutants as in release 1.1.

Still open
----------

- The top's global route ends 109 gcell edges over the router's adjusted
  capacity, each by one track, against 74 in release 1.1 (signoff/pending).
  Five layouts that differed only in the spares ranged from 54 to 552 edges,
  and moving the groups out of the center channel left 106 with the groups
  far from their units (run record lancers_nlc-13). Detailed routing ends
  with no marker.
- The figures that depend on the SRAM macros are estimates, as before.
