lancers_nlc-10: sign-off of the top on the 77.76 um tile
========================================================

The whole sign-off of the layout of lancers_nlc-09 (commit c5d7870, 12,259
placed cells of its own) by ``signoff run signoff/lancers_nlc.toml -j 8
--record`` took 37 minutes and passed 28 checks. The one failure was inherited:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail nlc_tile: build/signoff/nlc_tile/report.json says FAIL
    SIGNOFF FAIL lancers_nlc (not signed off): 28 passed; failed: levels

The tile's last report was nlc_tile-09, which failed only its ``record``
check on the moved outline. Both are cleared by recording the tile's figures,
which the release run does (``--record``).

The worst setup path crosses from ``reg_clk`` to ``core_clk``, the bank
switch request into the weight sequencer, and carries 12 hold buffers that
repair put in at global route:

::

    Startpoint: u_regs.requested_set[4]$_SDFFE_PP0P_ (reg_clk)
    Endpoint: u_wseq.active_bank$_DFFE_PP_ (core_clk)
      0.4952 v u_regs.requested_set[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      0.5391 v hold6788/Y (BUFx2_ASAP7_75t_R)
      ...
      1.2234 ^ u_wseq.active_bank$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
      0.0146   slack (MET)

It meets, with less margin than lancers_nlc-08 (+59.3 ps). The hold buffers
come from the global-route estimate of the memories' clock, which is 80 ps
later than the routed tree (lancers_nlc-09); hold at FF is +12.0 ps, so they
were not removed by hand.

=======================  ==============  ==============
figure                   lancers_nlc-08  lancers_nlc-10
=======================  ==============  ==============
verdict                  PASS            FAIL (levels)
die (um)                 321.4 x 216.0   321.4 x 213.8
die area (limit 68,900)  69,424          68,730
setup slack, SS (ps)     +59.3           +14.6
hold slack, FF (ps)      +10.9           +12.0
IR drop (limit 1.7%)     1.59%           1.58%
clock latency (ps)       387             390
clock skew (ps)          36              37
power (mW)               75.1            74.9
=======================  ==============  ==============

The top's drop stays at the delay line on the east edge; with the new share
of 1.7% it has 0.12% in hand, so no strap or bump was added.
