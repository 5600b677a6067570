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
it, and no READY or VALID from the cycle after the first edge that samples
``reg_rst_n`` low until the slave first sees a request again.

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

Register port at resets
-----------------------

Release 2.4 adds to the ``reg_reset`` and ``core_reset`` runs the cases in
which a reset meets the register port, each of which failed on the RTL of
release 2.3 (run reset-01):

* a one-cycle register reset with a B response left waiting (BREADY low)
  and one with an R response left waiting (RREADY low);
* writes whose READY cycle is the first cycle of a register reset while the
  master, now in reset, drops AWVALID and WVALID and drives the address of
  ``CAP_CTRL`` (with WDATA 1), ``SWITCH``, ``WDATA3`` or a ``PWL`` entry;
  each would show, if performed, in ``STATUS.capture_active``, in the
  outputs of the live groups or in the outputs after a later switch to the
  overwritten set or table;
* ``WDATA3``, ``PWL``, ``CAP_CTRL`` and ``CAP_INDEX`` writes judged in the
  core cycle in which ``core_rst_n`` is first low, with core resets of 1, 2
  and 3 cycles, each held off and then taken with its effect.

The master of the bench can leave a response waiting and can behave as a
master in reset, as the AXI file marks it (*Test vectors*, section *File
formats*). Three faults planted in the register port each fail one of these
runs and are fault entries of the top's sign-off: the handshake registers
cleared one edge late, a write enable on AWREADY alone, and the core hold
without ``core_rst_n``. The bench's own new checks fail on the wrappers of
``make bench-bad`` (``late_clear``, ``early_arready``, ``held_drops``).

The tile has a testbench of its own, ``tests/nlc_tile_tb.sv``, which is the
bench of its sign-off configuration from release 2.1 and the one that
judges it at a release. It was written from the interface (section *Tile
timing*), apart from the RTL. The tile model ``model/nlc_tile_model.py``
follows the tile's rules edge by edge, and its self-checks hold it to the
block model: in the top's use, tile i gives the correction of symbol 8g+i
in cycle 25 of group g. The generator ``tests/cases/tile/generate.py``
writes the expected outputs of twelve runs through the model, and the bench
compares ``cor_valid`` and ``cor_data`` with them in every cycle, bit-exact.
The workload run drives tile 0's ports, its clock pin included, with what
the top gives tile 0 in the top's workload run, recorded cycle by cycle from
a simulation of the top's RTL (``tests/tile_trace.sv``, ``make
check-tile-workload``), so that both benches give the tile the same
activity. The other eleven runs make what the top never does: a core reset
at every slot phase and of 1 to 9 cycles, resets that start or end while the
clock is stopped, the clock stopped and restarted at every slot phase, PWL
writes while idle, running and in reset, shift and table changes around
each copy edge of a switch, every segment and shift, saturation, every
``tile_id``, and irregular slot sequences. The runs and their contents are
listed in ``tests/cases/README.rst``. Four faults planted in the tile's gates
and outputs and one flipped expected bit each fail it (``make
bench-tile-bad``).

The tile is also still tested where it stands. The configuration
``nlc_tile-in-top`` names the top's bench with the instance ``dut.u_tile_0``
on the same layout, all eight copies are exercised, and ``make signoff``
runs its function and power checks into a folder of its own. Its power is
the reference for the tile's own workload run, and ``make
check-power-agreement`` fails when the two differ by more than 1%.

Clock gates
-----------

Release 2.1 gates the memories' clocks and the tile's holding registers.
Every bench run passes with the gates, and a bound check in each memory
wrapper (``rtl/checks/nlc_memory_gate_checks.sv``, bound by ``make bench``)
fails when a macro is accessed at an edge that its gate holds back; it
fires on a bank 1 clock opened a cycle late (``make bench-gates-bad``). Eight
faults planted in the gate enables fail the bench at the outputs and are
run by the sign-off configurations: bank 1 clocked on bank 0's select, bank
1's write clock only while active, the capture buffer's clock without the
staging reads or closing a cycle before its last write, the delay line's
clock closing before the last read, a ring gate a pointer late, a ring gate
without reset, and the product stage on the wrong phase. The bench runs
cover a bank switch (every run with a configuration, 45 decisions in all),
AXI bank writes into the inactive bank (``edges``, ``switch``,
``core_reset``, ``axi``), capture starts (``core_reset``, ``axi``), a capture
waiting for a training pair and ``CAP_INDEX`` staging reads (``axi``), bypass
entry and exit, core resets and register resets after power-up.

Coverage and mutants
--------------------

==================================  ==============  ==============  ==============
figure (sign-off, run release-13)   nlc_tile, own   nlc_tile,       lancers_nlc
                                    bench           top's bench
==================================  ==============  ==============  ==============
line coverage                       100%            100%            100%
branch coverage                     100%            100%            100%
mutants caught, all (bar 26/30)     30/30           28/30           29/30
mutants caught, control (14/20)     20/20           12/20           20/20
==================================  ==============  ==============  ==============

The figures are those of run release-13, from commit f86a6c5, and the two
tile columns are the same draw (default seed) on the same RTL. The RTL is
that of release 2.2, so the figures and survivors are as in run release-12;
the top's draw changed in release 2.2 with the AXI read path's RTL.
From release 2.1 the tile's own bench is the tile's sign-off bench and
judges its mutants at a release, while the configuration ``nlc_tile-in-top``
keeps the top's bench through tile 0 and records its figures beside them.
Before, the tile was judged by the top's bench alone, which at a release
caught 12 of the 20 control mutants against a bar of 14 (run release-09).
The judge changed in release 2.1. The eight control survivors of the top's
bench change no output that the top reads, so only a bench at the tile's
ports can see them. The tile's bench was written from the interface apart
from the RTL, after the interface had been given the tile's timing for
every input. The top's bench cannot see the following, which the tile's
bench catches:

* the reset terms of ring gates 1, 2, 3 and 5 and of phase gate 2 (control
  91, 100, 102, 104 and 109): the top writes every ring entry and stage
  again before it reads it after a core reset;
* ``cor_valid`` stuck at 0 or loaded in reset (control 103 and 106) and its
  phase constant (all 8): the top never reads ``cor_valid``;
* PWL entry 7 loaded while ``cfg_pwl_we`` is low (control 96), which no run
  of the top makes visible, while every run of the tile drives other values
  on the PWL bus between writes;
* the reset of lane 0's real product (all 29), which no run of the top makes
  visible.

Sign-off names the run that caught each mutant first, and for all ten it is
``reset_stopped``.

The tile's bench caught 30/30 and 20/20 in the sign-off of runs release-10
and release-11 and in function runs of seeds 2, 4 and 5. At seed 3 it left
one survivor, a
shift bit inverted in the sticky-bit mask of the correction rounding of
C[0] real; emulated in the model, indices 11 to 13 of that mask show only
with correction sums of 2^12 or more and one bit pattern, which no run
reaches.

The top's draw of releases 2.2 and 2.3 leaves one survivor, 18 below. Release 2.1's
draw left a second, which this draw does not hold and which stays a known
weakness:

* Top 111 of release 2.1: ``marker_q[4]`` stuck at 1 as the load condition
  of a tile's ``shift_hidden_q``. The active shift then follows the shadow
  shift in every cycle instead of at a switch. No bench run writes
  ``SHIFT`` and then computes a group before the next switch, so the bench
  does not see it, and the mutant stays a survivor.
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

* Four gating faults change no output and are seen only by the bound
  memory checks: a bank clock closing before the last read after *need*
  falls, the capture buffer's clock closing before the last staging read or
  opening after the first, and the phase clocks stopping in reset. A
  repeated read returns the same word, a word is written twice, or a stage
  is loaded again before use.
* At the tile's boundary the top's bench sees neither ``cor_valid`` nor the
  eight survivors listed under *Coverage and mutants*; only the tile's own
  bench judges them.
* The tile's model treats a product with an undefined factor as undefined
  even where the other factor is 0, as the interface states, so a few
  outputs that the hardware gives as 0 after power-up are not compared.

* The register-file assertions (ring reads within the last five pairs
  written, hidden entry read in the cycle after its write) stand in
  ``tb/nlc_rf_checks.sv`` and are bound into every ``nlc_rf`` by ``make
  bench`` only. In the RTL they fired before the first reset when sign-off
  simulated netlists from a random start (the top's netlist carries the
  tiles as RTL), so they are not part of the design's files.
* Every AXI master of the benches holds ARADDR from ARVALID to the
  handshake. From release 2.2 the slave decodes ARADDR an edge before the
  handshake, so a master that changes it under ARVALID, which AXI4-Lite
  forbids, would read another register; no run tries it.
* The lead of each memory's clock over its earliest direct driver, in the
  macro clock report, is taken on mid arrivals, which leave out the
  pessimism of the two branches and the data path, so it can pass where
  hold fails; sign-off's hold check at the macro pins judges them.
* The repair after routing times the layout on an open extractor's
  parasitics made by sign-off's rules, but the router's timer still prices
  some arcs of complex cells up to 11 ps off sign-off's on the same
  parasitics, so single endpoints differ (run agreement-01); only
  sign-off's figures are reported.
* The tile's generator (``tests/cases/tile/generate.py``), which is held
  unchanged with the tile's testbench, sums a polynomial with ``sum()``, so
  under Python 3.12 and later it gives other ``switch_copies`` vectors than
  the committed ones, which are those of Python 3.11. ``make
  check-tile-cases`` therefore needs a ``python3`` before 3.12 (3.11.7
  here). The top's generator adds in a plain loop and gives the same
  vectors under 3.11.7 and 3.13.5.
* The bench does not compare ``scan_out``, which the RTL ties to 0 while a
  netlist carries the chains on it; the scan shift check covers the chains.
* The response to a ``PWL`` or ``CAP_INDEX`` write is checked against a
  bound, because the interface leaves its exact cycle open. The model and
  the testbench hold ``CAP_INDEX`` to the 4 cycles of the interface, which
  fails the fault ``late_staging`` (a response in the fifth cycle) in
  ``make bench-bad``, and ``PWL`` to 8.
