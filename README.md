# lancers-nlc

lancers-nlc is the neural nonlinearity compensator of a short-reach coherent
transceiver DSP. It follows the linear equalizer of a DP-16QAM receiver at
2.125 GBd, takes two dual-polarization samples per cycle at 1.0625 GHz,
computes a small complex network with two hidden neurons and a 16-segment
piecewise-linear activation for every symbol, and adds the X and Y
corrections to the delayed input with saturation. It is hardened on ASAP7 as
one logic-only tile (`nlc_tile`), placed eight times under the top level
(`lancers_nlc`) with four SRAM macros.

![lancers_nlc routed: eight tiles in two rows, weight banks on the west edge, capture buffer and delay line on the east](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.3 adds a capture that starts on a training pair (`CAP_CTRL`
bit 1, `STATUS` bit 5) as a change in metal alone: the top of release 1.2
keeps its base layers and placement, 29 of its spare cells are wired in and
only the touched nets are routed again, and the tile is release 1.2's. The
RTL in `rtl/` is that of release 1.2, whose spare cells (about 1% of each
level's cells) are the base of the change; the change's RTL, model, bench
and vectors are the patch in [eco/](eco), which `make` applies to a copy.
Release 1.3 is commit 717e6ec. Its layouts were built and signed off from a
clean checkout of commit 173e3b2 with an empty `build/` by `make signoff`
with the release bars (run release-07, `SIGNOFF_FLAGS=--release`), which
compared every figure with those that the working sign-off of the same
layouts recorded. The tile passed whole there, and the tile's and the
change's start's streams equalled release 1.2's. The change's sign-off then
stopped, because that make built no full synthesis of the changed RTL for
its equivalence check; commit 717e6ec adds it to `make signoff` and changes
nothing else. On the same build the synthesis, the change's whole sign-off
with the release bars, the own checks with their bad inputs and the hand-off
views then passed. The tile is 51.840 x 77.760 um
(4,031 um2) at 58.8% utilization and the top 314.496 x 209.520 um (65,893
um2, 3:2). The release records are
[runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst); runs/ has the table of runs
and a record of each run that decided something.

| target | limit | 1.3 measured | 1.2 (release-06) | run |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks with the release bars | PASS, 28 | release-07 |
| sign-off, top | SIGNOFF PASS | PASS, 32 checks with the release bars, `[frozen]` base layers and placement | PASS, 30 | release-07 |
| spares | 1% to 2% of each level's cells | 29 of the top's 100 used, no cell added, resized or moved (two spare flops renamed to their registers) | tile 150 (1.0%), top 100 (1.1%) | release-07 (frozen) |
| tile GDS | equal to 1.2's | equal in every structure, streams without dates | | release-07 (check-frozen-gds) |
| capture on a training pair | every meeting case | all cases in the `axi` run on the RTL and the changed top's final netlist | absent | release-07 (bench, gatesim) |
| `CAP_INDEX` response | 4 `reg_clk` cycles | bench bound 4, fails a response in the fifth cycle | bound 8 | release-07 (bench, check-eco-bench-bad) |
| die area | tile 4,166 um2, top 68,900 um2 | 4,031.1 and 65,893.2 um2 | the same | release-07 |
| global route overflow, top | | 1.2's 109 gcell edges (pending); the change's incremental route reported 47 edges over the adjusted capacity, all with free tracks, and routed clean | 109 (1.1: 74) | lancers_nlc-13, release-07 |
| throughput | 2 symbols per cycle | 2,000 per 1,000 cycles, RTL and final netlist | 2,000 | release-07 |
| latency, both modes | 36 cycles, no spread | 28 in every run, RTL and final netlist | 28 | release-07 |
| setup at SS, 5% OCV | 941 ps | +36.3 ps flat over both levels (tile +36.6, top +74.7) | +36.3 (+36.6, +89.9) | release-07 (check-flat-timing, sign-off) |
| hold at FF | 0 | +2.7 ps flat over both levels (tile +4.1, top +3.1) | +3.9 (+4.1, +3.1) | release-07 (check-flat-timing, sign-off) |
| `rf_read` group at SS with OCV | closes | +291.4 ps | +291.4 ps | release-07 (check-clock-tree) |
| clock insertion delay | 595 ps | 403.5 ps (core_clk), 370.5 ps (reg_clk), flat at SS | 403.4, 370.5 ps | release-07 (check-clock-tree) |
| clock skew | 100 ps | 33.0 ps (core_clk), 3.3 ps (reg_clk), flat | 32.9, 3.3 ps | release-07 (check-clock-tree) |
| SLVT share | 32% | tile 7.7%, top 4.7% | 7.7%, 4.7% | release-07 (check-slvt) |
| tile utilization | 58% | 58.8% of the routed core | 58.8% (1.1: 58.5%) | release-07 (check-utilization) |
| channels between tiles | 12 um | 11.88 um center, 10.37 um in the rows | the same | release-07 (check-channels) |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.10%, top 1.48%, sum 1.58% | tile 0.10%, top 1.48%, sum 1.58% | release-07 (sign-off ir, check-ir-sum) |
| power at TT, workload | within 1% of the release before | tile 5.523 mW, top 73.844 mW (+0.01% on 1.2) | 5.523 (+0.03% on 1.1), 73.839 (-0.07%) | release-07 (sign-off power) |
| idle power (bypass, no valid input) | 15% of full load | TT: 5.0% and 8.7% | | release-07 (check-idle-power) |
| scan chains | every chain shifts | 20 chains at the top, 2 per tile, spare flops in them | the same | release-07 (check-scan-shift) |
| control outputs after reset | never unknown | none unknown in 256 cycles, RTL and netlists | the same | release-07 (check-four-state) |
| coverage | 90% lines and branches | 100% and 100% at both levels | the same | release-07 (sign-off coverage) |
| mutants | 26/30 and 14/20 | tile 29/30 and 17/20, top 29/30 and 20/20 (changed RTL) | tile 29/30 and 17/20, top 29/30 and 19/20 | release-07 (sign-off mutants) |
| planted faults in the change | each caught | 10 of 10 fail the bench | | release-07 (sign-off faults) |

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. One item is open in
`signoff/pending`: the top's global route of release 1.2 ends 109 gcell
edges over the router's adjusted capacity (74 in release 1.1), each by one
track, though detailed routing ends with no marker (run record
lancers_nlc-13). The requirements name
a 24-entry register file; the design has 17 entries, which the review table
records as deviation D1. `ID` still reads 0x4E4C4301 in release 1.3, since
changing it would have cost about 25 spare gates; the integration notes say
how firmware tells the releases apart.

## Running

The test command, which CI runs, is `make ci`. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the sign-off command `signoff`, which
is a tool the project needs and does not contain. Open tools used beside
them: Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | model self-checks, vectors against a fresh generation, the testbench, the sign-off function checks with mutants at both levels and on the changed sources of release 1.3, the tile's flow to its views with equivalence at placement, the top's flow through placement, the early sign-off at both levels, the floorplan checks of both levels and `make bench-bad` |
| `make bench` | the twelve testbench runs on the RTL (`TEST=NAME` for one) |
| `make bench-bad` | the bench on the design behind a wrapper that breaks one AXI output or reset at a time; each must fail |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make place-tile place-top` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from the sources to GDS, release 1.2's top changed in metal (`eco-top`), the sign-off of the tile and then the changed top, the own checks with their bad inputs, and the hand-off views (`SIGNOFF_FLAGS=--record` to record the figures, then `SIGNOFF_FLAGS=--release` for a release run) |
| `make eco-sources eco-synth eco-map eco-top` | the steps of the metal-only change: the patched copy of the sources, the two syntheses of the changed RTL, the mapping onto spares, and the wiring and routing on the frozen top |
| `make check-frozen-gds` | the tile's and the change's start's streams against release 1.2's digests |
| `make views` (or `make`) | the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels |
| `make checks`, `make checks-bad` | the own checks on the signed-off layouts, and each on its bad input |
| `make hold-classes` | the hold buffers of each signed-off level by the class of path that asked for them (part of `make checks`) |
| `make estimate-gap-tile estimate-gap-top` | hold slack at FF of each routed level on the flow's placement estimate against extraction, from which the hold margins are set |

Results and build folders go to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top as frozen in release 1.2, wrappers, memory models in `rtl/models/` |
| `eco/` | the change of release 1.3 to the frozen sources, as a patch that make applies to a copy |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model |
| `tests/cases/` | vectors made by `tests/cases/generate.py`, and other test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and checks of the layout |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits, and the figures recorded by the last whole runs in `runs/signoff.csv` |
| `checks/` | the project's own checks for the targets the sign-off command does not measure |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, verification and integration notes |
