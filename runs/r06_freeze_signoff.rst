..
   =============================================================================
   r06_freeze_signoff.rst
   Whole sign-off of the new RTL freeze
   =============================================================================

=======================================
R06 Whole Sign-off of the RTL Freeze
=======================================

1 Run
=====

The layout was built from an empty build folder in a fresh clone of commit
925d6a3 by ``make signoff-frozen SIGNOFF_FLAGS=--record NUM_CORES=8``. The
RTL is that of commit 7a9028f, the last RTL change. Synthesis to GDS took
8 minutes, the project's own checks 2 minutes and the sign-off command 57
minutes, 23 of them in DRC. The verdict was SIGNOFF PASS with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable. The
verdict line of every check is in ``excerpts/r06_signoff.txt``. This routed
database is the frozen database of the kit-update ECO. The release run of
the same configuration in the same clone at commit c466f13, which changed no
layout input, gave SIGNOFF PASS with 30 checks passed
(``excerpts/r06_release.txt``).

.. image:: pictures/r06_final.png
   :width: 600

2 Cause and Fix
===============

The layout of commit 7a9028f, repaired with a setup margin of 0.20 ns, read
+0.212 ns in the flow's final timing but +0.128 ns in the sign-off command,
against the 0.27 ns that the Block Specification, section 10.7, requires of
the frozen database. A trial at a margin of 0.40 ns reached +0.401 ns in the
flow and only +0.171 ns in sign-off. Its worst path ran from
u_splat/beat_column_q[0][10] through an inv_12 on a long wire to
u_splat/spl_ready. The router's own extraction, which the flow's final
timing reads, gave that net 0.252 pF, and the sign-off command's extraction
of the same DEF gave 0.358 pF. Over the 989 nets above 0.1 pF the median
ratio of the two is 1.01 and the largest 1.71, so the gap lies on a few long
nets and not in the totals. The flow repairs at global routing on estimates
and after detailed routing on the router's own extraction, never on the
sign-off command's (an earlier version of this record said that it had no
repair on extracted wires, which was wrong), so both repair margins were
raised to cover the gap.

A trial at 0.55 ns reached +0.467 ns in sign-off but left three pins over
the 0.75 ns slew limit at ss (u_splat/load_slew34432/A at 0.802 ns), on a
net that sign-off read at 0.241 pF against the router's 0.184 pF. With the
slew margin raised from 30% to 45% as well, the next trial passed the slack,
electrical and clocks checks, and R06 rebuilt it from the commit with a
byte-identical DEF.

=========================  ===========  ===========  ===========  ===========
Figure (ss, func mode)     7a9028f      0.40 ns      0.55 ns      R06
=========================  ===========  ===========  ===========  ===========
Repair margins             0.20 / 30%   0.40 / 30%   0.55 / 30%   0.55 / 45%
Setup slack, flow          +0.212 ns    +0.401 ns    +0.539 ns    +0.603 ns
Setup slack, sign-off      +0.128 ns    +0.171 ns    +0.467 ns    +0.507 ns
Hold slack (ff), sign-off  not noted    +0.104 ns    +0.108 ns    +0.044 ns
Slew limit at ss           met          met          3 pins over  met
Placed standard cells      87,221       87,623       88,213       89,208
=========================  ===========  ===========  ===========  ===========

3 Result
========

The following table compares the main figures with R05.

==========================  ==============  ==============
Figure                      R05             R06
==========================  ==============  ==============
Setup slack (ss)            +0.240 ns       +0.507 ns
Hold slack (ff)             +0.120 ns       +0.044 ns
Synthesized cells           62,018          63,301
Placed standard cells       85,725          89,208
Utilization (placed cells)  56.4%           56.9%
Power (workload)            247.3 mW        256.6 mW
IR drop, VPWR               0.12%           0.12% (2.19 mV)
Clock skew, sign-off        0.596 ns        0.728 ns
core_clk port skew (func)   0.310 ns        0.324 ns
Router violations           0               0
Coverage, lines/branches    not noted       99.67% / 98.70%
Mutants, all/control        not noted       27 of 30 / 19 of 20
Pixels per clock (bench)    3.86            3.91
==========================  ==============  ==============

The five worst setup paths at ss and hold paths at ff, as the sign-off
command reports them, are the following. Stage counts come from the run
summary of the same build.

=======  ======  =================================================  =================================================
Slack    Stages  Start                                              End
=======  ======  =================================================  =================================================
+0.507   28      u_splat/beat_count_q[0]                            u_splat/g_bank[1].u_bank.entry_word[2][1]
+0.564   25      u_splat/g_bank[1].u_bank.count_q[1]                u_splat/spl_ready
+0.606   27      u_splat/g_bank[1].u_bank.count_q[1]                u_splat/beat_lanes_q[0][3]
+0.677   25      u_splat/g_bank[1].u_bank.count_q[1]                u_splat/beat_color_q[0][25]
+0.711   n/a     u_splat/g_bank[1].u_bank.count_q[1]                u_splat/beat_frame_q[0][0]
+0.044   1       u_fabric/u_depth_stream.entry_q[3][52]             u_fabric/u_depth_stream.entry_q[3][61] (scan in)
+0.067   1       u_project/weight_q[7][5]                           u_project/weight_q[8][5]
+0.068   1       u_project/weight_q[11][8]                          u_project/weight_q[12][8]
+0.069   1       u_project/weight_q[9][10]                          u_project/weight_q[10][10]
+0.073   1       u_project/g_lane[1].u_lane.s17_depth_a_q[7]        u_project/g_lane[1].u_lane.s18_depth_a_q[7]
=======  ======  =================================================  =================================================

The clock report of the same build gives the trees at the slow corner.
core_clk has 3,536 tree cells, 130 gates and 13 levels. Its registers are
reached between 3.971 and 4.629 ns (mean 4.155 ns, skew 0.658 ns), the free
ones with 0.658 ns of skew, the gated ones with 0.450 ns and the SRAM clock
pins with 0.585 ns. ring_clk has 121 cells and reaches its 495 sinks between
2.896 and 3.047 ns. At the fast corner core_clk reaches its registers between
1.466 and 1.708 ns. The tree builder estimated 266 ps of skew at the tree
step, against 278 ps on the layout of commit 7a9028f, whose tree had 2,689
cells and 15 levels. The rise of the final skew from 0.555 ns there to 0.658
ns here therefore comes after the tree step, from routed clock wires.

The project's own checks passed on the same build: equivalence of the scan
netlist with the RTL, the four-state reset check on the RTL and the
synthesized netlist, the shift through all 16 chains, the 15 unit testbench
runs, the floorplan check, the reset path report (no path from a reset pin
to a held-bank pin except through a synchronizer) and the clock report and
run summary. The kit-update report counted 2,490 banned instances (2,108
clkbuf_1, 91 clkinv_1, 270 dlygate4sd3_1, 18 dlygate4sd2_1, 3 xnor3_1),
2.79% of 89,154 standard cells, and setup slack of +0.322 ns and hold slack
of +0.066 ns by the flow's extraction with the raised capacitance.

4 Not Checked and Open
======================

* Clock skew by sign-off rose from 0.596 ns in R05 to 0.728 ns. The clocks
  check passed, and the port register skew stays within its bound. Next, the
  late free registers should be traced to their routed branches, and the
  tree's upper nets routed on met3 and met4 with their non-default rule,
  to match what the tree builder estimates.
* Global routing ended with 705 gcell edges over their adjusted capacity
  (R05: 332), rising during repair. The rise
  was not investigated in this run, and the overflow stays because the
  detailed router resolves it with 0 violations. Reading the congestion map
  of this run against R05's is the next step.
* Hold at the fast corner has 0.044 ns, on a scan input pin in the
  functional mode. The kit-update ECO repairs hold on the raised capacitance.
* DRC did not run the density rules, and the SRAMs are the kit's black boxes
  in DRC and LVS. The SRAM input gate area of 0.06 um2 is nominal. Power and
  IR drop rest on the SRAMs' typical Liberty and are estimates.
* Three mutants of the all-module draw survive (survivors 2, 7 and 21), each
  with an assertion and none proved equivalent by a tool.
