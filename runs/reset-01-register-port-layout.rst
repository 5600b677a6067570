reset-01: the top laid out again for the register port's reset repair
======================================================================

Release 2.4 changes the register port (``rtl/nlc_regs.sv``): the handshake
registers clear from ``reg_rst_n`` itself, a write needs AWVALID and WVALID
at its handshake edge, and the hold of the four core-domain writes takes
``core_rst_n``. The tile is unchanged, and its layout repeats release 2.3's.
The top was laid out again from synthesis, four times, in a working copy
of commit 129f615 with the hook changes of commit 56017e9 made one at a
time, and layouts 1, 3 and 4 were signed off with ``--only
timing,layout``. The hold buffers are counted by class with
``checks/hold_classes.tcl`` on sign-off's netlist and FF parasitics, and
the input branch against the mean at FF on the same.

On the RTL of release 2.3 the new vectors fail in ``reg_reset`` and
``core_reset``, and the other ten runs pass: BVALID or RVALID high in cycle
a+1 of a register reset (``reg cycle 1366 ... bvalid 1``), the writes of a
master in reset performed, and AWREADY of a ``WDATA3`` write in the cycle
after the one in which ``core_rst_n`` falls (``reg cycle 1483: AWREADY 1,
expected 0``).

Cause
-----

The new port logic changes the netlist, and the tree builder made another
tree. The memory gates then moved up onto the two nets between the feeder's
old leaves and the root (bank 0's gate onto ``clknet_1_1_0_core_clk``, bank
1's onto ``clknet_2_2__f_core_clk``). The input branch began two levels
above the old leaves and passed over every net that clocks a memory gate,
so its first tap was the root's net, and every choice there was early::

  [INFO FLW-0968] 67 input registers on 6 BUFx8 leaves, a BUFx2 head and a BUFx4 from
  clknet_leaf_4_core_clk (1 taps timed): -20.4 ps against the mean at the fast corner,
  -50.7 ps at the slow, from +11.4 and +23.9 ps

Sign-off failed the SS port skew of ``core_clk`` on that layout::

  fail port_skew/func/SS/core_clk: 0.04605 ns (at most 0.0444),
  u_feeder.pair_data[19]$_SDFF_PP0_/CLK at 0.3587, mean 0.4047; 5 of 140 port registers over

Fix
---

The hook after the tree (``flow/lancers_nlc/post_cts.tcl``) now starts the
climb on the net above the old leaves, so its choices include all the old
ones (layout 2). A net that clocks a memory gate is taken where each memory
behind the gate still meets the terms that placed the gate, hold by
``MEMORY_HOLD_SLACK`` at FF and a clock no later than its earliest direct
driver (layout 3). Of the choices within 5 ps of the mean at both corners,
the earliest at FF is kept, since the ports' hold is judged there, as run
branch-01 describes (layout 4). The hook's line of layout 4::

  [INFO FLW-0968] 67 input registers on 6 BUFx2 leaves, a BUFx3 head and a none from
  clknet_2_2__f_core_clk (5 taps timed): -4.5 ps against the mean at the fast corner,
  -3.6 ps at the slow, from +11.4 and +23.9 ps

Results
-------

============================  ===========  ========  ========  ========  ========
figure                        release 2.3  layout 1  layout 2  layout 3  layout 4
============================  ===========  ========  ========  ========  ========
branch at FF, estimate        -0.1 ps      -20.4     +9.8      -0.0      -4.5
branch at SS, estimate        +0.3 ps      -50.7     +26.1     +0.4      -3.6
branch at FF, routed          -2.3 ps      \-        \-        +0.4      -4.0
SS port skew, ``core_clk``    pass         46.1 ps   \-        8.9 ps    13.7 ps
top hold buffers              284          179       326       246       249
shift class                   13           17        \-        16        18
crossing class                0            22        \-        0         0
memory class                  1            3         \-        13        13
port class                    183          124       \-        217       215
rest                          87           13        \-        0         3
setup at SS, sign-off         +27.9 ps     +22.5     \-        +20.5     +22.2
hold at FF, sign-off          +2.8 ps      +1.6      \-        +1.4      +1.1
============================  ===========  ========  ========  ========  ========

Layout 2 was judged at the flow's report only (320 hold buffers at the
tree, 326 in all) and not signed off. The release 2.3 column is run
release-13, its routed branch taken from a rebuild of commit 8ac1117 on the
open extractor's SPEF.

The port class rose from 183 to 215 although the branch is earlier than in
release 2.3. Traced back from each hold buffer of layout 4 to the ports that
reach it, 35 buffers lie on ``in_data`` alone into ``u_feeder.pair_data``
(9 in release 2.3), 25 on the register port's inputs with ``reg_rst_n``
(19 on those inputs in release 2.3) and 6 on ``core_rst_n`` alone (4). The
feeder's input registers spread from 10.0 ps before to 5.2 ps after the
mean at FF (4.4 ps before to 3.9 ps after in release 2.3), and the later
registers ask for the ``in_data`` buffers; the small leaves that the branch
keeps for its earliest choice are the likely cause, which was not tried
further. The memory class is the capture buffer, whose gate moved up one
buffer and stopped at 2.2 ps of hold on the estimate (two buffers and
14.8 ps in release 2.3). The rest class fell from 87 to 3; in release 2.3
the tree had put the delay line's first stage 11 ps before its second, and
the new tree's figure there was not measured.

Not checked here: the tile, which is unchanged, and the checks that
``make signoff`` runs after sign-off, which run release-14 made on layout 4.
