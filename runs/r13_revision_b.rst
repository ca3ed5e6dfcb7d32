..
   =============================================================================
   r13_revision_b.rst
   Revision B on the updated kit
   =============================================================================

==================================
R13 Revision B on the Updated Kit
==================================

1 Run
=====

R13 is revision B at commit 8e34724, built by ``make revb`` at 8 threads from
synthesis on the updated kit, with the settings of trial G of R12, its pins
copied from the abstract of release 1.4, and the closure step on the sign-off
parasitics of the routed database. Synthesis gave 62,065 cells (62,052 by the
sign-off command's count), and the flow reached GDS in about 12 minutes. The
project's own checks ran with ``make revb-checks`` and
``make revb-lef-compare``, and the sign-off command with a whole run of
``signoff/dibr_revb.toml`` with ``--record``, which wrote the revision's rows
of ``runs/signoff.csv``. Its verdict and checks are in section 5.

.. image:: pictures/r13_revision_b_final.png
   :width: 600

2 What Failed First and What Fixed It
=====================================

The first build of these settings wrote an abstract that failed the
comparison with release 1.4 on 208 pins (``scripts/lef_compare.py``): the pin
placer sets each edge's group by the netlist, and the revision's netlist
moved the north pins by 4.14 um. The pins were then placed from the released
abstract with the pin placer, which rounded each shape to 0.49 um, so that it
stood 2 nm past the die edge, and detailed routing left 418 off-grid markers
on met2 at the north edge. That build also missed setup by 0.346 ns at
u_splat/beat_column_q[0][10], a path from the splat beat buffer that runs
3.5 ns through long-wire buffers and loses 0.43 ns to skew.

The closure step repaired that database on the open extractor's parasitics
to +0.001 ns (before its own extraction), with 520 cells changed and 190
nets routed again, but its routes carried the same 418 markers. With the pin
shapes copied exactly, the routed database met setup at +0.187 ns and hold
at +0.061 ns on the open extractor's parasitics, and the closure step changed
nothing. Its repair branch has therefore run only on the database with the
off-grid pins, and no clean route of that branch has been seen.

3 Area and Power
================

The following table gives the rows of the breakdown (``make
revb-breakdown``) against R11, in um2 and mW.

======================================  ==================  ==================
Category                                R11                 R13
======================================  ==================  ==================
Registers (scan flops)                  382,890 / 49.52     369,441 / 48.07
Synthesized logic, as synthesized       269,888 / 14.25     263,403 / 15.52
Synthesized cells resized by repair     114,738 / 16.55     151,873 / 20.78
Slew repair, the placer's included      94,399 / 24.75      85,127 / 26.12
Clock tree                              37,944 / 40.05      32,467 / 35.64
Setup repair                            36,900 / 7.27       13,448 / 1.35
Hold repair                             10,586 / 0.44       6,998 / 0.42
Antenna cells                           3,949 / 0.22        4,845 / 0.35
Port, scan and SRAM pin buffers, ties   2,400 / 0.29        2,579 / 0.32
ECO swaps and chains                    2,068 / 0.13        none
Clock gates                             868 / 0.31          215 / 0.04
Standard cells                          956,630 / 153.77    930,395 / 148.61
Macros                                  power 106.41        power 106.43
======================================  ==================  ==================

The revision saves 26,235 um2 (2.7%) and 5.15 mW (2.0%). Most of the area
comes from setup repair, which the 0.10 ns margin and the fuller netlist of
high synthesis effort shrink from 36,900 um2 to 13,448 um2, and from the
clock tree; the resized cells grow, since the repair after the tree now
sizes where the placer used to buffer. The registers' power stays at 59.5 mW
in all (resized ones included), and the macros' at 106.4 mW.

4 Timing and Clocks
===================

The following table gives the final figures, by the sign-off command with
the raised tables, and by the flow's final timing on the open extractor's
parasitics (``make slack-compare``, ``excerpts/r13_slack_compare.txt``).

==================================  =================================  ==============================
Figure                              Flow                               Sign-off
==================================  =================================  ==============================
Setup slack, func, ss               +0.187 ns                          +0.188 ns
Hold slack, func, ff                +0.061 ns                          +0.061 ns
Setup slack, shift, ss              +14.651 ns                         +14.653 ns
1,000 worst setup endpoints         largest difference 4 ps (0.04%)    none over 2%
Clock skew, all core_clk registers  0.675 ns (clock report)            0.643 ns
Port register skew, core_clk, ss    n/a                                0.250 ns func, 0.394 ns shift
Clock slew at tt                    n/a                                107 ps (limit 150 ps)
Mean core_clk arrival, ss           4.639 ns (all registers)           4.417 ns (port registers)
==================================  =================================  ==============================

The worst setup path runs from u_splat/beat_column_q[0][30] to
u_splat/beat_lanes_q[0][3] through 26 stages, the splat engine's beat buffer
into its dispatch, and the second from the read data of z-buffer
u_zb_s0_b2 (+0.216 ns). The worst hold paths end on scan data inputs of the
vector buffer u_project/u_vec (+0.061 ns). The first global route left 1,534
tracks over the adjusted capacity on 1,210 gcell edges, none over the real
tracks, tightest near (1,145, 566) um
(R08: 645 on 479), and detailed routing was clean.

5 Sign-Off
==========

The whole run of ``signoff/dibr_revb.toml`` with ``--record`` (33 minutes at
8 threads) gave SIGNOFF OPEN: 29 checks passed, the goals check is open on
power and cell area, both in ``signoff/pending``, and rebuilt, levels,
faults and record were not applicable (``excerpts/r13_signoff.txt``). The
pending rows of that run still gave trial G's figures, and were then set to
R13's. The
frozen check found 0 changes of ports, pins, pin order and outline against
the ECO database of release 1.4. DRC found 0 violations, LVS passed with the
SRAMs as the kit's black boxes, and the ir check read 2.19 mV on VPWR and
2.06 mV on VGND. The first whole run, on the routed database before the
closure step mended the slew of fab_vec_data[11]'s input buffer (1.015 ns at
ss against 0.75 ns), failed the electrical check on those two pins and passed
the other 28.

The project's own checks passed on the same database: the final netlist is
equivalent to the RTL (eqcheck, with scan_en at 0), the four-state reset
check on RTL and netlist, the shift through all 16 chains, the floorplan
check, the reset paths, the clock report and run summary, and the abstract
comparison with release 1.4 (``make revb-checks revb-lef-compare``). The
timing models of the revision agree with its own timing within 9 ps at ss
and 1 ps at ff in the functional mode, and within 7 ps at ss in the shift
mode.

A fresh clone of commit 1990c15 with an empty build folder, run as CI runs it,
built the frozen, ECO and revision databases with final DEFs byte for byte
those of R08, R11 and R13, and passed its 11 steps in 20 minutes.

6 What Is Next
==============

Both recovery targets stay open after the three attempts of R12, and the
skew aims are missed. The next steps are, in order of what they would gain:
gating the SRAM clocks of an idle port, which is a change of the RTL and of
the plan; evening out the routed trees on the open extractor's parasitics;
and a repair step inside routing that reads those parasitics, in place of
the router's own extraction.
