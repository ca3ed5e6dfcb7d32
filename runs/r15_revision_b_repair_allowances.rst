..
   =============================================================================
   r15_revision_b_repair_allowances.rst
   Revision B without the repairs' own allowances
   =============================================================================

==================================================
R15 Revision B without the Repairs' Own Allowances
==================================================

1 Run
=====

R15 is revision B at commit f4cb592, built by ``make revb`` at 8 threads from
synthesis on the updated kit. It is the fifth attempt at the area target of
the Block Specification, section 13, on the RTL freeze of the revision
(commit 3c96444, gated SRAM write clocks) and its synthesis, which are those
of R14. The breakdown of R14 (``make revb-breakdown``) gave the first two
causes that this run removes, and the logs of trial A the third (section
13.7 of the specification):

* hold repair pads ends that already meet the hold margin: R14's routed
  round found 3 ends under 0.05 ns and added 2,089 hold cells, and 5,243 hold
  cells (25,442 um2) stood in R14 against 1,436 in R13;
* 1,436 of the 2,040 scan data inputs behind hold cells in R14 took their
  shift data across a gated and a free clock branch, because the chains ran
  through the flops by location alone;
* on global routes the setup repair sizes all cells together whenever an
  end fails.

The flow now passes ``-hold_missed_only`` to every hold repair of the
revision, keeps the flops of each clock gate together in the scan chains
(``SCAN_GROUP_BY_GATE``) and passes ``-few_cells`` to the setup repair on
global routes. The frozen and ECO flows keep their commands. The routed
database met the closure step's aims, so that step changed nothing. The
project's checks ran with ``make revb-checks``, and the sign-off command
with a whole run of ``signoff/dibr_revb.toml`` with ``--record``.

.. image:: pictures/r15_revision_b_final.png
   :width: 600

2 Trials
========

The trials ran at 4 threads, each in a copy of the working tree with a build
folder of its own, and were compared by the standard-cell area of the final
DEF (the sign-off command's cell_area_um2 counts the same cells) and by the
flow's final timing on the open extractor's parasitics. Trial D at 4 threads
and R15 at 8 threads gave the same final DEF byte for byte. Each trial below
is a make variable on the command line, on top of the settings of commit
f4cb592 where the trial says D.

=====  ==============================================  ==========  ================  ==================================
Trial  Change against R14                              Area um2    Setup / hold ns   Outcome
=====  ==============================================  ==========  ================  ==================================
A      no hold padding, scan chains by clock gate      933,049     +0.384 / +0.035   132 hold cells; global-route sizing
B      A, session effort high                          931,901     +0.097 / +0.031   dropped, slower, little gain
C      no hold padding alone                           942,384     +0.104 / +0.018   866 hold cells
D      A, few-cells setup repair on global routes      917,052     +0.135 / +0.028   taken, built again as R15
E      D, setup margin 0 at the tree step              917,751     +0.172 / +0.042   no gain
F      E, routed repair with -recover                  918,930     +0.149 / +0.042   no gain
G      D, few-cells setup repair at the tree step      n/a         n/a               repair left -3.62 ns, stopped
H      D, spend_slack                                  916,344     +0.089 / +0.028   within noise, not taken
I      D, antenna repair by diodes alone               924,124     n/a               3,000 diodes, 30 slew misses (1)
J      D, area price of speed 0.6 (default 1.2)        918,450     +0.174 / +0.033   no gain
K      D, placer's timing repairs kept                 924,543     +0.070 / +0.021   more area
L, M   D, placement density 0.56 and 0.60             n/a         n/a               more area at the tree, stopped
N      D, cluster diameter 150 um at the tree step     920,316     +0.036 / +0.023   more area
P      D, no inferred clock gates                      n/a         n/a               more area at the tree, stopped
Q      D, clkbuf_2 among the tree's buffers            n/a         n/a               more area at the tree, stopped
R      D, synthesis buffers nets to 16 or more pins    n/a         n/a               -2.82 ns routed, closure stopped
S      D, synthesis buffers nets to 32 or more pins    923,373     +0.267 / +0.040   more area on global routes
T      D, slew margin 10% (2)                          918,308     +0.197 / +0.044   no gain
U      D, sink slew bound 0.26 ns at the tree (2)      922,860     +0.108 / +0.026   more area
=====  ==============================================  ==========  ================  ==================================

(1) on the open extractor's parasitics of the routed database, which the
closure step then repaired; its final timing was not read.

(2) at 3 threads, beside the clean make signoff run of section 3; T's
figures are the closure step's reading of the routed database, which met
both aims.

Trial A removed nearly all hold cells (132, 810 um2), but its area fell by
only 12,450 um2: on global routes 5 ends missed setup by at most 0.036 ns,
and the setup repair resized 7,187 cells, 6,981 of them up, for about 20,000
um2, which left +0.39 ns of setup slack that nothing later gave back (the
tool says so itself, RSZ-9969). Trial C shows the share of each change: the
padding alone takes 3,115 um2 and leaves 866 hold cells, the scan order takes
734 more of them. With few-cells repair on global routes (trial D) the stage
adds 4,768 um2 in place of 22,115 um2. The clock tree of D has 2,722
buffers (27,870 um2) against 3,270 (30,798 um2) in R14. Trial C, with the
old scan order, built R14's tree, so the change follows the scan order;
the likely reason is that the tree builder weighs the paths between its
sinks, and the shift paths no longer cross between gated and free branches.
That was not traced further.

The other trials did not pay. The repair after the tree starts from -3.62 ns
on 2,318 ends, most of them the enables of wide register banks (the worst is
u_splat/g_bank[3].u_bank.entry_color[1][19], pin DE), which synthesis leaves
to layout (165 such nets, FLOW-045); it sizes about 24,000 cells and adds
about 8,000 buffers whatever the margin or the price of speed (E, J), and
few-cells repair cannot start from so far (G). Trials R and S had synthesis
buffer those nets itself (``set_layout_estimate -figures {pin_trees N}`` in
a copy of the synthesis script that was not kept): the tree step then
started from -2.74 ns and ended 2,300 to 4,200 um2 below D, but the repair on
global routes gave more back than that, and R's routed database missed setup
by 2.82 ns on the open extractor's parasitics. Keeping the placer's repairs
(K), a denser placement (L, M), wider tree clusters (N), no inferred gates
(P) and smaller tree buffers (Q) all gave more area at the tree step, and
a lower slew margin (T) or a looser sink slew bound (U) gave none back. The
scan enable tree has about 1,580 buffers (10,500 um2, 10 SCE pins each); its
pins read 0.2 to 0.4 ns of slew at ss, so a tree of buf_4 leaves built for
the 0.6 ns aim would still need about 1,300 of them, and it was not rebuilt.

3 Sign-Off
==========

The whole run of ``signoff/dibr_revb.toml`` with ``--record`` (about 40
minutes at 7 threads, ``excerpts/r15_signoff.txt``) gave SIGNOFF OPEN: 29
checks passed, DRC (0 violations, density rules not checked) and LVS among
them, and only the area goal is open, as its row in ``signoff/pending``
says. The mutant draw leaves the four survivors of R13 and R14 (2, 7, 21
and 99).

================================  ==============  ==============  ==============
Figure                            R14             R15             Target
================================  ==============  ==============  ==============
Power at the workload             239.30 mW       234.77 mW       247.19 mW
Macro power                       90.31 mW        90.28 mW        none
Clock network power               36.82 mW        33.33 mW        none
Standard-cell area                945,499 um2     917,052 um2     908,798 um2
Placed standard cells             85,874          80,412          none
Setup slack at ss                 +0.144 ns       +0.135 ns       >= 0
Hold slack at ff                  +0.098 ns       +0.028 ns       >= 0
Setup slack at ss, shift mode     +13.752 ns      +14.417 ns      >= 0
Clock skew, all core_clk          0.703 ns        0.534 ns        0.30 ns
Clock skew, port registers        0.315 ns        0.225 ns        under 0.20 ns
Clock slew at tt                  119 ps          116 ps          150 ps
Mean core_clk arrival, ss         4.881 ns        4.288 ns        none
IR drop                           1.62 mV         1.62 mV         3%
================================  ==============  ==============  ==============

Power is 9.8% under R11 (260.19 mW) and area 4.1% under R11 (956,630 um2),
where each target asks 5%. The flow's final timing on the open extractor's
parasitics agrees with sign-off within 0.2 ps at the worst setup slack,
0.1 ps at the worst hold slack and 8.7 ps in the shift mode, and within
4 ps (0.04% of the period) at each of the 1,000 worst setup endpoints, of
which 997 are also among the flow's 1,000 worst (``make slack-compare``,
``excerpts/r15_slack_compare.txt``). The same comparison on R14, run in this
session, gave 3.2, 6.1 and 6.0 ps and 7 ps (0.08%) at the endpoints
(``excerpts/r14_slack_compare.txt``).

The worst setup path runs from u_splat/beat_count_q[1] to
u_splat/g_bank[2].u_bank.request_color_q[19] (+0.135 ns at ss), the splat
engine's beat count into a bank's request register. The worst hold path
runs from the input port up_valid to u_input/port_valid_q (+0.028 ns at
ff), where the hold margin of 0.05 ns, with nothing kept beyond it, leaves
the 22 ps that the router reads above sign-off (section 13.3 of the
specification). The first global route left 1,008 tracks over the adjusted
capacity on 738 gcell edges, none over the real tracks, tightest near
(1,145, 552) um; detailed routing was clean, and the routed repair took
setup from -0.695 ns after the clock trees were evened out to +0.173 ns on
the router's parasitics in two rounds. The routed clock repair took the
core_clk skew from 741 ps to 531 ps on the router's parasitics (R14: 1,055
to 691 ps).

The project's checks passed on the same database (``make revb-checks``):
eqcheck proves the final netlist equal to the revision's RTL, the
four-state reset check passes on RTL and netlist, all 16 chains shift in the
new order, and the floorplan and reset path checks pass. The abstract agrees
with release 1.4's in outline, pins, shapes and layers (``make
revb-lef-compare``). The hand-off views were written twice: with the
router's SPEF, as for R14, the models agreed with the block within 9 ps at
ss and 1 ps at ff; from commit f2e50e4 the revision's hand-off SPEF comes
from the open extractor, equal to the final timing's SPEF apart from its
date line, and the models agree within 9 ps and 1 ps in the functional mode
and 7 ps and 1 ps in the shift mode.

After the commit of the hand-off change, ``make signoff NUM_CORES=8`` ran
in a fresh clone of commit f2e50e4 with an empty build folder (132 minutes,
exit 0, ``excerpts/r15_clean_make_signoff.txt``). It built the frozen and
ECO databases with the final DEFs of R08 and R11 and R11's ECO counts, and
revision B with R15's final DEF, and gave SIGNOFF PASS for the frozen (30
checks) and ECO (32 checks) configurations and SIGNOFF OPEN for revision B
(30 checks passed, its record check among them against the figures of this
run; only the area goal open).

The closure step changed nothing on R15. Its repair branch ran on trial C,
which was built again at 4 threads from commit 654e8dc as trial C2 (hold
padding off, old scan order, old repair on global routes): on the open
extractor's parasitics the routed database missed hold by 0.023 ns and had 3
slew and capacitance violations, and the closure step resized or added 47
cells, routed 24 nets again with 0 router violations and 0 antenna
violations, and read +0.116 ns and +0.021 ns before its own extraction. A
partial sign-off run on that database (``--only
routing,slack,electrical,antenna``, ``excerpts/r15_trial_c2_closure.txt``)
passed all four checks with +0.106 ns of setup and +0.019 ns of hold. DRC
was not run on it, and no trial has yet needed the branch's setup repair.

4 Area and Power
================

The breakdown (``make revb-breakdown``, ``excerpts/r15_breakdown.txt``)
against R14, in um2 and mW, by the stage that added or last resized each
cell:

======================================  ==================  ==================
Category                                R14                 R15
======================================  ==================  ==================
Registers (scan flops)                  361,798 / 46.10     365,479 / 48.09
Synthesized logic, as synthesized       276,101 / 15.27     275,878 / 15.44
Synthesized cells resized by repair     145,602 / 21.83     138,464 / 19.47
Slew repair                             45,049 / 12.53      46,741 / 12.76
Setup repair                            52,870 / 14.83      53,361 / 15.12
Clock tree                              30,798 / 36.28      27,871 / 32.80
Hold repair                             25,442 / 1.48       821 / 0.04
Antenna cells                           4,270 / 0.24        4,190 / 0.24
Port, scan and SRAM pin buffers, ties   3,108 / 0.35        3,626 / 0.43
Clock gates                             460 / 0.08          621 / 0.12
Standard cells                          945,499 / 149.00    917,052 / 144.49
Macros                                  power 90.31         power 90.28
======================================  ==================  ==================

The hold rows fall by 24,621 um2 and the clock tree by 2,927 um2 and
3.5 mW. The registers' row grows by 3,681 um2 because 77 more registers
keep their synthesized cell and count there rather than among the resized
cells. The
repair after the tree (setup repair and the cells that it resized, 53,361
um2 of buffers and 32,903 um2 of growth) and the slew repair now make up
most of what layout adds to the netlist.

5 What Is Next
==============

The area target stays open at 4.1% under R11. What remains is the repair
after the clock tree, and its cause lies in the netlist: the 165 nets that
drive the enables and data of wide register banks are left to layout, and
the tree step meets them at -3.6 ns. Buffering them in synthesis (trials R
and S) moved the area to the repair on global routes. Register copies do
not reach them: a synthesis with ``set_register_copies -max_fanout 32`` (in
a copy of the script, stopped after synthesis) made no copy, since the
registers behind those nets have no reset or sit on untimed paths (SEQ-021),
and the widest nets are driven by decode logic rather than by a register.
The next step is therefore in the RTL: a write-enable decode of its own
for each group of a bank's entries, or one computed a stage earlier, would
split those nets at their source. That needs a reason from these paths and
a new freeze, and was not tried.
