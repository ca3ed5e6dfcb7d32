..
   =============================================================================
   r03_first_routed_signoff.rst
   First routed layout and whole sign-off in both modes
   =============================================================================

=========================================
R03 First Routed Layout and Sign-off
=========================================

1 Run
=====

The area-recovered RTL was taken from synthesis to GDS on the outline of
3,120 x 2,200 um (commit 45eacf2): scan flops swapped at the floorplan, 16
chains stitched by location after placement, clock trees for core_clk and
ring_clk, timing repair at the slow and fast corners in both modes, global
routing, antenna repair, detailed routing, fill and the GDS merged with the
SRAM layouts. The flow took 3 minutes 45 seconds at 8 threads. The whole
sign-off then ran on the final DEF and GDS in both modes at all three
corners (31 minutes at 10 threads, 13 GB).

.. image:: pictures/r03_final.png
   :width: 600

2 Flow Figures
==============

The table below gives the flow's own figures by stage, at the slow corner
for setup and the fast corner for hold, with its own extraction at the final
stage.

==========  ========  ==========  =========  =========  =============
Stage       Cells     Cell area   WNS (ns)   Hold (ns)  Utilization
==========  ========  ==========  =========  =========  =============
placement   n/a       0.947 mm2   n/a        n/a        55.9%
cts         81,104    0.900 mm2   0.000      +0.080     56%
final       85,532    0.921 mm2   0.000      +0.138     57%
==========  ========  ==========  =========  =========  =============

Detailed routing ended with 0 violations. Global routing left 298 gcell
edges one track over their adjusted capacity, mostly at the mouths of the
channels between the set-1 z-buffer macros, and none over the real tracks.
The flow's antenna check found 4 violations on SRAM address pins, which it
sees only because the flow gives each SRAM input a nominal gate area.

3 Sign-off
==========

The verdict was SIGNOFF FAIL, with 27 checks passed. The failing lines
follow.

.. code-block:: text

   FAIL  constrained  13 of 19 items passed, 778 s
         fail input_delay/func: 15 inputs have no set_input_delay: scan_in[10], ...
   FAIL  sdc          17 of 21 items passed, 778 s
         fail read/func: constraints/func.sdc:96: port 'scan_in\[([1-9]|1[0-5])\]' not found
         fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dibr

Every other check passed, among them bench, gatesim, coverage, mutants,
equiv, rtl, crossings, slack, clocks, electrical, power, ir, routing,
antenna, drc and lvs. The main figures follow.

.. code-block:: text

   setup_slack_ns=0.25171 hold_slack_ns=0.116549 clock_skew_ns=0.542173
   port_skew_ns=0.2956 clock_slew_ps=105.8 power_mw=247.27 ir_drop_pct=0.1219
   die_area_um2=6.864e+06 die_aspect=1.4182 utilisation_pct=56.42
   bench_pixels_per_clock=3.86 synth_cells=62018

4 Diagnosis and Fix
===================

The SDCs collected the ports of scan chains 1 to 15 with get_ports -regexp,
which the flow's timer accepts and the sign-off timer does not, so those 30
ports lost their delays in both modes. The ports are now collected by a loop
over the chain numbers. The sign-off configuration had no functional-mode
budget for the scan ports; it now gives them 40% of their own clock's
period, as in shift mode. A run of the sdc, constrained and exceptions
checks on the same layout then passed all three. The record check needs a
run with --record, which R04 is.

5 Kit Update
============

The report of the final database against the kit update's rules counted 185
banned instances (165 clkbuf_1, 19 clkinv_1, 1 xnor3_4), 0.22% of the 85,457
standard cells. With the raised capacitance the flow's own timing gives a
setup slack of +0.096 ns and a hold slack of +0.138 ns, against +0.221 and
+0.138 ns with the kit's rules.

6 Not Checked
=============

The density rules were not run (the sign-off command notes it). The SRAMs
are the kit's black boxes in DRC and LVS. Power and IR drop rest on the
SRAMs' typical Liberty and the macro powers of the limits, and are
estimates.
