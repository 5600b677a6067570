nlc_tile-05: first sign-off of the routed tile
==============================================

The routed tile of nlc_tile-04 was signed off in full
(``signoff run signoff/nlc_tile.toml -j 6``) on its final DEF and GDS and the
synthesized netlist. Every check passed but ``record``, which failed only
because ``runs/signoff.csv`` had no row for the tile yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for nlc_tile: run once with --record, and commit it

The run was repeated with ``--record``, which wrote the 16 figures of the tile
to ``runs/signoff.csv``, and ended in a pass::

  SIGNOFF PASS nlc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Each run took 16 minutes on six threads, most of it in the mutants, DRC and
the testbench.

=============================  ============  ==============
figure                         flow (final)  sign-off
=============================  ============  ==============
setup WNS, func SS (ps)        +27.8         +32.9
hold WNS, func FF (ps)         +5.1          +4.0
hold WNS, shift FF (ps)        \-            +4.0
mean clock latency, SS (ps)    \-            193
clock skew (ps)                19.7 (tree)   17.7
port skew (ps)                 \-            5.5
clock slew (ps)                45.7 (tree)   31.8
router markers, DRC            0             0, 0
static IR drop                 \-            0.13% (0.91 mV)
power (mW)                     \-            5.68
cell area (um2)                2,234         2,234
utilization with taps          \-            53.2%
=============================  ============  ==============

The worst hold paths at the fast corner run from the configuration inputs to
their first registers (``cfg_pwl_data[2]`` to ``pwl_data_q[2]``, +4.0 ps).
Sign-off reads them 6 ps below the flow's aim of +10 ps. The worst
register-to-register hold reported is in ``rf_read`` at +86.8 ps. The worst
setup path is the activation product, from
``u_act.neuron_path[0].hidden_real_q[2]`` to ``product_real_q[23]``
(+32.9 ps), followed by the lane multipliers, as at placement. The
``rf_read`` group keeps +291.4 ps.

Not judged by this run: timing of the tile inside the top, which reads the
tile through its Liberty views, and the scan chains, which sign-off does not
trace. The ``rtl`` check rests on random cycles for 413 of 6,735 compare
points (the upper product bits of the lanes).
