branch-01: the feeder's input registers on a branch at the mean
================================================================

The top's port-class hold buffers rose from 159 in release 2.1 to 283 in
release 2.2, nearly all on ``in_data`` into ``u_feeder.pair_data``. This run
puts the feeder's 67 input registers (``pair_data``, ``pair_valid`` and
``pair_train``) on a clock branch of their own that ends near the mean
arrival at FF and SS. Both layouts (1 before and 2 after the change) were built in a working copy from commit
f9f3351, with the tile of release 2.2 unchanged, and signed off with
``--only parasitics,slack``. The layout before the change repeats release-12's
figures exactly. The flat figures are from ``make check-flat-timing``.

Cause
-----

The tree builder hangs the input registers on four leaves at the west
edge, four buffers below ``clknet_3_0_0_core_clk``, the net onto which the
bank gates are moved. On sign-off's parasitics they arrive 15.1 ps after
the mean at FF and 10.3 ps after it at SS. The hold check of an ``in_data``
pin runs from the reference register's early arrival to the input
register's late arrival. A reference pin gets no common path credit, so the
5% on-chip variation on both clock paths counts in full. ``in_data[53]``
needed 65.9 ps of data delay against 31 ps without buffers, and the repair
adds 12 ps to the inputs for the block's flat mean. The repair gave it four
buffers.

Fix
---

The hook after the tree (``flow/lancers_nlc/post_cts.tcl``) builds the
branch once the memory gates have moved. Each leaf of the input registers
is cloned for them alone. The clones are driven by a head buffer placed
beside them, and the head by a buffer halfway to the net that the branch
taps. The branch taps the tree first at the old depth and climbs one
buffer at a time. At every tap, 27 choices of sizes are timed at both
corners on the placement estimate. Of the choices that lie within 5 ps of
the mean at both corners, the branch keeps the earliest at FF. The climb
stops once every choice at a tap is more than 5 ps early at FF. Leaves that
are left empty are removed. A branch of one or two buffers under the old
taps lay 5 to 15 ps later, against the mean, at FF than at SS, probably
because its long wire slows less at SS than the cells do. With a small buffer on the halfway wire
both corners fall within the limit. The paths from the input registers to
the delay line and the tiles' branch keep 24 ps of hold or more at FF on
the estimate (the delay line's flags), so they need no repair.

The hook's log line::

  [INFO FLW-0968] 67 input registers on 4 BUFx3 leaves, a BUFx2 head and a BUFx4 from
  clknet_3_0_0_core_clk (3 taps timed): +2.7 ps against the mean at the fast corner,
  -3.6 ps at the slow, from +13.8 and +8.3 ps

On sign-off's parasitics the branch ends 3.9 ps after the mean at FF and
1.0 ps before it at SS. The worst port path through a hold buffer after the
change (``make hold-classes``)::

  210.2 ^ u_wseq.config1_pwl_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  255.2 v hold4308/Y (BUFx2_ASAP7_75t_R)
  266.7 v hold4309/Y (BUFx2_ASAP7_75t_R)
  282.8 v hold4310/Y (BUFx4_ASAP7_75t_R)
  250.7 ^ u_feeder.pair_data[34]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   16.1   slack (MET)

Results
-------

=====================================  ====================  =================
figure                                 before (release 2.2)  after
=====================================  ====================  =================
branch against the mean, FF            +15.1 ps              +3.9 ps
branch against the mean, SS            +10.3 ps              -1.0 ps
top hold buffers                       328                   299
port class                             283                   228
crossing class                         27                    55
memory class                           0                     0
shift class                            16                    15
rest                                   2                     1
block hold buffers (8 x tile + top)    392 (8 x 8 + 328)     363 (8 x 8 + 299)
flat setup at SS                       +18.1 ps              +19.9 ps
flat hold at FF                        +1.5 ps               -0.2 ps
skew, ``core_clk``                     59.3 ps               58.9 ps
insertion delay, ``core_clk``          436.7 ps              439.0 ps
global-route overflow, top             0 edges               1 edge
=====================================  ====================  =================

Sign-off's slack at the top alone gave +21.4 ps of setup and -0.3 ps of hold,
against +18.0 and +1.5 ps before.

What failed or went unchecked
-----------------------------

The port class, at 228, and the block, at 363, miss their targets of 159
and 268. Flat hold misses by 0.2 ps at ``u_wseq.u_bank_0.u_macro/wd_in[15]``,
which the bank words reach from ``reg_clk``. The branch's halfway buffer
taps the net of the bank gates and loads it. Bank 0's clock came 3.0 ps
later at FF (210.6 against 207.6 ps), and the crossing class doubled.
Whether that load alone explains both was not checked. A tap that
excludes the bank gates' net was not tried.

At the mean, the port paths still need some 20 ps at the repair, because
of the variation on both clock paths and the repair's 12 ps. The repair
padded most bits with three buffers. A branch 10.1 ps early at FF and
27.8 ps early at SS, outside the 5 ps limit, gave 146 port-class buffers
after the tree, with no rest-class buffer and 9.7 ps of hold left on the
flags. That branch was judged only after the tree and not routed. Its skew
at SS was not measured.

The tile was not rebuilt, and no whole sign-off was run in this first
pass.

Second pass
-----------

The layouts below were built with the repair after routing on sign-off's
extraction (run agreement-01), at 6 threads, and signed off with
``--only parasitics,slack``.

Tap. The branch now passes over every net that clocks a memory gate. On
release 2.2's outline the climb then went from ``clknet_3_5_0_core_clk``,
whose best choice lay 10.0 ps late, to a net whose choices lay 72 to 140 ps
early, and the branch ended 10.8 ps late at FF. The head may therefore hang
straight from the tap, without the halfway buffer, and the choice nearest
the mean at the worse corner is kept in place of the earliest within the
limit, which had drifted out of it once the cells were legalized. A halfway
buffer left on the tap while it was not used loaded the tap and read 7 ps
wrong at SS, so it is taken off the tap in those trials::

  [INFO FLW-0968] 67 input registers on 4 BUFx5 leaves, a BUFx2 head and a none from
  clknet_3_5_0_core_clk (3 taps timed): +4.2 ps against the mean at the fast corner,
  -0.7 ps at the slow, from +20.2 and +16.9 ps

The flat offset of the repair. The repair took the ``core_clk`` inputs'
data 12 ps earlier than the constraints, for the flat mean arrival of
release 1.3. With the branch at the mean, flat timing of that layout
(sign-off's netlists and SPEF at FF) gave ``in_data`` a worst hold slack of
13.8 ps against 19.2 ps in the top alone, and ``core_rst_n`` 27.4 against
32.8 ps, a gap of 5.4 ps; ``scan_in`` held the same flat and alone. The
offset is now 6 ps.

The ports' reference. On the new outline (run outline-02) the top's sign-off
failed hold at ``scan_in[17]`` by 5.6 ps while the flow's last round read
+1.4 ps. The constraints count the port budgets from the register nearest
the mean at every corner loaded: the flow's repairs, with two corners, took
``u_feeder.pair_live``, and sign-off at FF took ``u_wseq.broadcast2_word[8]``,
which stands 13 ps earlier. The repair constraints now hold the ports of
both clocks against the register nearest the mean at FF, chosen again once
sign-off's extraction is read. With that the flow's last round and sign-off
both read +2.8 ps at the top.

Layouts 3 and 4 are on release 2.2's outline with the tap rule, layout 4
with the 6 ps offset; layouts 5 and 6 are on the new outline, layout 6 with
the ports held against the FF reference.

===================================  ==========  ==========  ==========  ==========
figure                               layout 3    layout 4    layout 5    layout 6
===================================  ==========  ==========  ==========  ==========
branch against the mean, FF / SS     +4.2/-0.7   +4.2/-0.7   -0.1/+0.3   -0.1/+0.3
top hold buffers                     246         226         240         284
port class                           211         193         144         183
rest class                           1           1           84          87
top sign-off hold at FF              +4.4 ps     +2.5 ps     -5.6 ps     +2.8 ps
flat hold at FF                      +5.0 ps     +2.6 ps     -12.9 ps    +2.7 ps
===================================  ==========  ==========  ==========  ==========

On the new outline the tree builder put the delay line's first stage
(``u_feeder.delay1_data``) on a branch 11 ps before its second stage, which
the tiles' branch gate clocks, and the repair padded 87 of those paths with
one buffer each (the rest class). In run outline-02's layout, built before
the tiles' views came from sign-off's extraction, the first stage stood
11 ps after the second and asked for none. No lever was tried on it.

The port class stays above its target of 159 at the mean. Three levers were
tried on it: the branch at the mean (228 on release 2.2's outline), the flat
offset from the measured gap (193), and the ports held against sign-off's
FF reference, which is needed for sign-off's hold at all (183 on the new
outline). A branch 10 ps early at FF gave 146 after the tree, but it lies
28 ps early at SS, outside the 5 ps that the plan allows.
