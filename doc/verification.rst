Verification
============

The block is verified against a bit-exact reference model written from the
specification. The model (``model/nlc_model.py``) computes the network for
every symbol and simulates the ports cycle by cycle, including the resets,
the switch decisions, the hold-offs, capture and the AXI slave. The
generator ``tests/cases/generate.py`` builds twelve scenarios, runs the model
and writes their stimulus and expected outputs into ``tests/cases``. The
testbench ``tb/nlc_tb.sv``, written from the specification apart from the
RTL, replays them against ``lancers_nlc`` and compares every output bit in
every cycle, every AXI response, and the ``reg_clk`` cycle of every AXI READY
and VALID. It also checks the resets from the stimulus alone: no output
while a core reset flushes the pipeline, the pair of cycle b+3 taken after
it, and no READY or VALID while the register domain is in reset.

Runs
----

Each run and the review findings it covers are listed in
``tests/cases/README.rst`` and in the review table. All twelve runs take
about 3 s together in Verilator. Every run that passes samples gives a
latency of 28 cycles, and the workload run gives 2,000 symbols per 1,000
cycles.

The capture on a training pair, added in release 1.3 as a patch to a copy
of the sources and folded into them in release 2.0, is tested by a second
part of the ``axi`` run (cycles 2,500 to 7,400): a start on a training pair with the
flag on the first sample only and on the second only, flagged pairs before
the window and flagged invalid pairs passed over, ``CAP_INDEX`` while the
capture waits, a plain start and a start on a training pair while a capture
waits and while one runs, no training pair for about 700 valid pairs, bypass
toggled while waiting, a core reset and a register reset while waiting, and
entry 0 staged and read back for every capture. The run count stays at
twelve, the most that sign-off takes. Ten faults planted in the capture
logic (``tests/cases/faults``) each fail the ``axi`` run, and the top's
sign-off configuration runs them. The testbench is that of release 1.3,
unchanged in release 2.0.

The tile is tested where it stands: its sign-off configuration names the
same bench with the instance ``dut.u_tile_0``, and all eight copies are
exercised.

Coverage and mutants
--------------------

================================  ==============  ==============
figure (sign-off function runs)   nlc_tile        lancers_nlc
================================  ==============  ==============
line coverage                     100%            100%
branch coverage                   100%            100%
mutants caught, all (bar 26/30)   29/30           29/30
mutants caught, control (14/20)   17/20           19/20
================================  ==============  ==============

Every survivor of the first two draws was given a test where an input can
show it. The ones that remain change nothing that any input to the top can
show, for these reasons:

* Tile 9, 95 and 103, top 97: the load enables of the activation's lookup
  and product registers stuck at 1, or the hold path of the slope register
  inverted. These registers are read only on the tile clock edge after
  their load, and the stage before them loads the same value in both
  designs. A difference needs a slot jump, which happens only on the fourth
  edge after a stopped tile clock restarts, and a group whose activation
  meets it has no valid live pair, so its corrections never reach
  ``out_data``.
* Tile 97: the write enable of shadow entry 7 inverted. Address and data of
  the PWL bus change only at a PWL write, so the mutant writes entry 7 with
  the data of its own last write within three tile clock edges, long before
  any switch can copy the table.
* Top 18: a constant of the activated rounding changed from 25 to 29. It
  matters only for an activation shift of 26 and a product of exactly
  -2^24, and the product of a 6-bit value and a 20-bit gain never reaches
  it.

Own checks
----------

The sign-off command covers the bench on RTL and netlists, coverage,
mutants and equivalence. The project's own scripts in ``checks/`` cover a
scan shift through every chain, a four-state run in which no control output
is unknown after reset, and the targets in the README that the command does
not measure. Each is seen to fail on a bad input kept in ``tests/cases``
(``make checks-bad``). The bench's AXI cycle and reset checks are seen to
fail on the real design behind a wrapper that breaks one output or reset
at a time (``make bench-bad``).

Known weaknesses
----------------

* The register-file assertions (ring reads within the last five pairs
  written, hidden entry read in the cycle after its write) stand in
  ``tb/nlc_rf_checks.sv`` and are bound into every ``nlc_rf`` by ``make
  bench`` only. In the RTL they fired before the first reset when sign-off
  simulated netlists from a random start (the top's netlist carries the
  tiles as RTL), so they are not part of the design's files.
* The bench does not compare ``scan_out``, which the RTL ties to 0 while a
  netlist carries the chains on it; the scan shift check covers the chains.
* The response to a ``PWL`` or ``CAP_INDEX`` write is checked against a
  bound, because the interface leaves its exact cycle open. The model and
  the testbench hold ``CAP_INDEX`` to the 4 cycles of the interface, which
  fails the fault ``late_staging`` (a response in the fifth cycle) in
  ``make bench-bad``, and ``PWL`` to 8.
