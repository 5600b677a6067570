checks-01: the project's own checks on the frozen layouts
=========================================================

The own checks ran on the layouts of commit 016dadb, with the netlists and
parasitics of the whole sign-off runs nlc_tile-07 and lancers_nlc-08
(``make checks``). Each was first seen to fail on its bad input
(``make checks-bad``).

==========================  =======================  ==========================
check                       limit                    result
==========================  =======================  ==========================
scan shift                  every chain              2 chains per tile of 1,117
                                                     flops; top chains 698, 698,
                                                     697 and 243; all shift
four-state                  no control output X      none unknown in 256 cycles,
                                                     RTL and netlists
SLVT share                  32%                      tile 7.0%, top 2.4%
tile utilization            58%                      54.7%
channels                    12 um                    11.88 um center, 10.37 um
clock insertion, core_clk   595 ps                   414.0 ps flat
clock skew, core_clk        100 ps                   38.8 ps flat over 19,969
                                                     registers
reg_clk                     595 ps, 100 ps           385.1 ps, 2.7 ps
rf_read at SS with OCV      0                        +296.1 ps
flat setup, SS              0                        +30.3 ps (func and bypass)
flat hold, FF               0                        +8.3 ps (every mode)
bench on final netlist      28 cycles, 2,000         12 runs pass, latency 28,
                                                     2,000 symbols per 1,000
idle power (TT)             15% of workload          bypass 5.1%, idle 8.5%
==========================  =======================  ==========================

The flat timing reads each level's final netlist and links the top, with
each tile copy's parasitics read under its path. Its worst setup path lies
in a tile (``u_tile_6/u_act.neuron_path[1].hidden_real_q[1]`` to
``product_real_q[25]``, +30.3 ps), and its worst hold path is the top's scan
input into the sequencer's broadcast register (+8.3 ps at FF). The hold at
the tile's ports (+5.3 ps alone at FF) did not get worse flat.

The idle power is standard-cell power from activity of the bench runs on the
final netlist with the sign-off's parasitics at TT: 68.8 mW in the workload,
3.5 mW in bypass and 5.9 mW with no valid input. The memories draw about
15 mW in every run and are left out, as the requirement asks.
