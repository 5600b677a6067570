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

Release 2.1 is release 2.0 with less power: the same function, every port
and register cycle, the 888 ps grade (`reg_clk` 1,776 ps), the outlines,
names and testbench. `ID` stays 0x4E4C4302. Each memory now takes its clock
through a gate of its own that runs only while the memory is to be accessed,
and in the tile the ring entries and the stages loaded once in four cycles
run on gated clocks instead of holding behind multiplexers (specification,
sections *Memory clock gates* and *Register clock gates in the tile*). Each
memory gate is moved up the clock tree until its memory is clocked ahead of
the registers that drive it. The levers were chosen from a breakdown of
release 2.0's power by kind and by unit (run power-01).

**Release 2.1 is signed off.** From a clean checkout of commit 35e280b with
an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at
both levels with both power goals met (run release-11), and `make signoff
SIGNOFF_FLAGS=--release` on the same build at commit e80d775, which records
the figures, then passed with the release bars at both levels (SIGNOFF
PASS, tile 29 checks, top 31).

The judge of the tile's mutants changed in this release. Up to run
release-09 the tile's release bars were judged where it stands, through the
top's locked testbench, which catches 12 of the tile's 20 control mutants against
a bar of 14: the reset terms of four ring gates and a phase gate, whose
registers the top writes again before it reads them, the tile's
`cor_valid`, which the top never reads, and a PWL entry loaded while idle
change no output of the top. The tile now has a testbench of its own
(`tests/nlc_tile_tb.sv`), written from the interface's tile timing apart
from the RTL and compared with a tile model in every cycle, and that bench
is the tile's sign-off bench. For the same draw it catches 30 of 30 and 20
of 20, against 28 of 30 and 12 of 20 for the top's bench, which still runs
in `make signoff` as the configuration `nlc_tile-in-top`. Its workload run
replays what the top gives tile 0, so the tile's power (5.149 mW) agrees
with tile 0's in the top's run (5.150 mW). The top's testbench is unchanged
from the lock.

Since run release-09 the top's scan chains also take their clock leaves by
clock gain, which cut the shift-path hold buffers from 47 to 18 (run
hold-01). Three of the release's other targets are missed and stand in `signoff/pending` with
their figures. The release record is
[runs/release-2.1.rst](runs/release-2.1.rst); runs/ has the table of runs
and a record of each run that decided something.

| target | limit | 2.1 measured (release-11) | 2.0 (release-08) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 29 checks with the release bars (28 in the record run) | PASS, 28 with the release bars |
| sign-off, top | SIGNOFF PASS | PASS, 31 checks with the release bars (30 in the record run) | PASS, 31 with the release bars |
| power at TT, workload, sign-off | tile 5.52 mW, top with tiles 71.0 mW | tile 5.149 mW (-14.2%), top 63.830 mW (-19.1%) | 6.004 and 78.899 mW |
| tile power, own bench against tile 0 in the top's bench | within 1% | 5.149 and 5.150 mW (-0.01%) | .. |
| memories' Liberty power, bypass and no valid input | 7.0 mW | 6.241 and 0.950 mW | 15.691 and 15.675 mW |
| idle power (bypass, no valid input) | 15% of full load, TT and SS | TT 5.7% and 9.0%, SS 8.7% and 11.7% | TT 5.0% and 8.8%, SS 7.3% and 11.0% |
| setup at SS, 5% OCV, flat, every mode | 0 at 888 ps | +35.1 ps (tile +13.4, top alone +41.4) | +34.6 ps |
| hold at FF, flat, every mode | 0 | +5.1 ps (tile +0.5, top alone +5.0) | +1.1 ps |
| hold buffers, by class | no more than 2.0's, memory class compared | tile 222 (pending); top 305: memory 15, crossing 86, port 159, rest 27, shift 18 | tile 139; top 551: memory 130, crossing 166, port 197, rest 37, shift 21 |
| memories' clock against their drivers, FF | no later | 18.8 to 36.6 ps ahead | 4.6 ps ahead to 2.5 ps after |
| SLVT share | no more than 2.0's | tile 17.7% (pending), top 2.0% | 12.8%, 9.0% |
| clock insertion delay, flat | 595 ps | 439.8 ps (core_clk), 415.5 ps (reg_clk) | 410.2, 375.2 ps |
| clock skew, flat | 100 ps | 43.4 ps (core_clk), 11.7 ps (reg_clk) | 42.2, 9.0 ps |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.09%, top 1.17%, worst rails 1.25% | 0.10%, 1.54%, worst rails 1.64% |
| tile utilization, outlines | 58% within a point, 2.0's | 57.5%; the same outlines | 58.8% |
| latency, throughput | 28 cycles, 2 symbols per cycle | 28 in every run, 2,000 per 1,000 cycles, RTL and final netlist; the tile 250 corrections per 1,000 cycles | the same |
| global route overflow, top | no worse than 26 edges | 246 edges (pending; 219 in release-09) | 26 |
| `rf_read` group at SS | closes | +188.3 ps | +216.3 ps |
| coverage | 90% lines and branches | 100% and 100% at both levels, each with its own bench | the same |
| mutants | 26/30 and 14/20, no lower | tile 30/30 and 20/20 with its own bench (28/30 and 12/20 with the top's bench, same draw); top 29/30 and 19/20 | tile 29/30 and 17/20, top 29/30 and 20/20 |
| planted faults | each caught | 15 of 15 at the top (10 capture, 5 memory gates), 3 of 3 in the tile | 10 of 10 |

Every figure that depends on the SRAM macros rests on their typical-only
Liberty, derated by 10%, and is an estimate; memory power is the Liberty's
fixed figures and an allowance per macro. The open items in
`signoff/pending` are project targets that sign-off does not judge: the
top's global route ends 246 gcell edges over the router's adjusted capacity
(219 in release-09), though detailed routing ends with no marker. Its cause
is the first level of the AXI read multiplexer, placed so that the capture
buffer's 128 staging bits run the center channel; placements that cleared
the channel reached 24 to 38 edges but cost the top up to 223 more hold
buffers and 3 to 5 points of SLVT share, so none was kept (run
overflow-01). The tile holds 222 hold buffers, 215 of them on its input
ports, and its SLVT share is 17.7%, where three tries changed neither (run
power-04). The top's control mutants are 19 of 20: survivor 111, a tile
shift load that the locked top bench never reaches, is listed in the
verification. The requirements name a 24-entry register file; the design
has 17 entries, which the review table records as deviation D1.
Release 2.0 stays buildable from its commit 87fdd4b.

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
