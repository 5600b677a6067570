Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
fault they showed with a concrete case. The specification carries every fix,
and each finding names the testbench run (``+test=NAME``), assertion or flow
run that covers it. A second reading of the plan against the requirements
gave the cases S1 to S5, S6 was found while the RTL was tested, S7 in
the run records of release 1.0, and S8 and S9 in a reading of release 1.1 for
changes after tape-out and against the framing of the equalizer upstream.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Four registers stand before the ring (input, two broadcast stages,
       tile input), so a sample is readable one cycle later than first
       planned. Tile 7 read tap +3 a cycle before it was written, in every
       group.
     - Phases moved one cycle later, and two more stages added for S1:
       phases in cycles 9 to 12, latency 28 in both modes.
     - every run: bit-exact outputs and ``FIGURE latency_cycles`` of 28;
       ``workload``
   * - R2
     - high
     - In bypass the feeder held its broadcast, which was also the delay
       line's only feed, so ``out_data`` repeated one frozen pair.
     - The delay line has its own branch from the input register that is
       never held; only the tiles' branch is held.
     - ``bypass`` (changing data, bit-exact)
   * - R3
     - high
     - With bypass on, the tile clocks were stopped, so PWL loads, a switch
       and a core reset never reached the tiles. The gates also closed
       before the last two groups of a burst had left.
     - Tile gates open during core reset, a PWL transfer and a switch, and
       for 32 cycles after the last live valid pair. Leaving bypass, only
       groups computed wholly live are corrected.
     - ``pwl_bypass``, ``bursts``, ``bypass_toggle``, ``core_reset``
   * - R4
     - high
     - A set change inside one bank needed the old set's second-layer
       weights and the new set's first-layer weights from one single-port
       macro in the same cycle.
     - The sequencer keeps the second-layer half of every phase-0 word for
       three windows (192 flops) and merges it in. One read per cycle.
     - ``switch`` (set change and bank swap mid-traffic)
   * - R5
     - high
     - The PWL table switched with the banks, so 16 symbols in flight mixed
       old first-layer weights with the new table.
     - The first group of a new configuration carries a marker, and each
       tile copies the table when that group reaches its activation.
       Shadow writes are held off meanwhile.
     - ``switch`` (banks and tables together mid-traffic)
   * - R6
     - medium
     - Ring pointers from the two-bit phase reached only 8 sample slots, and
       a sample was overwritten before tile 0 read it.
     - The broadcast carries a three-bit slot count; the ring has 16 sample
       entries and one hidden entry.
     - ``workload`` bit-exact over many groups; ring-overwrite assertions
       bound into ``nlc_rf`` in ``make bench``
   * - R7
     - medium
     - A core reset alone cleared the bank pointer and the PWL copies while
       the registers kept bypass off, so a half-written bank went live.
     - Configuration belongs to the register domain and survives a core
       reset; the sequencer follows the requested bank and set.
     - ``core_reset`` (mid-traffic and mid-bank-write, access in the first
       cycle after)
   * - R8
     - high
     - The tile outline was its synthesized area over 0.58, but scan, the
       clock tree and repair would have put a routed tile at 70 to 81%.
     - First outline from the synthesized area times 1.25 over 0.58,
       recomputed from the routed area at the RTL freeze.
     - floorplan check in CI; utilization of the routed tile held within a
       point of 58% by the own check (58.1% on the frozen outline, run
       release-02; 58.5% on the outline of release 1.1, run release-04)
   * - R9
     - high
     - Most of the power is in the tile rows, and a 1.5% top share of static
       drop was short by scaling from a known case.
     - Drop shared as 0.3% tile and 1.7% top; 16 um bumps on a 50 um pitch
       per rail fed at points on the M9 straps; M8 and M9 straps at their
       widest (2 um) over the whole die, and a denser grid over the
       memories.
     - sign-off ``ir`` at both levels with the bump sources (0.10% and
       1.47%, run release-04; 0.09% and 1.58% in release-02), the sum of the
       two levels' drops (1.57%), and the bump sources compared with the
       floorplan's
   * - S1
     - high
     - After an idle gap longer than 32 cycles the sequencer stopped
       reading. A restart in cycle 3 of a group needed the phase-0 word
       read two cycles before the registered ``in_valid`` existed, so both
       symbols got wrong corrections; a start in cycle 2 was one cycle late.
     - Two delay stages on the tiles' sample branch move the schedule two
       cycles later, so the phase-0 read (cycle 5) follows the input
       register of the group's last pair (cycle 4).
     - ``restart`` and ``bursts`` (restart in every cycle of a group)
   * - S2
     - high
     - A core reset a few cycles after a bank swap cleared the pending PWL
       switch, leaving new weights with the old table.
     - The switch in progress belongs to the register domain; a core reset
       during it marks group 0 after the reset as the first of the new
       configuration again.
     - ``core_reset`` (reset a few cycles after a switch decision)
   * - S3
     - high
     - Rounding shifts written over ``cfg_`` did not change with the
       weights, so a retrained set with another shift corrupted live traffic.
     - Shadow and active shifts; each active shift is copied when the first
       group on the new weights reaches its rounding point.
     - ``switch`` (shift change with a swap, symbols in flight)
   * - S4
     - high
     - The rule for leaving bypass checked the tile clocks, which stay on for
       32 cycles, so after a bypass of 12 cycles a group was corrected from
       rings that missed two samples.
     - Live flags per pair; a group is corrected only if its eight window
       pairs were all live.
     - ``bypass_toggle`` (exit 12 cycles after entry)
   * - S5
     - medium
     - It was not defined which PWL table a second switch activates.
     - A switch copies the shadow table into the active one and leaves the
       shadow unchanged.
     - ``switch`` (two switches with one table load)

   * - S6
     - high
     - Found while the RTL was tested: bypass set in traffic, traffic
       stopped, bypass cleared in the gap. The tile clocks had stopped with
       the rings holding samples from before bypass, and the first live
       groups after the gap read them where the gap's zeros belonged.
     - A pair that is not live is written into the ring as zero, so the
       rings hold zeros before their clocks stop.
     - ``restart`` (last sequence); it fails on the old ring
   * - S7
     - medium
     - Release 1.0 held 853 hold buffers in the tile, eight times over, and
       3,419 at the top, 2,584 of them put in at global route, whose
       estimate reads the clock tree up to 80 ps late: the top's crossings
       from ``reg_clk`` into ``core_clk`` carried buffers on paths with
       92.6 ps or more of hold slack, and its setup at SS fell to +14.6 ps.
       440 of the tile's buffers sat on its inputs, whose budget let them
       change at the mean clock arrival although the top drives them from
       registers.
     - Hold is repaired only where the clock is as built: after the tree on
       the placement estimate, with a margin set from its measured gap to
       extraction, and after routing on extracted wires. The tile's inputs
       hold for 20 ps after the mean clock arrival. Scan chains are ordered
       by clock leaf once the tree is built.
     - run record hold-baseline-1.0; runs nlc_tile-10, lancers_nlc-11 and
       release-04 (``make hold-classes``: hold buffers by class)
   * - S8
     - medium
     - Release 1.1 held no spare cells at either level, so any functional
       fix after tape-out needed new base layers in the tile and the top.
     - Spare groups by every unit, about 1% of each level's cells, of the
       kinds that lead each level's logic, with their flops in the scan
       chains (specification, section *Spare cells*).
     - runs nlc_tile-12, lancers_nlc-13 and release-06 (sign-off of both
       levels with the spares)
   * - S9
     - medium
     - A capture started at whatever symbol arrived two cycles after the
       ``CAP_CTRL`` handshake, and its entries hold no training flags, so
       firmware could place the training symbols, which come as a group of
       two every 16 symbols, only by correlating the captured inputs with
       the known sequence, though they are the symbols that retraining can
       trust most.
     - ``CAP_CTRL`` bit 1 starts a capture on the first pair with a training
       flag, which is entry 0, and ``STATUS`` bit 5 shows the wait
       (release 1.3, a metal-only change of release 1.2).
     - the second part of ``+test=axi`` (every meeting case of the
       interface), ten planted faults that it fails, and runs release-07
       (sign-off of the change in metal) and release-08 (the change folded
       into the sources of release 2.0, with the bench on the final netlist)

Speed grade 2.0
---------------

The plan of the 1.125 GHz grade was reviewed against the budgets by a
reviewer who had no part in it, given the requirements, the plan and the
documents and run records of release 1.3. The four faults shown are G1 to
G4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - With half a period at each port (444 ps at 888 ps) the tile's own
       sign-off passes an input path of 416 ps, but the top's broadcast
       reaches a far tile's pin late in the cycle, so a tile re-hardened
       with its input registers moved or skewed passes alone and fails at
       the top.
     - The tile's budgets come from the top's measured arrivals: 700 ps in
       and 530 ps out, from 668.6 ps and 500.2 ps on release 1.3's layouts
       at 888 ps (specification, section *Tile port budgets*).
     - run retime-01 (arrivals at the tile pins); the tile's sign-off
       timing with the new budgets and ``make check-flat-timing`` in run
       release-08
   * - G2
     - medium
     - Designed broadcast trees and channel repeaters, the plan's lever for
       the broadcasts to the far tiles, raised the channel's overflow from
       3,741 to 5,201 edges in release 1.1, and the channel stands at its
       12 um cap.
     - Trees and repeaters are struck from the levers. Re-timed at 888 ps
       the broadcasts kept +54.6 ps flat, so their launch clock was left as
       it is and the near tiles' 20 ps input hold budget stands.
     - run retime-01 (class "top to tile"); flat timing and the hold
       classes in run release-08
   * - G3
     - medium
     - The paths to fix had been taken from releases 1.0 and 1.2. With the
       AXI budget held at 1,035 ps the port paths keep 713 ps inside the
       block instead of 819 ps, a loss of 106 ps that the list did not
       name.
     - The list of paths to fix was taken from release 1.3's layouts timed
       at 888 and 1,776 ps, by class. The AXI inputs kept +70.3 ps and
       only the tile's lane multiply failed (-16.7 ps).
     - run retime-01; the top's sign-off timing in run release-08
   * - G4
     - medium
     - Only 7.5 um2 of growth is left on the tile's outline at 58% within a
       point, and one width step widens the top to 321.408 um, where its IR
       drop at the 82.1 mW power cap scales to about 1.73% against the
       1.7% share.
     - The tile keeps release 1.3's outline. It is synthesized for 913 ps
       and brought to 888 ps by threshold voltage rather than upsizing, and
       the idle ratio is measured at SS after the swaps.
     - runs nlc_tile-13 and nlc_tile-14 (59.8% and 58.8%); sign-off ir at
       both levels, ``make check-ir-sum`` and ``make check-idle-power``
       in run release-08

Power recovery 2.1
------------------

The plan of release 2.1, which recovers power at the 888 ps grade with
memory clock gates and register clock gates, was reviewed against release
2.0's Liberty figures and run records. Its three findings are W1 to W3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - medium
     - A gate in front of a memory delays its clock pin by the gate's own
       delay (about 45 ps at FF, 100 ps at SS), against macro inputs that
       need some 50 ps of hold; the memory class of the hold repair held
       130 buffers at a median slack of +26.9 ps. The flat clock-tree check
       leaves memories out, so its skew would not show it.
     - After the tree is built each memory gate's clock input is moved up
       the tree until its macro leads the registers that drive it by 15 ps
       at FF. The memories' clock arrival is reported against their drivers
       at FF and SS, and the hold buffers by class.
     - runs power-02 (delay line level with its drivers, memory class 174)
       and power-03 (memories 16 to 36 ps ahead at FF, memory class 15);
       ``make macro-clocks`` and ``make hold-classes``; the top's sign-off
       hold at FF
   * - W2
     - low
     - The memories' target in bypass was half of their 15.7 mW, not
       derived. With both banks and the capture buffer stopped, the delay
       line's clock (6.06 mW, 2.69 pJ an edge) and the leakage remain.
     - The target is 7.0 mW in bypass, and no more with no valid input,
       where the delay line stops too.
     - ``make check-idle-power`` (memories 6.240 mW in bypass, 0.950 mW
       with no valid input, run power-03)
   * - W3
     - low
     - The tile's 8% goal was derived from 2.8 mW of flop clock pins, a
       figure that counts the 768 PWL flops, which are gated already; the
       744 flops that hold save less, and the margin is small.
     - The breakdown was run before the levers were chosen. The holding
       flops' clock pins draw 0.771 mW and gating them to their loads saves
       about 0.63 mW; the tile's clock runs 80.8% of the workload.
     - run power-01 (``make power-breakdown``); the tile's sign-off power
       (5.150 mW against the goal of 5.52 mW, run power-02)

Tile bench 2.1
--------------

The plan to judge the tile by a bench of its own was reviewed against the
tile's release-09 figures and the top's bench. Its five findings are V1 to
V5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - The tile's power is that of its bench's workload run. The top's gate
       clocks tile 0 in about 2,200 of the run's 2,720 cycles, so a stream
       with a free-running clock would add about 0.35 mW a tile and 2.8 mW
       at the top, and nothing would judge the agreement.
     - The workload run drives tile 0's ports and clock pin with what the
       top gives tile 0 in the top's workload run, recorded from a
       simulation of the top's RTL (``tests/tile_trace.sv``). The tile's
       power from its own bench and tile 0's from the top's bench must
       agree within 1% on the same layout.
     - ``make check-power-agreement`` and its bad inputs; ``make
       check-tile-workload``; the tile's sign-off power and that of
       ``nlc_tile-in-top`` (run release-11)
   * - V2
     - high
     - The tile's 30 of 30, 20 of 20 and 100% coverage were counted with
       both benches, and nothing showed the new bench reaching them alone.
       The top's control mutants fell from 20 to 19 of 20 (survivor 111).
     - The tile's bars are met with its own bench alone: at least 29 of 30
       and 17 of 20 mutants and 100% of lines and branches. Survivor 111
       stays listed with its cause.
     - the tile's sign-off mutants and coverage under ``--release`` (run
       release-11); verification, section *Coverage and mutants*
   * - V3
     - high
     - The top stops a tile's clock in bypass and when idle and restarts it
       with the slot moved on. The top's bursts, restart and bypass-toggle
       runs judged this on the tile's netlists, and after the switch of
       benches nothing at the tile level would.
     - The tile's bench stops and restarts the clock at every slot phase,
       and ``make signoff`` keeps running the tile through the top's bench
       (``nlc_tile-in-top``) into a folder of its own.
     - runs ``stop_restart``, ``reset_stopped`` and ``random`` on RTL and
       both netlists; the function and power checks of ``nlc_tile-in-top``
   * - V4
     - medium
     - The model had no tile ports and the interface gave only the tile's
       normal timing, so a reset at each slot phase, or a PWL or shift
       change between a switch and its copy, had no specified result, and
       expected values would have come from the RTL.
     - The interface states the tile's registers edge by edge for any
       input, with the inputs it does not allow, and the tile model is
       written from that text.
     - interface, section *Tile timing*; ``model/test_tile_model.py``;
       every run of the tile's bench
   * - V5
     - medium
     - The eight survivors change no output of the top, and the bench that
       judges them was written after they were known, so the change reads
       as swapping the judge until the bar passes.
     - The release record and the README give both figures for the same
       draw, say that the eight are seen only at the tile's boundary and
       that the top never reads ``cor_valid``. The bench and model were
       written from the interface apart from the RTL.
     - release record 2.1; README

Congestion and hold recovery 2.2
--------------------------------

The plan of release 2.2, which fixes the top's channel congestion and the
tile's input hold at their causes, was reviewed against the run records of
release 2.1. Its four findings are C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - ``s_axi_rdata`` loads in the ARREADY cycle through a decode of
       ``s_axi_araddr`` from the port, which leaves 713 ps (1,776 - 1,035 -
       28). Selecting the capture word in ``u_capture`` in that time sends
       the index east and the word back; a layout of run overflow-01 that
       did so failed by 29.5 ps before repair and ended with 301 SLVT cells
       on the read path. A register on a later edge would cost RVALID a
       cycle.
     - The decode and the word index are registered at the edge that raises
       ARREADY, since the master holds ARADDR until the handshake, so the
       select in ``u_capture`` starts from a register and has a whole
       ``reg_clk`` period. The word is kept as a net of its own in
       synthesis, so that the select is not folded into the read
       multiplexer. The response keeps its cycle.
     - the locked top bench, ``axi`` and ``workload`` runs, on RTL and
       netlists; top sign-off timing at SS; top SLVT share; run
       overflow-02
   * - C2
     - medium
     - Overflow-01's census covered x = 170 to 230 um only, so it named no
       net at the west end (x = 68 to 87 um) or beside the root gates. The
       bank-word bus is a write bus that a bank takes whole, so a word
       select cannot narrow it.
     - The census was taken over the west end and the column on release
       2.1's guides before the fix was chosen. The bank words are 7% of the
       west end's crossings and the read decode from the port the largest
       part, so the bank words stay in ``u_regs``.
     - channel census over the three windows before and after; top
       global-route overflow (run overflow-02)
   * - C3
     - medium
     - The 20 ps minimum input budget came from release 1.3's earliest
       arrival, so the tile padded 215 of its inputs, 1,776 buffers in the
       block.
     - The tile's minimum input budget is what its input registers need at
       FF: 36.6 ps (latest clock against the reference, hold, 8 ps
       uncertainty, OCV), taken as 40 ps. The top's earliest data at any
       copy came 53.0 ps after the copy's reference, so no branch of the top
       needs a delay.
     - tile sign-off hold; top sign-off hold at the tile pins on the tile's
       fast view; flat hold at FF; hold classes by level (runs hold-02 and
       hold-03)
   * - C4
     - low
     - A memory's lead was measured against the mean of its drivers, but a
       macro input needs its lead over each direct driver: the capture
       buffer led its 64 input registers by 13.5 ps in a layout of run
       overflow-01 and took 78 memory-class hold buffers.
     - Each memory gate moves up the tree until every data input of its
       macro meets hold on the placement estimate, and no gate lands on a
       clock leaf of ``u_feeder.pair_*``. The macro clock report gives the
       lead over the earliest direct driver. The repair after the tree pads
       only the ends that miss.
     - ``make macro-clocks`` at FF and SS; hold classes, memory class
       (run hold-03)

Area, correlation and the input branch 2.3
------------------------------------------

The plan of release 2.3 sets the tile's outline again from its routed area,
brings the flow's timing after routing into agreement with sign-off's and
moves the top's input registers to a branch at the mean arrival. Its three
levers are R1 to R3, and the review of the plan found A1 to A5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - medium
     - Release 2.2 kept its die and moved the core 1.35 um in, so the tile
       read 57.9% while its cells and taps filled 53.1% of the die, and a
       trial outline was reverted with no record.
     - The tile is 48.384 x 82.080 um on a 1.08 um core (58.00%), and the
       top follows at 300.672 x 200.880 um (60,399 um2). The trial is
       recorded.
     - runs outline-01 and outline-02; ``make check-utilization``,
       ``check-floorplan``; top ``die_area_um2`` (run release-13)
   * - R2
     - high
     - The flow read the bank inputs 3.4 to 6.6 ps better for hold than
       sign-off, and an 8 ps margin stood in for an unknown cause.
     - The cause is the router's extraction of two ``core_clk`` trunks.
       The last repair reads an open extractor's SPEF made by sign-off's
       rules, and the top keeps 1 ps.
     - run agreement-01; ``make signoff-agreement``; top sign-off hold at
       FF; flat hold (run release-13)
   * - R3
     - medium
     - The port class rose from 159 to 283 buffers, the feeder's input
       registers hanging 45 ps after the reference at FF.
     - The input registers take a branch within 5 ps of the mean at FF and
       SS, and the repairs hold the ports against sign-off's FF reference.
     - run branch-01; ``make hold-classes`` (run release-13); the port
       class stays above 159 (pending)
   * - A1
     - high
     - The gap was put down to clock-net capacitance, though a heavier
       ``reg_clk`` net helps hold at the banks, and the flow may not apply
       the memories' 10% derate.
     - Every term was searched: with sign-off's SPEF the flow's timer gave
       hold within 0.2 ps of sign-off's at its 50 worst ends (all bank
       inputs), so derates, OCV and uncertainty agree and the parasitics
       differ. The derate is matched, so the 3 ps cap applies.
     - run agreement-01; ``make signoff-agreement``, memory class
   * - A2
     - medium
     - A branch "at or before the mean" may run early and move the hold need
       onto the paths from ``pair_data`` and spend the skew cap.
     - The branch ends within 5 ps of the mean at FF and SS; the paths from
       ``pair_data`` keep 20 ps of hold or more.
     - the log line FLW-0968; hold classes by level; flat skew (run
       release-13)
   * - A3
     - medium
     - Whose 5 fF and whose worst 50 was not said, so a 2.0 fF flow figure
       would hide a heavy net and the flow's list would miss sign-off's
       failures.
     - Nets of 5 fF or more in sign-off's SPEF, error against sign-off's
       value; sign-off's and the flow's 50 worst ends both ways, hold at FF
       and setup at SS, with memory inputs and tile pins as classes.
     - ``make signoff-agreement`` and ``make signoff-agreement-bad``
   * - A4
     - medium
     - "Strips take what the banks leave" fails for a tall tile, and the
       strips over the tiles shrink by 41%.
     - Strips are half of what the taller of the banks' array and the tile
       rows leave; the tile is at most 82.08 um tall; the least strip,
       8.64 um, is derived from the 238 east-west bits at under half the
       tracks; the strips were checked at global route.
     - run outline-02 (global route, strip census); outline script's
       ``STRIP_HEIGHT`` stop; ``make check-floorplan``
   * - A5
     - low
     - Three figures were wrong (56.96% stated as 57.0%, 58.0% on the
       1.35 um core, 62,600 for 62,598 um2).
     - Utilization is stated to two decimals against 57.00 to 59.00%, and
       the area target is 62,598 um2.
     - ``make check-utilization``; top ``die_area_um2`` (run release-13)

Register port at resets 2.4
---------------------------

Release 2.4 repairs three faults of the register port at the start of a
reset, P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The handshake registers cleared from the two reset stages, one edge
       after the first edge that samples ``reg_rst_n`` low, so BVALID or
       RVALID stayed high in the cycle after a one-cycle register reset.
     - They clear from ``reg_rst_n`` itself as well: AWREADY, WREADY,
       BVALID, ARREADY and RVALID are low from cycle a+1 to b+2.
     - ``reg_reset`` (responses left waiting); the bench's reset check
       from a+1; fault ``register_port_clears_late``; ``make bench-bad``
       (``late_clear``, ``held_drops``)
   * - P2
     - high
     - The write enable took AWREADY alone, so the first edge of a register
       reset wrote whatever AWADDR and WDATA carried (a bank word, a PWL
       entry, a capture start or a switch) with AWVALID and WVALID low.
     - A write takes effect only at a handshake edge with AWVALID and
       WVALID high that does not sample ``reg_rst_n`` low, and only such a
       handshake is answered.
     - ``reg_reset`` (a master in reset on ``CAP_CTRL``, ``SWITCH``,
       ``WDATA3``, ``PWL``); fault ``write_on_awready_alone``
   * - P3
     - medium
     - The hold of ``WDATA3``, ``PWL``, ``CAP_CTRL`` and ``CAP_INDEX`` read
       the two core reset stages only, so a ``core_rst_n`` presented in the
       judging cycle put the handshake edge in the core domain's first
       reset cycle.
     - The hold takes ``core_rst_n`` as well.
     - ``core_reset`` (each write with core resets of 1 to 3 cycles from
       the judging cycle); fault ``core_hold_without_core_rst_n``

Deviation
---------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - case
     - decision
     - covered by
   * - D1
     - low
     - The requirements name a 24-entry register file, but after R6 the
       schedule reads 16 sample entries and one hidden entry.
     - The register file has 17 entries; seven more would hold nothing that
       a lane reads.
     - ``workload`` bit-exact; ring-overwrite assertions
