power-01: where release 2.0's power goes
========================================

Release 2.0 was rebuilt from commit f621587 (its sources with the limits of
release 2.1) on this machine with an empty build (tile flow and sign-off, then the top), and both levels came out with
release-08's figures: 6.004 mW for the tile and 78.899 mW for the top with
its tiles, setup +15.9 ps in the tile. ``make power-breakdown`` then split
each sign-off's power run by kind and by unit (TT, workload, 888 ps), and
``make power-tiles-flat`` put each tile's flat figure beside its own.

The clock-pin share of a flop is the Liberty energy of its clock pin with
the output steady, taken at the pin's rise and fall slews and weighted by
the states of the ``when`` conditions, times the pin's toggle rate from the
sign-off's activity. It comes to 1.151 fJ per flop and clock cycle in the
tile and 1.133 fJ at the top. The rest of the flops' power is their data.

By kind
-------

=====================================  ==========  ===========
kind (mW)                              tile        top
=====================================  ==========  ===========
clock tree (buffers, inverters, gates) 0.784       1.571
flops' clock pins                      1.534       2.210
flops' data                            0.862       1.154
combinational                          2.802       3.101
memories, Liberty                      ..          15.402
memories, constant of the sign-off     ..          6.900
tiles, 8 x their own sign-off          ..          48.029
leakage                                0.021       0.531
total (sign-off)                       6.004       78.899
=====================================  ==========  ===========

By unit
-------

In the tile: ``u_rf`` 0.740 mW (444 flops, 0.448 mW in clock pins), the
lanes 2.478 (344, 0.369), ``u_accumulator`` 0.605 (144, 0.145), ``u_act``
0.683 (241, 0.264), ``u_ctrl`` 0.018 (795, 0.017), the input registers
0.604 (243, 0.257), the output registers 0.091 (33, 0.033) and the clock
tree 0.784. At the top: ``u_feeder`` 1.416, ``u_wseq`` 2.185, ``u_delay``
0.733, ``u_collector`` 1.719, ``u_regs`` 0.185, ``u_capture`` 0.206,
``u_clkrst`` 0.035, the clock tree 1.571, and the macros with their
constant: capture buffer 5.158, delay line 7.113, bank 0 5.158 and bank 1
5.389 mW. Cells that synthesis left unnamed go to the units that their
output cone reaches, in proportion; 2 cells in the tile and 68 at the top
reach none and stand as unplaced (0.0004 mW).

The tile in the flat run
------------------------

Flat, each tile draws 6.006 to 6.026 mW over the whole workload run, within
0.2% of its own sign-off, and 7.80 to 7.83 mW over the bench's throughput
window (682.4 to 1,570.4 ns). The gap to the 8 mW seen before is the window:

- the tile clock runs in 2,197 of the run's 2,720 cycles, from cycle 679 on,
  so the top's tile gate accounts for 1.43 mW (6.017 x 2,720 / 2,197 =
  7.449 mW with a clock in every cycle);
- the window's own activity is higher (6.94 pJ per clocked cycle against
  6.34 outside it), which gives the other 0.37 mW;
- the top's drivers and loads at the tile's ports add 0.007 mW to tile 0,
  the SDC's clocks change nothing, and the flat run and the tile's own read
  the same parasitics with the same 157 unannotated drivers.

The plan's estimates
--------------------

- The flops' clock pins draw 1.534 mW, not 2.8: the PWL tables (768 flops)
  are gated and draw 0.0015 mW, and the tile clock runs 80.8% of the run.
- The 744 flops that hold (ring 384, hidden entry 24, activation 240,
  correction 64, output 32) draw 0.771 mW in their clock pins. Gated to
  their loads (the ring one cycle in eight, the rest one in four) they
  would save 0.627 mW before the gates' own cost, against the plan's
  0.57 mW.
- Each 256x128 macro draws 3.029 mW from its clock alone at 1.125 GHz; the
  capture buffer, never enabled in the workload, draws exactly that. The
  delay line's register file draws 2.69 pJ an edge (6.06 mW), which the
  plan's 9 mW left out; it stays clocked in bypass, where the pairs flow.

Levers chosen
-------------

Memory gates on both banks and the capture buffer (about 3 mW each when
idle) and on the delay line for cycles with no valid pair in flight; gates
on the ring by pointer and on the four slot phases in the tile. The top's
own registers in ``u_wseq`` and ``u_collector`` draw 1.33 mW in their clock
pins together; they were not gated in this release, because the top's goal
was met with the memory gates alone (run power-03) and each change at the
top costs a run of its hold repair.

Not checked: glitch power (the activity comes from simulations without cell
delays). The timer part of the breakdown runs in OpenROAD, which wrote the
sign-off's database.
