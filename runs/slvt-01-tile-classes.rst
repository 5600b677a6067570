slvt-01: low-threshold cells by class, and their recovery
=========================================================

The tile's SLVT share was 12.8% in release 2.0 (run release-08) and 17.7%
in release 2.1 (run release-11). Both tiles are synthesized for 913 ps and
closed at 888 ps by threshold voltage. This run sorts the SLVT cells of both
releases by the class of the worst path through each, measures how far the
share moves from run to run, and adds a recovery after routing at both
levels.

Classes
-------

Release 2.0 was built again from commit 87fdd4b and gave exactly 1,884 SLVT
cells of 14,768. Each SLVT cell of both sign-off netlists was given the worst
setup path through its outputs at SS:

===================  =====  ==============  =====  ==============
class                2.0    worst (ps)      2.1    worst (ps)
===================  =====  ==============  =====  ==============
lane multiply        1,028  38.8            1,197  39.5
accumulation         96     34.7            132    45.3
activation           534    38.9            922    51.8
tile control         186    44.2            252    42.5
register file read   1      284.4           0
input ports          36     42.1            27     20.7
scan and rest        3                      4
total                1,884                  2,534
===================  =====  ==============  =====  ==============

Activation grew most, and in it the paths from the gain registers to the
product registers, from 185 to 449 cells. Most of 2.1's cells became SLVT in
global placement (1,390 against 658) and after the tree (537 against 363).

Spread
------

Over ten placement seeds, 2.0's tile ranged from 12.3 to 15.9% after the
tree and 2.1's from 12.6 to 17.8%; the two release layouts stand near
opposite ends. Over eight runs with both the synthesis and the placement seed
moved, the SLVT count is the same in both releases (2,110 against 2,111),
and the share rises by 0.65 points because 2.1 has 624 fewer cells, its
clock gates taking the place of load multiplexers. The one shift that stays
is on the gain-to-product paths (152 to 258 cells on average): their
registers stand behind different phase gates, which share only the trunk,
and the 5% derates cost those paths 13.6 ps where they cost 5.4 ps in 2.0.

Two changes were judged after the tree over eight runs and not kept: a copy
of the gain register for each multiplier (15.08% against 15.03%), and
ICGx4 for every clock gate (16.34%). Putting both stages on one gate would
break the tile's behaviour for an arbitrary slot sequence, so no retiming
within the stage was found.

Recovery
--------

The repairs leave SLVT cells on paths that end with slack to spare. At the
top the repair after the tree worked on ends that missed the estimate (the
capture buffer's gate enable at -111 ps before repair, and a tile scan
output) and resized cells all over the level, which left 5.5% SLVT, most of
it on the AXI write paths that end with 60 ps or more. Two steps were added:

* at the top, after the repair after the tree, a recovery of threshold and
  size on every path with slack to spare (``repair_timing -recover_power``);
* at both levels, after the repair on routed wires, each SLVT cell off the
  clock network is swapped to its LVT twin, which has the same footprint and
  pins, where 20 ps of setup slack stays on the flow's extraction
  (``flow/vt_recovery.tcl``).

==========================================  ==========  =========
SLVT share                                  tile        top
==========================================  ==========  =========
release 2.1 (release-11)                    17.7%       2.0%
first layouts of release 2.2                17.1%       5.5%
recovery after the tree                     17.1%       2.2%
swap after routing                          4.4%        0.3%
last layout (hold-03, layout 9)             5.0%        0.3%
==========================================  ==========  =========

The swap kept 1,954 of the tile's 2,528 SLVT cells as LVT in the last layout
and 199 of the top's 222. The tile's power at TT fell from 5.083 to
5.009 mW on the layout where it was first added. The trials of the class
study stopped after the tree; the recovery was judged on sign-off's setup
and hold and on flat timing (run hold-03).
