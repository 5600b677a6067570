power-02: the first gated layouts
=================================

Commit e65500c put each memory behind a gate of its own and clocked the
tile's ring entries by pointer and its once-in-four stages by slot phase.
Both levels were built from it and signed off whole (sign-off against the
limits of release 2.1).

=================================  ===============  ===============
figure                             2.0 (power-01)   power-02
=================================  ===============  ===============
tile power, TT workload            6.004 mW         5.150 mW
top power with its tiles           78.899 mW        63.888 mW
tile setup SS / hold               +15.9 / +4.9 ps  +13.4 / +0.5 ps
top setup SS / hold FF             +64.0 / +1.1 ps  +31.5 / -1.0 ps
hold buffers, tile / top           139 / 551        222 / 381
tile control mutants               17 of 20         12 of 20
=================================  ===============  ===============

Both power goals were met, the tile by 0.37 mW. Two faults stood.

The top missed hold by 1.0 ps at FF on one endpoint, from
``u_collector.out_data[22]`` into the capture buffer's write data. The tree
builder had balanced each gate and its macro as one branch, so the macros
were clocked level with their drivers or a little before them, but not by
the margin that release 2.0's ungated macros had: the delay line stood
0.1 ps after the mean of its drivers at FF, where it had led them by
4.5 ps. The memory class of the hold repair grew from 130 to 174 buffers,
128 of them on the delay line's data, addresses and enables, which come
straight from registers.

The tile's mutant check caught 12 of 20 control mutants against a bar of
14. The survivors are the reset terms of ring gates 1, 2, 3 and 5 and of
phase gate 2, whose registers are written again before the top reads them
after a reset, ``cor_valid`` (which the top does not read, and which no
longer shares its strobe with the correction register) and a PWL entry
loaded while idle, which survived in release 2.0 as well. The top's bench
can't see any of them, and it is locked.

The tile's port hold buffers grew from 135 to 215. Its clock arrivals are
balanced (input registers 110 to 117 ps at FF against a mean of 114.9), but
the tree is 13 ps deeper behind the new gates, and the register nearest the
mean, which the port budgets count from, is now a ring entry behind its
gate, which shares only the first three buffers with the input registers.
