lancers_nlc-14 and lancers_nlc-15: the top at 888 ps
=====================================================

The top of release 2.0 on release 1.3's outline (314.496 x 209.520 um), built
from synthesis in the working build: lancers_nlc-14 on the tile of
nlc_tile-13, lancers_nlc-15 on that of nlc_tile-14. Both repair setup after
routing to 10 ps instead of release 1.2's 40 ps, since the flow's extraction
had read the routed top of release 1.2 only 3.0 ps better than sign-off
(+92.9 against +89.9 ps). Neither layout changes the launch clock of the
broadcasts or the place of the AXI registers, which run retime-01 showed
were not short at 888 ps.

==========================================  ================  ================
figure                                      lancers_nlc-14    lancers_nlc-15
==========================================  ================  ================
global-route overflow (gcell edges)         90                32
setup at SS after routing (flow)            +22.7 ps          +13.1 ps
setup at SS, top alone (sign-off)           +27.9 ps          +29.6 ps
hold at FF, top alone (sign-off)            +0.3 ps           +9.2 ps
flat setup at SS, worst class               +13.5 ps          +30.3 ps
flat hold at FF, worst class                -1.0 ps           +9.2 ps
hold buffers (after tree + after routing)   689 + 24          695 + 292
==========================================  ================  ================

Flat figures are ``flow/timing_classes.tcl`` on the two levels' sign-off
parasitics in functional mode.

lancers_nlc-14 met every setup and hold check of the top alone, but flat
over both levels two sample inputs missed hold:

.. code-block:: text

   sample inputs                min   worst    -1.0 ps  failing     2 of     67
     (in_data[16] -> u_feeder.pair_data[16]$_SDFF_PP0_/D)

The port budgets count from the mean clock arrival at the registers. Timed
flat, the tiles' 17,952 registers bring that mean to 217.6 ps at FF, 11.3 ps
before the mean of the top's own 2,106 registers (228.9 ps), so every
``core_clk`` input's data comes 11.3 ps earlier against the top's registers
than the top alone sees it. lancers_nlc-15 repairs the ``core_clk`` inputs
as if their data came 15 ps earlier (``flow/lancers_nlc/port_hold.tcl``,
sourced after the constraints in both repairs). Every class then kept its
slack flat:

=============================  =============  ============
class (lancers_nlc-15)         setup SS (ps)  hold FF (ps)
=============================  =============  ============
inside the tile                +36.5          +10.0
top to tile (broadcasts)       +109.4         +45.0
tile to top (corrections)      +324.4         +37.1
``reg_clk`` to ``core_clk``    +175.0         +26.4
``core_clk`` to ``reg_clk``    +103.2         +37.7
AXI inputs                     +92.5          +18.1
AXI outputs                    +260.6         +50.9
sample inputs                  +30.3          +20.6
sample outputs                 +70.8          +40.9
inside the top                 +100.9         +9.2
=============================  =============  ============

In lancers_nlc-14 the tightest flat setup path was the capture buffer's
staging register into the read-data multiplexer of ``u_regs``
(``u_capture.stage_data[119]`` to ``u_regs.s_axi_rdata[23]``, +13.5 ps); in
lancers_nlc-15 it kept +103.2 ps, so the multiplexer was left where the
placer puts it.

The latest input at the tile pins reached 644.5 ps after the copy's mean
clock arrival at SS (``u_tile_3``, ``cfg_pwl_data[19]``), within the tile's
budget of 700 ps, and the collector needed the corrections 369.8 ps before
the next edge, within 530 ps. The earliest input at FF came 17.7 ps after the
mean arrival (``u_tile_6``, ``smp_data[15]``), under the tile's hold budget
of 20 ps: the top checks hold at the tile pins by the tile's timing view,
not by that budget, and flat hold through that pin kept its slack.

lancers_nlc-15 put 988 hold buffers in the top, against release 1.3's 779.
The repair after routing found two endpoints under 0 ps and put 292 buffers
to bring every endpoint over its 5 ps margin; in the hold classes on
sign-off's extraction the worst slack through any class of buffers was
15.4 ps or more. The flow's extraction read the top's hold within 0.1 ps of
flat sign-off timing (+9.3 against +9.2 ps), and the placement estimate was
within 4.2 ps of extraction at 95% of the endpoints under 60 ps (``make
estimate-gap-top``), so the next layout repairs hold after routing with 1 ps
in hand and takes the inputs' data 12 ps early instead of 15.
