nlc_tile-06: RTL freeze and the frozen tile outline
===================================================

After the first full pass (runs nlc_tile-05 and lancers_nlc-06/07) the RTL
was frozen and the tile outline recomputed from the routed area, as the
review's finding R8 asks. The routed tile of nlc_tile-05 held 2,259 um2 of
cells and taps; at 58% that asks for 3,895 um2 of core.

======================  ==================  ==================
outline                 core (um2)          utilization
======================  ==================  ==================
53.568 x 77.760 um      3,886               58.1%
53.568 x 82.080 um      4,108               54.7%
======================  ==================  ==================

The first candidate, the nearest grid point, was laid out to the routed
stage and gave 58.1%, over the target, so the own utilization check failed
(``FAIL tile_utilization nlc_tile: 58.1%, over the target of 58.0%``). The
next grid point up, 53.568 x 82.080 um, was taken: it is the smallest die on
the 1.728 um and 4.32 um grids within 2:3 that holds the required core.

The frozen tile, routed on it with the same scripts:

===================  ===========  ===========
figure               nlc_tile-05  nlc_tile-06
===================  ===========  ===========
die (um)             55.3 x 82.1  53.6 x 82.1
routed cells         15,525       15,334
cell and tap area    2,259        2,248
utilization          53.2%        54.7%
flow setup WNS (ps)  +27.8        +25.6
router markers       0            0
===================  ===========  ===========

The top was laid out again on the frozen tile (lancers_nlc-08); its die is
321.408 x 216.000 um (69,424 um2).
