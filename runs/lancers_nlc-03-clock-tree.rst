lancers_nlc-03: clock tree of the top
=====================================

The trees of ``core_clk`` and ``reg_clk`` were built on the placed top
(``make cts-top``) with the skew bounded at 50 ps. Timing repair follows in
the ``POST_CTS`` hook, after the constraints are read again with the tree
built, at the slow and the fast corner together (10 ps setup and 15 ps hold
margin), with ``scan_en`` freed so that the scan paths get hold repair.

Placed tile views
-----------------

The first tree was built on the placed tile's views. Their ``core_clk`` pin
carries the whole unbuffered clock net of the tile (692 fF) and no insertion
delay, so the tree ended at the tile pins with a slew of 610 to 630 ps and at
495 ps, and the hold repair stopped at its limit of 2,544 buffers. Nothing of
this run was kept. The tree was built again once the routed tile's views
gave a pin of 2.4 fF and an insertion of 197 to 255 ps at the slow corner.

reg_clk against core_clk
------------------------

On the routed views the top's ``core_clk`` registers came out at 441 to
457 ps (slow corner, late) and the tile pins at 210 to 251 ps, which puts
the tile's registers level with the top's. ``reg_clk`` has no gate in its
way and reached its registers at 222 ps, 225 ps before ``core_clk``. The
register port writes the weight banks and the staging registers on
``core_clk``, so every such path missed hold by up to 170 ps before repair::

  HOLD 126 -96.0 reg_clk->core_clk u_wseq.u_bank_1.u_macro/wd_in[*]
  HOLD 56 -170.5 reg_clk->core_clk u_wseq/D
  slow hold -170.5 tns -11022.2

The tree builder did not delay ``reg_clk`` for these paths (CTS-0930, also
with ``-latency_for_inputs trees``). The top's own hook
(``flow/lancers_nlc/post_cts.tcl``) therefore puts a chain of BUFx4 after
the ``reg_clk`` port, one at a time, until the mean arrival of ``reg_clk`` at
the slow corner is within half a buffer of that of ``core_clk``. It took six
to seven buffers. The worst hold before repair then fell to -77.7 ps, on the
scan enable of a ``reg_clk`` flop.

=============================  ============  ==============
routed tile views              tree alone    reg_clk delayed
=============================  ============  ==============
reg_clk mean arrival (ps)      222           444 to 446
hold endpoints before repair   913           571
hold buffers                   2,679         869
setup WNS after repair (ps)    +7.0          +13.4
hold WNS, fast (ps)            +15.0         +15.1
=============================  ============  ==============

The figures are on estimated wires, at the floorplan of lancers_nlc-04
before its last change. On that final floorplan the tree step ended at
+70.8 ps of setup slack and +15.0 ps of hold slack with 720 hold buffers.

The memories are sinks of the tree and came out level with the registers
(437 to 462 ps at the slow corner), so their clock pins were left on it.
``scan_en`` kept the buffer tree that placement repair gave it.

Not checked here: flat timing across the tile's edge, which sign-off does not
judge either.
