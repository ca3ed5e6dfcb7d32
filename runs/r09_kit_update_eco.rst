..
   =============================================================================
   r09_kit_update_eco.rst
   Kit-update ECO on the frozen database of R08
   =============================================================================

===================================
R09 Kit-Update ECO on R08
===================================

1 Run
=====

The ECO ran in the clone that built R08, on its routed database, in the same
make call as R08 (commit 445cfc9, ``NUM_CORES=8``): the swap, route and final
steps took 9 minutes and the hand-off views of both databases 6 more. The ECO
stage itself is that of R07; only the frozen database changed. The sign-off
command ran on the ECO database in two parts, none of them a whole run:

* ``--only slack,clocks,frozen``: all three passed
  (``excerpts/r09_check.txt``).
* ``--record --only bench,size,placement,routing,power,slack,exceptions,
  constrained,frozen,goals``, which wrote the ECO rows of
  ``runs/signoff.csv`` (``excerpts/r09_record.txt``).

One more run timed the frozen database of R08 on the update's raised tables by
the ECO configuration's slack check (``-D results=build/dibr --only slack``),
so that the loss of the raised capacitance and the loss of the ECO are
measured apart by the sign-off command. The whole sign-off of the ECO
database is the release run ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit 4fb11c0 in the same clone, after the frozen
configuration's: SIGNOFF PASS with 32 checks passed and levels and faults
not applicable, in 64 minutes, the rebuilt check included, which found the
committed LEF and Liberty models equal to a fresh build. DRC found 0
violations and the ir check read 2.19 mV (0.122%) on VPWR
(``excerpts/r09_release.txt``).

.. image:: pictures/r09_eco_final.png
   :width: 600

2 ECO Steps and Counts
======================

The kit-update script derived the same ten banned cells as for R07: xor3 and
xnor3 in all drives, clkbuf_1 and clkinv_1 as the smallest clock buffer and
inverter, and dlygate4sd3_1 (1.128 ns) and dlygate4sd2_1 (0.495 ns) as the
slowest delay gates at a slew of 0.100 ns and a load of 0.005 pF. The swap
step replaced 2,483 instances: 2,193 clkbuf_1 by clkbuf_2, 73 clkinv_1 by
clkinv_2, 214 delay gates by dlygate4sd1_1, and one xor3_1 and two xnor3_1 by
two-input cells. The 3,812 clock tree cells were held, and 85,835 unchanged
cells were locked through its legalisation. The following table gives the
project's counts against the frozen database.

=====================================  ==========  ==========
Count                                  R07         R09
=====================================  ==========  ==========
Frozen standard cells                  89,208      88,814
Banned instances left                  0           0
Macros moved                           0           0
Pins moved or changed                  0           0
Outline changed                        0           0
Cells added                            2,302       2,108
Cells removed                          0           0
Cells resized                          3,089       2,997
Resized cells that also moved          846         836
Unchanged cells moved                  38          9
Changed in all                         5,429       5,114
Share of the frozen cells (at most 8%) 6.09%       5.76%
=====================================  ==========  ==========

The sign-off command's goal on changed cells, which counts a cell that is
both resized and moved twice, gives 6.70% (R07: 7.02%), under the 8% bound.

3 Timing Before and After
=========================

All figures at ss for setup and at ff for hold, in the functional mode.

===========================================  ==============  ==============  ==============
Figure                                       Frozen (R08),   Frozen (R08),   ECO (R09),
                                             kit's RC        raised RC       raised RC
===========================================  ==============  ==============  ==============
Setup slack, sign-off                        +0.623 ns       +0.385 ns       +0.150 ns
Hold slack (ff), sign-off                    +0.075 ns       +0.070 ns       +0.107 ns
Setup slack, flow's extraction               +0.682 ns       +0.480 ns       +0.130 ns
Hold slack, flow's extraction                +0.077 ns       +0.082 ns       +0.113 ns
Placed standard cells                        88,814          88,814          90,922
Clock skew, sign-off                         0.491 ns        not run         0.503 ns
Power (workload, tt)                         256.2 mW        not run         261.2 mW
Wire length                                  5.095 m         5.095 m         5.131 m
core_clk port skew, func, sign-off           0.182 ns        not run         0.179 ns
===========================================  ==============  ==============  ==============

The raised capacitance alone took 0.238 ns of the worst setup slack by
sign-off. Endpoint by endpoint, over the 50 endpoints with the least setup
slack on the kit's tables, the largest loss is 0.292 ns (at
u_splat/beat_column_q[0][1]) and the median 0.069 ns; over the 1,430 worst
the largest is 0.342 ns and the median 0.119 ns. This is the term L_rc of
the Block Specification, section 10.7, by the sign-off command's extraction.

The ECO took a further 0.235 ns of the worst slack. Its worst path is new:
the read data of z-buffer bank 1 of set 0 (u_splat/u_zb_s0_b1/u_macro,
dout1[31], to its capture register rd_data[31]), a path that starts at the
macro's falling edge. It had +2.322 ns on the raised tables before the ECO and
+0.150 ns after. The capture registers of that bank sit at the foot of the
middle band (y about 976 um), so the net runs some 950 um from the macro's
south edge through a channel of set 1. Its path held a clkinv_1, which the
swap made a clkinv_2, and the ECO's slew repair on the raised capacitance put
five new buffers on the long net. The other worst paths are those of R08, in
the splat engine's beat dispatch, at +0.153 to +0.231 ns.

The worst hold paths of R09 are scan-chain neighbours between the read data
registers of bank 1 of sets 1 and 0 (+0.107 ns, scan data inputs in the
functional mode).

4 What Failed First and What Fixed It
=====================================

Nothing failed in this run. The locking of the clock trees and sinks through
the routed repair, added after R07's first try, kept the frozen check's
clock trees as frozen, and 9 unchanged cells moved against 38 in R07.

5 Not Checked and Open
======================

* The ECO's own loss (0.235 ns of worst slack, and 2.17 ns on the read data
  path of z-buffer bank 1 of set 0) is far larger than the allowance L_eco of
  0.05 ns. Next, the ECO's slew repair would be kept off nets whose slew it
  can meet by resizing the driver.
* The read data registers of z-buffer set 0 are not where the plan puts them:
  those of bank 1 lie at the foot of the middle band and those of bank 3 in
  the central channel, beside their loads. A trial that held them along the
  read-port edge of their macros, as the plan places them, raised the first
  global-route overflow from 645 to 900 tracks and left setup at -0.210 ns
  after the tree step (R08: +0.620 ns), and was stopped during routing; the
  placer's choice stands (Block Specification, section 8.4).
* Clock skew by sign-off on the raised tables is 0.503 ns (R07: 0.794 ns);
  the clocks check passes.
* 9 unchanged cells move by the routed repair's own legalisation and are
  counted as changes.
