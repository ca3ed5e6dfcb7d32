..
   =============================================================================
   README.rst
   Table of implementation runs
   =============================================================================

==========================
Lobatse-DIBR Run Records
==========================

1 Runs
======

Each run below was made from the commit named, with the flow and settings
of that commit. Slack figures are at the slow corner (ss, 1.60 V, 100 C)
with 5% derates and 0.29 ns of setup uncertainty, from the flow's own
timing report unless the record says otherwise. Placed figures use ideal
clocks. Figures that rest on the typical-only SRAM Liberty are estimates.

The following table lists every run that decided something.

======  =========  ==========  ========  ========  ========  ========  =====  ==============================  ================================
Run     Commit     Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area                            Record
======  =========  ==========  ========  ========  ========  ========  =====  ==============================  ================================
R01     f3b4d69    synthesis   n/a       n/a       n/a       n/a       n/a    68,352 cells (LANES 4)          ``r01_first_synthesis.rst``
R02     f3b4d69    placement   0.000     0.000     +0.312    n/a       n/a    1.073 mm2 cells, 58.9% util.    ``r02_first_placement.rst``
R03     45eacf2    sign-off    +0.252    0.000     +0.117    298 (1)   0      0.921 mm2 cells, 56.4% final    ``r03_first_routed_signoff.rst``
R04     22061ad    sign-off    +0.252    0.000     +0.117    298 (1)   0      R03 layout, SIGNOFF PASS        ``r04_signoff_pass.rst``
R05     3e38041    sign-off    +0.240    0.000     +0.120    332 (1)   0      0.921 mm2 cells, SIGNOFF PASS   ``r05_signoff_from_commit.rst``
R06     925d6a3    sign-off    +0.507    0.000     +0.044    705 (1)   0      0.954 mm2 cells, SIGNOFF PASS   ``r06_freeze_signoff.rst``
R07     c466f13    ECO         +0.225    0.000     +0.032    n/a       0      0.968 mm2 cells, SIGNOFF PASS   ``r07_kit_update_eco.rst``
R08     445cfc9    sign-off    +0.623    0.000     +0.075    645 (1)   0      0.951 mm2 cells, SIGNOFF PASS   ``r08_clock_trunk_freeze.rst``
R09     445cfc9    ECO         +0.150    0.000     +0.107    n/a       0      0.965 mm2 cells, SIGNOFF PASS   ``r09_kit_update_eco.rst``
R10     f5a1bed    ECO         +0.379    0.000     +0.109    n/a       0      0.960 mm2 cells, SIGNOFF PASS   ``r10_eco_slew_margin.rst``
R11     05cb980    ECO         +0.367    0.000     +0.067    n/a       0      0.957 mm2 cells, SIGNOFF PASS   ``r11_eco_delay_chains.rst``
R12     fb39f54    trials      +0.044    0.000     +0.071    601 (2)   0      0.926 mm2 cells (trial G)       ``r12_revision_b_trials.rst``
R13     8e34724    sign-off    +0.188    0.000     +0.061    1534 (2)  0      0.930 mm2 cells, SIGNOFF OPEN   ``r13_revision_b.rst``
R14     3c96444    sign-off    +0.144    0.000     +0.098    799 (2)   0      0.945 mm2 cells (3)             ``r14_revision_b_sram_clocks.rst``
R15     f4cb592    sign-off    +0.135    0.000     +0.028    1008 (2)  0      0.917 mm2 cells, SIGNOFF OPEN   ``r15_revision_b_repair_allowances.rst``
R16     344b13d    sign-off    +0.407    0.000     +0.055    470 (1)   0      0.958 mm2 cells, SIGNOFF PASS   ``r16_stream_reset_databases.rst``
R17     344b13d    ECO         +0.109    0.000     +0.066    n/a       0      0.962 mm2 cells, SIGNOFF PASS   ``r16_stream_reset_databases.rst``
R18     344b13d    sign-off    +0.056    0.000     +0.022    542 (2)   0      0.932 mm2 cells, SIGNOFF OPEN   ``r16_stream_reset_databases.rst``
======  =========  ==========  ========  ========  ========  ========  =====  ==============================  ================================

(1) overflow after the first global route, in R03 to R05 as gcell edges one
track over their adjusted capacity, in R06 and R08 as tracks over that
capacity (R06: 705 tracks on 561 edges, R08: 645 on 479, R16: 470 on 351),
none over the real tracks; examined in R08, section 4. Detailed routing was
clean.

(3) SIGNOFF FAIL on a stale pending row of the power goal, which passed;
see section 3 of the record.

(2) revision B on the updated kit, tracks over the adjusted capacity after
the first global route, none over the real tracks; detailed routing was
clean. R12's row is its trial G, built at the tree of fb39f54; the other
trials ran from the working tree (section 1 of its record).

Slack figures of R03 to R11 are the sign-off command's, with extracted parasitics,
setup at ss and hold at ff, those of R07, R09, R10 and R11 with the kit update's
raised capacitance. R08 and R09 were recorded by partial sign-off runs, and
their whole sign-off is the release run at commit 4fb11c0 (SIGNOFF PASS for
both). R10 was recorded by a partial sign-off run, and its whole sign-off is
the release run of release 1.2 at commit 805aac7 (SIGNOFF PASS), in which
the frozen configuration passed again on R08. R11 was recorded by a partial sign-off
run (12 checks), and its whole sign-off is the release run of release 1.3 at
commit 1c937f7 (SIGNOFF PASS), in which the frozen configuration passed
again on R08. The release run of release 1.4 at commit bdd5185 passed both
configurations again on the same databases, with the timing models of the
shift mode added to the hand-off views.

R16, R17 and R18 are the databases on the RTL with the stream reset, each
recorded by a whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record``
at commit 6d0bdba. The release run of release 1.5 at commit 76d4d04 passed
the frozen and ECO configurations again on R16 and R17.

``signoff.csv`` holds the main figures that the sign-off command wrote with
--record, and its record check compares later runs with them.
