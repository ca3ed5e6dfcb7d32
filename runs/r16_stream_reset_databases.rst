..
   =============================================================================
   r16_stream_reset_databases.rst
   Three databases rebuilt on the stream reset RTL
   =============================================================================

==============================================================
R16 to R18 Databases Rebuilt on the Stream Reset RTL
==============================================================

1 Runs
======

The RTL of commit 8018c63 keeps the beats that the input streams have taken
through a core reset alone (Lobatse-DIBR Interface Specification, section
4.2), through a fourth reset synchronizer that clears the skid buffers and
the hold flags only while both resets are low. Every database carries that
logic, so each was built again from synthesis by make, rather than patched
by a functional ECO:

======  ==========================  =========================================
Run     Database                    Built by
======  ==========================  =========================================
R16     Frozen, kit as installed    ``make gds``, commit 344b13d
R17     Kit-update ECO on R16       ``make eco``, same commit
R18     Revision B, updated kit     ``make revb``, same commit
======  ==========================  =========================================

All three were built at 8 threads in one build folder, and the recorded
whole sign-off runs are those of ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` at commit 6d0bdba (section 5), which ran every stage again
after a comment changed in ``flow/config.mk``; the frozen database and
revision B came out with the same final DEFs.

.. image:: pictures/r16_frozen_final.png
   :width: 600

2 What Failed First
===================

The first build of each database on the new RTL, with the flow of commit
700ca46, failed or missed in four ways. None lies in the new logic itself. Each is a
gap of the flow that R08, R11 and R15 had passed by the chance of their
placement, which a new netlist redraws.

1. The pins moved. The frozen flow let the pin placer order each edge by the
   netlist, so fab_depth_data[0], for one, moved from x = 1276.66 um to
   1185.58 um, and the abstract was no longer that of release 1.4. Every
   flow now places each pin on its shape in the committed abstract, as
   revision B already did.
2. Sign-off read -0.061 ns of hold at ff at the west port registers
   (up_data[75] to u_input/port_data_q[75], 50 ends), where the flow's own
   timing read +0.131 ns. The port delays count from the register nearest
   the mean clock arrival, which the SDC picks when it is read, and the
   frozen flow read it before any parasitics. SDC_AFTER_PARASITICS, which
   revision B had, now holds for every flow, and the ECO reads the modes
   again behind its extraction.
3. Sign-off found 7 pins over the 0.75 ns slew limit. The worst were the
   loads of clknet_7_40_0_core_clk, driven by a clkbuf_16 at (1127, 925) um
   down the channel between z-buffer banks 1 and 2 to loads at y = 114 and
   517 um, routed as a 2.6 mm detour (0.807 ns). Data nets of the splat
   engine on the same detours read 0.78 ns, 1.9 times the flow's own
   reading, where the frozen flow's 45% slew margin assumes at most 1.7.
   Revision B's closure step, which repairs on the open extractor's
   parasitics, now runs in every flow. It resizes a clock tree buffer like
   any driver, and a clock buffer that is already the strongest gets a
   repeater of its own master halfway to its loads.
4. The ECO's routed repair padded 1,237 ends that met its hold aim and
   resized 178 cells, and changed 6.62% of the standard cells. It now
   repairs only ends that miss (5.24% on that frozen database).

Revision B failed global routing on the new RTL. Its synthesis drew 61,196
cells against 62,786 on the old RTL, most of the difference in the hole fill
and the projection, which the change does not touch, and the placement
crowded the channel between the two z-buffer rows, where the banks' pin
registers and the crossbar meet. The router reported 707 nets across the
edge of the area in front of bank 1 over 702 tracks, the setup repair on the
detoured global routes started from -3.16 ns on 925 ends (R15: -0.036 ns on
5), and its 1,099 buffers and 5,126 resized cells left the incremental
route with GRT-0232. Three trials from the same netlist, 4 threads each, to
global routing:

=====================================  ============  =============  ============
Trial                                  Placement     First-route    Setup ends
                                       estimate      overflow       at global
                                       (top 5% H)    (tracks)       routing
=====================================  ============  =============  ============
As built                               1.277         43,316         925
Channel pin reach 120 um (not 200)     1.282         47,682         not read
Density 0.45 (not 0.50)                1.202         44,314         not read
Set 1 lifted by 25 um                  1.090         38,167         660
Set 1 lifted by 40 um                  1.082         25,229         14
=====================================  ============  =============  ============

Lifting set 1 by 40 um widens the channel from 110 to 150 um, and R18 is
built so (SET1_ROW_LIFT in ``flow/revision_b.mk``; the floorplan check takes
the same lift). The clock trees and pins are unchanged in kind, and the
revision's abstract keeps release 1.4's pins.

3 Results
=========

The following table gives the sign-off command's figures of the three
databases, from the whole runs of section 5, with R08, R11 and R15 on the
RTL before the stream reset for comparison. The ECO and revision B are timed
on the raised tables.

================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                            R08          R16          R11          R17          R15          R18
================================  ===========  ===========  ===========  ===========  ===========  ===========
Sign-off                          PASS         PASS (29)    PASS         PASS (31)    OPEN         OPEN (29)
Setup slack, ss                   +0.623 ns    +0.407 ns    +0.367 ns    +0.109 ns    +0.135 ns    +0.056 ns
Hold slack, ff                    +0.075 ns    +0.055 ns    +0.067 ns    +0.066 ns    +0.028 ns    +0.022 ns
Standard-cell area                951,362 um2  957,859 um2  956,630 um2  962,129 um2  917,052 um2  931,939 um2
Placed standard cells             88,814       86,665       89,232       87,016       80,412       79,941
Power at the workload             256.2 mW     257.59 mW    260.19 mW    261.46 mW    234.77 mW    237.18 mW
Clock skew, all registers         0.491 ns     0.748 ns     0.498 ns     0.797 ns     0.534 ns     0.649 ns
Clock skew, port registers        0.182 ns     0.271 ns     0.188 ns     0.359 ns     0.225 ns     0.213 ns
IR drop, VPWR                     2.19 mV      2.19 mV      2.19 mV      2.19 mV      1.62 mV      1.77 mV
================================  ===========  ===========  ===========  ===========  ===========  ===========

R16's worst setup path runs from u_splat/g_bank[0].u_bank.count_q[0] to
u_splat/beat_lanes_q[0][0] (+0.407 ns) and its worst hold path ends at
u_project/g_lane[1].u_lane.u_map_a.s8_u_q[7] (+0.055 ns at ff). The ECO of
R17 changed 2,290 cells (2.64%: 351 added, 1,937 resized, 2 moved, 3.41% by
the sign-off goal) and left none of the 1,925 banned instances of R16. Its
worst setup path is again the splat engine's dispatch, from
u_splat/beat_column_q[0][11] to u_splat/beat_lanes_q[0][0] (+0.109 ns), so
the kit update takes 0.298 ns at the worst slack, within the +0.407 ns of
R16. Hold at ff is +0.066 ns. The closure step found nothing to repair on
R16 (+0.405 ns and +0.056 ns on the open extractor's parasitics, no limit
violation).

The skew over all core_clk registers rose from 0.491 ns (R08) to 0.748 ns.
The flow's clock report of R16 at ss puts the latest sinks behind two gates
of z-buffer set 0: clockgate$_2 of bank 0 (mean 5.005 ns, up to 5.103 ns)
and clockgate$_1 of bank 2 (up to 5.078 ns), against a mean of 4.561 ns over
all registers. No limit applies to it, and the port registers stay within
0.5 ns.

R18, revision B, takes 931,939 um2 of standard cells and 237.18 mW at the
workload, 2.6% and 8.8% under R11, so the power target is met and the area
target (908,798 um2) missed, by more than R15 on the old RTL (917,052 um2),
and it stands in the pending list. Its worst setup path lies in the
projection (u_project/g_lane[1].u_lane.u_map_b.s13_top_left_q[0] to
s14_top_q[11], +0.056 ns) and its worst hold path in the disparity unit's
output buffer (+0.022 ns at ff). The closure step upsized
clkbuf_6_10_0_core_clk from clkbuf_8 to clkbuf_16 and load_slew87092 from
buf_12 to buf_16, whose nets the open extractor read at up to 0.85 ns, and
routed 4 nets again; the slew limit then passed. The skew aims are missed
(0.649 ns over all registers, 0.213 ns at the port registers). The flow's
final timing agrees with sign-off within 0.9 ps at the worst setup slack,
0.2 ps at the worst hold slack and 2.5 ps in the shift mode, and within
4 ps at 999 of the 1,000 worst setup endpoints. The last is the output
scan_out[14], which the flow reads 278 ps (2.90% of the period) lower than
sign-off, so the 2% bound is missed there on the safe side
(``excerpts/r18_slack_compare.txt``). Its cause was not traced.

The revision's abstract passes ``scripts/lef_compare.py`` against the
committed one (416 pins and 548 shapes agree, 292 pins with other antenna
values), and sign-off's frozen check against R17 passes.

.. image:: pictures/r18_revision_b_final.png
   :width: 600


4 What Stays Open
=================

* Revision B's area target, as above. The next step for area would be in
  the RTL (the wide-bank write enables), which this work did not change.
* The skew over all registers of R16 and R17, and the skew aims of
  revision B.
* The closure step's repeater branch for a clock buffer that is already the
  strongest was written for R16's first build, whose violation the later
  build no longer has; no build has run it.
* The IR drop, port timing and clock figures of the Integration Notes,
  sections 5 to 9, were not measured again on R16.

5 Sign-Off
==========

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran at commit 6d0bdba
in the build folder of the runs above and took 109 minutes. Every stage ran
again, since a comment in ``flow/config.mk`` had changed, and gave the same
final DEF for the frozen database (compared with the partial run before) and
for revision B (9a19eeb7, as its trial). The project's own checks passed
(equivalence, four-state reset check on RTL and netlist, 16 scan chains, 15
unit runs, floorplan check, reset paths, clock report, kit-update report).
The three configurations gave:

* frozen (R16): SIGNOFF PASS, 29 checks passed
  (``excerpts/r16_signoff.txt``);
* ECO (R17): SIGNOFF PASS, 31 checks passed, the rebuilt check comparing the
  committed views with a fresh build (``excerpts/r17_signoff.txt``);
* revision B (R18): SIGNOFF OPEN, 29 checks passed, only the area goal open
  (``excerpts/r18_signoff.txt``).

Each wrote its figures to ``signoff.csv``. Mutants: 27 of 30 and 19 of 20
in each run, with survivors 2, 7, 21 and 98 (the depth write epoch match,
formerly drawn as 99). Coverage: 100% of lines and 99.56% of branches.

6 Release Run
=============

In a fresh clone of commit 76d4d04 with an empty build folder, ``make
signoff-frozen signoff-eco SIGNOFF_FLAGS=--release NUM_CORES=8`` built the
frozen and ECO databases with the final DEFs of R16 and R17 byte for byte
and the same ECO counts, ran the project's own checks, and gave SIGNOFF PASS
on both configurations with --release: frozen 30 checks, its record check
passing on all 17 recorded figures, and ECO 32 checks, its record and
rebuilt checks passing (``excerpts/r16_r17_release.txt``). The make call
took 76 minutes. This is release 1.5.
