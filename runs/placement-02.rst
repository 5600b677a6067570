nlc_tile-02 and lancers_nlc-02: first placement on the designed floorplan
=========================================================================

Both levels were placed on their designed floorplans (``make place-tile
place-top``, flow of commit add6c81) with scan flops swapped in, chains
stitched by location after global placement, the root clock gates at the die
center, and timing read at SS with 5% OCV and 28 ps of uncertainty, with
ideal clocks. The top used the placed tile's abstract and timing views.

===========  =========  ==========  =====  ========  ===========
level        WNS (ps)   TNS (ps)    SLVT   cells     utilization
===========  =========  ==========  =====  ========  ===========
nlc_tile     +40.2      0           8.2%   14,509    51.0%
lancers_nlc  +89.0      0           3.5%   11,713    \-
===========  =========  ==========  =====  ========  ===========

The ``rf_read`` group of the tile has +289.8 ps
(``u_rf.read_address_q[9]`` to ``lanes[2].u_lane.operand_q[7]``). The worst
tile paths are the activation product (``hidden_imag_q`` to
``product_imag_q``) and the lane multiply, both about +40 ps.

Before a setup repair was added at placement, the tile stood at +16.8 ps and
the top at -176 to -236 ps. The top's misses were long wires, not logic:
``u_wseq.word_slot`` to the first broadcast stage (-236 ps), the fan-out of
the core reset into the second-layer delay (-135 ps), ``s_axi_araddr`` to the
read data register (-73 to -176 ps) and ``in_data`` to the feeder's input
register (-162 ps). The last was fixed in the floorplan by holding the
feeder's input registers beside the west pins; the others were left to the
repair at placement, which buffers and sizes them. The RTL was not changed.

Not checked at this stage: clock tree, hold, routing, IR drop.
