nlc_tile-10: the tile with hold repaired at its causes
======================================================

The tile of release 1.1. Against the baseline (run record hold-baseline-1.0:
853 hold buffers, 440 of them on input paths, 254 between the branches of
two clock gates and 159 on scan links), four layouts were made in the
working build, each from the stage whose inputs had changed:

==========  ====================================================  =========  ============  ==========  ===========
layout      change                                                hold bufs  setup (ps)    hold (ps)   utilization
==========  ====================================================  =========  ============  ==========  ===========
1           input hold budget 20 ps; hold margin 10 to 5 ps;      132        31.1 (flow)   6.1 (flow)  56.4%
            scan chains by leaf; setup alone at global route;
            ECO after routing (margins 5 and 5); 53.568 um wide
2           outline 51.840 x 77.760 um                            267        22.0 (flow)   4.0 (flow)  58.9%
3           ECO hold margin 5 to 2 ps                             116        31.1 (SS)     1.7 (SS)    58.5%
4           no repair at global route; ECO setup margin 30 ps     115        38.1 (SS)     1.7 (SS)    58.5%
==========  ====================================================  =========  ============  ==========  ===========

Flow figures are the router's extraction after detailed routing; SS
figures are the sign-off's timing group (``signoff run ... --only timing``)
on the routed tile.

Layout 1 kept the release-1.0 outline and fell to 56.4% utilization, a
point and a half under the specification's 58%, since the buffers that
release 1.0 spent on hold were gone. The outline was set again from the
routed area: 2,190 um2 at 58% asks for 3,776 um2 of core, which on the
grids is 51.840 x 77.760 um.

In layout 2 the ECO after routing found three endpoints under its 5 ps hold
margin, all at input ports (``weight_q`` from ``wgt_word``, worst 4.0 ps),
and put in 151 buffers, because it reads wires a little worse than
extraction. Hold inside the tile was not short: its worst register path had
28.6 ps at FF. Layout 3 took the ECO's hold margin to 2 ps, which left the
ports at 1.7 ps (SS) and 3.3 ps (FF) at sign-off and added no buffer.

Layout 3 read 31.1 ps of setup at SS, under release 1.0's 34.1 ps. The
global-route stage's setup repair had worked on an estimate that reads the
clock tree late: with it the router's extraction read 22.0 ps after routing,
without it 31.4 ps. Layout 4 repairs nothing at global route and aims the
ECO at 30 ps on the router's extraction, which reads setup about 9 ps worse
than sign-off; the ECO then had nothing to do, and sign-off read 38.1 ps.

Layout 4 is the tile of release 1.1. Its hold buffers by class, on the
sign-off's extraction at FF:

==========  ========  ============  ============
class       buffers   worst (ps)    median (ps)
==========  ========  ============  ============
shift       5         8.8           13.5
port        110       8.3           9.8
rest        0
total       115
==========  ========  ============  ============

The port buffers are on inputs whose registers hang on leaves up to 19 ps
later than the mean arrival (``smp_data_q[58]``: 118.0 ps against a mean of
99.0 ps), within sign-off's 30 ps for port registers; each needs one buffer
(requirement 134.1 ps, arrival 131.0 ps without it).
