..
   =============================================================================
   r05_signoff_from_commit.rst
   Rebuild from the commit and whole sign-off with SRAM antennas
   =============================================================================

==============================================
R05 Rebuild and Whole Sign-off, SRAM Antennas
==============================================

1 Run
=====

The layout was rebuilt from an empty build folder at commit 3e38041, which
gives the SRAM inputs a nominal gate area of 0.06 um2 in run-time copies of
their LEFs and buffers each SRAM input whose pin flop lies across the macro.
The flow took about 4 minutes at 10 threads, the project's own checks about
a minute, and the whole sign-off, with --record, 32 minutes at 8 threads.

.. image:: pictures/r05_final.png
   :width: 600

2 Cause and Fix
===============

In R03 the flow's antenna check found four address nets into SRAMs
(u_project/u_vec/u_macro/addr0[7] among them) that broke the via4 cut ratio,
10.67 against 6.00. Their pin flops had been placed beyond the far edge of
the macro, so the router crossed the macro on met5 and dropped onto the pin
through via4. Antenna repair found no room for a diode beside the macro.
Seven such pins now get a sky130_fd_sc_hd__buf_4 just outside the halo before
global routing, and their last leg routes on met1 to met3. The sign-off
configuration names the LEF copies, so its antenna check now judges the
SRAM inputs, which it could not do in R04.

3 Result
========

The verdict was SIGNOFF PASS, with 29 checks passed. The verdict line of
every check is in ``excerpts/r05_signoff.txt``. The table below compares
the main figures with R04.

=======================  ==============  ==============
Figure                   R04             R05
=======================  ==============  ==============
Setup slack (ss)         +0.252 ns       +0.240 ns
Hold slack (ff)          +0.117 ns       +0.120 ns
Antenna, SRAM inputs     not judged      0 violations
Placed cells             85,532          85,725
Power (workload)         247.27 mW       247.29 mW
IR drop                  0.12%           0.12%
Clock skew               0.542 ns        0.596 ns
Port register skew       0.296 ns        0.315 ns
Router violations        0               0
=======================  ==============  ==============

The project's own checks passed on the same build: equivalence of the final
netlist with the RTL, the four-state reset check on the RTL and the
synthesized netlist, the shift through all 16 chains, and the floorplan
check at 55.9% utilization. The kit-update report counted 184 banned
instances (164 clkbuf_1, 19 clkinv_1, 1 xnor3_4), 0.21% of 85,671 standard
cells, and setup slack of +0.092 ns with the update's raised capacitance.

4 Not Checked
=============

DRC did not run the density rules, and the SRAMs are the kit's black boxes
in DRC and LVS. The gate area of 0.06 um2 is nominal, since the kit states
none. Power and IR drop rest on the SRAMs' typical Liberty and the locked
macro powers, and are estimates. The rtl check rests 638 of 46,681 compare
points on 20,000 random cycles. Five mutants survive, each argued in the
verification record and none proved equivalent by a tool.
