hold-02: the tile's input hold budget from its input registers
===============================================================

Release 2.1's tile held 222 hold buffers, 215 of them on input ports, so
eight copies carried 1,776. Its minimum input delay was 20 ps after the
mean clock arrival, from release 1.3's earliest arrival at ``u_tile_4``.
This run derives the budget from what the input registers need, checks what
the top delivers, and builds the tile again.

What the registers need
-----------------------

The tile's routed netlist of release 2.1 was timed at FF on the sign-off's
parasitics with the input hold paths to every input register (243 of them).
The input delays count from the reference register ``u_rf.hidden_q[12]``,
the register nearest the mean clock arrival, at its early arrival of
105.1 ps. The latest input register, ``smp_data_q[43]``, reads::

                 127.35  127.35   clock network delay (propagated)
                   8.00  135.35   clock uncertainty
                   6.31  141.66   library hold time

so an input must hold 141.66 - 105.10 = 36.6 ps after the reference, whose
port buffer (about 10 ps) is not counted. The budget is 40 ps.

What the top delivers
---------------------

Flat at FF on release 2.1's layouts, the earliest data at any of a copy's
240 functional inputs came after that copy's reference register by:

==========  ========  ==========  ========
copy        earliest  copy        earliest
==========  ========  ==========  ========
u_tile_0    63.1 ps   u_tile_4    65.0 ps
u_tile_1    76.4 ps   u_tile_5    72.9 ps
u_tile_2    53.0 ps   u_tile_6    58.0 ps
u_tile_3    64.1 ps   u_tile_7    64.7 ps
==========  ========  ==========  ========

No copy falls short of 40 ps, so no branch of the top needs a delay and none
was added. The top's own hold check at the tile pins reads the tile's fast
view, which holds it to the budget.

Layouts
-------

=================================================  =======  ==============  ==============
tile layout                                        hold     setup SS, hold  utilization
                                                   buffers  FF (ps)
=================================================  =======  ==============  ==============
release 2.1 (release-11)                           222      +13.4, +0.5     57.5%
1: hold budget 40 ps                               6        -3.0, -14.3     not read
2: as 1, shift mode too, scan inputs at 500 ps     13       +38.5, +3.5     57.0%
3: as 2 with the core 1.35 um from the die edge    8        +23.1, +4.5     57.9%
=================================================  =======  ==============  ==============

Layout 1 failed shift mode's hold at five ``wgt_word`` inputs, whose
constraints still held 20 ps, and missed setup at ``scan_in[1]`` to
``smp_data_q[49]`` by 3.0 ps. The scan inputs come from the top's scan ports
(376 ps) and arrived at most 454 ps after each copy's mean at SS, so in
functional mode they take 500 ps in place of 700 ps. The sign-off
configuration's port budgets follow.

Layout 2 held 2,139.5 um2 of cells and taps, 57.0% of the core. No outline
on the 1.728 um and 4.32 um grids gives 58% within a point at 2:3, so layout
3 keeps the die and the core stands 1.35 um from its edges. Layout 3 also
carries the threshold recovery of run slvt-01, which is why its setup reads
less. Its eight hold buffers are all on scan paths.

================================  ===========  ========
hold buffers                      release 2.1  layout 3
================================  ===========  ========
tile                              222          8
eight copies                      1,776        64
================================  ===========  ========
