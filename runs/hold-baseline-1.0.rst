hold-baseline-1.0: hold buffers of release 1.0 by class
=======================================================

The baseline that release 1.1 is measured against. It counts the hold
buffers of the release-1.0 layouts (commit f27d2ec; the routed databases of
nlc_tile-09 and lancers_nlc-10, which release-02 rebuilt identically) by the
class of path that asked for them, and measures how far the flow's parasitic
estimates stand from extraction.

What was run
------------

- ``flow/hold_classes.tcl`` on each level's signed-off netlist and its
  fast-corner SPEF from release-02's sign-off, with the functional
  constraints of commit f27d2ec and ``scan_en`` freed, as the flow's repair
  has it (at the top, the tile by its fast timing view). It follows the worst
  early path through every cell named ``hold<N>``, which is how the repair
  names its hold buffers, and classes it by that path: ``shift`` (ends on a
  scan input), ``crossing`` (launch and capture clocks differ), ``memory``
  (starts or ends on a memory), ``port`` (starts or ends on a port or a
  tile's pin), ``rest`` (register to register in one clock).
- ``flow/estimate_gap.tcl`` on each level's routed database (the flow's
  ``6_final.odb``): hold slack at the fast corner of every endpoint under
  60 ps, once on the placement estimate that the flow uses after the tree
  (clock wires on M5) and once on the router's extraction of the routed
  wires with the kit's rules. Sign-off extracts the same layouts again; on
  the 1.1 tile the router read the worst hold 2.8 ps, sign-off 1.7 ps at SS
  and 3.3 ps at FF.
- The stage summaries that the top's flow writes (``report_stage.tcl``),
  which give the memories' clock arrival at global route and after routing.

Hold buffers by stage
---------------------

From the flow's logs (``RSZ-0032``):

=====================  ==========  ==========
stage                  nlc_tile    lancers_nlc
=====================  ==========  ==========
placement              0           9
after the tree         586         833
global route           267         2,584
after detailed route   (no ECO)    2
in the final layout    853         3,419
=====================  ==========  ==========

The tile counts once; it stands eight times, so its 853 buffers are 6,824
cells of the block. The 948 of the earlier tile (nlc_tile-03, nlc_tile-04)
were on a larger outline; 853 is the release-1.0 figure.

Hold buffers by class
---------------------

The slack is that of the worst early path through each buffer, at FF on the
sign-off's extraction, with the buffers in place:

==========  ========  ============  ============  ========  ============  ============
class       tile      worst (ps)    median (ps)   top       worst (ps)    median (ps)
==========  ========  ============  ============  ========  ============  ============
shift       159       13.2          20.2          964       13.2          68.7
crossing    0                                     1,446     92.6          135.0
memory      0                                     217       15.5          34.5
port        440       9.6           16.4          415       16.0          49.7
rest        254       15.1          21.5          377       18.1          66.1
total       853                                   3,419
==========  ========  ============  ============  ========  ============  ============

The top's medians of 35 to 135 ps, and the crossing class with no path under
92.6 ps, show buffers that the routed design does not need: nine of them sit
on the crossing below, which would still hold with several taken out.

One path of each class
----------------------

The worst early path through a buffer of the class, with its hold
requirement (capture clock, plus 8 ps of uncertainty, less the common-path
pessimism, plus the library's hold time):

tile, shift: ``u_ctrl.shadow[7].entry_q[15]`` (clock 96.7 ps) to the scan
input of ``u_ctrl.active_q[208]`` (clock 122.5 ps, another clock gate's
branch). Requirement 122.5 + 8.0 - 5.1 + 10.1 = 135.5 ps; the data arrives at
148.7 ps through one buffer (14.6 ps), slack 13.2 ps; without the buffer,
about -1.4 ps. Skew between the branches of two clock gates, not the link's
length, asks for it.

tile, port: input ``cfg_shift_act[2]``, at the mean clock arrival (98.3 ps)
with a minimum input delay of 0, to ``shift_act_q[2]`` (clock 109.4 ps).
Requirement 109.4 + 8.0 + 8.0 = 125.4 ps; the input buffer brings the data to
123.4 ps, and one hold buffer to 135.0 ps. 440 of the tile's buffers are of
this kind: the budget let every input change at the mean clock arrival,
although the top drives them from its own registers. Flat in release 1.0,
the earliest functional input of tile 0 arrived 30.3 ps after the tile's mean
register clock at FF, the median 58.9 ps.

tile, rest: ``u_ctrl.shadow[1].entry_q[6]`` (clock 95.7 ps) to
``u_ctrl.active_q[30]`` (clock 121.8 ps): 26 ps of skew between the branches
of two clock gates. Requirement 133.0 ps, arrival 148.1 ps with one buffer.

top, shift: ``u_feeder.delay1_data[30]`` (clock 192.5 ps) to the scan input
of ``u_feeder.broadcast2_data[58]`` (clock 233.2 ps, behind the branch gate).
Requirement 234.2 ps, arrival 247.4 ps with one buffer.

top, crossing: ``u_regs.pwl_data[20]`` (``reg_clk``, clock 184.2 ps) to
``u_wseq.config1_pwl_data[20]`` (``core_clk``, clock 240.9 ps). Requirement
257.0 ps; nine buffers bring the data to 349.6 ps, slack 92.6 ps.

top, memory: ``u_delay.write_data[51]`` to the delay line's memory.
Requirement 261.5 ps, of which 50 ps is the memory's hold time; arrival
277.0 ps.

top, port: input ``s_axi_rready`` at the mean ``reg_clk`` arrival to
``u_regs.s_axi_rvalid`` (clock 209.6 ps). Requirement 221.6 ps, arrival
237.6 ps.

top, rest: ``u_wseq.macro_slot[0]`` (clock 196.8 ps) to
``u_wseq.word_slot[0]`` (clock 241.2 ps). Requirement 240.7 ps, arrival
258.8 ps.

Estimates against extraction
----------------------------

At the top, the global-route estimate put the memories' clock 80 ps later
than extraction of the same routed tree at SS (438 to 516 ps against 355 to
414 ps) and 65 ps later at FF. The tree's nets carry a rule of double spacing,
and the estimate counts them at the layers' packed capacitance: the net of
``clkbuf_leaf_2_core_clk`` read 41.2 fF against 28.7 fF extracted, its stage
delay 84.8 ps against 48.6 ps on the next. After the tree, on the placement
estimate with clock wires on M5, the same clock read 361 ps against 355 ps.
Hold repaired at global route therefore saw the capture clocks of the
crossings and of the memories late, and buffered their paths; that is where
2,584 of the top's buffers came from.

Hold slack at FF, extracted less estimated after the tree, over the endpoints
under 60 ps in both:

=============  =========  ========  ========  ========  ========  ========
level          endpoints  worst     1%        5%        median    best
=============  =========  ========  ========  ========  ========  ========
nlc_tile       3,833      -10.4     -5.3      -3.3      -0.1      +4.7
lancers_nlc    3,618      -29.7     -11.3     -3.4      +0.4      +22.2
=============  =========  ========  ========  ========  ========  ========

The top's worst cases are the AXI registers' inputs from the ports, all with
more than 25 ps of extracted slack.

What follows for 1.1
--------------------

- Hold is repaired after the tree on the placement estimate, with a margin
  of 5 ps at both levels (the gap above), and after detailed routing on
  extracted wires; global route repairs setup only.
- The tile's inputs, other than the scan inputs, hold for 20 ps after the
  mean clock arrival at FF, below the 30.3 ps that the release-1.0 top gave
  the earliest one. The top repairs its side against the tile's timing view,
  once for the eight tiles.
- Scan chains are ordered by clock leaf once the tree is built.
