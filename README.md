# lancers-nlc

lancers-nlc is the neural nonlinearity compensator of a short-reach coherent
transceiver DSP. It follows the linear equalizer of a DP-16QAM receiver at
2.25 GBd, takes two dual-polarization samples per cycle at 1.125 GHz,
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

Release 2.0 is the 1.125 GHz speed grade (`core_clk` held to 888 ps,
`reg_clk` to 1,776 ps) with the function and every port and register cycle
of release 1.3. The capture on a training pair, which release 1.3 made in
metal, is folded into the RTL, model, bench and vectors, and the bench is
release 1.3's unchanged. `ID` reads 0x4E4C4302. The speed comes from the
implementation alone: the tile is synthesized for 913 ps and closed at
888 ps by threshold voltage on release 1.3's outline, the tile's port
budgets come from the top's measured arrivals, and the hold margins follow
the measured gaps between the flow's estimates and sign-off. Run retime-01
timed release 1.3's layouts at the new periods by class of path and found
only the tile's lane multiply short (-16.7 ps).

Release 2.0's layouts were built and signed off from a clean checkout of
commit 9c5acd0 with an empty `build/` by `make signoff` with
`SIGNOFF_FLAGS=--record` (run release-08), and its figures are recorded in
`runs/signoff.csv` by commit 87fdd4b. On the same build at commit 87fdd4b,
`make signoff SIGNOFF_FLAGS=--release` rebuilt no stage and passed without a
continuation: SIGNOFF PASS at both levels with the record compared (tile 28
checks, top 31), every own check, every bad input and the hand-off views.
The tile is 51.840 x 77.760 um (4,031 um2) at 58.8% utilization and the top
314.496 x 209.520 um (65,893 um2, 3:2), as in release 1.3. The release
record is [runs/release-2.0.rst](runs/release-2.0.rst); runs/ has the table
of runs and a record of each run that decided something.

| target | limit | 2.0 measured (release-08) | 1.3 (release-07) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks with the release bars | PASS, 28 with the release bars |
| sign-off, top | SIGNOFF PASS | PASS, 31 checks with the release bars | PASS, 32 (metal-only change) |
| setup at SS, 5% OCV, flat, every mode | 0 at 888 ps | +34.6 ps (tile +15.9, top alone +64.0) | +36.3 ps at 941 ps |
| hold at FF, flat, every mode | 0 | +1.1 ps (tile +4.9, top alone +1.1) | +2.7 ps |
| hold buffers | no more than 1.3's | tile 139 (pending), top 551 | tile 125, top 779 |
| latency, both modes | 36 cycles, no spread | 28 in every run, RTL and final netlist | 28 |
| throughput | 2 symbols per cycle | 2,000 per 1,000 cycles, RTL and final netlist | 2,000 |
| tile utilization | 58% within a point | 58.8% | 58.8% |
| die area | tile 4,166 um2, top 68,900 um2 | 4,031.1 and 65,893.2 um2 | the same |
| power at TT, workload | energy per symbol at most 5% over 1.3's: tile 6.14 mW, top 82.1 mW | tile 6.004 mW, top 78.899 mW at 1.125 GHz (+2.7% and +0.9% per symbol) | 5.523 and 73.844 mW at 1.0625 GHz |
| idle power (bypass, no valid input) | 15% of full load | TT 5.0% and 8.8%, SS 7.3% and 11.0% | TT 5.0% and 8.7% |
| SLVT share | 32% | tile 12.8%, top 9.0% | 7.7%, 4.7% |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.10%, top 1.54%, worst rails 1.64% | 0.10%, 1.48%, 1.58% |
| clock insertion delay, flat | 595 ps | 410.2 ps (core_clk), 375.2 ps (reg_clk) | 403.5, 370.5 ps |
| clock skew, flat | 100 ps | 42.2 ps (core_clk), 9.0 ps (reg_clk) | 33.0, 3.3 ps |
| `rf_read` group at SS with OCV | closes | +216.3 ps | +291.4 ps |
| channels between tiles | 12 um | 11.88 um | the same |
| global route overflow, top | no worse than 109 edges | 26 edges (pending) | 109 |
| coverage | 90% lines and branches | 100% and 100% at both levels | the same |
| mutants | 26/30 and 14/20 | tile 29/30 and 17/20, top 29/30 and 20/20 | the same |
| planted faults in the capture | each caught | 10 of 10 fail the bench | 10 of 10 |
| scan chains | every chain shifts | 20 chains at the top, 2 per tile | the same |
| control outputs after reset | never unknown | none unknown in 256 cycles, RTL and netlists | the same |

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. Two items are open in
`signoff/pending`, both project targets that sign-off does not judge: the
tile holds 139 hold buffers against release 1.3's 125, all but four on its
input ports, where three hold margins left 136 to 142 (run record
lancers_nlc-16); and the top's global route ends 26 gcell edges over the
router's adjusted capacity, down from 109, though detailed routing ends with
no marker. The requirements name a 24-entry register file; the design has
17 entries, which the review table records as deviation D1. Release 1.3
stays buildable from its commit 717e6ec, and the integration notes give the
procedure for the next change in metal alone.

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
| `make timing-classes` | setup at SS and hold at FF flat over both signed-off levels by class of path, and the arrivals at the tile pins that set the tile's port budgets |
| `make eco-sources eco-synth eco-map eco-top` | the steps of a change in metal alone on a frozen release, with `ECO_PATCH` and `FROZEN_RELEASE` (integration notes) |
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
