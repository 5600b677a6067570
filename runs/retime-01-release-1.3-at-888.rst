retime-01: release 1.3's layouts timed at 888 ps
================================================

The routed tile and the changed top of release 1.3 (run release-07, build of
commit 717e6ec) were timed again, unchanged, with the constraints of release
1.3 and only the periods moved to 888 ps for ``core_clk`` and 1,776 ps for
``reg_clk``. The tile kept its budgets of half a period (444 ps). Two kinds
of run were made on the same layouts:

- the sign-off command's timing group on each level (``--only
  slack,clocks,sdc``), with its own extraction;
- ``flow/timing_classes.tcl`` on both levels flat, on the parasitics of
  release-07, at SS and FF in functional mode and at SS in bypass, which
  sorts the endpoints into classes of path and measures the arrivals at the
  tiles' pins.

Sign-off, by level
------------------

.. code-block:: text

   nlc_tile       fail setup/func/SS: -0.016384 ns, lanes[4].u_lane.operand_q[7]$_SDFF_PP0_/QN
                  to lanes[4].u_lane.product_real_q[13]$_SDFF_PP0_/D; 40 of 4496 endpoints miss
   lancers_nlc    setup/func/SS +0.02167 ns, hold/func/FF +0.003139 ns
                  fail min_period/func/SS: -0.022581 ns, u_tile_0/core_clk; 8 of 8 endpoints miss

The top alone met setup, because it sees the tile through the tile's timing
view. That view carries the tile's own minimum period (910.6 ps), which
failed at every copy.

Classes, flat over both levels
------------------------------

=============================  =============  ================  =============
class                          setup SS (ps)  failing endpoints  hold FF (ps)
=============================  =============  ================  =============
inside the tile                -16.7          344 of 33,864      +11.0
top to tile (broadcasts)       +54.6          0 of 1,920         +39.2
tile to top (corrections)      +206.4         0 of 256           +40.2
``reg_clk`` to ``core_clk``    +111.5         0 of 507           +29.4
``core_clk`` to ``reg_clk``    +80.2          0 of 188           +56.5
AXI inputs                     +70.3          0 of 239           +15.6
AXI outputs                    +367.5         0 of 41            +57.1
sample inputs                  +38.8          0 of 67            +2.7
sample outputs                 +104.2         0 of 67            +35.5
inside the top                 +21.4          0 of 4,912         +8.9
=============================  =============  ================  =============

Bypass gave the same setup figures. Every failing path is inside the tile,
in the lanes' complex multiply from ``operand_q`` to ``product_real_q`` and
``product_imag_q``. The worst flat path is the one that the tile's own
sign-off reports (``u_tile_5/lanes[4]``, -16.7 ps).

The classes that were expected to lose most kept their slack. The AXI port
paths lose 106 ps against release 1.3 at 941 ps, but the worst of them
(``s_axi_araddr[5]`` through the read-data multiplexer to
``u_regs.s_axi_rdata[5]``) still has +70.3 ps. The broadcasts to the far
tiles launch on the gated clock after the tiles' port registers capture,
and still keep +54.6 ps (``u_wseq.config2_pwl_data[15]`` to
``u_tile_7/pwl_data_q[15]``). Neither class needs a change of placement or
of launch clock at this period.

Arrivals at the tile pins
-------------------------

Measured from each copy's mean clock arrival at its registers, at SS:

==========  ================  ====================  ============================
copy        latest input      earliest input (FF)   output needed before the
            (ps)              (ps)                  next mean edge (ps)
==========  ================  ====================  ============================
u_tile_0    590.8             23.3                  473.4
u_tile_1    499.0             31.3                  465.4
u_tile_2    624.7             32.0                  237.6
u_tile_3    667.2             34.9                  305.1
u_tile_4    588.3             22.9                  500.2
u_tile_5    503.4             32.5                  489.1
u_tile_6    618.6             30.2                  205.5
u_tile_7    668.6             35.6                  302.0
==========  ================  ====================  ============================

The latest input is the configuration bus at the far north tiles
(``cfg_pwl_data``, 668.6 ps); the broadcasts every cycle reach 624.7 ps
(``wgt_word``). The collector needs the corrections up to 500.2 ps before the
next edge. With half a period each way the tile's own sign-off would pass
an input path that the top can't feed and an output that the collector
can't take at 888 ps. The tile's budgets became 700 ps in and 530 ps out
(the latest figures with 30 ps in hand), which leave the tile 188 ps and
358 ps of the period. The earliest input at FF, 22.9 ps, keeps the 20 ps
hold budget.

What followed
-------------

The tile is synthesized and laid out again at 888 ps with the new budgets,
and the top on it with its setup margin after routing set from the gap
between the flow's extraction and sign-off's. Not run here: the decks, IR
drop and power, which the periods do not change on a fixed layout.
