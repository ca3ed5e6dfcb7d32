..
   =============================================================================
   r07_kit_update_eco.rst
   Kit-update ECO on the frozen database of R06
   =============================================================================

===================================
R07 Kit-Update ECO on R06
===================================

1 Run
=====

The ECO ran in the clone that built R06, on its routed database, by
``make eco eco-counts handoff handoff-views NUM_CORES=8`` at commit 351b6f1,
in about 14 minutes with the hand-off views of both databases. The figures were
recorded by a run of the ECO configuration with --record over bench, size,
placement, routing, power, slack, exceptions, constrained, frozen and goals
at commit da1bd7b, which passed all ten. The whole sign-off of the ECO
database is the release run ``make signoff-eco SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit c466f13 in the same clone. It took 66 minutes and
gave SIGNOFF PASS with the release bars, 32 checks passed and levels and
faults not applicable, the rebuilt check included, which compared the
committed LEF and Liberty models with a fresh build. The verdict line of
every check is in ``excerpts/r07_eco_release.txt``.

.. image:: pictures/r07_eco_final.png
   :width: 600

2 What Failed First and What Fixed It
=====================================

The first ECO of a copy of R06's database changed 6.13% of the standard
cells, but 67 of them were cells that the ECO had not changed and that had
moved by up to 11 um. The ECO configuration's frozen check then failed on a
clock leaf buffer, clkbuf_leaf_4_u_fabric__0002_, moved by 1.8 um. The
stage locks every unchanged cell around its own legalisation, but the
routed repair after detailed routing legalises by itself and shifts the
neighbours of the cells that it adds or resizes. Locking every placed cell
around that repair stopped it from resizing anything, and setup stayed at
-0.795 ns by the flow's extraction. Locking only the cells on clock nets,
the trees and their sinks (19,101 cells), kept the trees as frozen and let
the repair close, and 38 other cells still shift and are counted as moved.

3 ECO Steps and Counts
======================

The kit-update script derived ten banned cells from the installed kit:
xor3 and xnor3 in all drives, clkbuf_1 and clkinv_1 as the smallest clock
buffer and inverter, and dlygate4sd3_1 (1.128 ns) and dlygate4sd2_1
(0.495 ns) as the slowest delay gates at a slew of 0.100 ns and a load of
0.005 pF. It scaled 854 capacitance rows in each of the three extraction
rule files. The swap step replaced 2,490 instances: 2,108 clkbuf_1 by
clkbuf_2, 91 clkinv_1 by clkinv_2, 288 delay gates by dlygate4sd1_1, and
three xnor3_1 by two-input cells. The 3,812 clock tree cells were held.
The following table gives the project's counts against the frozen
database.

=====================================  ==========
Count                                  R07
=====================================  ==========
Frozen standard cells                  89,208
Banned instances left                  0
Macros moved                           0
Pins moved or changed                  0
Outline changed                        0
Cells added                            2,302
Cells removed                          0
Cells resized (846 of them moved too)  3,089
Unchanged cells moved                  38
Changed in all                         5,429 (6.09%, at most 8%)
=====================================  ==========

The sign-off command's frozen check counts 2,291 cells added and 884 moved,
and its goal, which counts a cell both resized and moved twice, gives 7.02%.

4 Timing Before and After
=========================

The following table gives the timing at ss for setup and at ff for hold, in
the functional mode, with the kit update's raised capacitance.

===========================================  ==============  ==============
Figure                                       Frozen (R06)    ECO (R07)
===========================================  ==============  ==============
Setup slack, flow's extraction               +0.322 ns       +0.357 ns
Setup slack, sign-off                        not run         +0.225 ns
Hold slack, flow's extraction                +0.066 ns       +0.127 ns
Hold slack (ff), sign-off                    not run         +0.032 ns
Placed standard cells                        89,208          91,510
Power (workload, tt)                         256.6 mW        261.7 mW
Wire length                                  5.099 m         5.123 m
IR drop, VPWR                                0.12%           0.12% (2.19 mV)
Clock skew by sign-off                       0.728 ns        0.794 ns
DRC, LVS, router violations                  0               0
===========================================  ==============  ==============

The R06 figures of power, IR drop and clock skew are at the kit's own
capacitance, since the raised tables were not applied to them.

The worst setup paths by sign-off run in the splat engine, from
u_splat/clear_busy to u_splat/spl_ready (+0.225 ns) and from
u_splat/beat_column_q[0][0] to the request registers of bank 2 (+0.316 ns).
Before the ECO the worst path on the raised tables ended at u_splat/spl_ready
too (+0.322 ns by the flow). The worst hold path is the same scan data input
of the fabric unit as in R06 (u_fabric/u_depth_stream.entry_q[3][61]/SCD,
+0.032 ns).

5 Not Checked and Open
======================

* 38 unchanged cells move by the routed repair's own legalisation. They are
  counted as changes, but the stage does not keep every unchanged cell in
  place.
* Setup by sign-off on the raised tables was not run on the frozen database,
  so the loss of the ECO is known only by the flow's extraction.
* The ECO stage and its counts run in CI with the ECO configuration's frozen
  and slack checks; the whole ECO sign-off runs only with make signoff.
