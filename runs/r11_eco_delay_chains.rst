..
   =============================================================================
   r11_eco_delay_chains.rst
   Kit-update ECO with chained delay gates and missed-only hold repair
   =============================================================================

==================================================
R11 Kit-Update ECO with Chained Delay Gates
==================================================

1 Run
=====

R11 is the kit-update ECO of commit 05cb980 on the frozen database of R08,
which make found up to date in a copy of the build that made R08 from an
empty build folder (commit 445cfc9, ``NUM_CORES=8``). Only the ECO's inputs
changed, in three ways:

* each banned delay gate becomes a chain of the slowest allowed gate, as
  many as fit within its delay (``scripts/kit_update.tcl``,
  ``flow/delay_chain.tcl``);
* the swap step's hold repair pads only the ends under its aim
  (``tools/eco_hold.tcl``);
* that aim is 0.10 ns in place of 0.05 ns (``ECO_HOLD_SLACK_MARGIN`` in
  ``flow/eco.mk``).

``make eco eco-counts`` took 5 minutes and ``make handoff-eco`` under one.
The sign-off command recorded the ECO database with a partial run,
``--record --only bench,size,placement,routing,power,slack,electrical,
clocks,exceptions,constrained,frozen,goals``, which passed its 12 checks and
wrote the ECO rows of ``runs/signoff.csv`` (``excerpts/r11_record.txt``).
Its whole sign-off is section 7.

.. image:: pictures/r11_eco_final.png
   :width: 600

2 Cause
=======

R10 added 1,315 hold buffers, a third of its changed cells, which its record
put down to the faster delay gates. Two trials on the same frozen database
showed otherwise. With the delay gates replaced by chains, only 2 endpoints
were under the 0.05 ns aim (R10: 112), yet the hold repair still added
1,437 buffers, 953 of them on nets into scan data inputs. The router's hold
repair by default also pads ends that already meet its aim, and on this
database it took the shift paths between neighbouring flops to about
0.11 ns. With that padding turned off the same run added 3 hold buffers.

That trial then showed a gap in the flow's view of the input ports. Sign-off
read +0.020 ns of hold at ff at up_data[77], an input whose port buffer was
a dlygate4sd3_1 and is now a chain of two dlygate4sd1_1, while the ECO's
session, which holds both corners, had every end above +0.045 ns and its
final report gave +0.069 ns. Timed in a session with the fast corner alone,
the same layout read +0.028 ns with the flow's extraction and +0.020 ns with
sign-off's parasitics and SDC, equal to sign-off. The input delays count
from a register's clock pin, and with two corners loaded that latency is
read wrongly at the fast corner, so the flow sees the input ports' hold
about 0.04 ns too high. The ECO's hold aim is therefore raised by that much
to 0.10 ns (rounded up), and only ends under it are repaired. The cause
was later found elsewhere, in the register that the SDC picks as the port
delays' reference before any parasitics are read and in the router's
extraction of the clock trunk nets (Block Specification, section 13.3).

3 ECO Steps and Counts
======================

The kit-update script derived the same ten banned cells as for R10 and the
delay gates' chains at its stated slew and load: dlygate4sd3_1 (1.128 ns)
by two dlygate4sd1_1 (0.915 ns) and dlygate4sd2_1 (0.495 ns) by one
(0.458 ns). The swap step replaced the same 2,483 instances and added 208
chain cells. The 3,812 clock tree cells were held. The repairs then did
the following:

* slew: 16 violations of the 0.60 ns aim, 18 cells resized and 19 buffers on
  18 nets, as in R10;
* setup against the 0.12 ns margin: no endpoint below it;
* hold against the 0.10 ns aim: 11 cells resized and 113 buffers (R10: 317
  and 1,315 at 0.05 ns with padding).

After detailed routing the routed repair found 63 endpoints under the
0.10 ns aim and added 75 hold buffers, with the clock trees and their sinks
locked, and moved no unchanged cell. The antenna check found no violation.
The following table gives the project's counts against the frozen database
(``make eco-counts``).

=====================================  ==========  ==========
Count                                  R10         R11
=====================================  ==========  ==========
Frozen standard cells                  88,814      88,814
Banned instances left                  0           0
Macros moved                           0           0
Pins moved or changed                  0           0
Outline changed                        0           0
Cells added                            1,339       418
Cells removed                          0           0
Cells resized                          2,506       2,495
Resized cells that also moved          789         769
Unchanged cells moved                  0           0
Changed in all                         3,845       2,913
Share of the frozen cells (at most 8%) 4.33%       3.28%
=====================================  ==========  ==========

The sign-off command's goal on changed cells, which counts a cell that is
both resized and moved twice, gives 4.15% (R10: 5.22%), under the 8% bound.
Most of the 2,495 resized cells are the swaps of the 2,483 banned instances.

4 Timing Before and After
=========================

All figures at ss for setup and at ff for hold, in the functional mode, by
the sign-off command unless the row says otherwise. The frozen columns are
those of R08 on the kit's tables and on the update's raised tables.

===========================================  ==============  ==============  ==============  ==============
Figure                                       Frozen (R08),   Frozen (R08),   ECO (R10),      ECO (R11),
                                             kit's RC        raised RC       raised RC       raised RC
===========================================  ==============  ==============  ==============  ==============
Setup slack                                  +0.623 ns       +0.385 ns       +0.379 ns       +0.367 ns
Hold slack (ff)                              +0.075 ns       +0.070 ns       +0.109 ns       +0.067 ns
Setup slack, flow's extraction               +0.682 ns       +0.480 ns       +0.445 ns       +0.446 ns
Hold slack, flow's extraction (two corners)  +0.077 ns       +0.082 ns       +0.113 ns       +0.100 ns
Placed standard cells                        88,814          88,814          90,153          89,232
Cell area                                    0.951 mm2       0.951 mm2       0.960 mm2       0.957 mm2
Clock skew                                   0.491 ns        not run         0.494 ns        0.498 ns
core_clk port skew, func                     0.182 ns        not run         0.187 ns        0.188 ns
Mean core_clk arrival, port registers        4.303 ns        not run         4.412 ns        4.411 ns
Wire length                                  5.095 m         5.095 m         5.099 m         5.095 m
Power at the workload                        256.2 mW        not run         260.3 mW        260.2 mW
===========================================  ==============  ==============  ==============  ==============

Endpoint by endpoint, against the frozen database on the raised tables, the
50 endpoints with the least slack there lost at most 0.119 ns (median
0.039 ns; R10: 0.089 and 0.040 ns), and the 1,430 worst at most 0.326 ns
(median 0.000 ns; R10: 0.323 ns). From the frozen database on the kit's
tables to the ECO database on the raised ones, the 50 worst endpoints lost
at most 0.326 ns, the 1,430 worst at most 0.332 ns, and the worst slack
0.256 ns. The Block Specification, section 10.7, gives the margin that
these losses ask of the frozen database.

The five worst setup paths at ss:

========  ======  ============================================  ==============================================
Slack     Stages  Start                                         End
========  ======  ============================================  ==============================================
+0.367    33      u_splat/beat_count_q[0]                       u_splat/g_bank[1].u_bank.entry_word[0][1]
+0.420    26      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/beat_column_q[0][1]
+0.457    26      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/g_bank[0].u_bank.entry_color[0][17]
+0.499    30      u_splat/g_bank[0].u_bank.count_q[2]           u_splat/beat_color_q[0][25]
+0.502    27      u_splat/beat_count_q[0]                       u_splat/g_bank[1].u_bank.entry_word[0][2]
========  ======  ============================================  ==============================================

They are the splat engine's beat dispatch to the bank queues, as in R08 and
R10. None of the five passes through a chained delay gate.

The four worst hold paths at ff, each three cells (the input's two chained
dlygate4sd1_1 and a hold buffer):

========  ============================================  ==============================================
Slack     Start                                         End
========  ============================================  ==============================================
+0.067    up_data[31]                                   u_input/port_data_q[31]
+0.067    up_data[58]                                   u_input/port_data_q[58]
+0.067    up_data[62]                                   u_input/port_data_q[62]
+0.068    up_data[27]                                   u_input/port_data_q[27]
========  ============================================  ==============================================

Hold at ff is now set by the input ports of the upstream interface. The
flow's two-corner report gives +0.100 ns as its worst hold, and sign-off
+0.067 ns at these ports. The scan shift paths between neighbouring flops, which
set R10's hold, are no longer padded and meet it with more.

Clock trees: the trees are the frozen ones, cell for cell. On the raised
tables the mean core_clk arrival at the port registers is 4.411 ns at ss and
the ring_clk arrival 2.941 ns, the port register skew 0.188 ns for core_clk
and 0.136 ns for ring_clk, the skew over all registers 0.498 ns, and the
worst clock slew 89 ps.

5 What Failed First and What Fixed It
=====================================

The first trial, with chains and missed-only repair at the 0.05 ns aim,
passed the same partial sign-off run but with +0.020 ns of hold at
up_data[77] (section 2), 0.030 ns under its aim. It was not kept. Raising
the aim to 0.10 ns gave +0.067 ns, for 181 more cells.

6 Not Checked and Open
======================

* The ECO's hold aim covers the flow's misreading of the input ports with a
  fixed 0.05 ns, measured on this one database. Hold repair in a session
  with the fast corner alone would need no such allowance; it was not tried.
* The chains' setup effect is not measured apart from the other changes. A
  chain is 0.21 ns faster than the gate it replaces at the stated slew and
  load, so no path through one gets slower.
* Clock skew over all registers is 0.498 ns, from the frozen trees (R08
  record, section 5).
* The ECO's repairs read the flow's extraction with the raised rules, not
  the sign-off command's.
* Next: hold repair with the fast corner alone, then a tree that balances
  the gated branches of the hole fill.

7 Whole Sign-Off
================

The whole sign-off of the ECO database is the release run of release 1.3,
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` at commit 1c937f7 in
the clone that built R08 from an empty build folder. Make found the frozen
database up to date and built the ECO database again, with the same counts
(2,913 changed, 3.28%). The frozen configuration passed again with 30 checks
(``excerpts/r08_release_1_3.txt``). The ECO configuration gave SIGNOFF PASS
with 32 checks passed and levels and faults not applicable
(``excerpts/r11_release.txt``): DRC found 0 violations on 236 rules in 55
minutes, LVS passed with the SRAMs as the kit's black boxes, the ir check
read 2.19 mV (0.122%) on VPWR and 2.06 mV (0.115%) on VGND, the record
check found every figure equal to the rows of this run, and the rebuilt
check found the committed LEF and Liberty models equal to a fresh build.
The project's own checks in the same make call passed, the ECO counts among
them. The make call took 113 minutes. The items of its drc, lvs and ir checks
are in ``excerpts/r11_release_1_3_layout.txt``.

The release run of release 1.4, the same make call at commit bdd5185 in the
same clone, found both databases up to date and the ECO counts unchanged,
and wrote the hand-off views again with the timing models of the shift mode.
Both configurations gave SIGNOFF PASS, the frozen one with 30 checks
(``excerpts/r08_release_1_4.txt``, ``excerpts/r08_release_1_4_layout.txt``)
and the ECO one with 32 (``excerpts/r11_release_1_4.txt``,
``excerpts/r11_release_1_4_layout.txt``). Its rebuilt check compared seven
committed views, the LEF and six Liberty models, with the fresh build. DRC
found 0 violations on 236 rules in 61 minutes, and the ir check read the same
drop as release 1.3. The make call took 141 minutes.
