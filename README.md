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

Release 2.3 is release 2.2 on a smaller outline, with the flow's timing after
routing brought to sign-off's parasitics and the top's input registers on a
clock branch at the mean arrival: the same function, port and register
cycles, the 888 ps grade (`reg_clk` 1,776 ps), names and locked testbenches.
`ID` stays 0x4E4C4302. The tile is 48.384 x 82.080 um on a 1.08 um core and
the top 300.672 x 200.880 um (runs outline-01 and outline-02). The repair
after routing ends on an open extractor's SPEF made by sign-off's rules,
since the router's own extraction read the bank inputs up to 9.3 ps better
for hold than sign-off, and the top's hold margin after routing is 1 ps (run
agreement-01). The feeder's input registers hang on a branch of their own
within 5 ps of the mean at FF and SS, and the repairs hold the ports against
the register that sign-off takes at FF (run branch-01). The specification
describes each change, and [tools/README.rst](tools/README.rst) which tool
runs each step.

**Release 2.3 is signed off.** From a clean checkout of commit f86a6c5 with
an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at
both levels with every own check passing (run release-13, 30 minutes), and
`make signoff SIGNOFF_FLAGS=--release` on the same build at commit b27cf71,
which records the figures, rebuilt no stage and passed with the release bars at both levels (SIGNOFF PASS, tile 29 checks, top 31). The release record is
[runs/release-2.3.rst](runs/release-2.3.rst); runs/ has the table of runs
and a record of each run that decided something. Release 2.2 stays
buildable from its commit dfbb312.

The tile is judged by its own testbench (`tests/nlc_tile_tb.sv`); the top's
locked testbench still runs through tile 0 as the configuration
`nlc_tile-in-top`, whose control mutants stay open (12 of 20, pending).

| target of release 2.3 | limit | 2.3 measured (release-13) | met | 2.2 (release-12) |
|---|---|---|---|---|
| sign-off, tile and top | SIGNOFF PASS | PASS, 28 and 30 checks in the record run; PASS, 29 and 31 with the release bars | yes | PASS |
| top die area | at most 62,598 um2 | 60,399 um2 (300.672 x 200.880 um) | yes | 65,893 um2 |
| tile utilization | 57.00 to 59.00% of a core set by pins and rails | 58.00% on the 1.08 um core | yes | 57.9% on 1.35 um |
| flow against sign-off, clock nets | each net of 5 fF or more in sign-off's SPEF within 15%, total within 5% | 0.0% on every net and in total, both levels (52 and 57 nets) | yes | up to +34%, total +3.8% (top) |
| flow against sign-off, endpoints | worst 50 each way within 2 ps (hold, FF) and 5 ps (setup, SS) | hold of sign-off's 50 worst within 0.8 ps, but single ends miss on the flow's pessimistic side: top bank 1 `addr_in[5]` hold 3.4 ps, three register ends' hold 9.6 ps, setup up to 11.6 ps; tile setup 7.2 ps (router's timer on complex-cell arcs) | no, pending | bank inputs 4.9 to 9.3 ps optimistic |
| top's hold margin after routing | from the measured error, at most 3 ps with the derate matched | 1 ps (timer within 0.2 ps on sign-off's SPEF, derates matched) | yes | 8 ps |
| top port-class hold buffers | at most 159 | 183 | no, pending | 283 |
| hold buffers in the block (8 x tile + top) | at most 268 | 364 (8 x 10 + 284) | no, pending | 392 |
| flat setup at SS and hold at FF, every mode | at least 0 | +20.1 and +2.7 ps (top alone +27.9 and +2.8, tile +20.1 and +2.7) | yes | +18.1, +1.5 ps |
| power at TT, workload | at most 2.2's plus 1% | tile 4.978 mW (+0.33%), top 62.021 mW (+0.09%) | yes | 4.961, 61.966 mW |

| bar kept from release 2.2 | limit | 2.3 measured (release-13) | 2.2 |
|---|---|---|---|
| top global-route overflow | at most 26 edges, no marker after detailed routing | 1 edge, no marker | 0 edges |
| tile hold buffers | at most 139 | 10 (4 scan, 6 port) | 8 |
| memory-class hold buffers, top | at most 15 | 1 | 0 |
| SLVT share | tile at most 12.8%, top at most 2.0% | tile 3.5%, top 0.1% | 5.0%, 0.3% |
| standard-cell area, 8 x tile + top | within 1% of 18,342.2 um2 | 18,386.5 um2 (8 x 2,121.2 + 1,416.9), +0.24% | 18,342.2 um2 |
| clock insertion delay, flat | 595 ps | 425.6 ps (core_clk), 436.1 ps (reg_clk) | 436.7, 412.1 ps |
| clock skew, flat | 100 ps | 42.0 ps (core_clk), 7.4 ps (reg_clk) | 59.3, 11.8 ps |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.09%, top 1.19% (VSS at the delay line) | 0.10%, 1.16% |
| idle power (bypass, no valid input) | 15% of full load, TT and SS | TT 5.5% and 8.9%, SS 7.2% and 10.4% | TT 5.6/8.9%, SS 7.6/10.6% |
| tile power, own bench against tile 0 in the top's bench | within 1% | 4.9777 and 4.9782 mW (-0.01%) | -0.01% |
| latency, throughput | 28 cycles, 2 symbols per cycle | 28 in every run, 2,000 per 1,000 cycles, RTL and final netlist | the same |
| coverage | 90% lines and branches, no lower | 100% and 100% at both levels, each with its own bench | 100%, both levels |
| mutants | 26/30 and 14/20, no lower | tile 30/30 and 20/20 with its own bench (28/30 and 12/20 with the top's bench); top 29/30 and 20/20 (survivor 18) | tile 30/30 and 20/20 (own bench); top 29/30 and 20/20 |

Every figure is from run release-13 (record part, commit f86a6c5) unless
noted; the agreement rows are from `make signoff-agreement` on that build.
Figures that got worse, with their causes: the tile's hold buffers rose from
8 to 10 (6 on ports of the new outline); the memory class from 0 to 1; the
top's total rose in the rest class to 87, on the delay line's first stage
into its second, which the tree builder put 11 ps apart on the new outline
(run branch-01); the top's wire is 239,678 um against 246,606 um, and the
tile's cell area grew 6 um2 (0.3%) with the new aspect. The power rose by
0.33% in the tile and 0.09% at the top, within the 1% allowed.

`signoff/pending` lists what is open: the port class (183 against 159) and
the block's hold buffers (364 against 268), each after three levers, the
endpoint rows of the agreement check, and the tile's control mutants through
the top's bench alone (12 of 20), which its own bench judges (20 of 20).
The agreement check (`make signoff-agreement`) is not among `make checks`
because of those rows; its bad inputs are (`make checks-bad`). Every figure
that depends on the SRAM macros rests on their typical-only Liberty, derated
by 10%, and is an estimate; memory power is the Liberty's fixed figures and
an allowance per macro. Known weaknesses kept from release 2.2: the top's
survivor 18, a constant of the activated rounding that no product reaches;
release 2.1's survivor 111, not in this draw; the tile bench's survivor at
seed 3 (verification); glitch power is not checked. The requirements name a
24-entry register file; the design has 17 entries, which the review table
records as deviation D1.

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
| `make signoff-agreement` | the flow's extraction and timing of each routed level against sign-off's: clock nets of 5 fF or more and the worst 50 endpoints each way by class (`make signoff-agreement-bad` for its bad inputs) |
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
