lancers-nlc specification
=========================

lancers-nlc removes the nonlinear distortion that is left after the linear
equalizer of a DP-16QAM receiver for access and utility links. Release 2.0
is the speed grade for links at 2.25 GBd: it runs on ``core_clk`` at
1.125 GHz (888.9 ps, constrained at 888 ps), where releases 1.x ran at
1.0625 GHz (941 ps) for 2.125 GBd, and every cycle of the ports and
registers is the same in both. Release 2.1 keeps that grade and every cycle,
and gates the clocks of the memories and of the tile's holding registers to
save power (sections *Memory clock gates* and *Register clock gates in the
tile*). Release 2.2 keeps the grade, every cycle and the tile's RTL, and
fixes the top's channel congestion and the tile's input hold at their
causes (sections *AXI reads*, *Tile port budgets*, *Hold repair* and
*Threshold recovery*). Release 2.2 is signed off by run release-12, from
commit 7b324be, whose figures the README and the integration notes give. It takes two
dual-polarization samples in every cycle, with no backpressure. A small
complex network with two hidden neurons forms an X and a Y correction for
every symbol, and the corrections are added with saturation to the delayed
input. Eight copies of one hardened tile each compute one symbol every four
cycles, so the block delivers two symbols per cycle. The top level holds the
window feeder, the weight sequencer with its two weight banks, the output
collector with the delay line and the capture buffer, and the AXI4-Lite
registers.

The signal model (two polarization-multiplexed signals, complex symbols per
polarization) is that of *Techniques de traitement numérique du signal pour
les récepteurs optiques cohérents* (Télécom Bretagne thesis), section 1.4,
"Modèle de la chaîne de transmission". The block sits after the linear
2x2 MIMO equalizer described in *The Real Time Implementation of a Simplified
2-Section Equalizer with Supernal SOP Tracking Capability*, section 2, and
the training symbols that it flags pass through uncorrected.

What is seen at the ports and registers is specified in the interface
document (*lancers-nlc interface*). This document fixes the arithmetic, the
schedule and the cycle at which every control change takes effect, and the
reference model in ``model/`` follows it bit for bit.

Function
--------

Number formats
~~~~~~~~~~~~~~

A sample holds four 8-bit two's complement components: X I, X Q, Y I and
Y Q. A pair of samples arrives in every cycle; ``in_data[31:0]`` is the
earlier sample (index 2m) and ``in_data[63:32]`` the later one (2m+1).
Within a sample, bits [7:0] are X I, [15:8] X Q, [23:16] Y I and [31:24] Y Q.

Weights are complex INT8: an 8-bit two's complement real part and an 8-bit
imaginary part. Operands entering a multiplier are 6-bit two's complement
per component. Accumulators are 20 bits per component and cannot overflow
(the largest first-layer sum is 14 x 8,160).

Rounding
~~~~~~~~

Every rounding point uses one operation, written ``rnd(x, s, w)``: divide
the integer ``x`` by 2^s, round to nearest with ties away from zero, and
saturate to the signed range of ``w`` bits.

.. code-block:: text

   rnd(x, 0, w) = sat(x, w)
   rnd(x, s, w) = sat( floor((x + 2^(s-1)) / 2^s), w )      for x >= 0, s >= 1
   rnd(x, s, w) = sat( -floor((-x + 2^(s-1)) / 2^s), w )    for x <  0, s >= 1
   sat(y, w)    = min(max(y, -2^(w-1)), 2^(w-1) - 1)

For negative ``x`` the second form equals ``floor((x + 2^(s-1) - 1) / 2^s)``,
which is how the hardware computes it.

The rounding points, with their shifts:

========================  ===================  ======  ===========  ==========
point                     input                shift   output bits  shift from
========================  ===================  ======  ===========  ==========
sample operand            8-bit component      2       6            fixed
hidden value              20-bit neuron sum    SH1     6            SHIFT.hidden (0 to 15)
activated value           26-bit product       SHA     6            SHIFT.act (0 to 31)
correction                20-bit output sum    SH2     8            SHIFT.out (0 to 15)
output                    9-bit sum            0       8            fixed
========================  ===================  ======  ===========  ==========

Network
~~~~~~~

For symbol n, let ``x_p(n)`` be the complex sample of polarization p (X or
Y) with both components rounded to 6 bits, ``rnd(c, 2, 6)``. A complex
product of weight ``w = wr + j wi`` and operand ``x = xr + j xi`` is
``(wr xr - wi xi) + j (wr xi + wi xr)``, computed exactly.

The two hidden neuron sums are

.. code-block:: text

   h_k(n) = sum over t = -3..3 of  W1[k][X][t] * x_X(n+t)  +  W1[k][Y][t] * x_Y(n+t)      k = 0, 1

and each is rounded per component to ``u_k = rnd(h_k, SH1, 6)``.

The activation is a real gain that depends on ``|u|^2`` through a table of
16 segments. For ``u = ur + j ui``:

.. code-block:: text

   p      = ur^2 + ui^2                        0 to 2048
   seg    = min(p >> 7, 15)
   r      = p - 128 * seg                      0 to 128
   G      = 128 * OFFSET[seg] + SLOPE[seg] * r 20-bit signed
   a_k    = rnd(ur * G, SHA, 6) + j rnd(ui * G, SHA, 6)

``OFFSET`` and ``SLOPE`` are 12-bit two's complement table entries, so the
gain is piecewise linear in ``|u|^2`` and continuous where the table is
written so. A gain of one is ``G = 2^SHA``.

The corrections are

.. code-block:: text

   c_X(n) = W2[X][0] * a_0(n) + W2[X][1] * a_1(n)
   c_Y(n) = W2[Y][0] * a_0(n) + W2[Y][1] * a_1(n)

each rounded per component to ``rnd(c, SH2, 8)``. The output component is
``sat(input component + rounded correction, 8)``, for X I, X Q, Y I and
Y Q.

Validity, training and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples of an invalid cycle (``in_valid`` low) count as zero in every window,
and the output of that cycle is invalid with zero data and zero training
flags. Samples from before a core reset also count as zero. A training symbol
(its ``in_train`` bit set) is used in the windows of its neighbours as usual,
but leaves the block unchanged. A symbol is output corrected only when its
whole group was computed live (see *Bypass*); otherwise its valid input
leaves unchanged. The output always follows its input by exactly 28 cycles.

Weights and schedule
--------------------

Weight words
~~~~~~~~~~~~

One symbol needs 32 complex products: 28 in the first layer and 4 in the
second. A tile has eight lanes and takes four cycles (phases 0 to 3) per
symbol, so one weight word of eight complex weights (128 bits) serves one
phase, and a weight set is four words. Lane L takes bits [16L+7:16L] as the
real part and [16L+15:16L+8] as the imaginary part of its weight. Lanes 0 to
3 build neuron 0 and the X correction, lanes 4 to 7 neuron 1 and the Y
correction.

=====  ==============  ==============  ==============  ==============
lane   phase 0         phase 1         phase 2         phase 3
=====  ==============  ==============  ==============  ==============
0      W2[X][0]        W1[0][X][-2]    W1[0][X][0]     W1[0][X][+2]
1      W2[X][1]        W1[0][Y][-2]    W1[0][Y][0]     W1[0][Y][+2]
2      W1[0][X][-3]    W1[0][X][-1]    W1[0][X][+1]    W1[0][X][+3]
3      W1[0][Y][-3]    W1[0][Y][-1]    W1[0][Y][+1]    W1[0][Y][+3]
4      W2[Y][0]        W1[1][X][-2]    W1[1][X][0]     W1[1][X][+2]
5      W2[Y][1]        W1[1][Y][-2]    W1[1][Y][0]     W1[1][Y][+2]
6      W1[1][X][-3]    W1[1][X][-1]    W1[1][X][+1]    W1[1][X][+3]
7      W1[1][Y][-3]    W1[1][Y][-1]    W1[1][Y][+1]    W1[1][Y][+3]
=====  ==============  ==============  ==============  ==============

A lane working on a first-layer weight of polarization X multiplies the X
half of the sample operand, and one of polarization Y the Y half. Lanes 0
and 4 multiply ``a_0``, lanes 1 and 5 ``a_1``. A bank holds 64 sets of four
words at address ``{set[5:0], phase[1:0]}``.

The second-layer half of a phase-0 word (lanes 0, 1, 4 and 5, bits [31:0]
and [95:64]) belongs to the set of the group that reads that word as its
first layer. It is used three groups later, when that group's second layer
runs, so the sequencer keeps it for three windows and merges it into the
phase-0 word that it broadcasts then. Every symbol is therefore computed
with one weight set, one PWL table and one set of shifts throughout.

Groups and slots
~~~~~~~~~~~~~~~~

After a core reset, the first pair that the block accepts has pair index
m = 0, and pairs count up by one in every cycle, valid or not. Pairs 4g to
4g+3 (symbols 8g to 8g+7) form group g, and tile i computes symbol 8g+i. The
first cycle of a group is a window boundary. The slot count is the pair
index modulo 8 (three bits: group parity and phase). It travels with the
weight broadcast, and every tile derives its ring pointers, its symbol slot
and its phase from it and from ``tile_id``.

Register file
~~~~~~~~~~~~~

Each tile keeps its window in ``nlc_rf``: a ring of 16 sample entries, slot
``n mod 16`` for sample n, and one hidden entry. A sample entry is 24 bits,
the four 6-bit rounded components in the order X I, X Q, Y I, Y Q from bit
0. The hidden entry holds the activated pair as ``a_0`` real, ``a_0``
imaginary, ``a_1`` real, ``a_1`` imaginary from bit 0. There are eight read
ports, one per lane, and three write ports (two samples and the hidden pair
in one cycle). A read takes one cycle from the address register to the lane
operand register, and a written entry is readable in the next cycle.

The requirements name a 24-entry register file. The schedule below needs 17
entries: finding R6 of the design review cut the ring to 16 samples and the
hidden storage to one entry, and a further 7 entries would hold nothing that
any lane reads. The register file is therefore built with 17 entries, and
this stands as a deviation in the review table.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycle numbers count from the cycle in which the first pair of group g (pair
4g) is on ``in_data``. A register loaded at the end of cycle c holds its
value during cycle c+1.

======  ==========================================================================
cycle   event
======  ==========================================================================
0-3     pairs 4g to 4g+3 on ``in_data``
1       input register (pair 4g, with its live flag)
2-3     two delay stages of the tiles' branch
4-5     two broadcast stages along the center channel
6-9     tile input register for pairs 4g to 4g+3; each is written into the ring
        at the end of its cycle, so sample j of the group is readable from
        floor(j/2)+7
5-8     weight sequencer presents the address of phase 0 to 3 of group g to
        the active bank
9-12    phase 0 to 3: register-file read (address register to lane operand register)
10-13   phase 0 to 3: complex multiply (operand register and the tile's weight
        input register, which holds the word of that phase)
11-14   phase 0 to 3: accumulation of the four lanes of each neuron
15      hidden rounding (SH1)
16      squares, ``p``, segment and ``r``
17      table lookup
18      gain ``G``
19      product ``u * G``
20      activated rounding (SHA), hidden entry written; readable from cycle 21
21      second layer: phase 0 of group g+3 reads the hidden entry of group g
22      second-layer multiply
23      correction sums
24      correction rounding (SH2); tile output register holds the correction in 25
26      collector strip register
27      collector hold register; pair 4g+k is added in cycle 27+k
28-31   ``out_`` register holds pairs 4g to 4g+3
======  ==========================================================================

Every pair leaves 28 cycles after it arrives, in every mode, against the
limit of 36. The phase of each tap is chosen so that the latest taps are
read last: tile 7 reads tap +3 (sample 8g+10, readable from cycle 12) in
phase 3, and tile 0 reads tap -3 (sample 8g-3, readable until cycle 12) in
phase 0. A ring of 16 is exactly enough: sample j is readable from
floor(j/2)+7 to floor(j/2)+14. The hidden entry of group g is written at the
end of cycle 20, read in cycle 21 and overwritten by group g+1 at the end of
cycle 24, so one hidden entry is enough.

The sample branch has two delay stages ahead of the broadcast so that the
weight read of a group can start from the registered ``in_valid`` of its
last pair (finding S1 of the review table): a group whose first valid pair
arrives in cycle 3 has its phase-0 word read in cycle 5, one cycle after the
input register holds that pair.

Control timing
--------------

Cycle numbers in this section are absolute ``core_clk`` cycles. A write over
AXI takes effect at its handshake edge H, the ``reg_clk`` rising edge that
ends the cycle of the AWREADY and WREADY handshake; the register holds the
new value from cycle H on. The ``reg_clk`` edges coincide with every other
``core_clk`` edge.

Bypass
~~~~~~

``CTRL.bypass`` is copied into the core domain once, so a write with
handshake edge H applies to the pairs presented on ``in_data`` from cycle
H+1 on. Such a pair is marked live when bypass is off. A group is computed
live when the eight pairs that its windows touch, 4g-2 to 4g+5, are all live;
pairs from before a core reset count as live zeros. Only a live group is
output corrected. On entering bypass the output therefore turns uncorrected
at a group boundary, and on leaving it the first corrected group is the
first whose whole window was presented with bypass off, however short the
bypass was. The latency is 28 cycles throughout.

Switching weights, tables and shifts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register domain holds the requested bank and set (``SWITCH``) and a
request count that every write to ``SWITCH`` advances. The sequencer holds
the bank and set in use. In the decision cycle of group g, cycle 4 of that
group (the cycle after its last pair), the sequencer compares the two. If
they differ, group g is the first group of the new configuration:

* its four first-layer words, and three groups later its second-layer
  weights, come from the requested bank and set;
* every tile copies the shadow PWL table into the active table, and the
  shadow shifts into the active shifts, each at the point where group g first
  uses it (SH1 at its hidden rounding, the table and SHA at its activation,
  SH2 at its correction rounding). Groups before g use the old table and
  shifts throughout, including their second layers after the switch.

A switch therefore always copies the shadow table into the active one and
leaves the shadow unchanged. A second switch with no new table load keeps
the table that is active. Firmware that writes only the weights and then
switches keeps its table, and firmware that wants an earlier table back must
load it again.

A switch is in progress while the requested bank, set or request count
differ from those in use, and through the 24th cycle after the decision
cycle that takes them; ``STATUS.switch_busy`` shows it. It starts at the handshake edge
of a ``SWITCH`` write, or at a register reset that changes the requested
bank or set.
While a switch is in progress the writes that would change what it copies or
reads are held off: ``WDATA3`` (bank words), ``PWL``, ``SHIFT`` and a
further ``SWITCH``.

A core reset alone leaves the requested and the active configuration as they
are. If it interrupts a switch in progress, the switch is completed for the
first group after the reset: the sequencer keeps the new bank and set, and
group 0 after the reset is again marked as the first of the new
configuration, so every tile copies the table and shifts once more (the
shadow copies cannot have changed, because writes to them are held off).
A register reset alone returns the requested bank and set to 0 and the
shadow shifts to their defaults, turns bypass on, and ends the switch in
progress when it begins. A switch decided while the register domain is in
reset runs to its end. If the sequencer uses another bank or set, it
follows the requested ones at the next decision cycle as in any switch, and
``switch_busy`` is 1 through the 24th cycle after that decision. If it
already uses bank 0 and set 0, no switch follows, whatever the request count
was, because the register reset clears the count on both sides. Both domains
in reset together return the bank and set in use to 0, which gives a defined
state at power-up. A register reset changes nothing for the groups decided
before it, except that copies still due for a switch in progress may take
the default shifts. The active table and shifts are undefined after
power-up, and after a register reset they may hold the default shifts, so
firmware switches again before it clears bypass.

Idle gating
~~~~~~~~~~~

The tiles need their clock while live valid pairs flow. Each tile clock gate
and the sequencer's read enable follow one condition, *need*: the input
register holds a valid pair and bypass is off. Both stay on until 32 cycles
after the last cycle with need, so the last groups drain and the rings fill
with zeros. The tile gates are also open while the core domain is in reset,
while a PWL transfer is pending and while a switch is in progress. The
sequencer reads the active bank in cycle c when need held in cycle c-1 or in
one of the 32 cycles before, so a group whose first valid pair arrives in
its cycle 3 still has its phase-0 word read in cycle 5. The feeder holds the
tiles' branch of its broadcast while bypass is on, and the tiles write a
pair that is not live into the ring as zero. A ring therefore holds zeros
when its clock stops after bypass, so a gap in which bypass is cleared reads
as zeros once traffic resumes. The delay line's branch is never held.

Units
-----

==================  =====  =============================================================
unit                level  function
==================  =====  =============================================================
``nlc_feeder``      top    input register, zeroing of invalid pairs, live flags, pair
                           index, the tiles' branch (two delay and two broadcast stages)
``nlc_wseq``        top    bank reads, slot broadcast, switch decisions, second-layer
                           delay (3 x 64 bits), bank writes from the registers, PWL
                           transfer and shift broadcast on ``cfg_``
``nlc_tile`` x 8    tile   register file, eight lanes, activation, tile control
``nlc_collector``   top    group live flags, capture of the eight corrections, saturating
                           add, training and validity, ``out_`` register
``nlc_delay``       top    64x64 delay line of the raw input pair, valid and training flags
``nlc_capture``     top    256 entries of {output pair, input pair}; read over AXI; from
                           release 1.3 a capture may wait for a training pair
``nlc_regs``        top    AXI4-Lite slave on ``reg_clk``, control, status, staging
``nlc_clkrst``      top    reset pipelines, tile and top clock gates with their enables
==================  =====  =============================================================

Inside the tile:

===================  ==============================================================
unit                 function
===================  ==============================================================
``nlc_rf``           16-sample ring and hidden entry, eight read ports, three write
                     ports
``nlc_lane``         complex 6-bit by 8-bit multiplier with its operand register
``nlc_accumulator``  neuron sums of four lanes each, correction sums and their
                     rounding (SH2)
``nlc_round``        the rounding operation, used at every rounding point
``nlc_act``          hidden rounding, ``|u|^2``, segment, gain and activated
                     rounding
``nlc_tile_ctrl``    read addresses, phase, ring pointers and symbol slot from
                     ``wgt_slot`` and ``tile_id``; shadow and active PWL tables and
                     shifts; switch marker
===================  ==============================================================

``LANES`` is a parameter of the tile, 8 by default and never overridden. The
schedule above assumes 8; with 8 lanes the block delivers LANES/4 = 2
symbols per cycle, which is the input rate. The requirements accept 4 to 8
lanes, and 8 is kept.

AXI reads
~~~~~~~~~

A read is decoded at the edge that raises ARREADY, from the address that the
master holds until the handshake: the register and, for ``CAP_DATA0`` to
``CAP_DATA3``, the word index are registered in ``u_regs``. The capture
word is selected from the 128 staging bits in ``u_capture``, beside the
staging registers, and only the 32-bit word goes to the AXI registers, whose
last multiplexer level stands with them below the north pins. The response
keeps its cycle: ``RDATA`` is loaded at the handshake edge, a whole
``reg_clk`` period after the decode. Synthesis keeps the word as a net of
its own, so that the select is not folded into the read multiplexer.

Memories
--------

=======================  ===================  ===========  ==================================
instance                 macro                size (um)    use
=======================  ===================  ===========  ==================================
``u_wseq/u_bank_0``      fakeram_256x128      16.72 x 84   weight bank 0
``u_wseq/u_bank_1``      fakeram_256x128      16.72 x 84   weight bank 1
``u_delay/u_ram``        fakeregfile_64x64    8.36 x 28    delay line, written and read for valid pairs
``u_capture/u_ram``      fakeram_256x128      16.72 x 84   capture buffer
=======================  ===================  ===========  ==================================

Each macro stands behind a wrapper of the project (``nlc_sram_256x128``,
``nlc_regfile_64x64``) and has a behavioural model of the project, because
the kit's fakeram model ORs a write into the old word and its fakeregfile
model has other ports. The models read the addressed word on a read cycle
and hold the output otherwise; a write cycle leaves the output undefined.
The design never uses the output of a cycle in which it did not read. Every
macro output is registered next to the macro, because its clock-to-output
is 218 ps. The macros' Liberty is typical only, so sign-off derates them by
10% and every figure that depends on them is an estimate.

The active bank is read in every cycle that the sequencer reads, and the
inactive bank is written only from the staging registers, so the two ports
of the design never meet on one macro. The capture buffer is written while a
capture runs and read over AXI only when it does not.

Memory clock gates
~~~~~~~~~~~~~~~~~~

A macro of the kit draws its clock power (1.345 pJ for a 256x128 macro) on
every clock edge, whether it is accessed or not. Each macro therefore takes
its clock through its own gate (``u_gate`` in the wrapper, an instance of
``nlc_clock_gate``), which passes an edge only when the enable below was high
in the cycle before it. Every enable is formed from registers and holds
through every access of its macro. The gates are open while ``test_mode`` is
high.

=======================  ==================================================================
macro                    gate enable
=======================  ==================================================================
``u_wseq/u_bank_0``      reads needed (*need* in this cycle or one of the 32 before, or the
                         read enable) while bank 0 is active or a switch is pending or in
                         progress, or a bank word is written
``u_wseq/u_bank_1``      the same with bank 1 active
``u_capture/u_ram``      a capture is active, a buffer write is due, or a staging read is
                         requested or due
``u_delay/u_ram``        a valid pair is in the input register or was taken in one of the
                         last 24 cycles
=======================  ==================================================================

The reads that *need* calls for follow it by a cycle, so a bank's clock opens
a cycle before the first read after bypass. A switch is pending from the
``SWITCH`` write on, which is before the bank changes, and it stays in
progress for the 24 cycles after, so both banks are clocked across the
switch. A bank word clocks both banks for the two ``core_clk`` edges of its
``reg_clk`` cycle. A capture is active from the cycle after its start, two
cycles before its first write, through its last write, and it stays active
while it waits for a training pair. The delay line writes only valid pairs
and reads each one 23 cycles later, with its flag in stage 23, so a valid
pair holds the delay line's clock for the 24 cycles that reach its read. A
core reset clears the read enables, the capture state and the delay line's
flags, so no macro is accessed in reset. The register reset touches only
the staging reads and the bank writes, which keep their own enables.

A gate delays its macro's clock by its own delay (about 45 ps at FF and
100 ps at SS), against macro inputs that need some 50 ps of hold. Once the
clock tree is built, each memory gate therefore takes its clock from a point
earlier in the tree, one buffer up at a time, until every data input of its
macro meets hold at FF by 2 ps on the placement estimate, before any
repair. The inputs that bind are those of the direct drivers, the registers
that reach the macro through repeaters alone (the capture buffer's input
pair, the delay line's address and data registers, and the bank words of
``reg_clk``), since no logic delays them. A lead over the mean of all
drivers hid them. A move that gains nothing is taken back, and no gate is
moved onto a clock leaf of the input registers ``u_feeder.pair_*``, whose
port budget the added load would cost. The macro clock report gives each
memory's lead over the mean of its drivers and over the earliest direct
driver, at FF and SS, and a memory clocked after its earliest direct driver
fails it.

The project's own simulations bind a check into each wrapper that fails
when a macro is accessed at an edge that its gate holds back.

Register clock gates in the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the tile's registers hold between loads. They take gated clocks in
place of feedback multiplexers:

======================================  ============  ===========================================
registers                               flops         gate enable
======================================  ============  ===========================================
ring entries 2p and 2p+1, p = 0 to 7    8 x 48        the ring pointer equals p, or reset
stages of phase 1: hidden rounding,     192           ``slot[1:0]`` = 1, or reset
activated product, correction sums
stages of phase 2: segment and          80            ``slot[1:0]`` = 2, or reset
remainder, hidden entry, ``cor_data``
phase 3: offset and slope               48            ``slot[1:0]`` = 3, or reset
phase 0: gain                           40            ``slot[1:0]`` = 0, or reset
shadow PWL entries, active table and    768           their write or the switch marker, as in
shifts                                                release 2.0
======================================  ============  ===========================================

The slot and the reset are the tile's own input registers, so every enable
is one gate level from a register. Every gate opens in reset, so a reset
cycle clears the rings and pipelines as before.

Clocks, resets and modes
------------------------

``core_clk`` (888 ps) clocks the datapath and the macros. ``reg_clk``
(1,776 ps) clocks the registers; it is ``core_clk`` divided by two outside
the block, its rising edges coincide with every other ``core_clk`` rising
edge, and the two are timed together, so no crossing between them needs a
synchronizer.
The tree builder does not wait for ``core_clk`` on the crossings, so a chain
of buffers after the ``reg_clk`` port brings its mean arrival at SS level
with that of ``core_clk`` or up to one buffer after it, never before. The
crossings that run straight from register to register (the bank words, the
PWL entry and the shifts into the sequencer) go from ``reg_clk`` into
``core_clk``, and each of them asks for hold repair when ``reg_clk`` ends
early.

Both resets are synchronous and active low, because no scan flop of the kit
has an asynchronous reset. Each is registered twice in ``nlc_clkrst`` before
it reaches the logic of its domain, so a domain is in reset from the third
cycle in which its reset is sampled low to the second cycle after it is
sampled high again.

``core_rst_n`` alone clears the datapath: the feeder, the rings and
pipelines of the tiles, the sequencer's pointers and second-layer delay, the
collector, the delay line's flags and the capture state. The configuration
(the requested and active bank and set, the shifts, both PWL copies and the
bank contents) belongs to the register domain and is kept. The register
domain holds off AXI writes to the resources behind the core domain across
a core reset (*lancers-nlc interface*, section *Meeting requests*).

``reg_rst_n`` alone returns the registers to their defaults (bypass on, bank
0, set 0, default shifts, empty staging) and lets the datapath run on.
Traffic continues in bypass with the same latency. The bank contents and the
shadow PWL table are kept.

========  ==============================================================
mode      conditions
========  ==============================================================
func      ``scan_en`` = 0, ``test_mode`` = 0
bypass    as func, with the collector's output select held at bypass;
          every register stays clocked
shift     ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz
========  ==============================================================

Every clock gate is an instance of ``nlc_clock_gate``, which holds the
kit's integrated clock gate and passes the clock while ``test_mode`` is
high.

Scan
----

Every flop is a scan flop (SDFH, whose QN output inverts the chain). Each
tile has two chains stitched by location; the top brings every tile chain
to its own scan ports (``scan_in[2i+1:2i]`` and ``scan_out[2i+1:2i]`` for
tile i), stitches its ``core_clk`` flops into chains 16 to 18 and its
``reg_clk`` flops into chain 19, each chain in one clock domain.
``scan_en`` has its own buffer tree.

The chains are stitched at placement, before the clock tree exists. Once
the tree is built, each chain keeps its flops, its first and its last, and
visits the others leaf by leaf of the tree, so that consecutive flops share
a clock leaf except at one link per leaf, and shift needs hold buffers only
there (release 1.1; release 1.0 held 159 shift-path hold buffers in each
tile and 964 at the top).

At the top, a chain takes its leaves in the order of their clock gain from
release 2.1 on. The gain of a link is the launch leaf's early arrival less
the capture leaf's late arrival at the fast corner, plus the pessimism that
the two share above their common buffer. From each leaf the chain goes on to
the nearest leaf whose link keeps a gain of -15 ps or more, or to the leaf
of the best gain where none does. In the stitched order the tree repair
padded links from an early leaf into a later one and between gated branches
that met hold only narrowly, 31 of the top's 47 shift-path hold buffers
(run hold-01).

Spare cells
-----------

Both levels carry spare cells for changes in metal alone. They are placed in
groups, one by each unit, at the median of the unit's cells after the first
global placement, on the free sites of the rows nearest it. At the top
they stand in the center channel with the units. The kinds follow each level's own logic as synthesized, where
AO32 leads the gates at both levels, with full adders, OR2 and AND2 next in
the tile and OAI22, AND2 and NOR2 at the top. All are of the regular
threshold.

=====  ======================================================  =====  ==================================================================
level  units with a group                                      cells  group
=====  ======================================================  =====  ==================================================================
tile   ``u_ctrl``, ``u_act``, ``lanes[0]`` to ``lanes[7]``       150  SDFHx1, 3 INVx1, 2 AO32x1, FAx1, 2 OR2x2, 2 AND2x2, 2 AO21x1,
                                                                      NAND2x1, NOR2x1
top    ``u_regs``, ``u_capture``, ``u_collector``,               100  2 SDFHx1, 3 INVx1, BUFx2, 3 AO32x1, 2 OAI22x1, 2 AND2x2, 2 NOR2x1,
       ``u_feeder``, ``u_wseq``                                       2 NAND2x1, OR2x2, AO21x1, OAI21x1
=====  ======================================================  =====  ==================================================================

Every row of a group starts with a TIELOx1 that ties all inputs of the
row's gates low, and every gate output is left open. The spare flops are
scan flops on the clock of their unit (``reg_clk`` for ``u_regs``, else
``core_clk``) with their data input tied low. They sit in the scan chains
like every other flop, so a flop that a change takes is already scanned and
clocked, and in functional use each holds 0. The gates are marked
don't-touch, so no repair resizes or removes them. The groups are kept to
about 1% of each level's cells, because larger ones took the tile past its
utilization target.

Release 1.3 changed the capture buffer in metal alone, on the routed top of
release 1.2 with its tile unchanged: it took 29 of the top's spares, two of
them flops, in the register, feeder, collector and capture groups (the
integration notes, section *Metal-only changes*). Release 2.0 has that change
in its RTL, and its layouts place the groups anew, all of them free.

Floorplan
---------

The tile's utilization target of 58% is of its routed area (cells, taps,
scan, clock tree and repair buffers). The first floorplan takes the
synthesized cell area times 1.25 over 0.58; after the first full pass the
outline is recomputed from the routed area and frozen with the RTL, and the
utilization is stated to two decimals against 57.00 to 59.00% of a core that
stands 1.08 um inside the die, as the pins and rails need. The tile is at
most 82.08 um tall, the tallest height on its grid within a weight bank's
84 um, so that two tile rows and the center channel stay inside the banks'
array; any aspect that keeps the top at 3:2 with two rows of four will do.
The register file is a central column with lanes 0
to 3 on its west side and 4 to 7 on its east side, the activation unit at
the south center, and the weight word enters from the north.

The top outline is 3:2 with the tiles in two rows of four and channels of
12 um or less. The south row is placed R0 and the north row MX, so every
tile takes its inputs from the center channel and sends its corrections to
the north or south strip, which carry them east. Samples enter on the west
edge at the center channel and leave on the east edge; AXI, the clocks, the
resets and scan are on the north edge. The weight banks stand on the west
edge mirrored (MY) so their pins face east, one above and one below the
center channel; the delay line and the capture buffer stand on the east edge
(R0) beside the collector.

At the first synthesis the tile has 13,774 cells with 1,917 um2 of cell
area (run nlc_tile-01), about half the estimate of 27,000 placed cells, with
the function complete and LANES = 8. The first outline is therefore 1,917 x
1.25 / 0.58 = 4,131 um2 of core at 2:3, which is 55.3 x 82.1 um on the site
grid. With 10.4 um between tiles in a row and a center channel of 10.8 um,
the die is 312.8 x 209.5 um. The planned size of the block is corrected to
about 15,000 placed cells per tile and 12,000 of the top's own.

The outline was frozen with the RTL after the first full pass (run
nlc_tile-06). The routed tile held 2,259 um2 of cells and taps, which at 58%
asked for 3,895 um2 of core: a die of 53.568 x 77.760 um on the 1.728 um and
4.32 um grids (release 1.0, 58.1% in run release-02). Release 1.1 repairs
hold at its causes, and its first layout on the old outline held 2,190 um2,
which at 58% asks for 3,776 um2 of core: the outline was set again at
51.840 x 77.760 um (4,031 um2, with 3,756 um2 of core), which the routed
tile fills to 58.5% with 2,196 um2 (runs nlc_tile-10 and release-04). The register file and the lanes gave no congestion in
either outline. Release 2.0 keeps that outline at 888 ps: its tile, built
for 913 ps and closed by threshold voltage, fills it to 58.8% with 2,208 um2
of cells and taps (run release-08). Release 2.2's tile pads none of its
inputs and held 2,139.5 um2, 57.0% of that core. No outline on the grids
gives 58% within a point at 2:3, so the die stays and the core stands
1.35 um from the die's edges instead of 1.08 um: 3,688 um2 of core, which
the routed tile fills to 57.9% (run hold-02). Release 2.3 sets the outline
again from that area on the 1.08 um core: 3,689 um2 of core at 58% is 28 x 19
steps of the 1.728 um and 4.32 um grids, 48.384 x 82.080 um (1:1.70, 3,971 um2
with 3,694 um2 of core), which the routed tile fills to 58.00% with
2,142.8 um2 (run outline-02). The trial of this outline in release 2.2 went
back because the floorplan check then held the tile to 2:3 (run
outline-01).

The top takes its width from the tiles and the side strips, each of which
holds a bank or the delay line and the capture buffer, their 2 um halos and
16 um of rows: 300.672 um on the site grid (314.496 um in release 2.2). The
height is the 2.16 um row multiple nearest 3:2, 200.880 um (ratio 1.497;
60,399 um2 against 65,893 um2). The array is the taller of the banks' pair
(179.88 um) and the tile rows (176.04 um), and each of the north and south
strips is half of what it leaves, 10.50 um centered on the array, 12.96 um
and 11.88 um from the tile rows to the die edges. The channel between the
rows is 11.88 um and the gaps in a row 10.37 um.

The north strip carries the four tiles' corrections east (4 x 33 bits)
beside the register port's 106 bits between ``u_regs`` and the north edge,
238 bits. M2, M4 and M6 give 62.1 horizontal tracks per um, so these bits
take under half the tracks in 7.67 um, 8.64 um on the row grid, which is the
least strip that the outline script accepts (``STRIP_HEIGHT``). The south
strip carries 132 bits and needs 4.32 um. At global route the north strip's
densest cut held 182 wires, 24.7% of its 738 tracks, with at most 63
corrections across any cut, and no edge over capacity stood in a strip or at
the channel's west end (run outline-02).

The tiles route signals on M1 to M6, the top on M1 to M7; M8 and M9 carry
power only.

Power grid
----------

The tile has M1 and M2 rails and M5 and M6 straps; its supply pins are its
M6 straps. The top has a mesh on M7, M8 and M9 over the whole die, joined to
the tiles' M6 straps by stacked vias, and its own M5 and M6 straps in the
strips. VDD and VSS bumps stand on a 50 um pitch per rail, each a 16 um pad
fed at source points on the M9 straps under it. The static drop is shared as
0.3% in the tile and 1.7% at the top, because the two add. The macros draw
2.0 mW per 256x128 bank and 0.9 mW for the delay line. Most of the power is
in the tile rows (2.0 to 2.5 W/mm2), so the M8 and M9 straps are 2 um wide,
the widest the layers allow, on an 8 um pitch over the whole die; the
planned narrower straps over the strips would not line up with the tiles'
grids, because those are anchored at each tile's corner. The memories get a
denser M5 to M7 grid of their own, since the delay line, fed from the die's
grid alone, dropped 25 mV.

Timing budgets
--------------

========================================  ===========================  ================
item                                      value                        modes
========================================  ===========================  ================
core_clk period                           0.888 ns                     func, bypass
reg_clk period                            twice core_clk's, 1.776 ns   func, bypass
both clocks in shift                      10 ns                        shift
uncertainty                               28 ps setup, 8 ps hold       all
``in_*``, ``core_rst_n``, other inputs    0.376 ns                     func, bypass
``out_*``                                 0.470 ns                     func, bypass
``s_axi_*``, ``reg_rst_n`` (reg_clk)      1.035 ns                     func, bypass
every port in shift                       3.0 ns each way              shift
tile inputs                               0.700 ns after the mean      func
                                          clock arrival
tile outputs                              0.530 ns before the next     func
                                          mean clock arrival
tile ``scan_in``                          0.500 ns after the mean      func
                                          clock arrival
tile inputs but ``scan_in``, hold         40 ps after the mean clock   all
                                          arrival
tile ports in shift                       half a period each way       shift
corners                                   SS 0.63 V 100 C and FF,      all
                                          5% OCV
========================================  ===========================  ================

The constraints hold the period as one figure, from which ``reg_clk``'s is
derived. The top's port budgets keep their absolute values at every grade,
because they come from the neighbours' clock-to-output delays and the wires
across the die.

The register-file read paths are reported as their own group, ``rf_read``.
SLVT cells are at most 32% of each level. Insertion delay is budgeted as
about 250 ps in the top to the tile pins and about 200 ps in the tile,
within 595 ps, and skew of 100 ps or less is measured flat over the
registers of both levels.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets are what the top leaves of the period at the tile's
pins. The top's broadcasts reach the far tiles late in the cycle, and the
collector on the east edge needs the corrections of the west tiles early,
so half a period each way would let the tile's own sign-off pass paths that
the top cannot feed. Release 1.3's routed layouts, timed flat at 888 ps (run retime-01),
gave these figures at SS, measured from each tile copy's mean clock arrival
at its registers:

=============================================  ============  ===========
figure                                         worst copy    value
=============================================  ============  ===========
latest input, configuration bus                ``u_tile_7``  668.6 ps
latest input, broadcasts of every cycle        ``u_tile_2``  624.7 ps
corrections needed before the next mean edge   ``u_tile_4``  500.2 ps
earliest input at FF                           ``u_tile_4``  22.9 ps
=============================================  ============  ===========

The budgets take the first and third figures with 30 ps in hand for a new
top layout: an input arrives 700 ps after the mean clock arrival and an
output is needed 530 ps before the next one. The tile keeps the rest of the
period, 188 ps behind each input register and 358 ps for each output, and a
change of period moves only the tile's share. The scan inputs come from the
top's scan ports, whose own budget is 376 ps, and arrived at most 454 ps
after each copy's mean clock arrival at SS in the first layouts of release
2.2, so in functional mode they take 500 ps. Flat timing over both levels
checks the budgets against the top as built.

The hold budget of the inputs is what the tile's input registers need at
FF, so that the tile pads none of its inputs. Input delays count from the
reference register, the register nearest the mean clock arrival, at its
early arrival. In the routed tile of release 2.1 (sign-off parasitics):

=============================================================  ========
item                                                           value
=============================================================  ========
latest clock of an input register (late, with OCV), after the  22.3 ps
reference register's early arrival
hold time of that register (SDFHx1)                            6.3 ps
hold uncertainty                                               8.0 ps
need                                                           36.6 ps
budget                                                         40 ps
=============================================================  ========

The budget keeps 3.4 ps for a rebuilt tree, and the input buffers of the
ports (about 10 ps at FF) are not counted. The top drives every input but
``scan_in`` from its own registers and must keep its data that long. Timed
flat on the layouts of release 2.1, the earliest data at any copy's pins
came 53.0 ps after the copy's reference (``u_tile_2``; ``u_tile_6`` 58.0 ps,
the others 63 ps or more), so no branch of the top to a copy needs a delay,
and none is added. The top's hold check at the tile pins, on the tile's
fast view, holds the top to the budget, and flat timing checks it. Release
2.1 took 20 ps from release 1.3's earliest arrival, and the tile then padded
215 of its inputs. The scan inputs come straight from the top's scan ports
and keep no hold budget. Shift mode takes the same hold budget.

Hold repair
~~~~~~~~~~~

Hold is repaired where the clock is as built: after the clock tree, on the
placement estimate with clock wires on M5, whose arrivals stand within 6 ps
of the routed tree's, with 1 ps in hand at both levels; and after detailed
routing, on extracted wires, at the ends that fail, with 1 ps in hand at
the top and none in the tile. Global routing repairs nothing, because its
estimate puts the clock tree's arrivals up to 80 ps late. At FF the
placement estimate's hold slack had a median gap of 0.2 ps to extraction's
and came within 4.2 ps at 95% of the endpoints under 60 ps (3.3 ps in the
tile), so the repair after the tree aims at the median and the one after
routing mends the rest.

The repair after routing ends on the sign-off extraction of the routes: the
kit's rules, one process corner and the platform's via resistances, from an
open extractor (``flow/signoff_rc.tcl``), read at both corners. The router's
own extraction gave the top's long ``core_clk`` trunks less wire delay than
that, since it splits each wire into shorter resistors, and read the bank
inputs 3.1 to 9.3 ps better for hold than sign-off in release 2.2's layout
(run agreement-01). With sign-off's parasitics the flow's timer gave hold at
FF within 0.2 ps of sign-off's at sign-off's 50 worst endpoints of either
level, with the same uncertainty, OCV and memory derate, so the top keeps
1 ps. Each round pads the ends that miss, routes them and extracts again.
``make signoff-agreement`` compares the flow's reading of each routed level
with sign-off's: every clock net of 5 fF or more in sign-off's SPEF within
15% and their total within 5%, and sign-off's and the flow's 50 worst
endpoints within 2 ps for hold at FF and 5 ps for setup at SS.

At the top the repair after the tree pads only the ends that miss its
margin: while some end misses, the repair otherwise keeps slack in hand at
ends that meet it, and it padded 45 memory inputs that met hold by 5 ps or
more before it began.

Threshold recovery
~~~~~~~~~~~~~~~~~~

The tile is synthesized for 913 ps and closed at 888 ps by threshold
voltage, and the repairs at both levels choose thresholds on estimates that
end with slack to spare on many paths. Once routed, each SLVT cell
that is off the clock network is swapped to its LVT twin, which has the
same footprint and pins, where the worst setup slack through it on the
sign-off extraction stays at 20 ps or more; the rest keep SLVT. The top's
repair after the tree is followed by a recovery of threshold and size on
every path with slack to spare, since that repair resizes cells all over
the level while it works on an end that misses.

The constraints count each port budget from the register nearest the mean
clock arrival at every corner loaded. Sign-off loads one corner a run, and
the flow's repairs load two, so the repairs hold the ports of both clocks
against the register nearest the mean at FF, as sign-off does: on release
2.3's first layout the flow's two-corner reference stood 13 ps later at FF
than sign-off's, and ``scan_in[17]`` met hold in the flow and missed by
5.6 ps in sign-off (run branch-01). The ``core_clk`` inputs are repaired as if
their data came 6 ps earlier than the constraints say. The tiles' registers
bring the mean clock arrival of the whole block, from which flat timing
counts the port budgets, before that of the top's own registers at FF, and
``in_data`` and ``core_rst_n`` held 5.4 ps less flat than in the top alone
(11.3 ps in release 1.3).

The feeder's input registers (``u_feeder.pair_data``, ``pair_valid`` and
``pair_train``) hang on a branch of their own that ends within 5 ps of the
mean clock arrival at FF and SS. After the memory gates have moved, each of
their leaves is cloned for them alone under a head buffer beside them, fed
from a tap of the tree through a buffer halfway to it or straight from the
tap. The tap climbs the tree from the net above the old leaves. A net that
clocks a memory gate takes the branch only where every memory behind the
gate still meets hold by ``MEMORY_HOLD_SLACK`` at FF and is clocked no
later than its earliest direct driver, so that the branch's load does not
delay a memory against its inputs. Every choice of sizes is timed at both
corners on the placement estimate. Of the choices within 5 ps of the mean
at both corners the earliest at FF is kept, since the ports' hold is judged
there, and without one the choice nearest the mean at the worse corner (run
reset-01). The paths from these registers into the tiles' branch and the
delay line keep 20 ps of hold or more, so a branch at the mean asks for no
repair behind them. The constraints' 5% OCV on both clock paths, with no
common path credit to a reference pin, the 8 ps uncertainty and the flat
offset still ask about 3 buffers a bit at the mean (run branch-01).
