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

Release 1.0. Both levels are synthesized at full size, laid out to GDS on
the designed floorplan, and signed off in full by one `make signoff` on a
clean checkout of commit f27d2ec with an empty `build/` (run release-02,
76.6 minutes of wall time, `SIGNOFF_FLAGS=--record`), which also ran every
own check and built the hand-off views. The release bars were then applied
at both levels against the recorded figures (run release-03). The tile is
53.568 x 77.760 um (4,165 um2) at 58.1% utilization and the top 321.408 x
213.840 um (68,730 um2, 3:2). The release record is
[runs/release-1.0.rst](runs/release-1.0.rst); runs/ has the table of runs
and a record of each run that decided something.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 27 checks; 28 with the release bars | release-02, release-03 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks; 30 with the release bars | release-02, release-03 |
| die area | tile 4,166 um2, top 68,900 um2 | 4,165.4 and 68,729.9 um2 | release-02 |
| throughput | 2 symbols per cycle | 2,000 per 1,000 cycles, RTL and final netlist | release-02 (bench, check-bench-figures) |
| latency, both modes | 36 cycles, no spread | 28 in every run, RTL and final netlist | release-02 (bench, check-bench-figures) |
| setup at SS, 5% OCV | 941 ps | +13.6 ps flat over both levels (tile +34.1, top +14.6) | release-02 (check-flat-timing, sign-off) |
| hold at FF | 0 | +8.7 ps flat (tile +8.7, top +12.0) | release-02 (check-flat-timing, sign-off) |
| `rf_read` group at SS with OCV | closes | +237.6 ps | release-02 (check-clock-tree) |
| clock insertion delay | 595 ps | 420.5 ps (core_clk), 371.7 ps (reg_clk), flat at SS | release-02 (check-clock-tree) |
| clock skew | 100 ps | 43.3 ps (core_clk), 4.4 ps (reg_clk), flat | release-02 (check-clock-tree) |
| SLVT share | 32% | tile 7.4%, top 1.0% | release-02 (check-slvt) |
| tile utilization | 58% | 58.1% of the routed core | release-02 (check-utilization) |
| channels between tiles | 12 um | 11.88 um center, 10.37 um in the rows | release-02 (check-channels) |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.09%, top 1.58%, sum 1.67% | release-02 (sign-off ir, check-ir-sum) |
| idle power (bypass, no valid input) | 15% of full load | TT: bypass 5.0%, no valid input 8.5%; SS: 6.6% and 10.0% | release-02 (check-idle-power) |
| scan chains | every chain shifts | 20 chains at the top, 2 per tile | release-02 (check-scan-shift) |
| control outputs after reset | never unknown | none unknown in 256 cycles, RTL and netlists | release-02 (check-four-state) |
| AXI READY and VALID cycles, access during reset | as the interface document | every cycle as the model gives, in all 12 runs, RTL and final netlist | release-02 (bench, check-bench-netlist) |
| coverage | 90% lines and branches | 100% and 100% at both levels | release-02 (sign-off coverage) |
| mutants | 26/30 and 14/20 | tile 29/30 and 17/20, top 29/30 and 19/20 | release-02 (sign-off mutants) |

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. No item is open, so there is no
`signoff/pending`. The requirements name a 24-entry register file; the
design has 17 entries, which the review table records as deviation D1. The bench checks the response to
a `PWL` or `CAP_INDEX` write only against a bound of 8 `reg_clk` cycles, since
the interface leaves its cycle open (doc/verification.rst lists it).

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
