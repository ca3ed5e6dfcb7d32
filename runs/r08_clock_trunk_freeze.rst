..
   =============================================================================
   r08_clock_trunk_freeze.rst
   Frozen database with the clock trunk held to its estimated layers
   =============================================================================

==============================================
R08 Frozen Database with the Clock Trunk Fix
==============================================

1 Run
=====

Commit 445cfc9 holds the clock trunk nets to met3 and met4 and evens out the
routed clock trees before the routed timing repair (Block Specification,
section 8.7). The RTL is that of commit 7a9028f. Both databases were built in
a fresh clone of 445cfc9 from an empty build folder by ``make gds checks unit
check-floorplan kit-update-report reset-paths clock-report run-summary eco
eco-counts handoff handoff-views NUM_CORES=8``: synthesis to GDS in 10
minutes, the project's own checks in 3, the kit-update ECO in 9 and the
hand-off views of both databases in 6. Every own check passed (equivalence
of the scan netlist, the four-state reset check, the shift through all 16
chains, the 15 unit testbench runs, the floorplan check, the reset paths, the
clock report and run summary, and the ECO counts).

The sign-off command ran on this database in three parts, none of them a
whole run:

* ``--record --only bench,size,placement,routing,power,slack,exceptions,
  constrained,goals`` in the same clone: 9 checks passed, and the record
  check wrote the 15 figures of ``runs/signoff.csv``
  (``excerpts/r08_record.txt``).
* ``--only slack,clocks,electrical`` on the trial layout of the same commit
  built in another clone at 4 threads, whose final DEF is byte for byte that
  of this build: 3 checks passed (``excerpts/r08_trial.txt``).
* The whole run is the release run ``make signoff SIGNOFF_FLAGS=--release
  NUM_CORES=8`` in the same clone at commit 4fb11c0, which records these
  figures and changes no layout input, so make rebuilt nothing. The frozen
  configuration gave SIGNOFF PASS in 66 minutes, 30 checks passed, its record
  check within 2% of the figures above, and frozen, rebuilt, levels and
  faults not applicable; DRC, the last check to end, found 0 violations,
  and the ir check read 2.19 mV (0.122%) on VPWR and 2.06 mV on VGND
  (``excerpts/r08_release.txt``).

.. image:: pictures/r08_final.png
   :width: 600

2 Cause and Fix
===============

R06 reached 0.728 ns of clock skew by sign-off, against 0.266 ns that the
tree builder estimated at the tree step. The tree builder estimates clock
wires as met3 and met4. The routed trunk nets of R06 (those that drive tree
cells or clock gates) lay 35.6 mm on met1, 53.2 mm on met2, 64.1 mm on met3,
43.8 mm on met4 and 2.4 mm on met5, 45% of their 199 mm on the two lowest
layers, whose resistance per micron is several times higher. The branches
with the longest trunk wires therefore arrived later than balanced.

Two steps were added to the route stage. Before global routing, the 829
trunk nets get ``set_net_routing -layers met3-met4``; the leaf nets, which
stay within the 100 um cluster diameter, are left free. After detailed
routing, ``repair_clock_tree -max_skew 0.3 -max_slew 0.14 -rounds 4
-more_rounds`` evens out both trees on the extracted routed wires before the
routed timing repair. Its rounds, by laypnr's own measure of core_clk skew
and slew at ss:

=============================  ========  ============  =============
Step                           Skew      Register slew  Setup slack
=============================  ========  ============  =============
R06, routed and repaired       685.5 ps  141.1 ps      +606.1 ps
R08, routed on met3 and met4   612.7 ps  141.4 ps      -148.6 ps
Round 1                        507.2 ps  141.4 ps      -61.1 ps
Round 2                        493.8 ps  141.3 ps      -146.7 ps
Round 4, kept                  482.9 ps  141.3 ps      -146.7 ps
=============================  ========  ============  =============

The R08 setup figures are before the routed data-path repair, which follows.
The routed trunk of R08 lies 0.03 mm on met1, 0.46 mm on met2, 102.2 mm on
met3 and 97.0 mm on met4. The tree step is byte for byte that of R06.

A first trial of ``repair_clock_tree`` alone on the routed database of R06
(``-max_skew 0.3``, two rounds) took skew from 685.5 to 471.1 ps but let the
register slew rise to 196 ps, over the 0.15 ns limit at register clock pins;
with ``-max_slew 0.14`` the slew stayed at 141 ps and skew reached 465.4 ps.
Both steps together give the figures below.

3 Result
========

==========================  ==============  ==============
Figure                      R06             R08
==========================  ==============  ==============
Setup slack (ss), sign-off  +0.507 ns       +0.623 ns
Hold slack (ff), sign-off   +0.044 ns       +0.075 ns
Setup slack, flow           +0.603 ns       +0.682 ns
Synthesized cells           63,301          63,301
Placed standard cells       89,208          88,814
Utilization (placed cells)  56.9%           56.9%
Power (workload)            256.6 mW        256.2 mW
Wire length                 5.099 m         5.095 m
Clock skew, sign-off        0.728 ns        0.491 ns
core_clk port skew, func    0.324 ns        0.182 ns
Router violations           0               0
Banned cells of the update  2,490 (2.79%)   2,483 (2.80%)
Raised-RC setup, flow       +0.322 ns       +0.480 ns
==========================  ==============  ==============

The clock report (ss, extracted parasitics) of the same build:

=====================================  ======  =======  =======  =======  =======
Group                                  Sinks   Min      Mean     Max      Skew
=====================================  ======  =======  =======  =======  =======
core_clk registers behind no gate      9,740   4.178    4.336    4.489    0.311
core_clk SRAM clock pins               26      4.249    4.345    4.444    0.195
core_clk registers behind gates        5,053   4.184    4.349    4.594    0.410
core_clk all registers                 14,793  4.178    4.340    4.594    0.415
ring_clk all sinks                     495     2.870    2.935    3.031    0.161
=====================================  ======  =======  =======  =======  =======

Figures in ns. core_clk has 3,536 tree cells, 130 gates and 13 levels, and
ring_clk 121 cells, 25 gates and 9 levels, as in R06. At ff the core_clk
registers arrive between 1.506 and 1.662 ns and the ring_clk sinks between
1.049 and 1.114 ns. The largest spread under one gate is 0.253 ns (readout
entry 4 of the hole fill), and the latest registers are the 16 behind the
second clock gate of z-buffer bank 0 of set 0.

The five worst setup paths at ss and hold paths at ff in the functional mode,
as the sign-off command's slack check reports them (stages counted as cells on
the data path):

=======  ======  =====================================================  =====================================================
Slack    Stages  Start                                                  End
=======  ======  =====================================================  =====================================================
+0.623   33      u_splat/beat_count_q[0]                                u_splat/g_bank[1].u_bank.entry_word[0][1]
+0.699   23      u_splat/beat_join_q[0]                                 u_splat/g_bank[3].u_bank.request_color_q[8]
+0.707   26      u_splat/g_bank[0].u_bank.count_q[2]                    u_splat/g_bank[0].u_bank.entry_color[0][17]
+0.730   14      up_eol (input)                                         u_input/port_eol_q
+0.741   29      u_splat/beat_count_q[0]                                u_splat/g_bank[2].u_bank.entry_color[3][11]
+0.075   1       u_holefill/u_fifo.g_entry[12].entry_q[94]              u_holefill/u_fifo.g_entry[5].entry_q[94]
+0.075   1       u_holefill/u_fifo.g_entry[11].entry_q[62]              u_holefill/u_fifo.g_entry[15].entry_q[57]
+0.077   1       u_holefill/u_fifo.g_entry[4].entry_q[4]                u_holefill/u_fifo.g_entry[2].entry_q[16]
+0.077   1       u_project/u_out_buffer.g_entry[13].entry_q[14]         u_disparity/u_depth_skid.entry_q[1][14]
+0.079   1       u_project/u_out_buffer.g_entry[8].entry_q[6]           u_project/u_out_buffer.g_entry[21].entry_q[6]
=======  ======  =====================================================  =====================================================

The worst hold paths are scan-chain neighbours, ending on scan data inputs in
the functional mode. The worst setup paths stay in the splat engine's beat
dispatch, as in R06.

4 Global Routing Overflow
=========================

The first global route of R08 ends with 645 tracks over the adjusted capacity
on 479 gcell edges (R06: 705 tracks on 561 edges), and none over the real
tracks. The congestion report was read by location. Of the 645 tracks, 367
lie at the feet of the two channels between z-buffer banks 0 and 1 and banks
1 and 2 of set 1 (x 540 to 610 and 1,080 to 1,150 um, y 520 to 700 um), nearly
all vertical, and 235 in the central channel between the two sets. In R06 the
same areas held 392 and 259 of 705. The report names 4,156 nets on the
over-full edges at the feet of those two channels (R06: 4,442). 82% of them
are nets that repair made when it buffered long data nets between the
central channel and the middle band, and 2.5% are clock nets (R06: 82% and
2.4%).

The cause is the vertical traffic between the splat slices in the central
channel and the middle band, which must pass the 60 um channels of set 1.
The plan fixes the macro positions and the channel width (Architecture,
section 7). The soft blockage of each channel leaves the 200 um next to the
pin edge open for the pin registers, and that part holds about 130 cells in
12,000 um2, so a denser blockage there would free few tracks. Neither the
floorplan nor the blockages can therefore remove the overflow, and it stays.
Detailed routing resolves it with 0 violations, as in every run since R03.

5 Not Checked and Open
======================

* Skew by sign-off is 0.491 ns. The spread that is left lies inside the
  gated branches of the hole fill and behind one gate of z-buffer bank 0 of
  set 0; repair_clock_tree warned that it stays over its 0.3 ns aim. Next,
  the gated branches would get their own balancing, or the tree builder a
  tighter cluster diameter for gated sinks.
* The evening out costs 0.185 ns of mean insertion delay at ss (4.340 against
  4.155 ns), which the chip top sees (Lobatse-DIBR Integration Notes,
  section 6.2).
* The flow's final timing still uses the router's extraction, and no repair
  reads the sign-off command's.
* L_rc and L_swap were measured after this record's runs: L_rc 0.292 ns by
  the sign-off command over the 50 worst endpoints (R09 record), and L_swap
  0.074 ns over the 1,430 worst by ``make swap-loss`` (added at commit
  34e01fa and run on this build), which leaves out the three three-input
  cells (Block Specification, section 10.7).
