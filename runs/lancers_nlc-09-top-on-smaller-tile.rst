lancers_nlc-09: the top on the 77.76 um tile
============================================

The top was laid out on the tile of nlc_tile-08 with the scripts of
lancers_nlc-08, except for the outline rule: the height is now the 2.16 um
row multiple nearest 3:2 rather than the next one up. The die is 321.408 x
213.840 um (68,730 um2 against the limit of 68,900; ratio 1.503). The width
is unchanged, since the tile keeps its width, and the banks (84 um) still
set the height of the array, so the tile rows only gained strip height to
their north and south. The bump script placed the same 144 points per rail
as before, and the sign-off configuration already held them
(``check-power-sources``).

At global route the slow corner missed by 9.8 ps:

::

    slow  setup    -9.8 ps (TNS -12.4)  hold    27.9 ps (TNS 0.0)
    fast  setup   274.8 ps (TNS 0.0)  hold     1.8 ps (TNS 0.0)

      493.7 ^ u_feeder.broadcast2_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     413.2  260.7  754.4 ^ u_feeder.broadcast2_data[13]$_DFF_P_/QN
     266.6  257.3 1011.8 v rebuffer1934/Y (INVx1_ASAP7_75t_R)
                   1168.9 v u_tile_0/smp_data[13] (nlc_tile)
                     -9.8   slack (VIOLATED)

Setup repair at global route had reached +29.0 ps. Hold repair then put in
2,584 buffers (2,089 in lancers_nlc-08), several on the broadcast nets that
fan out to the tiles of both rows, and the extra load on the flop's QN
(26 fF, 413 ps slew) took the broadcast to tile 0 back below zero. The
estimate also placed the memories' clock 80 ps later than extraction does
(438 to 516 ps at SS, against 355 to 414 ps after routing), which asks for
more hold buffers on the paths into the memories than the routed tree needs.

A miss of 1% of the period at global route is within what the routed
database's ECO recovers, so detailed routing was started. On extracted wires
the ECO resized one cell and the top closed with no router markers:

=====================  ============  ============
figure                 global route  routed, ECO
=====================  ============  ============
setup, slow (ps)       -9.8          +6.3
hold, fast (ps)        +1.8          +12.4
cells                  12,259        12,259
router markers                       0
=====================  ============  ============

The same flow report read +9.0 ps on a layout where sign-off found +62.0 ps
(lancers_nlc-05 and lancers_nlc-06), so the top went to sign-off as it stood
(lancers_nlc-10).
