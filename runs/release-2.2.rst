Release 2.2
===========

Release 2.2 fixes release 2.1's open implementation items at their causes
with the same function, port and register cycles, grade, outlines, names and
locked testbenches. It is signed off by run release-12. From a clean checkout
of commit 7b324be with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--record`` (38 minutes) gave SIGNOFF PASS at both levels, the
tile's function and power checks through the top's bench ran into their own
folder, every own check passed and failed on its bad input, and the hand-off
views were written. Commit dfbb312 records its figures in
``runs/signoff.csv``. On the same build at dfbb312, ``make signoff
SIGNOFF_FLAGS=--release`` (release-12, second part, 36 minutes) rebuilt
no stage and passed at both levels with the release bars, and the own checks,
their bad inputs and the views passed again. The
digests of both GDS streams, without their dates, are in
``runs/release-2.2-nlc_tile-gds.txt`` and
``runs/release-2.2-lancers_nlc-gds.txt``.

.. code-block:: text

   record run (7b324be)
   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. code-block:: text

   release run (dfbb312)
   SIGNOFF PASS nlc_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PARTIAL nlc_tile-in-top (not signed off): 6 passed; open: mutants; not run: ...
   SIGNOFF PASS lancers_nlc: 31 passed; not applicable: frozen, antenna, rebuilt

What changed
------------

- The AXI read decode and the capture word index are registered at the
  edge that raises ARREADY, and ``u_capture`` selects the 32-bit capture
  word, which synthesis keeps as a net of its own (commits f14c98d and
  546f5d4, run overflow-02).
- The tile's hold budget is what its input registers need at FF, 40 ps,
  and its scan inputs take 500 ps in functional mode; the sign-off
  configuration follows (5291f1e, e5671ac, run hold-02).
- The tile's core stands 1.35 um from its die's edges, for 58% on the same
  outline (f2dd368).
- Each memory gate moves up the tree until every input of its macro meets
  hold at FF on the estimate, measured against its direct drivers, and
  stays off the input registers' leaves (76ee67d). The repair after the tree
  pads only the ends that miss (e17e175). The ``reg_clk`` chain never ends
  before ``core_clk`` (15a735b). The top keeps 8 ps of hold after routing
  (9a3662b). Run hold-03.
- A recovery of threshold and size follows the top's repair after the tree,
  and after routing every SLVT cell with 20 ps of setup slack becomes LVT at
  both levels (d80ecf2, 27f0c52, d69f848, run slvt-01).
- The flat check counts only drivers with a load as unannotated, with a bad
  input of its own (a5bea74, f048c9a).

Targets
-------

=============================================  =============  ===============  ===============
item                                           target         release 2.1      release 2.2
=============================================  =============  ===============  ===============
top global-route overflow (gcell edges)        at most 26     246              0
router markers after detailed routing          none           none             none
tile hold buffers                              at most 139    222              8
hold buffers in the block (8 x tile + top)     at most 1,664  2,081            392
memory-class hold buffers, top                 at most 15     15               0
SLVT share, tile and top                       12.8%, 2.0%    17.7%, 2.0%      5.0%, 0.3%
flat setup at SS, hold at FF, every mode       0              +35.1, +5.1 ps   +18.1, +1.5 ps
power at TT, tile and top with tiles           under 2.1's    5.149, 63.830    4.961, 61.966
                                                              mW               mW
standard-cell area, 8 x tile + top             under 2.1's    18,554.1 um2     18,342.2 um2
=============================================  =============  ===============  ===============

Every other bar of release 2.1 holds: ``core_clk`` insertion 436.7 ps and
skew 59.3 ps flat (595 and 100 ps), IR drop 0.10% in the tile and 1.16% at
the top, idle power at 5.6% and 8.9% at TT and 7.6% and 10.6% at SS, tile
utilization 57.9%, latency 28 cycles and two symbols per cycle on RTL and the
final netlist, power agreement -0.01%, coverage 100% and mutants no lower
(tile 30/30 and 20/20 with its own bench, top 29/30 and 20/20).

Hold buffers by class
---------------------

From ``make hold-classes`` on the sign-off's netlists and parasitics (FF):

.. code-block:: text

   nlc_tile
   hold buffers: 8
   class     buffers  worst and median hold slack through them (ps)
   shift          8      10.3    14.4

   lancers_nlc
   hold buffers: 328
   class     buffers  worst and median hold slack through them (ps)
   shift         16      16.6    25.3
   crossing      27       8.4    13.8
   memory         0
   port         283      16.5    22.7
   rest           2      17.5    18.2

The port class rose from 159 to 283, on ``in_data`` to the feeder's input
registers, which hang on a deep branch of the top's tree (run hold-03).

Flat timing and memories
------------------------

.. code-block:: text

   func SS setup: worst 18.1 ps (u_feeder.pair_live -> u_clkrst.tile_enable_q[2])
   func FF hold: worst 1.5 ps (u_regs.word_0[18] -> u_wseq.u_bank_0.u_macro/wd_in[18])
   core_clk insertion delay 436.7 ps, at most 595.0 ps
   core_clk skew 59.3 ps, at most 100.0 ps

   memory            pin   macro_ps drivers_ps offset_ps  direct earliest_ps   (FF)
   u_capture.u_ram   clk      189.5      229.5     -40.0     137      -30.5
   u_delay.u_ram     rclk     207.5      227.8     -20.3      78      -10.8
   u_wseq.u_bank_0   clk      207.6      239.5     -31.9     128      -10.0
   u_wseq.u_bank_1   clk      198.0      239.5     -41.5     128      -19.6

Still open
----------

- Through the top's bench alone the tile catches 12 of 20 control mutants
  (``signoff/pending``, configuration ``nlc_tile-in-top``); the tile's own
  bench catches 20 of 20.
- Known weaknesses: release 2.1's top survivor 111 (not in 2.2's draw) and
  the tile bench's survivor at seed 3 (verification); the flow's extraction
  of the top's long clock nets, which the 8 ps hold margin covers (run
  hold-03); glitch power is not checked.
