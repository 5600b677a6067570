nlc_tile-01: first synthesis of the tile
========================================

The tile was synthesized at full size, LANES = 8, from the RTL of commit
ced4c1b, at the slow corner with LVT, RVT and SLVT cells and every flop
kept by name (``make synth-tile``).

======================  ===========  ===========
figure                  estimate     synthesized
======================  ===========  ===========
cells                   27,000 *     13,774
flops                   \-           2,234
cell area (um2)         \-           1,917
setup estimate          \-           met, +5 ps
======================  ===========  ===========

\* The estimate counts placed cells; placement added 735 cells (scan flops,
buffers and repair), to 14,509.

The count is about half the estimate. The function is complete: eight
complex lanes, the 17-entry register file with eight read ports, the
activation unit with both PWL tables, and the shift copies. The estimate was
made before the datapath widths were fixed; 6-bit operands and 15-bit
products make each lane small, and the two PWL tables (768 flops) are the
largest single block. LANES stays at 8, because only 8 lanes meet the input
rate of two symbols per cycle. Nothing was padded or cut. The corrected
planned size of the tile is 15,000 placed cells (about 18,000 after the
clock tree and routing repair), and of the block about 8 x 18,000 + 12,000,
or 156,000 cells, against the 230,000 of the first plan.

The tile outline follows the synthesized area: 1,917 x 1.25 / 0.58 =
4,131 um2 of core at 2:3, which gave 55.3 x 82.1 um after rounding to the
site grid, against the 61 x 92 um planned at the estimate.
