checks-02: the project's own checks on the 58% tile and the 213.84 um top
=========================================================================

The own checks ran with ``make checks`` on the layouts of nlc_tile-08 and
lancers_nlc-09, with the netlists and parasitics of the sign-off runs
nlc_tile-09 and lancers_nlc-10, and with the bench of commit 04cb535 (exact
AXI cycles and reset checks). Idle power is now measured at SS as well as TT.

The first attempt stopped in the scan shift check:

::

    FAIL lancers_nlc: chain at scan_out[16] passes CKINVDCx16_ASAP7_75t_R rebuffer1043, which it cannot follow

Repair had used clock-class inverters (CKINVDC) as data inverters in top
chains 16 and 18, which neither the floorplan check nor the shift check
traced. Both now follow them as inverters; their bad inputs still fail. The
second attempt passed every check in 18 minutes.

==========================  =======================  ==========================
check                       limit                    result
==========================  =======================  ==========================
scan shift                  every chain              2 chains per tile of 1,117
                                                     flops; top chains 698, 698,
                                                     697 and 243; all shift
four-state                  no control output X      11 top outputs and the tile
                                                     output known for 256 cycles,
                                                     RTL and netlists
SLVT share                  32%                      tile 7.4%, top 1.0%
tile utilization            58% within a point       58.1%
channels                    12 um                    11.88 um center, 10.37 um
clock insertion, core_clk   595 ps                   420.5 ps flat
clock skew, core_clk        100 ps                   43.3 ps flat over 19,969
                                                     registers
reg_clk                     595 ps, 100 ps           371.7 ps, 4.4 ps
rf_read at SS with OCV      0                        +237.6 ps
flat setup, SS              0                        +13.6 ps (func and bypass)
flat hold, FF               0                        +8.7 ps (every mode)
bench on final netlist      28 cycles, 2,000         12 runs pass, latency 28,
                                                     2,000 symbols per 1,000
idle power, TT              15% of workload          bypass 5.0%, idle 8.5%
idle power, SS              15% of workload          bypass 6.6%, idle 10.0%
IR drop over both levels    2% per rail              1.67%
bump sources                as placed                144 per rail, as placed
==========================  =======================  ==========================

Standard-cell power of the workload is 68.6 mW at TT and 56.1 mW at SS
(0.63 V), with 15.1 mW for the memories from their Liberty in both. The
flat setup path is the one of lancers_nlc-10, one picosecond worse flat than
at the top alone. The ``rf_read`` group lost 58 ps against checks-01 on the
denser tile (``u_tile_4/u_rf.read_address_q[13]`` to
``lanes[3].u_lane.operand_q[6]``) and keeps 237.6 ps.
