nlc_tile-03: clock tree of the tile
===================================

The tree of ``core_clk`` was built on the placed tile (``make cts-tile``)
with the clock wires estimated on M5 and the skew bounded at 40 ps. Timing
repair was moved out of the tree step into the ``POST_CTS`` hook, which sets
``::clock_tree_built``, reads the constraints again so that the port budgets
count from the tree's mean arrival, and then repairs setup at the slow corner
and hold at the fast one, with 10 ps of margin on each.

The tree has 86 buffers at a depth of five to six levels over 2,234 registers
and 18 clock gates::

  [INFO CTS-0901]  Latency 204.1 - 223.8 ps, skew 19.7 ps, largest slew at a register 45.7 ps, wire 3922 um
  [WARNING CTS-0927] core_clk reaches a clock gate or divider 135.6 ps before its last register.

The gates sit early in the tree by design, so the stock skew report (153 ps,
from a gate's clock pin to a register) overstates the skew between registers.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, which hides the scan paths
(``QN`` to ``SI``) from hold repair although shift mode times them. The hook
therefore lifts the case analysis on ``scan_en`` before the repair. In the
first attempt this also timed the port's own paths into every ``SE`` pin
against the functional input budget of 470 ps, and the repair began at
-196.9 ps on ``u_accumulator.neuron_sum[0].real_q[4]/SE`` and changed over
6,000 cells, most of them by threshold. No mode times these paths (``scan_en``
is constant in both), so the hook now also declares a false path from the
freed port. The buffer tree that placement repair built on ``scan_en``
(three buffers at the port, 116 leaf nets) is kept.

=======================  ================  =================
after the tree           scan_en free      false path added
=======================  ================  =================
setup WNS start (ps)     -196.9 (SE pin)   \-
resized cells            6,275 (5,264 Vt)  1,599 (1,351 Vt)
setup WNS (ps)           +26.2             +26.3
hold endpoints           333               325
hold buffers             560               548
hold WNS, fast (ps)      +10.0             +10.1
=======================  ================  =================

The figures are on estimated wires. After the pin change of nlc_tile-04 the
tile was placed again, and the tree step then gave +26.2 ps of setup slack and
+10.0 ps of hold slack with 613 hold buffers.

Not checked here: the clock gates' own enable timing was left to sign-off,
which passed it in nlc_tile-05.
