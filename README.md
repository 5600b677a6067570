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

Release 1.1, the area and power recovery of release 1.0: hold is repaired
where the clock is as built, the tile's inputs carry a hold budget, scan
chains are ordered by clock leaf, and the tile's outline follows its smaller
routed area. Both levels are laid out to GDS and signed off in full by one
`make signoff` on a clean checkout of commit 910986f with an empty
`build/` (run release-04, `SIGNOFF_FLAGS=--record`), which also ran every
own check and built the hand-off views; the release bars were then applied
at both levels (run release-05). The tile is 51.840 x 77.760 um (4,031 um2)
at 58.5% utilization and the top 314.496 x 209.520 um (65,893 um2, 3:2). The
release record is [runs/release-1.1.rst](runs/release-1.1.rst), and
[runs/release-1.0.rst](runs/release-1.0.rst) that of 1.0; runs/ has the
table of runs and a record of each run that decided something.

| target | limit | 1.1 measured | 1.0 (release-02) | run |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 27 checks; 28 with the release bars | PASS, 27; 28 | release-04, release-05 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks; 30 with the release bars | PASS, 29; 30 | release-04, release-05 |
| die area | tile 4,166 um2, top 68,900 um2 | 4,031.1 and 65,893.2 um2 | 4,165.4 and 68,729.9 | release-04 |
| hold buffers (1.1 targets: tile 240, top 650) | | tile 115, top 413 | 853 and 3,419 | release-04 (make hold-classes) |
| global route overflow, top (1.1 target: none) | | 74 gcell edges, each by one track (pending) | 3,775 | lancers_nlc-11 |
| throughput | 2 symbols per cycle | 2,000 per 1,000 cycles, RTL and final netlist | 2,000 | release-04 (bench, check-bench-figures) |
| latency, both modes | 36 cycles, no spread | 28 in every run, RTL and final netlist | 28 | release-04 (bench, check-bench-figures) |
| setup at SS, 5% OCV | 941 ps | +36.9 ps flat over both levels (tile +38.1, top +84.7) | +13.6 (+34.1, +14.6) | release-04 (check-flat-timing, sign-off) |
| hold at FF | 0 | +1.9 ps flat (tile +1.7, top +1.8) | +8.7 (+8.7, +12.0) | release-04 (check-flat-timing, sign-off) |
| `rf_read` group at SS with OCV | closes | +290.7 ps | +237.6 | release-04 (check-clock-tree) |
| clock insertion delay | 595 ps | 418.6 ps (core_clk), 400.8 ps (reg_clk), flat at SS | 420.5, 371.7 | release-04 (check-clock-tree) |
| clock skew | 100 ps | 43.2 ps (core_clk), 6.2 ps (reg_clk), flat | 43.3, 4.4 | release-04 (check-clock-tree) |
| SLVT share | 32% | tile 7.5%, top 4.6% | 7.4%, 1.0% | release-04 (check-slvt) |
| tile utilization | 58% | 58.5% of the routed core | 58.1% | release-04 (check-utilization) |
| channels between tiles | 12 um | 11.88 um center, 10.37 um in the rows | the same | release-04 (check-channels) |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.10%, top 1.47%, sum 1.57% | 0.09%, 1.58%, 1.67% | release-04 (sign-off ir, check-ir-sum) |
| power at TT, workload | lower than 1.0 | tile 5.521 mW, top 73.89 mW | 5.602, 74.92 | release-04 (sign-off power) |
| idle power (bypass, no valid input) | 15% of full load | TT: 4.9% and 8.7%; SS: 6.5% and 10.2% | TT 5.0%, 8.5%; SS 6.6%, 10.0% | release-04 (check-idle-power) |
| scan chains | every chain shifts | 20 chains at the top, 2 per tile | the same | release-04 (check-scan-shift) |
| control outputs after reset | never unknown | none unknown in 256 cycles, RTL and netlists | the same | release-04 (check-four-state) |
| AXI READY and VALID cycles, access during reset | as the interface document | every cycle as the model gives, in all 12 runs, RTL and final netlist | the same | release-04 (bench, check-bench-netlist) |
| coverage | 90% lines and branches | 100% and 100% at both levels | the same | release-04 (sign-off coverage) |
| mutants | 26/30 and 14/20 | tile 29/30 and 17/20, top 29/30 and 19/20 | the same | release-04 (sign-off mutants) |

The power saving is 0.081 mW a tile, of which the hold buffers account for
0.114 mW (the ECO's setup repair spent the rest), and 0.38 mW in the top's
own cells, of which the hold buffers account for 0.378 mW: 1.03 mW for the
block with its eight tiles (sign-off's instance power at TT, release-04 and
release-02).

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. One item is open in
`signoff/pending`: the top's global route ends 74 gcell edges over the
router's adjusted capacity, against the release's target of none (run record
lancers_nlc-11 has the three kinds of fix that were tried). The requirements
name a 24-entry register file; the design has 17 entries, which the review
table records as deviation D1. The bench checks the response to a `PWL` or
`CAP_INDEX` write only against a bound of 8 `reg_clk` cycles, since the
interface leaves its cycle open (doc/verification.rst lists it).

## Running

The test command, which CI runs, is `make ci`. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the sign-off command `signoff`, which
is a tool the project needs and does not contain. Open tools used beside
them: Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | model self-checks, vectors against a fresh generation, the testbench, the sign-off function checks with mutants at both levels, the tile's flow to its views with equivalence at placement, the top's flow through placement, the early sign-off at both levels, the floorplan checks of both levels and `make bench-bad` |
| `make bench` | the twelve testbench runs on the RTL (`TEST=NAME` for one) |
| `make bench-bad` | the bench on the design behind a wrapper that breaks one AXI output or reset at a time; each must fail |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make place-tile place-top` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from the sources to GDS, the sign-off of the tile and then the top, the own checks with their bad inputs, and the hand-off views (`SIGNOFF_FLAGS=--record` to record the figures, then `SIGNOFF_FLAGS=--release` for a release run) |
| `make views` (or `make`) | the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels |
| `make checks`, `make checks-bad` | the own checks on the signed-off layouts, and each on its bad input |
| `make hold-classes` | the hold buffers of each signed-off level by the class of path that asked for them (part of `make checks`) |
| `make estimate-gap-tile estimate-gap-top` | hold slack at FF of each routed level on the flow's placement estimate against extraction, from which the hold margins are set |

Results and build folders go to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top, wrappers, memory models in `rtl/models/` |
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
