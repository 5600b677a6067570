Integration notes
=================

lancers-nlc is delivered as one hard macro, ``lancers_nlc``, which holds
eight placements of the hardened tile ``nlc_tile`` and four SRAM macros. It
sits between the linear equalizer and carrier recovery and needs two clocks,
two resets and an AXI4-Lite port. Ports and registers are listed in the
interface document (*lancers-nlc interface*).

Clocks
------

``reg_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to every other ``core_clk`` rising edge. The block times the two as
one synchronous pair and has no synchronizer between them, so the divider
and the two clock trees outside the block must keep the edges aligned within
the skew budget of the chip's clock plan. Both clocks enter at the north
edge, near the middle.

Resets
------

Both resets are synchronous and active low. Each is registered twice inside
the block before use, so it must be held for at least one cycle of its own
clock; there is no further minimum. Either reset may be asserted alone at
any time. A core reset keeps the configuration and the bank contents, and a
register reset lets traffic run on in bypass. At power-up, assert both
together, so that the bank and set in use start at 0.

Bring-up sequence
-----------------

1. Assert ``core_rst_n`` and ``reg_rst_n`` together, then release both. The
   block comes up in bypass, and samples pass through 28 cycles later.
2. Write the weight words of a set: ``WADDR`` once, then ``WDATA0`` to
   ``WDATA3`` for each of the set's four words (the address advances after
   each ``WDATA3``). They go into the inactive bank, which is bank 1 after
   the resets.
3. Write the 16 entries of the PWL table (``PWL 0`` to ``PWL 15``) and
   ``SHIFT``.
4. Write ``SWITCH`` with the bank just loaded and the set. Poll
   ``STATUS.switch_busy`` until it reads 0.
5. Clear ``CTRL.bypass``. Corrected output starts with the first group whose
   whole window arrives after the write.

To retrain, capture 256 output cycles with ``CAP_CTRL``, read the entries
through ``CAP_INDEX`` and ``CAP_DATA0`` to ``CAP_DATA3``, load the new set
into the inactive bank, load the table and shifts if they change, and write
``SWITCH``. The change takes effect at a window boundary with no gap in the
output and no change of latency.

Timing at the boundary
----------------------

=========================  =================================================
item                       value
=========================  =================================================
``in_*`` input delay       376 ps after ``core_clk``
``out_*`` output delay     470 ps before ``core_clk`` (carrier recovery across
                           the die)
``s_axi_*`` each way       1,035 ps against ``reg_clk``
port drive and load        a BUFx2 of the kit, 5 fF
=========================  =================================================

Port budgets count from the mean clock arrival at the block's registers. The
scan ports run at 100 MHz with 3 ns each way.

Hand-off views
--------------

``make views`` builds the views for chip integration under
``build/handoff``: GDS, LEF, Liberty at the slow, typical and fast corners,
the netlist, SPEF and the SDC of each mode, for the top and for the tile.
Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate.
