lancers_nlc-05: detailed routing and the merged GDS
===================================================

The top was routed in detail on M2 to M7 (``make route-top``) from the
global route of lancers_nlc-04, then finished (``make final-top``): fill
cells, the final report and DEF, and the GDS with the tiles' own GDS merged
in. The memories have no GDS and are left empty in it (``GDS_ALLOW_EMPTY``).

Clock pins
----------

The first detailed route ended with four markers, all on the two clock
pins::

  violation type: RightWayOnGridOnly
	srcs: net:core_clk
	bbox = (163.1880, 220.2130) - (163.2120, 220.4160) on Layer M5

Both pins were placed by their center on the die's edge, so half of each
stood outside the die, and off the M5 tracks. ``pins.tcl`` now sets them half
their length inside the edge, on the nearest M5 track, and the route ends
with no marker.

ECO
---

Detailed routing now ends with an ECO step: the constraints are read again
with the routed tree, the ends that miss on extracted wires are repaired and
routed again, and the router's last markers are mended. On this layout it
had little to do::

  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO RCX-0911] Round 1 kept: setup slack 8.956, total 0.000, hold slack 11.084, pins at or over limits 0.

============================  ===========  ===========
extracted, after the ECO      first route  final
============================  ===========  ===========
router markers                4            0
setup WNS, slow (ps)          +7.4         +9.0
hold WNS, fast (ps)           +10.2        +11.2
cells of the top              11,772       11,648
SLVT                          5.1%         2.6%
cell area (um2)               1,671.5      1,674.5
============================  ===========  ===========

The final column is the layout after the grid changes of lancers_nlc-06.

Not checked here: the GDS against the kit's DRC deck, which only sign-off
runs (lancers_nlc-06).
