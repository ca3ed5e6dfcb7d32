..
   =============================================================================
   r04_signoff_pass.rst
   Whole sign-off of the R03 layout with mended constraints
   =============================================================================

=====================================
R04 Whole Sign-off, First Pass
=====================================

1 Run
=====

The R03 layout was signed off again, whole and with --record, after the
scan ports of the constraints were collected one by one and given a
functional budget (commit 22061ad). The layout itself is R03's. The run
took 32 minutes at 8 threads.

2 Result
========

The verdict was SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (the record was written, not
compared). The figures line follows; the verdict line of every check is in
``excerpts/r04_signoff.txt``, cut from the run's log.

.. code-block:: text

   figures: bench_pixels_per_clock=3.86 synth_cells=62018 die_area_um2=6.864e+06
   core_area_um2=6.8003e+06 cell_area_um2=9.2076e+05 wire_length_um=4.8625e+06
   power_mw=247.27 period_ns=9.615 setup_slack_ns=0.25171 hold_slack_ns=0.11655
   timed_endpoints=69297 exceptions=14 excepted_endpoints=1428 max_delays_ns=49.615
   die_aspect=1.4182
   SIGNOFF PASS dibr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sdc, constrained and exceptions checks, which failed in R03, passed
with 21, 19 and 3 items.

3 Not Checked
=============

The sign-off command's antenna check could not judge the SRAM inputs,
because the kit's SRAM LEF states no gate area; the flow's own check, with
a nominal gate area, found 4 violations there. The next run gives the
sign-off command a run-time LEF with that gate area and mends the
violations, so R04 is not the last word on antennas. DRC did not run the
density rules, and the SRAMs are black boxes in DRC and LVS. Power and IR
drop are estimates on the SRAMs' typical Liberty. The rtl check rests 637
of 46,681 compare points on 20,000 random cycles.
