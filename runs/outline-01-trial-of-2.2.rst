outline-01: the tile outline tried and withdrawn in release 2.2
================================================================

Run hold-02's second layout held 2,139.5 um2 of cells and taps, 57.0% of
release 1.1's 3,756 um2 core (51.840 x 77.760 um, core 1.08 um inside).
Commit 9a56d35 set the tile at 48.384 x 82.080 um and let the top follow,
and commit 0c70bf5 reverted it, with no run record. This record is written
afterwards from the commits and from the logs that the trial's build left,
which include the sign-off slack and hold classes read from it.

Cause
-----

No outline near 2:3 on the 1.728 um and 4.32 um grids gives 58% within a
point: one step less across gives 59.0% and one less up 60.5%. Two steps
less across and one more up, 28 x 19 steps, give 46.224 x 79.920 um of core
(3,694.2 um2), which the routed tile of that build filled to 58.0%.

Trial
-----

The tile's outline was set to 48.384 x 82.080 um and the top's outline
script was left as it was. That script makes each of the north and south
strips at least 12 um and measures the rows by the taller of a tile and a
bank (84 um). The tiles and the side strips ask for 300.24 um across, whose
3:2 height of 200.2 um falls short of the banks' 179.88 um, two strips of
12 um and the core margins (206.04 um), so the script raised the height to
that and the width with it.
After snapping, the die was 309.312 x 207.360 um (ratio 1.492), and the bump
sources lost the VSS row at y = 200 um. The log of the build reads::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 48.384 82.080 ) um
  [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 47.304 81.000 ) um
  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 309.312 207.360 ) um
  Total          5416724        445344            8.22%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (189.2, 96.9) (191.5, 99.2) um: 115% of what detailed routing can fill; 1.0% of the die is above 100%.
  [INFO FLW-0971] 0 router markers left

Why it went
-----------

The tile is 1:1.70, and the specification then named 2:3 (width to
height). ``flow/check_floorplan.tcl``, which ``make ci`` runs on the placed
tile, fails any tile more than 0.08 from 2:3, so this outline could not
pass CI. Release 2.2's check, run on the placed tile of run outline-02,
which has the same outline and gave the same figures, reads::

  FAIL tile outline 48.4 x 82.1 um is not 2:3
  check_floorplan: 1 failed

Commit f2dd368, which replaced it, gives the ratio as its reason
and keeps the die instead, with the core 1.35 um inside. Because the top's
script forced 12 um strips, the trial also kept the strips at 13.74 um
rather than letting the top shrink by the tile's height. The flat timing
of the trial was never read, since the check stopped on drivers without
parasitics, and no floorplan check of the trial is left in the logs.

Figures
-------

===================================================  ==================  ==================
figure                                               release 2.2         trial (9a56d35)
===================================================  ==================  ==================
tile die, core margin                                51.840 x 77.760 um  48.384 x 82.080 um
                                                     1.35 um             1.08 um
tile die area, core                                  4,031 um2           3,971 um2
                                                     3,688 um2           3,694 um2
tile cells and taps, utilization                     2,135.5 um2         2,142.8 um2
                                                     57.90%              58.00%
top die                                              314.496 x 209.520   309.312 x 207.360
top die area                                         65,893 um2          64,139 um2
strips, centered on the banks' array                 14.82 um            13.74 um
top overflow at global route, edges                  0                   0
router markers, tile and top                         0, 0                0, 0
tile hold buffers (shift, port)                      8 (8, 0)            10 (4, 6)
top hold buffers (shift, crossing, memory, port,     328 (16, 27, 0,     314 (21, 0, 1,
rest)                                                283, 2)             292, 0)
tile sign-off slack, SS setup and FF hold            +23.1, +4.5 ps      +24.5, +2.7 ps
top alone sign-off slack, SS setup and FF hold       +18.0, +1.5 ps      +25.4, +4.1 ps
top after the tree, estimate: SS setup, FF hold      +29.5, +2.0 ps      +32.4, +2.9 ps
===================================================  ==================  ==================

The top's hold classes of the trial come from the top's repairs as they
stood before run hold-03, so they are not compared with release 2.2's.

Not checked
-----------

Flat timing, power, the drop on the new bumps, DRC and LVS were not run on
the trial. Nothing in the strips was measured, because the 12 um floor kept
them wide.
