Release 1.1
===========

Release 1.1 of lancers-nlc is the design of commit 910986f, signed off from
a clean checkout. It recovers the area and power that release 1.0 spent on
hold repair: hold is repaired where the clock is as built, the tile's inputs
carry a hold budget, scan chains are ordered by clock leaf, and the tile's
outline follows its smaller routed area. The RTL, the testbench and the
workload vectors are those of release 1.0, so every power figure compares on
the same activity. Later commits up to the release add only documents, run
records and the sign-off figures that release-04 recorded.

What changed
------------

- Hold is repaired after the clock tree on the placement estimate, with 5 ps
  in hand at both levels (was 10 ps in the tile, 15 ps at the top), and after
  detailed routing on extracted wires (2 ps in the tile, 5 ps at the top).
  Global routing repairs nothing: its estimate reads the clock tree up to
  80 ps late, and its setup repair also mends the hold misses it sees. The
  margins come from the measured gap between the placement estimate and
  extraction (run record hold-baseline-1.0).
- The tile's inputs other than ``scan_in`` hold for 20 ps after the tile's
  mean clock arrival; the top drives them from its own registers.
- Each scan chain visits its flops leaf by leaf of the clock tree once the
  tree is built.
- The tile's outline is 51.840 x 77.760 um (53.568 x 77.760 um in 1.0), from
  its routed area at 58%; the top follows at 314.496 x 209.520 um.
- The top frees ``test_mode`` in the flow's timing, as ``scan_en``, so that
  its net to the tiles is buffered.
- The global router keeps 5% in hand on M2, M4 and M6 and 15% on M3, M5 and
  M7 (15% on every layer in 1.0).

Runs
----

The layouts that decided these are recorded in nlc_tile-10 and
lancers_nlc-11; the working build's sign-off and own checks in nlc_tile-11,
lancers_nlc-12 and checks-03.

release-04 (commit 910986f) is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone with an empty ``build/``, from 19:22:16 to 20:29:41 UTC, 67.4
minutes of wall time on 15 cores. It synthesized and laid out both levels,
signed off the tile and then the top in full, ran every own check and its
bad input, and built the hand-off views. No stage was run by hand.

::

    signoff run signoff/nlc_tile.toml -j 8 --record
    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/lancers_nlc.toml -j 8 --record
    SIGNOFF PASS lancers_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the working build's runs (nlc_tile-11,
lancers_nlc-12, checks-03), whose layouts it repeated exactly, except where
the top's sign-off counts its tiles: the working tile's run had failed on
the record of release 1.0 alone, so the working top counted no tile power
(29.72 mW of its own cells and memories against 73.89 mW with the tiles)
and read a static drop of 1.44% against 1.47%. The recorded figures were
committed as cfe2a43.

Own checks of release-04:

==========================  =======================  ==========================
check                       limit                    result
==========================  =======================  ==========================
scan shift                  every chain              20 top chains, 2 per tile;
                                                     all shift
four-state                  no control output X      none unknown in 256 cycles,
                                                     RTL and netlists
SLVT share                  32%                      tile 7.5%, top 4.6%
tile utilization            58% within a point       58.5%
channels                    12 um                    11.88 um
clock insertion             595 ps                   core_clk 418.6 ps, reg_clk
                                                     400.8 ps, flat at SS
clock skew                  100 ps                   core_clk 43.2 ps, reg_clk
                                                     6.2 ps
rf_read at SS with OCV      0                        +290.7 ps
flat setup, SS              0                        +36.9 ps (every mode)
flat hold, FF               0                        +1.9 ps (every mode)
bench on final netlists     28 cycles, 2,000         12 runs pass, latency 28
                                                     in all
idle power, TT and SS       15%                      bypass 4.9% and 6.5%, no
                                                     valid input 8.7% and 10.2%
IR drop, both levels        2%                       1.57%
bump sources                as placed                144 per rail, equal
hold buffers by class       (a count)                tile 115, top 413
==========================  =======================  ==========================

Every check also failed on its bad input (``make checks-bad``).

release-05 (commit cfe2a43) applies the release bars (``signoff run ... -j 8
--release``) at both levels on the build of release-04, comparing with the
recorded figures. Both passed, from 20:30:00 to 21:15:28 UTC, with the
project's own row in ``signoff/pending`` present:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Between the two runs only documents, the layout picture, the tools' README
and ``runs/signoff.csv`` changed, none of them an input of a stage.

Hold buffers by class
---------------------

Counted by ``make hold-classes`` on the signed-off netlists at FF; release
1.0 from the run record hold-baseline-1.0.

==========  ===========  ===========  ===========  ===========
class       tile 1.0     tile 1.1     top 1.0      top 1.1
==========  ===========  ===========  ===========  ===========
shift       159          5            964          24
crossing    0            0            1,446        89
memory      0            0            217          149
port        440          110          415          140
rest        254          0            377          11
total       853          115          3,419        413
==========  ===========  ===========  ===========  ===========

The tile's remaining port buffers sit on inputs whose registers hang on
leaves up to 19 ps after the mean arrival; the top's memory buffers serve the
memories' 50 ps hold requirement, which the kit's abstract memories state at
every input.

Targets of the release
----------------------

==================================  ====================  ====================  =======================
item                                release 1.0           1.1 target            1.1 measured
==================================  ====================  ====================  =======================
hold buffers, top                   3,419 (2,584 at       650 or fewer          413
                                    global route)
hold buffers, tile                  853                   240 or fewer          115
global route overflow, top          3,775 edges           none                  74 edges, each by one
                                                                                track (pending)
setup at SS, top level              +14.6 ps              +50 ps or more        +84.7 ps
setup at SS, tile                   +34.1 ps              no worse than 1.0     +38.1 ps
setup at SS, flat                   +13.6 ps              +30 ps or more        +36.9 ps
hold at FF, tile / top / flat       +8.7 / +12.0 / +8.7   0 or more             +1.7 (SS) / +1.8 / +1.9
power at TT, tile                   5.602 mW              lower                 5.521 mW
power at TT, top                    74.92 mW              lower                 73.89 mW
==================================  ====================  ====================  =======================

Hold in the tile is worst at SS (+1.7 ps, +3.3 ps at FF), at an input port.
The power saving is 0.081 mW a tile, of which the hold buffers account for
0.114 mW, since the ECO's setup repair spent 0.033 mW more elsewhere, and
0.38 mW in the top's own cells, of which the hold buffers account for
0.378 mW (sign-off's instance power at TT). The 1.0 figures count 853 and
3,419 hold buffers at 0.140 mW and 0.472 mW, the 1.1 figures 115 and 413 at
0.026 mW and 0.094 mW.

Every other figure of the README's table stays within the specification;
the README lists them beside those of 1.0.

Open
----

- The top's global route ends 74 gcell edges over the router's adjusted
  capacity (signoff/pending). Unit regions, designed broadcast trees, a
  lower placement density and the router's reserve were tried (run record
  lancers_nlc-11); detailed routing completes with no marker.
- The broadcasts stay as the placer buffers them: the designed trees were
  tried and taken out, since they did not reduce the channel's wires and,
  kept from repair, missed hold at the nearest tiles. The feeder's register
  ``broadcast2_data[13]``, which in release 1.0 drove 26 fF at a 413 ps slew
  with hold buffers on its net, drives 9.6 to 10.2 fF at 166 ps at SS in
  release-04, with none (read on the sign-off's netlist and SS parasitics).
- Hold margins are thin at every level (+1.7 ps to +1.9 ps), all on port or
  scan paths that meet them.
- The SRAM figures remain estimates, deviation D1 stands, and the bench
  checks the ``PWL`` and ``CAP_INDEX`` responses against 8 ``reg_clk``
  cycles, as in release 1.0.
