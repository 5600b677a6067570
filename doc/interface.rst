lancers-nlc interface
=====================

The block has one sample stream in, one out, an AXI4-Lite register port and
scan. Every port is synchronous to ``core_clk`` or ``reg_clk``. Cycle
numbers are ``core_clk`` cycles unless a table says otherwise, and a value
"presented in cycle c" is sampled at the rising edge that ends cycle c.

Top-level ports
---------------

=================  ===  ========  ========  =====  ===========================================
port               dir  width     clock     side   function
=================  ===  ========  ========  =====  ===========================================
``core_clk``       in   1                   north  datapath clock, 1.125 GHz (888.9 ps)
``reg_clk``        in   1                   north  register clock, 562.5 MHz, ``core_clk`` / 2
``core_rst_n``     in   1         core_clk  north  core reset, active low, synchronous
``reg_rst_n``      in   1         reg_clk   north  register reset, active low, synchronous
``in_valid``       in   1         core_clk  west   the pair on ``in_data`` is valid
``in_train``       in   2         core_clk  west   bit 0 flags sample 2m, bit 1 sample 2m+1
``in_data``        in   64        core_clk  west   [31:0] sample 2m, [63:32] sample 2m+1
``out_valid``      out  1         core_clk  east   the pair on ``out_data`` is valid
``out_train``      out  2         core_clk  east   training flags of the pair
``out_data``       out  64        core_clk  east   output pair, same layout as ``in_data``
``s_axi_aw*``      in   1, 12     reg_clk   north  ``awvalid``, ``awaddr[11:0]``
``s_axi_awready``  out  1         reg_clk   north
``s_axi_w*``       in   1, 32, 4  reg_clk   north  ``wvalid``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_wready``   out  1         reg_clk   north
``s_axi_b*``       out  1, 2      reg_clk   north  ``bvalid``, ``bresp[1:0]``
``s_axi_bready``   in   1         reg_clk   north
``s_axi_ar*``      in   1, 12     reg_clk   north  ``arvalid``, ``araddr[11:0]``
``s_axi_arready``  out  1         reg_clk   north
``s_axi_r*``       out  1, 32, 2  reg_clk   north  ``rvalid``, ``rdata[31:0]``, ``rresp[1:0]``
``s_axi_rready``   in   1         reg_clk   north
``scan_en``        in   1                   north  scan shift enable
``test_mode``      in   1                   north  clock gates pass the clock
``scan_in``        in   20                  north  chain inputs
``scan_out``       out  20                  north  chain outputs
=================  ===  ========  ========  =====  ===========================================

The clock rates are those of release 2.0, the 1.125 GHz speed grade.
Releases 1.x ran ``core_clk`` at 1.0625 GHz (941 ps) and ``reg_clk`` at half
that rate, and every cycle of the ports and registers is the same in both.

Within a sample, bits [7:0] are X I, [15:8] X Q, [23:16] Y I and [31:24] Y Q,
each 8-bit two's complement. Scan chains 2i and 2i+1 are those of tile i,
chains 16 to 18 hold the top's ``core_clk`` flops and chain 19 its
``reg_clk`` flops. In functional use ``scan_en`` and ``test_mode`` are 0 and
``scan_in`` is don't-care.

Sample stream
-------------

The block has no backpressure. A pair presented while ``in_valid`` is high
is taken unless the core domain is in reset. The pair leaves on ``out_*``
exactly 28 cycles after it was presented, whether it is corrected or not:

==============================================  ==========  ==========  ===================================
input pair                                      out_valid   out_train   out_data
==============================================  ==========  ==========  ===================================
``in_valid`` low, or presented in core reset    0           0           0
valid, group live, sample not training          1           in_train    input + correction, saturated
valid, sample training                          1           in_train    input sample unchanged
valid, group not live (bypass)                  1           in_train    input sample unchanged
==============================================  ==========  ==========  ===================================

The choice is made per sample within a pair. A group is live when its eight
window pairs were presented with bypass off (see the specification, section
*Bypass*).

Reset behaviour
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - what is seen
   * - ``core_rst_n`` presented low in cycles a to b
     - The core domain is in reset in cycles a+2 to b+2. Pairs presented in
       cycles a to b+2 are dropped, and ``out_*`` is 0 from cycle a+3 until
       the first pair after the reset leaves. The first pair taken is the
       one presented in cycle b+3 (pair index 0). The configuration, bank
       contents, PWL tables and registers are kept.
   * - ``reg_rst_n`` presented low in ``reg_clk`` cycles a to b
     - The register domain is in reset in ``reg_clk`` cycles a+2 to b+2 and
       holds its defaults from cycle a+3. AWREADY, WREADY, BVALID, ARREADY
       and RVALID are low from cycle a+1 to b+2, and a transaction in
       progress is abandoned without a response. The slave first sees a
       request in cycle b+3, as an idle slave. The bank contents and the
       shadow PWL table are kept.

``STATUS.core_in_reset`` is 1 while either stage of the core reset pipeline
is asserted. Writes to the core domain are held off across a core reset as
section *Meeting requests* gives. After a register reset bypass is on from
the edge that loads the defaults, so pairs presented from the second
``core_clk`` cycle after that edge leave unchanged, with the same latency.

Register map
------------

Addresses are byte addresses; every register is 32 bits wide and aligned.
An address that is not a multiple of 4 is unmapped. Unlisted bits read as 0
and are ignored on write.

========  =========  ======  ==========  ============================================================================================================
address   name       access  reset       fields
========  =========  ======  ==========  ============================================================================================================
0x000     ID         RO      0x4E4C4302  [31:8] "NLC" in ASCII, [7:0] release major number (2)
0x004     CTRL       RW      0x1         [0] bypass
0x008     STATUS     RO      \-          [0] switch_busy, [1] capture_active, [2] capture_done, [3] core_in_reset, [4] active bank, [5] capture_waiting, [13:8] active set
0x00C     SWITCH     RW      0x0         [5:0] requested set, [8] requested bank; a write requests a switch
0x010     SHIFT      RW      0x6_0D0C    [3:0] hidden (SH1), [12:8] act (SHA), [19:16] out (SH2); shadow copy
0x014     WADDR      RW      0x0         [7:0] bank word address {set, phase}
0x020     WDATA0     RW      0x0         bank word bits [31:0]
0x024     WDATA1     RW      0x0         bank word bits [63:32]
0x028     WDATA2     RW      0x0         bank word bits [95:64]
0x02C     WDATA3     RW      0x0         bank word bits [127:96]; a write commits the word
0x030     CAP_CTRL   WO      \-          [0] start a capture, [1] start it on a training pair
0x034     CAP_INDEX  RW      0x0         [7:0] entry to stage; a write stages the entry
0x040     CAP_DATA0  RO      0x0         staged entry bits [31:0] (input pair, sample 2m)
0x044     CAP_DATA1  RO      0x0         staged entry bits [63:32] (input pair, sample 2m+1)
0x048     CAP_DATA2  RO      0x0         staged entry bits [95:64] (output pair, sample 2m)
0x04C     CAP_DATA3  RO      0x0         staged entry bits [127:96] (output pair, sample 2m+1)
0x100+4k  PWL k      WO      \-          k = 0..15: [11:0] OFFSET[k], [27:16] SLOPE[k]; shadow table of every tile
========  =========  ======  ==========  ============================================================================================================

Register behaviour:

* **ID** reads 0x4E4C4301 in releases 1.x, whose major number is 1. Release
  1.3 kept the ``ID`` of release 1.2 and is told from it by ``STATUS`` bit 5
  (*Integration notes*, section *Capture on a training pair*).
* **STATUS** shows the core domain as it stands in the ``core_clk`` cycle
  that ends at the read's handshake edge. ``switch_busy`` is 1 while a switch is in progress: from the
  handshake edge of a ``SWITCH`` write, or from a register reset that
  changes the requested bank or set, through the 24th cycle after the
  decision cycle that takes the new values.
  ``capture_active`` falls and ``capture_done`` rises in the cycle after the
  output cycle stored as entry 255.
  ``capture_done`` stays 1 until the next capture starts or a core reset.
  The active bank and set are those the sequencer uses.
* **SWITCH** write: the requested bank and set take the written values and
  the request count advances, even if the values are unchanged. The first
  group whose decision cycle is at or after the handshake edge uses the new
  bank and set, and the shadow table and shifts become active for that
  group. Reads return the requested values.
* **WDATA3** write: the word {WDATA3, WDATA2, WDATA1, WDATA0} is written at
  address WADDR of the inactive bank (the one the sequencer does not use),
  and WADDR then advances by one, from 255 to 0.
* **PWL k** write: entry k of the shadow table is written in all eight tiles.
  The response is sent once the tiles hold the entry, within 8 ``reg_clk``
  cycles of the handshake.
* **CAP_CTRL** write with bit 0 set and bit 1 clear starts a capture: the
  next 256 output cycles with ``out_valid`` high, from the third
  ``core_clk`` cycle after the handshake edge on, are stored as entries 0 to
  255, each as {output pair, the input pair it came from, presented 28
  cycles earlier}. The entries hold no training flags. A start while a
  capture runs begins again at entry 0, and the running capture stores no
  output after the first cycle after the handshake edge. A write with bit 0
  clear does nothing, whatever bit 1.
* **CAP_CTRL** write with bits 0 and 1 set starts a capture on a training
  pair. The capture first waits: ``capture_active`` and ``capture_waiting``
  are 1 and nothing is stored. From the third ``core_clk`` cycle after the
  handshake edge on, the first output cycle with ``out_valid`` high whose pair
  carries a training flag (``out_train`` not 0, on either sample or both)
  is stored as entry 0, and the next 255 output cycles with ``out_valid``
  high as entries 1 to 255, as for a plain start. ``capture_waiting`` falls
  when entry 0 is stored. Training pairs come in a fixed period (*The Real
  Time Implementation of a Simplified 2-Section Equalizer with Supernal SOP
  Tracking Capability*, section 3: a group of two symbols every 16), so the
  period places the other training symbols in the capture. Where a group
  of two straddles two pairs, entry 0 is the pair whose second sample only
  is flagged, and its training symbol is sample 2m+1 (``CAP_DATA1`` and
  ``CAP_DATA3``).
* **STATUS.capture_waiting** is 1 while a capture started on a training pair
  waits for one. A waiting capture counts as running: ``capture_active`` is
  1 and ``capture_done`` 0.
* **CAP_INDEX** write while no capture runs: entry CAP_INDEX is read from the
  capture buffer into CAP_DATA0 to CAP_DATA3, and the response is sent once
  they hold it, within 4 ``reg_clk`` cycles of the handshake.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time, in ``reg_clk`` cycles. Cycle n
of ``reg_clk`` holds ``core_clk`` cycles 2n and 2n+1.

1. In a cycle n in which the slave is idle, with AWVALID and WVALID both
   high and the write not held off, AWREADY and WREADY are high in cycle n+1
   and the write takes effect at the edge that ends cycle n+1 (the handshake
   edge). BVALID rises in cycle n+2, or later for a write with a completion
   step (PWL, CAP_INDEX), and stays high until BREADY. A write takes effect
   only at a handshake edge at which AWVALID and WVALID are high and
   ``reg_rst_n`` is not sampled low, and a B response follows only such a
   handshake.
2. Otherwise, in an idle cycle n with ARVALID high, ARREADY is high in cycle
   n+1, and RVALID with RDATA and RRESP follows in cycle n+2 and stays until
   RREADY. RDATA is the register as it stands in cycle n+1 (for STATUS, in its
   second ``core_clk`` cycle). ARADDR is decoded at the edge that ends cycle n,
   so the master must hold it from cycle n to the handshake, as AXI4-Lite
   requires of every master; an address changed in cycle n+1 is not seen.
3. A write waiting for a hold-off to end does not block a read: the read is
   served, and the write is taken in the first idle cycle after the hold
   ends. When both are valid and neither is held, the write goes first.
4. The slave is idle again in the cycle after the BVALID or RVALID handshake.

The hold conditions are evaluated in the ``core_clk`` cycle that ends at the
``reg_clk`` edge closing cycle n (core cycle 2n+1). A write is held off
whatever its WSTRB.

Responses:

==================================================  =========  ================================
request                                             response   effect
==================================================  =========  ================================
write with WSTRB other than 0xF                     SLVERR     none
write to an RO register or an unmapped address      SLVERR     none
read of a WO register (CAP_CTRL, PWL) or unmapped   SLVERR     RDATA 0
CAP_INDEX write while a capture runs                SLVERR     CAP_INDEX and CAP_DATA unchanged
any other                                           OKAY
==================================================  =========  ================================

Whether a capture runs, for a ``CAP_INDEX`` write, is judged by the capture
state of the ``core_clk`` cycle that ends at the handshake edge.

Meeting requests
----------------

Where requests can meet on one address or resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``WDATA3`` while a switch is in progress
     - held off until the switch ends; the word then goes to the bank that is inactive after the switch
   * - ``WDATA3`` after a switch ends
     - written to the bank that the switch left inactive; the bank being read is never written
   * - ``PWL`` or ``SHIFT`` write while a switch is in progress
     - held off until the switch ends; the switch copies the shadow as it was before the write
   * - ``PWL`` or ``SHIFT`` write before a switch
     - the write completes first (the ``SWITCH`` write can only follow its response), so the switch copies it
   * - ``SWITCH`` while a switch is in progress
     - held off until the switch ends, then starts a new switch
   * - two switches with no table load between
     - the second switch keeps the table that the first made active; a switch copies the shadow, never exchanges the copies
   * - ``CAP_INDEX`` while a capture runs
     - SLVERR, no buffer read, ``CAP_INDEX`` and ``CAP_DATA`` unchanged
   * - ``CAP_CTRL`` start while a capture runs
     - the capture restarts at entry 0
   * - ``CAP_CTRL`` start on a training pair while a capture runs
     - the running capture ends and the capture waits for a training pair,
       which becomes entry 0
   * - ``CAP_CTRL`` start while a capture waits
     - the wait ends and the capture starts as a plain start, from the third
       ``core_clk`` cycle after the handshake edge
   * - ``CAP_CTRL`` start on a training pair while a capture waits
     - the capture goes on waiting, for a training pair from the third
       ``core_clk`` cycle after the new handshake edge on
   * - ``CAP_INDEX`` while a capture waits
     - SLVERR, no buffer read, ``CAP_INDEX`` and ``CAP_DATA`` unchanged, as
       while a capture runs
   * - no training pair after a start on a training pair
     - the capture waits without end; a plain start or a core reset ends the
       wait
   * - training flag on one sample of a pair only
     - the pair is a training pair; entry 0 holds it whichever sample is
       flagged
   * - bypass while a capture waits, or a start on a training pair in bypass
     - bypass changes nothing: ``out_train`` carries ``in_train`` in and out
       of bypass, and the first training pair is entry 0
   * - read and write of one register in one cycle
     - the write goes first; the read returns the new value
   * - ``WDATA3``, ``PWL``, ``CAP_CTRL``, ``CAP_INDEX`` during a core reset
     - held off while, in core cycle 2n+1 of the idle cycle n in which the write is presented, the core reset pipeline is asserted (``STATUS.core_in_reset``) or ``core_rst_n`` is presented low; once the core domain has left reset, taken in the first idle cycle, and then it takes effect
   * - ``SWITCH``, ``SHIFT``, ``CTRL``, ``WADDR``, ``WDATA0`` to ``WDATA2`` during a core reset
     - taken during a core reset; they are register-domain state
   * - core reset during a switch in progress
     - the switch completes for group 0 after the reset
   * - core reset while a capture waits or runs
     - the capture ends: ``capture_active``, ``capture_waiting`` and
       ``capture_done`` are 0 from the core domain's reset on, and nothing
       more is stored
   * - register reset while a capture waits or runs
     - the capture goes on: it is core-domain state. A ``CAP_CTRL`` start
       that took effect before the reset starts its capture
   * - core reset during a ``PWL`` transfer
     - the transfer is repeated after the reset, then answered (within 8
       ``reg_clk`` cycles of the core domain leaving reset)
   * - core reset during a ``CAP_INDEX`` staging
     - the buffer read is repeated after the reset, then answered (within 4 ``reg_clk`` cycles of the core domain leaving reset)
   * - register reset during any transaction
     - the transaction is abandoned; a ``PWL`` write that was not answered may or may not have reached the shadow table
   * - access in the first cycle after either reset
     - served as in an idle slave, with the hold conditions above

Tile ports
----------

The tile ``nlc_tile`` is hardened once and placed eight times. This section
describes the tile of releases 2.1 and 2.2, whose RTL is the same (signed
off by runs release-11 and release-12), and the tile testbench is written
from it. Its inputs
are on its north edge with ``core_clk`` at the middle and its outputs on its
south edge. Every input is registered in the tile and every output is driven
from a register.

=====================  ====  =====  ============================================================
port                   dir   width  function
=====================  ====  =====  ============================================================
``core_clk``           in    1      gated tile clock from the top
``core_rst_n``         in    1      core reset from the top's reset pipeline
``tile_id``            in    3      tile index i (tied at the top)
``smp_valid``          in    1      the pair on ``smp_data`` is live; a pair that is not live
                                    is written into the ring as zero
``smp_data``           in    64     pair, raw 8-bit components (invalid pairs zeroed)
``wgt_slot``           in    3      slot count: the pair index modulo 8 of the pair on
                                    ``smp_data`` in the same cycle; [1:0] is the phase of the
                                    word on ``wgt_word``
``wgt_word``           in    128    weight word of that phase
``cfg_switch``         in    1      high with the phase-0 word of the first group of a new
                                    configuration
``cfg_pwl_we``         in    1      write ``cfg_pwl_data`` into shadow entry ``cfg_pwl_addr``
``cfg_pwl_addr``       in    4      shadow table entry
``cfg_pwl_data``       in    24     [11:0] OFFSET, [23:12] SLOPE
``cfg_shift_hidden``   in    4      shadow SH1
``cfg_shift_act``      in    5      shadow SHA
``cfg_shift_out``      in    4      shadow SH2
``cor_valid``          out   1      high in the cycle ``cor_data`` holds a new correction
``cor_data``           out   32     rounded corrections: [7:0] X I, [15:8] X Q, [23:16] Y I,
                                    [31:24] Y Q
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      tile clock gates pass the clock
``scan_in``            in    2      chain inputs
``scan_out``           out   2      chain outputs
=====================  ====  =====  ============================================================

The tile takes ``wgt_slot``, ``wgt_word`` and ``smp_data`` in the same cycle
as described in the specification's pipeline table: the word of phase p of
group g reaches the tile in cycle 10+p of that group, together with pair
4g+4+p. The correction of tile i for symbol 8g+i is on ``cor_data`` in cycle
25 of group g, with ``cor_valid`` high.

Tile timing
~~~~~~~~~~~

The tile is a synchronous block on its ``core_clk`` pin. A tile edge is a
rising edge at that pin. The top stops the pin low in bypass and when idle,
so the tile can see any number of whole cycles without an edge. Nothing in
the tile changes between tile edges, and its outputs hold while the clock
is stopped.

At every tile edge the tile registers all its inputs except ``test_mode``,
``scan_en`` and ``scan_in``. The rules below use the inputs registered at
the previous tile edge, written with a prefix r (``r.wgt_slot``), so an input
acts one tile edge after it was sampled. After a stop, the first edge uses
the inputs sampled at the last edge before it. The slot is
s = ``r.wgt_slot`` and the phase is p = s mod 4. An edge is a reset edge when
``r.core_rst_n`` is 0.

Every register in the following table holds 0 after a reset edge. At any
other edge it takes the value given, computed from the register values that
stand before the edge, and it holds where the table gives none.

================================  ======  ==================================================================
register (per neuron k = 0, 1)    loads   value
================================  ======  ==================================================================
ring entries E[0] to E[15]        every   E[2s] and E[2s+1] take the earlier and later sample of
                                  edge    ``r.smp_data``, each component rounded to ``rnd(c, 2, 6)``, if
                                          ``r.smp_valid`` is 1, and 0 if it is 0. The others hold.
read address D[L], lane L         every   with q = (s - 2) mod 8 and t = 8 (q div 4) + ``r.tile_id`` + 2 (q mod 4):
                                  edge    t - 4 for lanes 0, 1, 4 and 5, t - 3 for lanes 2, 3, 6 and 7,
                                          modulo 16
hidden select Z                   every   1 when q mod 4 is 0
                                  edge
operand O[L]                      every   lanes 0, 1, 4 and 5 with Z set: ``a_0`` of H for even lanes,
                                  edge    ``a_1`` for odd lanes. Otherwise E[D[L]], its X half for even
                                          lanes and its Y half for odd lanes.
product P[L]                      every   the complex product of O[L] and lane L's weight in
                                  edge    ``r.wgt_word``, exact in 15 bits
neuron sum N[k]                   every   p = 1: P[4k+2] + P[4k+3]. Otherwise N[k] + P[4k] + P[4k+1] +
                                  edge    P[4k+2] + P[4k+3].
correction sum C[k]               p = 1   P[4k] + P[4k+1], 16 bits
hidden value U[k]                 p = 1   ``rnd(N[k], SH1, 6)``
segment and remainder             p = 2   ``seg`` and ``r`` of U[k] as in the specification, section
                                          *Network*
offset and slope                  p = 3   active table entry ``seg``
gain G[k]                         p = 0   128 offset + slope x remainder
activated product Q[k]            p = 1   U[k] x G[k], 26 bits, with U[k] from before the edge
hidden entry H                    p = 2   ``rnd(Q[k], SHA, 6)``: [5:0] ``a_0`` real, [11:6] ``a_0``
                                          imaginary, [17:12] ``a_1`` real, [23:18] ``a_1`` imaginary
``cor_valid``                     every   1 when p = 2
                                  edge
``cor_data``                      p = 2   ``rnd(C[k], SH2, 8)``: [7:0] C[0] real, [15:8] C[0] imaginary,
                                          [23:16] C[1] real, [31:24] C[1] imaginary
switch marker M[1] to M[13]       every   M[1] takes ``r.cfg_switch`` and M[j] takes M[j-1]
                                  edge
================================  ======  ==================================================================

Sums and products are two's complement and exact in the widths given, and
N[k] wraps at 20 bits, which no input reaches. Every register but the
segment, remainder, offset, slope and gain holds a real and an imaginary
part, and each rounding acts on the two alone. A lane's operand is 6 bits
real ([5:0]) and 6 bits imaginary ([11:6]), and its weight is split as in
the specification, section *Weight words*.

The configuration registers have no reset, and they load at reset edges as
at any other:

=====================  ===============================================================
register               loads
=====================  ===============================================================
shadow entry e         ``r.cfg_pwl_data`` at every edge with ``r.cfg_pwl_we`` 1 and
                       ``r.cfg_pwl_addr`` = e
active table           the whole shadow table, as it stands before the edge, at every
                       edge with M[6] = 1
active SH1             ``r.cfg_shift_hidden`` at every edge with M[4] = 1
active SHA             ``r.cfg_shift_act`` at every edge with M[9] = 1
active SH2             ``r.cfg_shift_out`` at every edge with M[13] = 1
=====================  ===============================================================

A PWL write therefore lands in the shadow table whether the tile is
running, idle or in reset, and reaches the active table only through a
switch. A shift presented between a switch and its copy is the one copied,
because the active shifts load from the registered shift inputs at their own
marker edge. A switch marker that has not reached its copy when a reset
edge comes is lost, and that copy does not happen.

Every output is undefined until the first reset edge. A shadow entry is
undefined until written, an active entry or shift until loaded from a
defined value, and a register that loads from an undefined value becomes
undefined, except that rounding 0 gives 0 with any shift.

In the top's use the slot counts up by one at every tile edge outside a
reset, and the top sets it to 3 during a reset. The top stops the clock as
*Idle gating* in the specification describes, and at the first edge after a
stop the slot is the top's count, which can differ from the last slot plus
one. The rules hold for any slot
sequence, reset pattern and stop pattern. The tile does not allow
``test_mode`` or ``scan_en`` at 1 outside scan testing, or an unknown
value on any input, and its testbench drives neither.
