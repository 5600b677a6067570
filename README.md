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

Release 2.2 is release 2.1 with the top's channel congestion and the tile's
input hold fixed at their causes: the same function, port and register
cycles, the 888 ps grade (`reg_clk` 1,776 ps), outlines, names and locked
testbenches. `ID` stays 0x4E4C4302. The AXI read decode and the capture
word index are now registered at the edge that raises ARREADY, and the
capture word is selected beside the staging registers (run overflow-02). The
tile's hold budget is what its input registers need, 40 ps, so it pads none
of its inputs (run hold-02). Each memory gate moves up the clock tree until
every input of its macro meets hold, the repair after the tree pads only the
ends that miss, and `reg_clk` never ends before `core_clk` (run hold-03).
After routing, SLVT cells with 20 ps of setup slack to spare become LVT at
both levels (run slvt-01). The specification and the interface describe
each change.

**Release 2.2 is signed off.** From a clean checkout of commit 7b324be with
an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at
both levels with every own check passing (run release-12), and `make
signoff SIGNOFF_FLAGS=--release` on the same build at commit dfbb312,
which records the figures, rebuilt no stage and passed with the release bars
at both levels (SIGNOFF PASS, tile 29 checks, top 31). The release record is [runs/release-2.2.rst](runs/release-2.2.rst); runs/ has the
table of runs and a record of each run that decided something.

The tile is judged by its own testbench (`tests/nlc_tile_tb.sv`), written
from the interface's tile timing apart from the RTL, as in release 2.1; the
top's locked testbench still runs through tile 0 as the configuration
`nlc_tile-in-top`, whose control mutants stay open (12 of 20, pending).

| target | limit | 2.2 measured (release-12) | 2.1 (release-11) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks in the record run; PASS, 29 with the release bars | PASS, 29 with the release bars |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks in the record run; PASS, 31 with the release bars | PASS, 31 with the release bars |
| top global-route overflow | at most 26 edges, no marker after detailed routing | 0 edges, no marker | 246 edges, no marker |
| tile hold buffers | at most 139 | 8, all on scan paths | 222 (215 on inputs) |
| hold buffers in the block (8 x tile + top) | at most 1,664 | 392 (8 x 8 + 328) | 2,081 |
| memory-class hold buffers, top | at most 15 | 0 | 15 |
| SLVT share | tile at most 12.8%, top at most 2.0% | tile 5.0%, top 0.3% | 17.7%, 2.0% |
| setup at SS, 5% OCV, flat, every mode | at least 0 at 888 ps | +18.1 ps (tile +23.1, top alone +18.0) | +35.1 ps |
| hold at FF, flat, every mode | at least 0 | +1.5 ps (tile +4.5, top alone +1.5) | +5.1 ps |
| power at TT, workload, sign-off | under 2.1's; tile 5.52 mW, top with tiles 71.0 mW | tile 4.961 mW (-3.7%), top 61.966 mW (-2.9%) | 5.149 and 63.830 mW |
| standard-cell area, 8 x tile + top | under 2.1's | 18,342.2 um2 (8 x 2,115.2 + 1,420.8) | 18,554.1 um2 |
| tile power, own bench against tile 0 in the top's bench | within 1% | 4.9614 and 4.9619 mW (-0.01%) | -0.01% |
| idle power (bypass, no valid input) | 15% of full load, TT and SS | TT 5.6% and 8.9%, SS 7.6% and 10.6% | TT 5.7% and 9.0%, SS 8.7% and 11.7% |
| clock insertion delay, flat | 595 ps | 436.7 ps (core_clk), 412.1 ps (reg_clk) | 439.8, 415.5 ps |
| clock skew, flat | 100 ps | 59.3 ps (core_clk), 11.8 ps (reg_clk) | 43.4, 11.7 ps |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.10%, top 1.16% | 0.09%, 1.17% |
| memories' clock against their earliest direct driver, FF | no later | 10.0 to 30.5 ps ahead (20.3 to 41.5 ps against the mean) | 18.8 to 36.6 ps ahead of the mean |
| tile utilization, outlines | 58% within a point, 2.1's | 57.9%; the same die, core 1.35 um from its edges | 57.5% |
| latency, throughput | 28 cycles, 2 symbols per cycle | 28 in every run, 2,000 per 1,000 cycles, RTL and final netlist; the tile 250 corrections per 1,000 cycles | the same |
| coverage | 90% lines and branches, no lower | 100% and 100% at both levels, each with its own bench | the same |
| mutants | 26/30 and 14/20, no lower | tile 30/30 and 20/20 with its own bench (28/30 and 12/20 with the top's bench); top 29/30 and 20/20 | tile 30/30 and 20/20; top 29/30 and 19/20 |

Every figure is from run release-12 (record part, commit 7b324be) unless
noted. Figures that got worse, with their causes: flat setup fell from
+35.1 to +18.1 ps (the top alone from +41.4 to +18.0 ps) because the
threshold recovery swaps SLVT cells to LVT wherever 20 ps of setup slack
stays in the flow (run slvt-01); flat hold fell from +5.1 to +1.5 ps, at
a bank input that the bank words reach from `reg_clk`, where the flow's extraction reads
hold up to 6.8 ps better than sign-off and the repair after routing keeps
8 ps (run hold-03); the top's port-class hold buffers rose from 159 to 283,
on `in_data` to `u_feeder.pair_data`, whose registers hang on a deep branch
of the top's tree (run hold-03); and the skew of `core_clk` rose from 43.4 to
59.3 ps with the top's new placement. The memory-class and crossing-class
hold buffers fell (0 and 27 against 15 and 86), and with the port class the
top's total rose from 305 to 328.

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. `signoff/pending` keeps one row:
through the top's bench alone the tile catches 12 of its 20 control mutants,
which its own bench judges (20 of 20). The top's control mutants are 20 of
20 in this draw, which changed with the read path's RTL. Its one survivor
is 18, a constant of the activated rounding that no product reaches, as in
release 2.1. Release 2.1's survivor 111, a tile shift load that the locked
top bench never reaches, is not in this draw, and it stays a known weakness
beside the tile bench's survivor at seed 3 (verification).
The requirements name a 24-entry register file; the design has 17 entries,
which the review table records as deviation D1. Release 2.1 stays buildable
from its commit e80d775.

## Running

The test command, which CI runs, is `make ci`. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the sign-off command `signoff`, which
is a tool the project needs and does not contain. Open tools used beside
them: Verilator, OpenROAD and Python 3.

| command | what it does |
|---|---|
| `make ci` | model self-checks, vectors against a fresh generation, the testbench, the sign-off function checks with mutants at both levels, the tile's flow to its views with equivalence at placement, the top's flow through placement, the early sign-off at both levels, the floorplan checks of both levels, `make bench-bad`, `make bench-gates-bad`, `make bench-tile-bad` and `make check-tile-workload-bad` |
| `make bench` | the twelve testbench runs on the RTL (`TEST=NAME` for one) |
| `make bench-bad` | the bench on the design behind a wrapper that breaks one AXI output or reset at a time; each must fail |
| `make bench-tile` | the tile's own testbench, its twelve runs on the RTL (`TILE_TEST=NAME` for one) |
| `make check-tile-cases`, `make tile-workload` | the tile's vectors against a fresh generation from the tile model, and the tile's workload stream recorded again from the top's workload run |
| `make bench-tile-bad`, `make bench-gates-bad` | the tile's testbench on four planted faults and a flipped expected bit, and the memory gate checks on a bank clock opened late; each must fail |
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make place-tile place-top` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from the sources to GDS, the sign-off of the tile, its function and power checks through the top's bench (`nlc_tile-in-top`) and then the top, the own checks with their bad inputs, and the hand-off views (`SIGNOFF_FLAGS=--record` to record the figures, then `SIGNOFF_FLAGS=--release` for a release run) |
| `make power-breakdown`, `make power-tiles-flat`, `make macro-clocks` | power of each signed-off level by kind and by unit, each tile's flat power, and the memories' clock against their drivers |
| `make timing-classes` | setup at SS and hold at FF flat over both signed-off levels by class of path, and the arrivals at the tile pins that set the tile's port budgets |
| `make eco-sources eco-synth eco-map eco-top` | the steps of a change in metal alone on a frozen release, with `ECO_PATCH` and `FROZEN_RELEASE` (integration notes) |
| `make views` (or `make`) | the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels |
| `make checks`, `make checks-bad` | the own checks on the signed-off layouts, and each on its bad input |
| `make hold-classes` | the hold buffers of each signed-off level by the class of path that asked for them (part of `make checks`) |
| `make check-power-agreement` | the tile's power on its own bench against tile 0's through the top's bench, within 1% (part of `make checks`) |
| `make scan-links`, `make channel-census` | the top's scan links with their shift-class hold buffers, and the nets that cross the center channel at global route by kind |
| `make estimate-gap-tile estimate-gap-top` | hold slack at FF of each routed level on the flow's placement estimate against extraction, from which the hold margins are set |

Results and build folders go to `build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top, wrappers, memory models in `rtl/models/` |
| `tb/` | the top's self-checking testbench |
| `model/` | the bit-exact reference model and the tile model |
| `tests/` | the tile's testbench and the recording of its workload stream; in `tests/cases/` the vectors made by `tests/cases/generate.py` and `tests/cases/tile/generate.py`, and other test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and checks of the layout |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits, and the figures recorded by the last whole runs in `runs/signoff.csv` |
| `checks/` | the project's own checks for the targets the sign-off command does not measure |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, verification and integration notes |
