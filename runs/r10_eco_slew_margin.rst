..
   =============================================================================
   r10_eco_slew_margin.rst
   Kit-update ECO on the frozen database of R08, with its own slew margin
   =============================================================================

=============================================
R10 Kit-Update ECO with Its Own Slew Margin
=============================================

1 Run
=====

R10 is the kit-update ECO of commit f5a1bed on the frozen database of R08,
which make found up to date in the clone that built R08 from an empty build
folder (commit 445cfc9, ``NUM_CORES=8``). Only the ECO's inputs changed:
its slew repair now aims at 80% of the 0.75 ns limit
(``ECO_SLEW_MARGIN = 20``, ``flow/eco.mk``) in place of the frozen flow's
55% (``SLEW_MARGIN = 45``). The swap, route and final steps took 2 minutes,
and make eco, eco-counts and handoff 8 minutes in all. The sign-off command
ran on the ECO database in two parts, none of them a whole run:

* ``--only slack,electrical,clocks,frozen`` in a trial clone of the same
  content, whose ECO database was byte for byte that of R10 (same DEF
  digest): all four passed (``excerpts/r10_check.txt``).
* ``--record --only bench,size,placement,routing,power,slack,exceptions,
  constrained,frozen,goals``, which wrote the ECO rows of
  ``runs/signoff.csv`` (``excerpts/r10_record.txt``).

One more partial run, of the frozen configuration, checked the hand-off GDS
of R08's frozen database as release 1.1 built it, with the pin shapes drawn
in metal on a copy of the signed-off GDS: ``--only drc,lvs`` with that GDS
in place of the signed-off one (``-D results`` pointing to a folder that
holds it beside R08's DEF, netlist and macro views). Both passed, DRC in 62
minutes and LVS in 30, with the SRAMs as the kit's black boxes and density
not checked (``excerpts/r08_handoff_gds.txt``). KLayout's layout comparison
finds that GDS equal to the one that the GDS merge writes from commit 8bfd430
on, which draws the pins in metal itself.

.. image:: pictures/r10_eco_final.png
   :width: 600

2 Cause
=======

R09 lost 0.235 ns of worst setup slack in the ECO beyond the 0.238 ns that
the raised capacitance took. Its swap step's slew repair found 864 slew
violations against its aim of 0.41 ns (the 0.75 ns limit less 45%), resized
543 cells and put 700 buffers on 673 nets. On the frozen database under the
raised capacitance the sign-off command had only three standard-cell pins
over 0.75 ns (at most 0.803 ns, u_splat/load_slew34628/A), so nearly all of
that repair served the margin, not the limit. It was blind to slack, and its
new buffers followed detours: the read data net of z-buffer bank 1 of set 0
(dout1[31] of u_splat/u_zb_s0_b1/u_macro to its capture register), 819 um
long in R08, came out as seven nets of some 2,980 um through the channel
between banks 2 and 3 of set 1, and its path fell from +2.322 to +0.150 ns.
A queue dispatch net (u_splat/rebuffer12335, an inv_16 over 420 um in R08)
became an inv_8 and three buf_6, and the beat colour enables behind it lost
0.36 ns each.

On the same database, timed by the sign-off command's extraction and by
the flow's with the raised rules, sign-off read at most 1.22 times the flow's
slew (median 1.00, 99th percentile 1.12) over the 2,192 standard-cell pins
that sign-off had above 0.41 ns. A repair to 80% of the limit by the flow's
extraction therefore keeps sign-off under it. By the flow's extraction 30
standard-cell pins were above 0.60 ns and 3,225 above 0.41 ns.

3 ECO Steps and Counts
======================

The kit-update script derived the same ten banned cells as for R09, and the
swap step replaced the same 2,483 instances: 2,193 clkbuf_1 by clkbuf_2, 73
clkinv_1 by clkinv_2, 214 delay gates by dlygate4sd1_1, and one xor3_1 and
two xnor3_1 by two-input cells. The 3,812 clock tree cells were held. The
repairs then did the following:

* slew: 16 violations of the 0.60 ns aim, 18 cells resized and 19 buffers on
  18 nets (R09: 864, 543 and 700 on 673);
* setup against the 0.12 ns margin: no endpoint below it (R09: 44 endpoints,
  5 cells resized);
* hold against the 0.05 ns margin: 112 endpoints, 317 cells resized and
  1,315 buffers (R09: 316 and 1,316), the cost of the faster delay gates.
  The R11 record, section 2, traced them to the hold repair padding ends
  that already met its aim.

The legalisation locked 86,308 unchanged cells and moved new and resized
cells by at most 15.6 um. After detailed routing the routed repair read
+0.449 ns of setup, +0.105 ns of hold and no pin at or over a limit, and
changed nothing, so no unchanged cell moved. The antenna check found no
violation. The following table gives the project's counts against the
frozen database (``make eco-counts``).

=====================================  ==========  ==========
Count                                  R09         R10
=====================================  ==========  ==========
Frozen standard cells                  88,814      88,814
Banned instances left                  0           0
Macros moved                           0           0
Pins moved or changed                  0           0
Outline changed                        0           0
Cells added                            2,108       1,339
Cells removed                          0           0
Cells resized                          2,997       2,506
Resized cells that also moved          836         789
Unchanged cells moved                  9           0
Changed in all                         5,114       3,845
Share of the frozen cells (at most 8%) 5.76%       4.33%
=====================================  ==========  ==========

The sign-off command's frozen check counts 1,337 cells added (two fewer than
the project's count, whose added cells include two antenna diodes), 2,506
resized and 789 moved; its goal on changed cells, which
counts a cell that is both resized and moved twice, gives 5.22% (R09:
6.70%), under the 8% bound.

4 Timing Before and After
=========================

All figures at ss for setup and at ff for hold, in the functional mode, by
the sign-off command unless the row says otherwise. The frozen columns are
those of R08 (kit's tables) and of its timing on the update's raised
tables (R09 record, section 3).

===========================================  ==============  ==============  ==============  ==============
Figure                                       Frozen (R08),   Frozen (R08),   ECO (R09),      ECO (R10),
                                             kit's RC        raised RC       raised RC       raised RC
===========================================  ==============  ==============  ==============  ==============
Setup slack                                  +0.623 ns       +0.385 ns       +0.150 ns       +0.379 ns
Hold slack (ff)                              +0.075 ns       +0.070 ns       +0.107 ns       +0.109 ns
Setup slack, flow's extraction               +0.682 ns       +0.480 ns       +0.130 ns       +0.445 ns
Hold slack, flow's extraction                +0.077 ns       +0.082 ns       +0.113 ns       +0.113 ns
Placed standard cells                        88,814          88,814          90,922          90,153
Clock skew                                   0.491 ns        not run         0.503 ns        0.494 ns
core_clk port skew, func                     0.182 ns        not run         0.179 ns        0.187 ns
Mean core_clk arrival, port registers        4.303 ns        not run         4.411 ns        4.412 ns
Wire length                                  5.095 m         5.095 m         5.131 m         5.099 m
===========================================  ==============  ==============  ==============  ==============

The ECO now takes 0.006 ns of the worst setup slack beyond the raised
capacitance (R09: 0.235 ns). Endpoint by endpoint, against the frozen
database on the raised tables, the 50 endpoints with the least slack there
lost at most 0.089 ns (median 0.040 ns; R09: 0.370 and 0.292 ns), and the
1,430 worst at most 0.323 ns (median 0.001 ns; R09: 0.650 and 0.011 ns).
The largest losses among the 1,430 are on the write enables of entry 2 of
bank 1's queue (u_splat/g_bank[1].u_bank.entry_word[2][*] DE), which fell
from +1.116 to +0.793 ns and are not among the worst. From the frozen
database on the kit's tables to the ECO database on the raised ones, the 50
worst endpoints lost at most 0.339 ns and the 1,430 worst at most 0.341 ns,
and the worst slack 0.244 ns. This is the whole loss that the margin of the
Block Specification, section 10.7, must cover.

The five worst setup paths at ss:

========  ======  ============================================  ==============================================
Slack     Stages  Start                                         End
========  ======  ============================================  ==============================================
+0.379    33      u_splat/beat_count_q[0]                       u_splat/g_bank[1].u_bank.entry_word[0][1]
+0.407    26      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/beat_column_q[0][1]
+0.456    26      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/g_bank[0].u_bank.entry_color[0][17]
+0.498    30      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/beat_color_q[0][25]
+0.532    27      u_splat/beat_count_q[0]                       u_splat/g_bank[1].u_bank.entry_word[0][2]
========  ======  ============================================  ==============================================

They are the splat engine's beat dispatch to the bank queues, as on the
frozen database (R08 record, section 3). The read data of z-buffer bank 1
of set 0, the worst path of R09, has +2.3 ns again.

The four worst hold paths at ff, each one stage:

========  ============================================  ==============================================
Slack     Start                                         End
========  ============================================  ==============================================
+0.109    u_splat/u_zb_s1_b1/rd_data[2]                 u_splat/u_zb_s0_b1/rd_data[7] (scan data input)
+0.110    u_splat/u_zb_s1_b1/rd_data[0]                 u_splat/u_zb_s0_b1/rd_data[1] (scan data input)
+0.112    u_splat/u_zb_s1_b1/rd_data[4]                 u_splat/u_zb_s0_b1/rd_data[5] (scan data input)
+0.115    u_holefill/u_params.background[1]             u_holefill/u_window.held_pixels_q[32]
========  ============================================  ==============================================

Clock trees: the trees are the frozen ones, cell for cell. On the raised
tables the mean core_clk arrival at the port registers is 4.412 ns at ss
(R08 on the kit's tables: 4.303 ns) and the ring_clk arrival 2.941 ns, the
port register skew 0.187 ns for core_clk and 0.136 ns for ring_clk, the
skew over all registers 0.494 ns, and the worst clock slew 89 ps.

5 What Failed First and What Fixed It
=====================================

Nothing failed in this run. R09's loss, which this run removes, came from
the slew margin (section 2).

6 Not Checked and Open
======================

* The hold repair puts 1,315 buffers behind the faster delay gates, a third
  of the changed cells. A replacement of each dlygate4sd3_1 by a chain of
  allowed delay gates of about its delay would take fewer cells; it was not
  tried. R11 tried it, and traced most of the buffers to the hold repair
  padding ends that already met its aim (R11 record, section 2).
* Clock skew over all registers is 0.494 ns, from the frozen trees (R08
  record, section 5).
* The ECO's repairs read the flow's extraction with the raised rules, not
  the sign-off command's; the slew and setup margins cover the gap, as
  section 2 measured it on this database.
* Next: a replacement of each banned delay gate by a chain of allowed ones
  (above), then a tree that balances the gated branches of the hole fill.

7 Whole Sign-Off
================

The whole sign-off of the ECO database is the release run of release 1.2,
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` at commit 805aac7 in
the clone that built R08 and R10, after the frozen configuration's, which
passed again with 30 checks (``excerpts/r08_release_1_2.txt``). Make found
both databases up to date and wrote both GDS again with the pins in metal.
The ECO configuration gave SIGNOFF PASS with 32 checks passed and levels and
faults not applicable, DRC the longest check at 65 minutes: DRC found 0
violations on 236 rules,
LVS passed with the SRAMs as the kit's black boxes, the ir check read 2.19
mV (0.122%) on VPWR, the record check found the figures within 2% of the
rows of this run, and the rebuilt check found the committed LEF and Liberty
models equal to a fresh build (``excerpts/r10_release.txt``). The project's
own checks in the same make call passed, the ECO counts among them (4.33%).
