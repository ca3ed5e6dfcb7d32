..
   =============================================================================
   r14_revision_b_sram_clocks.rst
   Revision B with gated SRAM write clocks
   =============================================================================

============================================
R14 Revision B with Gated SRAM Write Clocks
============================================

1 Run
=====

R14 is revision B at commit 3c96444, built by ``make revb`` at 8 threads from
synthesis on the updated kit. It is the fourth attempt at the recovery target
of the Block Specification, section 13, and the first with an RTL change: the
two SRAM wrappers of the revision clock port 0 of each macro through a clock
gate that opens on the write request register (section 13.6 of the
specification). The flow settings are those of R13, with the synthesis bound
of 16 bits behind each inferred clock gate. Synthesis gave 62,799 cells, and
the routed database matched the flow's aims, so the closure step changed
nothing. The project's checks ran with ``make revb-checks``, and the sign-off
command with a whole run of ``signoff/dibr_revb.toml`` with ``--record``.

.. image:: pictures/r14_revision_b_final.png
   :width: 600

2 Trials
========

The trials ran at 4 threads in build folders of their own. A trial of R13's
tree at 4 threads gave R13's final DEF byte for byte, and the tree of R14 at
4 and at 8 threads gave the same DEF, so the trials compare with R13 and R14
directly. The following table gives each trial's change against R13 and the
flow's final figures (open extractor's parasitics).

=====  ===============================================  ============  ==============  ==============================
Trial  Change against R13                               Area um2      Setup / hold    Outcome
=====  ===============================================  ============  ==============  ==============================
a      placement density 0.62 (from 0.50)               n/a           n/a             global route failed
c      setup margin 0.05 ns, slew margin 10%            945,170 (1)   -0.055 / 0.051  closure stopped
d      a and c together                                 n/a           n/a             global route failed, stopped
e      gated SRAM write clocks                          954,385       -0.215 / 0.046  setup missed after closure
f      e with at most 16 bits behind an inferred gate   945,499       +0.141 / +0.092 met, built again as R14
g      R13's RTL with at most 16 bits behind a gate     936,781       +0.189 / +0.030 met
i      e with no inferred clock gates                   n/a           n/a             global route failed
=====  ===============================================  ============  ==============  ==============================

(1) at the routed database, before the closure step.

Trial a packed the same cells more tightly, but its placed wire length was
only 2% shorter than R13's, and the enclosed channel between the two rows of
z-buffers, from (614, 442) to (1504, 559) um, then held more cells than its
edges have tracks: 1,112 nets must cross that edge against 974 tracks
(GRT-1285). Trial c left 96 slew and capacitance violations on the sign-off
parasitics of the routed database, and the closure step stopped at a buffer
with no four times stronger cell. That step now takes the library's
strongest cell in such a case.

Synthesis chooses its inferred clock gates by an estimate of the clock tree.
With the gated write clocks in the wrappers, it put 1,230 bits behind 108
gates, 814 of them with their multiplexers kept (trial e). The tree step then
read -4.49 ns before repair against R13's -2.17 ns, and the repair added
6,233 inverters. A bound of 16 bits behind a gate gives back the frozen
netlist's choice (416 bits, no multiplexer kept), and trial f met timing. Its
area still lies 15,104 um2 above R13's: 7,485 cells of the setup repair's
rebuffering, which R13 did not need, and 5,243 hold cells against 1,436 in
R13, whose loads include 1,664 scan data inputs (against 486). Trial g shows that the bound alone, on R13's RTL, costs
6,386 um2, so the netlist that synthesis draws moves the area by more than
the guard bands that remain. Trial j (sink slew 0.28 ns) was stopped before
routing when the session's time ran short.

3 Sign-Off
==========

The whole run of ``signoff/dibr_revb.toml`` with ``--record`` (50 minutes at
8 threads, ``excerpts/r14_signoff.txt``) gave SIGNOFF FAIL: 29 checks passed,
DRC (0 violations) and LVS among them, and the goals check failed only
because the pending row of the power goal no longer covered a failure (the
power goal passed). The row was then removed, and the area row was set to
R14's figure. The mutant draw leaves the four survivors of R13 (2, 7, 21
and 99).

================================  ==============  ==============  ==============
Figure                            R13             R14             Target
================================  ==============  ==============  ==============
Power at the workload             255.04 mW       239.30 mW       247.19 mW
Macro power                       106.43 mW       90.31 mW        none
Clock network power               36.19 mW        36.82 mW        none
Standard-cell area                930,395 um2     945,499 um2     908,798 um2
Placed standard cells             78,373          85,874          none
Setup slack at ss                 +0.188 ns       +0.144 ns       >= 0
Hold slack at ff                  +0.061 ns       +0.098 ns       >= 0
Clock skew, all core_clk          0.643 ns        0.703 ns        0.30 ns
Clock skew, port registers        0.250 ns        0.315 ns        under 0.20 ns
Clock slew at tt                  107 ps          119 ps          150 ps
IR drop                           2.19 mV         1.62 mV         3%
================================  ==============  ==============  ==============

Power is 8.0% under R11 (260.19 mW) and meets its target. Area is 1.2% under
R11 and misses its target by more than R13 did, and both skew aims are
missed by more too. The flow's final timing read +0.141 ns and +0.092 ns,
within 4 ps and 7 ps of sign-off; the 1,000-endpoint comparison was not run
on R14. The project's checks passed on the same database: eqcheck proves the
final netlist equal to the revision's RTL, the four-state reset check passes
on RTL and netlist, all 16 chains shift, and the floorplan and reset path
checks pass (``make revb-checks``). The abstract agrees with release 1.4's
in outline, pins, shapes and layers (``make revb-lef-compare``), and the
timing models agree with the block's own timing within 10 ps at ss and 2 ps
at ff in both modes.

A partial run with the corrected pending list (``--only
bench,size,placement,power,goals``) then gave the power goal passed and the
area goal open, as pending (SIGNOFF PARTIAL). A whole run with that list has
not been made, so revision B has no SIGNOFF OPEN of its own at R14.

4 What Is Next
==============

The area target stays open. The largest rows that the layout adds are the
setup repair's inverters and the slew repair's buffers, and both follow from
the netlist that synthesis draws more than from the margins. The next steps
are ordering the scan chains by clock leaf after the tree, which would take
most of the hold buffers on scan data inputs, a soft blockage in the channel
between the z-buffer rows so that a denser placement can route, and a
synthesis that fixes its choice of gated bits by name.
