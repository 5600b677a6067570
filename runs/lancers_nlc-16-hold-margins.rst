lancers_nlc-16: hold buffers at both levels
===========================================

After lancers_nlc-15 the top held 988 hold buffers and the tile 148,
against release 1.3's 779 and 125. Four pairs of layouts were built in the
working build, each changing the hold margins of the repairs, and timed by
sign-off's timing group:

======  =====================================  ===========  ===========  ===========
pair    change                                 tile         top          top overflow
======  =====================================  ===========  ===========  ===========
15      release 2.0's first pass (margins      142 + 6      695 + 292    32
        5 ps after the tree; 0 and 5 ps
        after routing)
16      margins after the tree 3.5 (tile) and  136 + 6      616 + 196    46
        5 ps (top); 1 ps after routing at the
        top, inputs 12 ps early
17      the repair after routing pads only     136 + 0      799 + 1      54
        the ends that fail
18      margins after the tree 1 ps at both    139 + 0      548 + 2      26
        levels
======  =====================================  ===========  ===========  ===========

Counts are the buffers put in by the repair after the tree plus those put in
after routing. Pair 15 is lancers_nlc-15 and nlc_tile-14; the tile of pair
18 is nlc_tile-16.

After routing the repair had aimed every end at its margin and kept slack in
hand at ends that met it. In pair 16 it found one end that failed and put in
196 buffers:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 58.065, total 0.000, hold slack -4.148
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 196 hold buffers.

From pair 17 on it pads only the ends that miss its margin, and it put in one
buffer at the top and none in the tile. The count after the tree then
decided. At the top it moved with the clock tree more than with the margin:
with a margin of 1 ps the top on the tile of pair 17 took 832 buffers (213
ends failing after the tree), and on the tile of pair 18 548 (126 ends). The
placement estimate of hold had a median gap of 0.2 ps to extraction at the
top and -0.2 ps in the tile, so a margin of 1 ps after the tree, with the
failing ends mended on extracted wires after routing, is kept at both
levels.

Pair 18 is the layout of release 2.0. Its hold buffers by class, on the
sign-off's extraction at FF, are in the release record. The tile's count
stays over release 1.3's: its buffers stand on the input ports, where the
top's registers give the data 20 ps after the tile's mean clock arrival, and
three margins after the tree (5, 3.5 and 1 ps) left 142, 136 and 139 of
them. Release 1.3's tile held 110 on its ports.
