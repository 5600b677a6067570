hold-03: memory leads, crossings and the top's repairs
======================================================

Release 2.1's top held 305 hold buffers, 15 of them in the memory class.
Each memory gate was moved up the tree until its macro led the mean of the
registers that drive it by 15 ps at FF. This run measures each memory
against its direct drivers, the registers that reach the macro through
repeaters alone, and follows the classes of ``make hold-classes`` through the
layouts of release 2.2. Each layout was built in a working copy from the
tree of release-11 and signed off with ``--only parasitics,slack``; the flat
figures are from ``make check-flat-timing``.

Memory leads
------------

``make macro-clocks`` now gives each memory's lead over the earliest of its
direct drivers beside the mean. On the first layout of release 2.2, with
the gates moved by the old rule::

  memory            pin   macro_ps drivers_ps offset_ps  direct earliest_ps
  u_capture.u_ram   clk      189.6      222.9     -33.4     137      -22.5
  u_delay.u_ram     rclk     214.8      229.9     -15.1      78      -12.1
  u_wseq.u_bank_0   clk      189.7      222.9     -33.2     128      -20.1

The capture buffer led the mean by 33 ps and its input pair by 22 ps, and
still took 30 hold buffers. A lead measured on mid arrivals does not give
the hold need, since the pessimism between the two branches and the data
path count as well, so each gate is now moved until every data input of its
macro meets hold by 2 ps on the placement estimate before repair, and no
gate lands on a leaf of the input registers.

With that rule the moves of this placement were the same (capture 2, delay
line 1, banks 1 and 1), and the memory class still held 45 buffers. Just
before the repair the capture buffer's inputs met hold by 5.7 ps or more, and
its input ``wd_in[21]`` by 23.3 ps. While some end misses, the router's hold
repair also keeps slack in hand at ends that meet its margin. With the
repair after the tree padding only the ends that miss
(``tools/tree_repair.tcl``) the memory class holds 1 buffer.

The crossings
-------------

The chain of buffers after the ``reg_clk`` port ended within half a buffer of
``core_clk``'s mean at SS, on either side. The direct crossings run from
``reg_clk`` into ``core_clk`` (bank words, PWL entry, shifts), so a
``reg_clk`` that ends early asks for their repair:

======================================  =========================  ===============
layout                                  reg_clk against core_clk   crossing class
======================================  =========================  ===============
3                                       3.1 ps after               2
4 (new placement, word kept, overflow)  8.0 ps before              91
5 (chain never ends before core_clk)    23.4 ps after              0
======================================  =========================  ===============

Margins after routing
---------------------

On the routed top the flow's extraction gives the long clock nets far less
capacitance than sign-off's (``clkbuf_1_0_0_reg_clk``: 2.0 fF against
12.8 fF), so the crossings into the banks read better in the flow:

========  ================  ==============  ===================
layout    margin after      flow's worst    sign-off's worst
          routing           hold (ps)       hold (ps)
========  ================  ==============  ===================
6         1 ps              +1.2            -2.2 (bank 1)
8         4 ps              +4.3            -2.3 (bank 0)
9         8 ps              +8.3            +1.5 (bank 0)
========  ================  ==============  ===================

A hold target of 10 ps for the memories (layout 7) moved the bank gates up
to four buffers, and the top took 570 hold buffers, 346 on ports and 123
between the feeder's delay stages; it was not kept.

Layouts
-------

==================================  =====  ======  ========  ======  ====  =====  ==========
layout                              total  memory  crossing  port    rest  shift  setup/hold
                                                                                  flat (ps)
==================================  =====  ======  ========  ======  ====  =====  ==========
release 2.1 (release-11)            305    15      86        159     27    18     +35.1/+5.1
1: tile of hold-02 layout 2         362    45      74        221     3     19     +29.8/+8.5
3: repair pads missed ends only     243    1       2         224     0     16     +23.4/+0.1
4: new placement (overflow-02)      370    1       91        258     3     17     +37.8/+3.0
5: reg_clk never before core_clk    292    1       0         269     3     19     +37.8/+3.7
6: threshold recovery (slvt-01)     239    0       0         221     0     18     +23.5/-2.2
8: tile of hold-02 layout 3         308    0       10        283     0     15     +18.1/-2.3
9: 8 ps after routing               328    0       27        283     2     16     +18.1/+1.5
==================================  =====  ======  ========  ======  ====  =====  ==========

Layout 2 (the new rule for the memory gates) gave layout 1's figures.

The port class grew from 159 to 283, nearly all of it ``in_data`` to
``u_feeder.pair_data``. In layout 9 those registers hang on a deep branch
of the tree, 45 ps after the reference register at FF (``in_data[4]``: four
buffers of 11.4 ps). The class was not a target and was left. The block's
hold buffers are 8 x 8 + 328 = 392, against 2,081 in release 2.1.
