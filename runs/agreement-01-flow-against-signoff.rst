agreement-01: the flow's timing against sign-off's
==================================================

Release 2.2's top kept 8 ps of hold after routing because the flow read the
bank inputs 3.4 to 6.6 ps better than sign-off did (run hold-03). That run
put the gap down to the capacitance of the long clock nets, and named
``clkbuf_1_0_0_reg_clk`` at 2.0 fF in the flow against 12.8 fF. This run
looks for the cause on release-12's routed layouts (the build of the record
run), one term of sign-off's timing at a time, with a timing session of the
router that loads ``6_final.odb`` at both corners and the level's SDC and
writes every endpoint's worst slack. Sign-off's slacks are those of its
``func`` runs at FF and SS.

The clock net of run hold-03
----------------------------

The 12.8 fF was sign-off's load at the output of ``clkbuf_1_0_0_reg_clk``,
pins included. The net itself, ``clknet_1_0_0_reg_clk``, holds 10.77 fF in
sign-off's SPEF and 10.28 fF in the flow's final SPEF of the same layout.
The 2.0 fF was not reproduced, and the net was not the cause.

Timer and derates
-----------------

With sign-off's own SPEF read into the flow's session, the flow's hold slack
at FF at sign-off's 50 worst endpoints (all of them inputs of bank 0) came
within 0.19 ps of sign-off's, and within 0.2 ps at the 50 worst of the tile.
The 5% OCV, the 10% derate of the typical-only memories, the uncertainties
and both corners are therefore applied alike: the constraints that carry
them are the same file, and the router's timer takes the memories' derate
from it at both corners. What differs is the parasitics.

Parasitics
----------

On the router's own extraction (the ``-selective`` pricing of the repair
after routing, and ``-exact`` alike) the flow read sign-off's 50 worst
hold ends 3.1 to 9.3 ps better than sign-off, 6.5 ps on average. The worst
end, ``u_wseq.u_bank_0.u_macro/wd_in[18]``, read +8.79 ps in the flow and
+1.46 ps in sign-off. Its data came 1.5 ps later in the flow, and the
capture clock at the macro 5.8 ps earlier, nearly all of it on two
``core_clk`` trunks into bank 0's gate:

============================  ==========  ==========  ============  ============  ===========
net                           flow (fF)   sign-off    flow (ohm)    sign-off      extra delay
                                          (fF)                      (ohm)         in sign-off
============================  ==========  ==========  ============  ============  ===========
``clknet_leaf_2_core_clk``    19.78       21.03       2,331 (58)    2,354 (35)    2.64 ps
``clknet_3_0_0_core_clk``     22.92       24.68       2,467 (59)    2,482 (27)    2.94 ps
============================  ==========  ==========  ============  ============  ===========

(The resistor counts are in brackets.) Capacitance is within 7% and total
resistance within 1%, but sign-off's extractor builds fewer and larger
resistors (up to 572 ohm, where the router's stay under 50 ohm), so more of
each trunk's capacitance stands behind its resistance. The router's
extraction is the more detailed model, but sign-off's is the one that
signs off.

Two changes to the router's extraction were tried on the same layout:

- the platform's via resistances set on the cut layers, as sign-off sets
  them: no change, since the router's extraction does not read them;
- ``-max_res`` of 200, 1,000 and 100,000 ohm: the hold gap stayed at
  +2.6 to +11.0 ps.

Across the 63 clock nets of 5 fF or more in sign-off's SPEF of the top, the
flow's SPEF held 4.0% more in total (665.2 against 639.5 fF), with 20 nets
beyond 15%, the leaves up to 34% over (``clknet_leaf_11__03076_``: 7.48
against 5.56 fF). The tile's 53 such nets held 8.9% more, 8 beyond 15%.

Fix
---

An open extractor stands in for the router's in the last repair. The router
writes the routed layout as DEF, and ``flow/signoff_rc.tcl`` extracts it in
OpenROAD with the kit's rules, one process corner and the platform's via
resistances, as sign-off does. On release-12's top it wrote a SPEF equal to
sign-off's line for line (all but the date) in 5 seconds. The router reads
that SPEF at both corners (``flow/route_rc.tcl``). The threshold recovery
after routing is judged on it, and each round of the repair pads the hold
misses that it shows, routes them and extracts again, until the ends meet
the margin. The tiles' timing views are made from the same extraction.

On release-12's routed top, with a margin of 2 ps, the first round read a
worst hold of 1.48 ps (sign-off 1.46 ps), put in 5 hold buffers, and the
second read 2.40 ps (17 seconds). The margin after routing at the top is now
1 ps, which covers the 0.2 ps that the timer leaves.

First layout with the change
----------------------------

Release 2.2's tree, built again with the change (working copy, 4 threads),
signed off with ``--only parasitics,slack``:

=====================================  =============  =============
figure                                 tile           top
=====================================  =============  =============
flow's worst hold at FF, last round    +4.93 ps       +1.89 ps
sign-off's worst hold at FF            +4.52 ps       +1.84 ps
sign-off's 50 worst hold ends          within 1.46    within 1.72
flow's 50 worst hold ends              within 1.46    8.17 (one end)
sign-off's 50 worst setup ends         within 2.22    within 10.51
flow's 50 worst setup ends             within 9.07    within 10.51
=====================================  =============  =============

The clock nets agree exactly, since the SPEF is sign-off's extraction of
the same routes. The endpoint gaps that stay come from the timers
themselves, at the same parasitics:

- ``u_wseq.active_bank`` (top, hold): the flow reads 4.0 ps and sign-off
  12.1 ps, on a falling ``AO32x1`` arc that the router prices at 12.9 ps and
  sign-off at 20.9 ps.
- ``lanes[1].u_lane.product_imag_q[12]`` (tile, setup): 28.8 against
  37.3 ps; an ``OA332x1`` arc with an 87 ps input slew takes 78.6 ps in the
  router and 67.9 ps in sign-off.
- The top's ``s_axi_*`` and ``in_*`` paths (setup): the flow reads them 3.8 ps
  worse and 5.0 ps better. The port budgets count from the register nearest
  the mean arrival at every corner loaded, which is another register in
  the flow's session of two corners than in sign-off's of one.

The router's settings ``set_signoff_aim -off`` and ``-plain``,
``set_signoff_parts -fitted_terms 0``, an older extraction version and four
delay calculators left the two arcs as they were. Both gaps are on the
flow's side of caution. They are open in the pending list.
