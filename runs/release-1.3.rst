Release 1.3
===========

Release 1.3 of lancers-nlc adds a capture that starts on a training pair:
a ``CAP_CTRL`` write with bits 0 and 1 set waits for the first output pair
with a training flag, which becomes entry 0, and ``STATUS`` bit 5 shows the
wait. It is made in metal alone on the routed top of release 1.2, and the
tile is release 1.2's. The frozen sources of release 1.2 stay in ``rtl/``,
``tb/``, ``model/`` and ``tests/``; the change to them is
``eco/capture_train.patch``, which make applies to a copy. Release 1.3 is
commit 717e6ec. Its layouts were built from a clean checkout of commit
173e3b2 with an empty ``build/`` by ``make signoff`` with the release bars
(run release-07, ``SIGNOFF_FLAGS=--release``), which compared every figure
with those that the working sign-off of the same layouts recorded (runs
nlc_tile-12 and lancers_nlc_eco-01) within sign-off's 2%. The tile passed
whole (28 checks), and the tile's stream and the change's start equalled
release 1.2's digests in every structure. The change's sign-off then failed
its gate simulation, size and equivalence checks, and its record check on
the synthesized cell count, because that make had built no full synthesis
of the changed RTL (``build/eco/synth/lancers_nlc.v``), which the working
build had from ``make eco-synth``. Commit 717e6ec makes ``make signoff``
build it and changes nothing else. On the same build ``make eco-synth``,
the change's whole sign-off with the release bars (SIGNOFF PASS, 32 checks),
``make checks-eco checks-bad views`` then passed (run release-07, second
part), with ``make check-eco-bench-bad`` among the bad inputs: the changed
bench passes on its wrapper alone and fails every broken wrapper, a
``CAP_INDEX`` response in the fifth cycle (``late_staging``) among them.

The change
----------

The interface document gives the register bit, the status bit and the
outcome wherever requests meet. In the RTL, ``nlc_regs`` registers bit 1 of
a ``CAP_CTRL`` start beside the start (``capture_train``) and shows
``capture_waiting`` as ``STATUS`` bit 5, and ``nlc_capture`` gains the
``capture_waiting`` register, set by a start on a training pair and cleared
when entry 0 is stored, and stores a pair while it waits only if the pair
carries a training flag. ``ID`` is unchanged.

The model, the vectors and the testbench of the patch add a second part to
the ``axi`` run with every meeting case of the interface, hold the
``CAP_INDEX`` response to the interface's 4 ``reg_clk`` cycles, and add a
wrapper that answers it in the fifth cycle (``late_staging``), which the
bench fails (``make check-eco-bench-bad``). Ten faults planted in the new
logic each fail the ``axi`` run (sign-off's faults check).

The metal-only change
---------------------

``flow/eco_map.py`` found 13 changed registers by simulating the layout's
netlist and a synthesis of the changed RTL held to the spares' kinds on the
same random values: ``u_capture.entry[8:0]``, ``u_capture.write``,
``u_regs.s_axi_rdata[5]`` and the new ``u_capture.capture_waiting`` and
``u_regs.capture_train``. It mended the first ten at one existing net, the
inverted valid flag of the delay line's last stage where one gate of the
capture's store path reads it: that gate now takes ``!valid | (waiting &
!train[0] & !train[1])``, so a waiting capture stores only a pair with a
training flag; ``s_axi_rdata[5]`` takes its old next state ORed with a
product of six existing nets and the wait; the new registers' cones were
copied (seven gates). Every gate went onto the nearest free spare that gives
its function, with pins joined or left tied where a larger kind stood in,
and spare buffers went beside the drivers of the long nets, which are routed
at double width. The two spare flops that the new registers took were
renamed to them, so that the equivalence check pairs them.

The spares used, as the change report of release-07 lists them
(``build/eco/map.txt``); ``as`` is the function each gives, with pins
joined or tied where a larger kind stands in:

====================  ======  ======  =========================  =========================================
spare                 kind    as      for                        drives
====================  ======  ======  =========================  =========================================
spare_u_feeder_1      SDFHx1  flop    u_capture.capture_waiting  its own chain and the gates that read it
spare_u_regs_1        SDFHx1  flop    u_regs.capture_train       its own chain and the gates that read it
spare_u_feeder_2      INVx1   INVx1   store path                 spare_u_feeder_11/B, spare_u_capture_5/A
spare_u_feeder_11     AND2x2  AND2x2  store path                 spare_u_feeder_12/A
spare_u_feeder_12     AND2x2  AND2x2  store path                 spare_u_feeder_17/B
spare_u_feeder_17     OR2x2   OR2x2   store path                 _08187_/B
spare_u_feeder_3      INVx1   INVx1   u_capture.capture_waiting  spare_u_feeder_7/B1
spare_u_feeder_4      INVx1   INVx1   u_capture.capture_waiting  spare_u_feeder_18/A1, spare_u_feeder_7/A3
spare_u_feeder_8      AO32x1  AND2x2  u_capture.capture_waiting  spare_u_feeder_18/A2
spare_u_feeder_18     AO21x1  AO21x1  u_capture.capture_waiting  spare_u_feeder_7/A1
spare_u_feeder_7      AO32x1  AO32x1  u_capture.capture_waiting  spare_u_feeder_6/B2
spare_u_feeder_6      AO32x1  AND2x2  u_capture.capture_waiting  spare_u_feeder_1/D
spare_u_regs_6        AO32x1  AND2x2  u_regs.capture_train       spare_u_regs_1/D
spare_u_regs_2        INVx1   INVx1   u_regs.s_axi_rdata[5]      spare_u_regs_11/A
spare_u_regs_3        INVx1   INVx1   u_regs.s_axi_rdata[5]      spare_u_regs_11/B
spare_u_regs_4        INVx1   INVx1   u_regs.s_axi_rdata[5]      spare_u_regs_7/B1
spare_u_regs_11       AND2x2  AND2x2  u_regs.s_axi_rdata[5]      spare_u_regs_8/B1
spare_u_regs_12       AND2x2  AND2x2  u_regs.s_axi_rdata[5]      spare_u_regs_8/B2
spare_u_regs_7        AO32x1  AND2x2  u_regs.s_axi_rdata[5]      spare_u_regs_18/A2
spare_u_regs_8        AO32x1  AND2x2  u_regs.s_axi_rdata[5]      spare_u_regs_18/A1
spare_u_regs_18       AO21x1  AND2x2  u_regs.s_axi_rdata[5]      spare_u_regs_17/B
spare_u_regs_17       OR2x2   OR2x2   u_regs.s_axi_rdata[5]      u_regs.s_axi_rdata[5]/D
spare_u_regs_5        BUFx2   BUFx2   repeater                   spare_u_feeder_3/A
spare_u_feeder_5      BUFx2   BUFx2   repeater                   spare_u_feeder_2/A, spare_u_feeder_4/A
spare_u_collector_5   BUFx2   BUFx2   repeater                   spare_u_feeder_12/B, spare_u_feeder_8/B2
spare_u_collector_12  AND2x2  BUFx2   repeater                   spare_u_feeder_11/A, spare_u_feeder_8/B1
spare_u_collector_11  AND2x2  BUFx2   repeater                   spare_u_feeder_6/B1
spare_u_capture_5     BUFx2   BUFx2   repeater                   spare_u_regs_12/B
spare_u_capture_17    OR2x2   BUFx2   repeater                   spare_u_feeder_17/A
====================  ======  ======  =========================  =========================================

Figures of the change from sign-off's ``[frozen]`` check against release
1.2's final DEF (release-07): cells_added 2 and cells_removed 2 (the two spare flops under their
new names, which the table excepts), cells_resized 0, cells_moved 0,
nets_rerouted 322; base layers, placement, ports, pins and outline unchanged.

Targets
-------

=========================================  ===================  =================================================
item                                       1.2 (release-06)     1.3 (release-07)
=========================================  ===================  =================================================
spares                                     tile 150, top 100    29 of the top's used; no cell added, resized or
                                                                moved; two spare flops renamed to their registers
sign-off                                   PASS at both levels  PASS: tile 28 checks, top 32 with ``[frozen]``
                                                                base layers and placement and the release bars
tile GDS                                   the digests          equal in every structure (check-frozen-gds)
setup at SS, flat                          +36.3 ps             +36.3 ps (top alone +74.7 ps)
hold at FF, each level and flat            tile +4.1, top       tile +4.1, top +3.1, flat +2.7 ps in every mode
                                           +3.1, flat +3.9 ps
outlines, tile utilization                 1.1's, 58.8%         unchanged
power at TT, workload, top with tiles      73.839 mW            73.844 mW (+0.007%)
power at TT, workload, tile                5.523 mW             5.523 mW (the same tile)
global-route overflow, top                 109 edges            the change's incremental route reported 47 edges
                                                                over the adjusted capacity, all with free tracks,
                                                                and detailed routing ended with no violation
capture on a training pair                 absent               every meeting case in the ``axi`` run, on the RTL
                                                                and the final netlist (bench and gatesim)
``CAP_INDEX`` response                     bench bound 8        bound 4; a response in the fifth cycle fails
=========================================  ===================  =================================================

Other figures of release-07: insertion delay 403.5 ps (``core_clk``) and
370.5 ps (``reg_clk``), skew 33.0 and 3.3 ps, ``rf_read`` +291.4 ps, SLVT 7.7%
and 4.7%, idle power at TT 5.0% (bypass) and 8.7% (no valid input) of the
workload's, IR drop at the top 1.48%, mutants of the changed RTL at the top
29/30 and 20/20 (control), coverage 100%, all 20 chains shift with the two
taken spare flops in them, and no control output unknown after reset on the
changed top's netlist.

Still open
----------

- The top's global-route overflow of release 1.2, 109 gcell edges each by
  one track (signoff/pending). The change's incremental route is reported on
  another basis (47 edges over the adjusted capacity, all with free tracks),
  so the two counts are not compared.
- The change's spares are those of the mapping, not a minimum: one repeater
  stands 57 um from the gate that drives it, because the buffer beside that
  gate was taken.
- ``ID`` still reads 0x4E4C4301; firmware tells release 1.3 by a start on a
  training pair and ``STATUS`` bit 5 (integration notes).
- The figures that depend on the SRAM macros are estimates, as before.
