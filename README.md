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

Release 2.4 is release 2.3 with the register port repaired at its resets.
At a register reset AWREADY, WREADY, BVALID, ARREADY and RVALID now fall at
the first edge that samples `reg_rst_n` low, so no response of an abandoned
transaction is left in the cycle after a one-cycle reset. A write takes
effect only at a handshake edge with AWVALID and WVALID high that does not
sample `reg_rst_n` low, and the hold of `WDATA3`, `PWL`, `CAP_CTRL` and
`CAP_INDEX` includes a `core_rst_n` presented low in the judging cycle. The
interface states the new cycles (sections *Reset behaviour*, *AXI4-Lite
behaviour* and *Meeting requests*). The function otherwise, the grade
(888 ps, `reg_clk` 1,776 ps), the names, the tile and its layout, the
outline and `ID` (0x4E4C4302) are those of release 2.3. The top was laid out
again from synthesis, and the input registers' clock branch was mended for
the new tree (run reset-01). The specification describes each change, and
[tools/README.rst](tools/README.rst) which tool runs each step.

**Release 2.4 is signed off.** From a clean checkout of commit 56017e9 with
an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at
both levels with every own check passing (run release-14, 37 minutes).
`make signoff SIGNOFF_FLAGS=--release` on the same build at commit e47bfd8,
which records the figures, rebuilt no stage and passed with the release
bars at both levels (SIGNOFF PASS, tile 29 checks, top 31; 37 minutes). The
release record is
[runs/release-2.4.rst](runs/release-2.4.rst); runs/ has the table of runs
and a record of each run that decided something. Release 2.3 stays
buildable from its commit f86a6c5.

The top's testbench (`tb/nlc_tb.sv`) and its vectors changed in this
release where the behaviour did: the `reg_reset` and `core_reset` runs
gained the cases of a reset meeting the register port, each of which fails
on the RTL of release 2.3, and three faults planted in the port are fault
entries of the top's sign-off (verification, section *Register port at
resets*). The tile is judged by its own testbench (`tests/nlc_tile_tb.sv`);
the top's testbench still runs through tile 0 as the configuration
`nlc_tile-in-top`, whose control mutants stay open (12 of 20, pending).

| target of release 2.4 | limit | 2.4 measured (release-14) | met |
|---|---|---|---|
| sign-off, tile and top | SIGNOFF PASS | PASS, 28 and 30 checks in the record run; PASS, 29 and 31 with the release bars | yes |
| register reset at the port | READY and VALID low from cycle a+1 to b+2, no write at an edge that samples `reg_rst_n` low or without AWVALID and WVALID | `reg_reset` passes on the RTL and the final netlists; it fails on the RTL of release 2.3 (run reset-01) | yes |
| core reset at the port | the four core-domain writes held when `core_rst_n` is low in the judging cycle, then taken | `core_reset` passes on the RTL and the final netlists; it fails on the RTL of release 2.3 | yes |
| planted faults of the port | each fails a bench run | 3 of 3 (sign-off `faults`, 18 of 18 in all) | yes |
| vectors | changed only where the behaviour changed | `reg_reset`: 3 operations cut off in cycle a+1 now presented a cycle earlier, cases added; `core_reset`: cases added; ten runs unchanged | yes |

| bar kept from release 2.3 | limit | 2.4 measured (release-14) | 2.3 (release-13) |
|---|---|---|---|
| top die area, tile utilization | at most 62,598 um2; 57.00 to 59.00% | 60,399 um2; 58.00% | the same |
| top global-route overflow | at most 26 edges, no marker after detailed routing | 0 edges, no marker | 1 edge |
| flat setup at SS and hold at FF, every mode | at least 0 | +20.1 and +1.1 ps (top alone +22.2 and +1.1) | +20.1, +2.7 ps |
| top's hold margin after routing | at most 3 ps | 1.1 ps in the flow's last round and in sign-off (1.11 and 1.12 ps) | 1 ps |
| tile hold buffers | at most 139 | 10 (4 scan, 6 port) | 10 |
| memory-class hold buffers, top | at most 15 | 13 | 1 |
| top port-class hold buffers | at most 159 | 215 (pending) | 183 |
| hold buffers in the block (8 x tile + top) | at most 268 | 329 (8 x 10 + 249, pending) | 364 |
| SLVT share | tile at most 12.8%, top at most 2.0% | tile 3.5%, top 0.1% | the same |
| standard-cell area, 8 x tile + top | within 1% of 18,342.2 um2 | 18,386.3 um2 (8 x 2,121.19 + 1,416.8), +0.24% | 18,386.5 um2 |
| clock insertion delay, flat | 595 ps | 448.6 ps (core_clk), 423.4 ps (reg_clk) | 425.6, 436.1 ps |
| clock skew, flat | 100 ps | 68.1 ps (core_clk), 4.8 ps (reg_clk) | 42.0, 7.4 ps |
| static IR drop | tile 0.3%, top 1.7%, sum 2% | tile 0.09%, top 1.19%, sum 1.28% | the same |
| idle power (bypass, no valid input) | 15% of full load, TT and SS | TT 5.5% and 8.9%, SS 7.2% and 10.4% | the same |
| power at TT, workload | at most 2.2's plus 1% | tile 4.978 mW, top 62.007 mW | 4.978, 62.021 mW |
| tile power, own bench against tile 0 in the top's bench | within 1% | 4.9777 and 4.9782 mW (-0.01%) | the same |
| latency, throughput | 28 cycles, 2 symbols per cycle | 28 in every run, 2,000 per 1,000 cycles, RTL and final netlist | the same |
| coverage | 90% lines and branches, no lower | 100% and 100% at both levels, each with its own bench | the same |
| mutants | 26/30 and 14/20, no lower | tile 30/30 and 20/20 with its own bench (28/30 and 12/20 with the top's bench); top 29/30 and 20/20 (survivor 18) | the same |
| flow against sign-off, clock nets | each net of 5 fF or more in sign-off's SPEF within 15%, total within 5% | 0.0% on every net and in total, both levels (52 and 66 nets) | 0.0%, both levels |
| flow against sign-off, endpoints | worst 50 each way within 2 ps (hold, FF) and 5 ps (setup, SS) | pending: hold of sign-off's 50 worst within 0.7 ps at every class, but single ends miss on the flow's pessimistic side: top `u_regs.word_0[15]` hold 9.7 ps, bank 0 `addr_in[5]` setup 8.8 ps, `u_collector.out_data[24]` setup 6.0 ps; tile setup 7.2 ps (router's timer on complex-cell arcs) | single ends, up to 11.6 ps |

Every figure is from run release-14 (record part, commit 56017e9) unless
noted; the agreement rows are from `make signoff-agreement` on that build
after the release part. Figures that got worse, with their causes (run reset-01): the top's
port class rose from 183 to 215, 35 of them on `in_data` into the feeder's
input registers (9 in release 2.3), whose clock branch now ends 4.0 ps
before the mean at FF but spreads from 10.0 ps before to 5.2 ps after it;
the memory class rose from 1 to 13 on the capture buffer, whose gate stopped
one buffer up at 2.2 ps of hold on the placement estimate; the flat skew of
`core_clk` rose from 42.0 to 68.1 ps and its insertion delay from 425.6 to
448.6 ps, because the new tree hangs the delay line's first stage
(`u_feeder.delay1_data`, `u_delay.write_data`) about 39 ps after the mean at
SS; the flat hold at FF fell from +2.7 to +1.1 ps and the top's wire grew
0.7%. The block's hold buffers fell from 364 to 329, since the rest class
fell from 87 to 3.

`signoff/pending` lists what is open: the port class (215 against 159) and
the block's hold buffers (329 against 268), the endpoint rows of the
agreement check, and the tile's control mutants through the top's bench
alone (12 of 20), which its own bench judges (20 of 20). The agreement check
(`make signoff-agreement`) is not among `make checks` because of those rows;
its bad inputs are (`make checks-bad`). Every figure that depends on the
SRAM macros rests on their typical-only Liberty, derated by 10%, and is an
estimate; memory power is the Liberty's fixed figures and an allowance per
macro. Known weaknesses kept: the top's survivor 18, a constant of the
activated rounding that no product reaches; release 2.1's survivor 111, not
in this draw; the tile bench's survivor at seed 3 (verification); glitch
power is not checked; the tile's generator, held with the tile's
testbench, gives other vectors under Python 3.12 and later (verification),
so `make check-tile-cases` needs a `python3` before 3.12. The requirements name a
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
| `make eco-sources eco-synth eco-map eco-top` | the steps of a change in metal alone on a frozen release, with `ECO_PATCH` and `FROZEN_RELEASE` (integration notes); outside `make ci` and `make signoff`. They run at commit 87fdd4b on release 2.0's layout; release 1.3's change in metal (`eco/capture_train.patch` on release 1.2) runs at commit 5a47fe3. Release 2.4 is a new layout run and needs none of them |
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
