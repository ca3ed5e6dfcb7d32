..
   =============================================================================
   r12_revision_b_trials.rst
   Trials of revision B on the updated kit
   =============================================================================

===========================================
R12 Trials of Revision B on the Updated Kit
===========================================

1 Runs
======

R12 is a set of eight trials of revision B, each built from synthesis by the
main flow's stages on the updated kit (its don't-use list and raised
extraction rules), in a build folder of its own. Trials A to F ran from the
working tree on top of commit 9b2fa12 with the settings given on the make
command line, at 6 threads. Trials G and H ran at 8 threads: G is the tree of
commit fb39f54, and H is G with a skew bound of 0.15 ns at the tree step.
The sign-off command judged each trial with ``--only placement,power,slack``
(G and H also ``clocks``), and the project's breakdown
(``make revb-breakdown``) split its area and power. Each trial took about
12 minutes to route and each partial sign-off about 10.

The trials are the three attempts at the recovery target of the Block
Specification, section 13: the margins (B), the placement and clock tree (C
and F), and synthesis with the derived margins and the open extractor's
final timing (G). D and H were dropped. The expected savings in the Block
Specification, section 13.1, were estimated from the breakdown of R11 as the
trials went, and were written into the specification only after them.

.. image:: pictures/r12_trial_g_final.png
   :width: 600

2 Changes and Results
=====================

The following table gives each trial's change against the trial named, and
the sign-off command's figures. R11 is the ECO database of release 1.4.

=====  ==================================================  ========  ==========  ========  ========  ========
Trial  Change                                              Cells     Area um2    Power mW  Setup ns  Hold ns
=====  ==================================================  ========  ==========  ========  ========  ========
R11    ECO database of release 1.4                         89,232    956,630     260.19    +0.367    +0.067
A      frozen flow's settings on the updated kit           92,157    965,899     261.92    +0.230    +0.119
B      A, margins 0.15 ns setup, 20% slew, 0.05 ns hold    86,348    937,400     261.41    +0.219    +0.112
C      B, placer keeps no repair against ideal clocks      83,171    939,134     n/a       +0.470 f  +0.069 f
D      B, power recovery after setup repair                83,715 c  927,610 c   n/a       n/a       n/a
F      C, sink slew 0.22 ns, SDC read again                83,177    935,825     252.73    +0.312    +0.054
G      F, high synthesis effort, 0.10 ns setup margin,     81,432    925,926     254.07    +0.044    +0.071
       open extractor's final timing
H      G, skew bound 0.15 ns at the tree step              82,847    951,624     259.63    +0.202    +0.047
=====  ==================================================  ========  ==========  ========  ========  ========

Figures marked f are the flow's final report, and c its tree step. The
trials' cell counts and areas are the sign-off command's placed cells and
cell area.

3 Cause and Fix
===============

Trial A shows that the updated kit alone costs area: with the frozen flow's
margins it has 9,269 more cell um2 than R11, because repair now aims at
0.55 ns of setup on the raised tables. B lowers the margins to what the
ECO needed and saves 28,499 um2, but no power: the slew and setup repair
that the margins drive sit mostly on paths that switch little.

The breakdown of B put the placer's timing-driven repair at 11,736 buffers
(68,761 um2, 19.8 mW). It repairs against ideal clocks, where the placer read
up to 3.3 ns of negative slack (GPL-0106) that the tree step's repair closes.
C keeps none of it. The repair after the tree then added about as much, so the
area stayed, but setup by the flow rose from +0.232 ns to +0.470 ns.

D added ``repair_timing -recover_power 100`` after the setup repair of the
tree step, and the routed repair's recovery round. Both made no change in the
router (0 cells resized), in the flow and in a session of its own on D's tree
database, so D was dropped.

F bounds the sink slew at 0.22 ns at ss in place of 0.15 ns. The tree of B
had 2,459 leaf buffers for about 15,300 sinks, six each, because the
bound is set at ss, where the slew reads about 1.7 times the typical slew that
sign-off limits to 0.15 ns (R11: 0.089 ns at tt). F has 1,822 leaves, the
clock tree's power fell from 42.6 mW to 34.4 mW and the whole block's from
261.41 mW to 252.73 mW, and sign-off reads the clock slew of G at 0.123 ns.

G synthesizes at high effort (62,065 cells against 63,950), sets the setup
margin to 0.10 ns, and times the final database on the open extractor's
parasitics, which agree with sign-off (section 5). It is the smallest trial,
925,926 um2 (3.2% under R11), and its power is 254.07 mW (2.4% under R11).

H bounds the tree step's skew at 0.15 ns, which gives every subtree behind
one clock gate the same number of levels. On the frozen netlist it took
sign-off's skew from 0.491 ns to 0.462 ns. On G it added 25,698 um2 and
raised the mean insertion delay from 4.44 ns to 5.11 ns and the power to
259.63 mW, for a skew of 0.581 ns (G: 0.616 ns), so it was dropped.

4 Breakdown
===========

The following table gives the rows of the breakdown that moved most, in um2
and mW, for B, F and G.

=====================================  ==================  ==================  ==================
Category                               B                   F                   G
=====================================  ==================  ==================  ==================
Clock tree                             43,768 / 42.59      29,430 / 34.40      29,946 / 34.56
Registers, as synthesized              371,070 / 48.24     352,408 / 44.72     364,954 / 46.87
Slew repair, the placer's included     79,266 / 22.66      42,746 / 11.81      52,037 / 15.97
Setup repair                           32,900 / 7.80       61,560 / 15.17      53,190 / 13.52
Resized synthesized cells              114,166 / 17.86     177,816 / 24.87     140,546 / 20.34
Hold repair                            9,698 / 0.52        10,855 / 0.56       5,620 / 0.26
=====================================  ==================  ==================  ==================

In every trial the macros take 106.4 mW and all registers (resized ones
included) 59.5 mW. The macros' Liberty power is the energy of the SRAM clock
pins, the same at every edge whether a port is selected or not.

5 Agreement with Sign-Off
=========================

On G, ``make slack-compare`` against the sign-off run of that database read
the following (``excerpts/r12_trial_g_slack_compare.txt``):

* worst setup at ss: flow +0.044 ns, sign-off +0.044 ns (0.5 ps apart) in the
  functional mode, 2.7 ps apart in the shift mode;
* worst hold at ff: +0.071 ns in both, in both modes;
* the 1,000 worst setup endpoints: the largest difference 4 ps (0.04% of the
  period), none over 2%.

The comparison failed, as it must, when the flow's table of G was set
against the sign-off run of R11 (endpoints only on one side).

6 What Failed and What Is Next
==============================

The skew of G by sign-off is 0.616 ns over all core_clk registers and
0.273 ns at the port registers, against 0.498 ns and 0.188 ns in R11: the
fuller leaves of F and G spread the arrivals further once routed. H's bound
narrowed the gated subtrees but cost more area than the recovery had gained.

The abstract written from G failed the comparison with release 1.4 on 208
pins: the pin placer had moved the north edge's group by 4.14 um to suit the
new netlist. The revision therefore places each pin on its shape in the
released abstract (run R13).

The power target needs power that the layout cannot reach. Gating the SRAM
clocks when a port is idle would take most of the macros' Liberty power,
but it is a change of the RTL and of the plan, and was not tried.
