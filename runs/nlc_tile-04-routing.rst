nlc_tile-04: routing, final DEF and views of the tile
=====================================================

The tile was routed on M2 to M6 (``make route-tile``), with setup and hold
repaired again on the global routes, and finished to a DEF, a GDS and views
(``make final-tile views-tile``). The full flow from the floorplan to the
views takes under three minutes on six threads.

Global routing was judged first. It left no overflow after two extra
iterations, with M3 the busiest layer at 30% of its tracks::

  [INFO GRT-9038] Overflow of the first routes: 244 tracks on 174 gcell edges, 5 edges short of tracks.
  [INFO GRT-9011] Tightest area (19.4, 69.5) (21.7, 71.8) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

The first detailed route ended with one marker, on the clock pin::

  [WARNING GRT-0036] Pin core_clk is outside die area.
  Violations left: 1 RightWayOnGridOnly on M5.
    1 at ( 27.64 81.97 ) - ( 27.66 82.18 ): more nets than tracks

``place_pin`` takes the pin's center, and the pin had been set with its center
on the north edge, so half of it lay outside the die and it sat between two
M5 tracks (x = 27.648 um, tracks at 0.012 + k x 0.048 um). The pin is now
placed half its length below the edge on the nearest track (x = 27.660 um).
The tile was placed again from the floorplan, and the second detailed route
converged with no marker.

==========================  ===========  ===========
figure                      first route  pin moved
==========================  ===========  ===========
placed WNS, ideal (ps)      +40.5        +39.9
global route overflow       0            0
router markers              1            0
setup WNS at GRT (ps)       \-           +24.3
hold WNS at GRT, fast (ps)  \-           +11.1
hold buffers at GRT         \-           335
final setup WNS, SS (ps)    \-           +27.8
final hold WNS, FF (ps)     \-           +5.1
==========================  ===========  ===========

The final figures are the flow's own report on extracted wires. The routed
tile holds 15,525 cells (948 hold buffers, 85 clock buffers) and 890 taps, in
2,234 um2 of cell area, which is 52.6% of the core (8.5% SLVT).

The views were written from the extracted tile with propagated clocks, each
corner in a session of its own. In the slow view ``core_clk`` to
``cor_data[0]`` takes 336 ps at the smallest load, and 171 ps in the fast
view. No ECO stage was needed.
