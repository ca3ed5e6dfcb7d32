..
   =============================================================================
   r02_first_placement.rst
   First full-size placement on the planned floorplan
   =============================================================================

====================================
R02 First Placement
====================================

1 Run
=====

The LANES = 4 netlist of R01 was placed on the planned floorplan: a die of
3,060 x 2,200 um, the 13 macros at the positions and orientations of the
specification, pins from the pin order file, the power grid with a strap
pair in every channel, taps, the scan flop swap and timing-driven global
and detailed placement. Timing is the flow's report at the slow corner with
ideal clocks, 5% derates and the SDC's uncertainty. The floorplan check ran
on the placed DEF.

.. image:: pictures/r02_place.png
   :width: 600

2 Result
========

Placed timing met at the slow corner. The report's worst lines follow.

.. code-block:: text

   worst slack max 0.219
   wns max 0.000
   tns max 0.000
   worst slack min 0.312
   u_input/ready_q$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_2)    8.48    8.26    0.22 (MET)
   u_holefill/g_lane[3].u_sum.product_q[0][0][15]$_DFF_P_/SCD   8.73    8.43    0.31 (MET)
   u_holefill/g_lane[0].u_divide.partial_q[2][1][10]$_DFF_P_/SCD 8.74   8.38    0.36 (MET)

The floorplan check passed every macro position and orientation, the halos,
all 414 pins on their edges and layers, all 2,838 row segments reaching a
strap and the scan flop swap of all 17,655 registers, and missed one target:

.. code-block:: text

   MISS  utilization 58.89% (cells and taps 1.073 mm2, macros 2.855 mm2, core 6.670 mm2)

3 Diagnosis
===========

The plan assumed 0.89 mm2 of standard cells and taps. Synthesis gives
0.777 mm2, the scan flop swap adds about 0.11 mm2 (6.3 um2 on each of
17,655 registers), placement repair about 0.10 mm2 and taps 0.065 mm2. At
56% a die under 7 mm2 leaves about 1.035 mm2 for cells and taps, and the
clock tree still adds to it. Neither the die goal nor the utilization
target is relaxed.

4 Fix
=====

The area of the RTL is reduced without a change of function (registers
that carry equal values, buffers deeper than the read rule needs), and the
outline is then set from the measured area so that the placed design fills
56% of the core within 7 mm2.
