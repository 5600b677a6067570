Release 1.0
===========

Release 1.0 of lancers-nlc is the design of commit f27d2ec, signed off from
a clean checkout. Later commits up to the release add only documents, run
records and the sign-off figures recorded by run release-02; the RTL,
constraints, flow scripts and checks are those of f27d2ec.

Runs
----

release-01 (commit 1021ae4) was ``make signoff`` with
``SIGNOFF_FLAGS="--release --record"`` on a clean clone with an empty
``build/``. The command refuses to record and apply the release bars in one
run, so the tile's sign-off stopped after the tile's layout, 2 minutes in:

::

    signoff run signoff/nlc_tile.toml -j 8 --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile comment and README were corrected (commit f27d2ec), and the run
was started again on a new clean clone.

release-02 (commit f27d2ec) is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone with an empty ``build/``, from 13:28:36 to 14:45:10 UTC, 76.6
minutes of wall time on 15 cores. It synthesized and laid out both levels,
signed off the tile and then the top in full, ran every own check and its
bad input, and built the hand-off views. No stage was run by hand.

::

    signoff run signoff/nlc_tile.toml -j 8 --record
    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/lancers_nlc.toml -j 8 --record
    SIGNOFF PASS lancers_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of nlc_tile-09, lancers_nlc-10 and checks-02, which
were made from the same sources in the working build, in every sign-off
figure but the RTL simulation time, so the layouts repeat exactly at the
pinned thread count. The recorded figures were committed as 85eb26c.

release-03 (commit 85eb26c) applies the release bars (``signoff run ... -j 8
--release``) at both levels on the build of release-02, comparing with the
recorded figures. Both passed, from 14:49 to 15:41 UTC:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lancers_nlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures that release-03 printed equal those recorded by release-02.

Own checks
----------

Every own check passed in release-02 (``make checks``), and every one failed
on its bad input (``make checks-bad``).

==========================  =======================  ==========================
check                       limit                    result
==========================  =======================  ==========================
scan shift                  every chain              20 top chains, 2 per tile;
                                                     all shift
four-state                  no control output X      none unknown in 256 cycles,
                                                     RTL and netlists
SLVT share                  32%                      tile 7.4%, top 1.0%
tile utilization            58% within a point       58.1%
channels                    12 um                    11.88 um center, 10.37 um
clock insertion             595 ps                   core_clk 420.5 ps, reg_clk
                                                     371.7 ps, flat at SS
clock skew                  100 ps                   core_clk 43.3 ps, reg_clk
                                                     4.4 ps
rf_read at SS with OCV      0                        +237.6 ps
flat setup, SS              0                        +13.6 ps (func and bypass)
flat hold, FF               0                        +8.7 ps (every mode)
bench on final netlists     28 cycles, 2,000         12 runs pass with the AXI
                                                     cycle and reset checks,
                                                     latency 28 in all, 2,000
                                                     symbols per 1,000 cycles
idle power, TT              15% of workload          bypass 5.0%, idle 8.5%
idle power, SS              15% of workload          bypass 6.6%, idle 10.0%
IR drop over both levels    2% per rail              1.67%
bump sources                as placed                144 per rail, as placed
==========================  =======================  ==========================

Sign-off figures
----------------

======================  ==========  =============
figure                  nlc_tile    lancers_nlc
======================  ==========  =============
die (um)                53.568 x    321.408 x
                        77.760      213.840
die area (um2)          4,165.4     68,729.9
setup slack, SS (ps)    +34.1       +14.6
hold slack, FF (ps)     +8.7        +12.0
IR drop                 0.09%       1.58%
clock latency (ps)      195         390
clock skew (ps)         19.6        36.8
power, TT (mW)          5.60        74.9
placed cells            15,437      12,259
mutants, all            29/30       29/30
mutants, control        17/20       19/20
coverage                100%, 100%  100%, 100%
======================  ==========  =============

Views
-----

``make views`` wrote ``build/handoff`` in release-02 (sizes in bytes, from
its ``manifest.txt``):

::

    386 lancers_nlc/bypass.sdc
    1961 lancers_nlc/func.sdc
    28193441 lancers_nlc/lancers_nlc.FF.spef
    28193441 lancers_nlc/lancers_nlc.SS.spef
    28193441 lancers_nlc/lancers_nlc.TT.spef
    56304558 lancers_nlc/lancers_nlc.gds
    49619 lancers_nlc/lancers_nlc.lef
    1325139 lancers_nlc/lancers_nlc.v
    895831 lancers_nlc/lancers_nlc_fast.lib
    872267 lancers_nlc/lancers_nlc_slow.lib
    894265 lancers_nlc/lancers_nlc_typical.lib
    1759 lancers_nlc/shift.sdc
    1467 nlc_tile/func.sdc
    23362260 nlc_tile/nlc_tile.FF.spef
    23362260 nlc_tile/nlc_tile.SS.spef
    23362260 nlc_tile/nlc_tile.TT.spef
    21038964 nlc_tile/nlc_tile.gds
    46789 nlc_tile/nlc_tile.lef
    1928828 nlc_tile/nlc_tile.v
    752777 nlc_tile/nlc_tile_fast.lib
    777276 nlc_tile/nlc_tile_slow.lib
    754417 nlc_tile/nlc_tile_typical.lib
    949 nlc_tile/shift.sdc

The three SPEF files of a level are equal, since the kit has one set of
extraction rules.

Open
----

No item is open and ``signoff/pending`` does not exist. Deviation D1 (a
17-entry register file) stands as the review table records it. The bench
holds the response to a ``PWL`` or ``CAP_INDEX`` write only to a bound of 8
``reg_clk`` cycles. The memories have typical-only Liberty, so every figure
that depends on them is an estimate.
