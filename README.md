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

Both levels are synthesized at full size, laid out to GDS on the designed
floorplan and run through the sign-off command in full. The RTL and the tile
outline are frozen: the tile is 53.568 x 82.080 um (4,397 um2) and the top
321.408 x 216.000 um (69,424 um2). Figures come from the runs named, all on
the layout of commit 016dadb (runs/ has the table and a record of each run).

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 26 checks | nlc_tile-07 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | lancers_nlc-08 |
| throughput | 2 symbols per cycle | 2,000 per 1,000 cycles, RTL and final netlist | bench workload; check-bench-figures |
| latency, both modes | 36 cycles, no spread | 28 in every run | bench; check-bench-figures |
| setup at SS, 5% OCV | 941 ps | +30.3 ps flat over both levels (tile +30.7, top +59.3) | check-flat-timing; nlc_tile-07 |
| hold at FF | 0 | +8.3 ps flat (tile +5.3, top +10.9) | check-flat-timing; nlc_tile-07 |
| `rf_read` group at SS with OCV | closes | +296.1 ps | check-clock-tree |
| clock insertion delay | 595 ps | 414 ps (core_clk), 385 ps (reg_clk), flat | check-clock-tree |
| clock skew | 100 ps | 38.8 ps (core_clk), 2.7 ps (reg_clk), flat | check-clock-tree |
| SLVT share | 32% | tile 7.0%, top 2.4% | check-slvt |
| tile utilization | 58% | 54.7% of the routed core | check-utilization; nlc_tile-07 |
| channels between tiles | 12 um | 11.88 um center, 10.37 um in the rows | check-channels |
| static IR drop | tile 0.4%, top 1.6%, sum 2% | tile 0.10%, top 1.59%, sum 1.68% | nlc_tile-07; lancers_nlc-08; check-ir-sum |
| idle power (bypass, no valid input) | 15% of full load | bypass 5.1%, no valid input 8.5% (TT) | check-idle-power |
| scan chains | every chain shifts | 20 chains at the top, 2 per tile | check-scan-shift |
| control outputs after reset | never unknown | none unknown in 256 cycles, RTL and netlists | check-four-state |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26/30 and 14/20 | tile 29/30 and 17/20, top 29/30 and 19/20 | sign-off mutants |

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate. No item is open, so
there is no `signoff/pending`. The requirements name a 24-entry
register file; the design has 17 entries, which the review table records as
deviation D1.

## Running

The test command, which CI runs, is `make ci`. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the sign-off command `signoff`, which
is a tool the project needs and does not contain. Open tools used beside
them: Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | model self-checks, vectors against a fresh generation, the testbench, the sign-off function checks with mutants at both levels, the tile's flow through placement with equivalence, the early sign-off at both levels and the floorplan check |
| `make bench` | the twelve testbench runs on the RTL (`TEST=NAME` for one) |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make place-tile place-top` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from the sources to GDS, the sign-off of the tile and then the top, and the own checks |
| `make views` (or `make`) | the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels |
| `make checks`, `make checks-bad` | the own checks on the signed-off layouts, and each on its bad input |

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
