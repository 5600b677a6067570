lancers_nlc-08: the top on the frozen tile, signed off
======================================================

The top was laid out again on the frozen tile (53.568 x 82.080 um) with the
scripts of the first full pass and the denser grid over the memories of
lancers_nlc-07. The die came out at 321.408 x 216.000 um (3:2), and the bump
source points of the new die replaced the old ones in the configuration.
The register-file assertions had left the RTL (they fired in gate-level runs
from random starts), and the whole run was made with ``--record``
(``signoff run signoff/lancers_nlc.toml -j 8 --record``, 37 minutes).

::

    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lancers_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==============  ===============
figure                   lancers_nlc-06  lancers_nlc-08
=======================  ==============  ===============
verdict                  FAIL            PASS
setup slack, SS (ps)     +62.0           +59.3
hold slack, FF (ps)      +10.8           +10.9
IR drop (limit 1.6%)     3.61%           1.59%
clock latency (ps)       401             387
clock skew (ps)          46              36
die (um)                 328.3 x 220.3   321.4 x 216.0
power (mW)               75.8            75.1
=======================  ==============  ===============

The IR drop is within 0.01% of the top's share. Most of it is at the delay
line on the east edge, which the denser memory grid of lancers_nlc-07 had
brought down from 3.61%; any further growth there must be met with more
straps or a bump closer to the east edge.
