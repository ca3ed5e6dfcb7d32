..
   =============================================================================
   integration.rst
   Notes for placing the block in the chip top
   =============================================================================

====================================
Lobatse-DIBR Integration Notes
====================================

1 Block
=======

Lobatse-DIBR is delivered as one flat hard block with its 13 SRAM macros inside.
The outline is 3,120 x 2,200 um (6.864 mm2, aspect 1.42), set after the first
placements at 56% utilization. The block routes signals on met1 to met5 and carries its power grid on met4
and met5 over its whole area, and the top routes no signal across it. Its
function, ports and reset behaviour are given in the Lobatse-DIBR Block
Specification and the Lobatse-DIBR Interface Specification.

2 Pins
======

Each signal pin lies on the edge that faces its neighbour, as the following
table shows.

=====  ====  =====  ==============================  ================================
Edge   Pins  Layer  Neighbour                       Ports
=====  ====  =====  ==============================  ================================
West   102   met3   Upconverter                     ``up_*``
North  106   met2   Memory fabric                   ``fab_depth_*``, ``fab_vec_*``
East   102   met3   Output formatter                ``sv_*``
South  104   met2   Clock and reset sources, ring,  core_clk, core_rst_n, ring_clk,
                    test                            ring_rst_n, ``ring_*``, scan_en,
                                                    test_mode, ``scan_*``
=====  ====  =====  ==============================  ================================

The project writes the pin order for its neighbours as flow/pin_order.cfg, which
lists the pins of each edge in order, and the block places its pins from that
file. The west pins spread over the middle band, between the z-buffer and the
depth windows, the north pins along the channel above the depth windows, and the
east pins along the east strip below the windows. The core_clk pin lies on the
south edge at x = 1,658, and the other south pins lie at the south end of the
east strip. The ECO moves no pin, so one pin order serves both databases.

3 Clocks and Budgets
====================

core_clk runs at 104 MHz and ring_clk at 20 MHz, and the two are asynchronous.
In shift mode both run at 25 MHz. Inputs meet a flop and outputs leave one
inside the block. The block is closed to the port budgets of the
Lobatse-DIBR Interface Specification, section 2, counted from the mean clock
arrival at its port registers, and the neighbours keep to their share of the
period:

* The upconverter drives the west port unregistered and takes up_ready into its
  stall logic, within 6.25 ns of the core_clk edge.

* The memory fabric has 3.85 ns on the north port.

* The output formatter has 4.81 ns for sv_ready and the east outputs. sv_ready
  drives the hold select of the east output registers without a flop.

* The register ring has 20 ns of the ring_clk period.

The block's timing model gives the arcs of all ports at each corner, and the
top is timed against it.

4 Resets and Order
==================

core_rst_n and ring_rst_n are active low. Each asserts at once and is released
inside the block through a synchronizer in its clock domain, and the top needs
no synchronizer for them.

At power-up both resets must be low together, with both clocks running, for at
least two ring_clk cycles, and they may then be released in either order. The
host can commit from the third ring_clk edge after ring_rst_n rises. Either
reset can later be asserted alone at any time, and the core then regains the
last committed parameters from the ring during its initial clear. A reset that
overlaps the other returns the parameters to their reset values, and the host
then programs the view again. In shift mode test_mode bypasses the
synchronizers, and both reset pins are held high.

5 Power
=======

The supplies are VPWR and VGND. The block supply pins are the ends of its met5
straps, 3.0 um wide at a pitch of 100 um, on the west and east edges, about 22
for each net on each edge. The macros' vccd1 and vssd1 are joined to VPWR and
VGND inside. The top connects all strap ends, because the block's IR analysis
feeds each net from all of them.

The block draws about 110 mA on each rail at the typical corner, an estimate
from 150 mW of logic and 47 mW of macros. Its static IR drop is signed off
against 3% of 1.80 V (54 mV), measured from its supply pins. The drop of the
top's grid to those pins adds to that of the block, so the chip limit is shared
between the two levels. The planned share is half each: the block stays within
27 mV (its estimate is about 18 mV), and the top holds its drop to the strap
ends within 27 mV. The measured figure of the block replaces the estimate once
its sign-off has run.

6 Scan
======

The block has 16 scan chains with mux-D flops. Chain 0 holds the 495
ring-domain flops and chains 1 to 15 hold the core-domain flops (984 or 985
each), between scan_in[k] and scan_out[k]. In the functional mode the top holds scan_en and test_mode at 0. In
shift mode it holds both at 1, runs both clocks at 40 ns and gives each scan
port 16 ns outside the block. The chain lengths are those of run R03 and
change with each placement, because the chains are stitched by location.

7 Hand-Off Views
================

The Makefile builds the views from each of the two databases, the one of the
first sign-off and the ECO database of the kit update. None has been built yet.
The following table lists them.

=======  ============================================  ============================
View     Content                                       Use at the top
=======  ============================================  ============================
GDS      Layout, macros merged                         Chip assembly
LEF      Abstract with pins, blockages and supply      Placement and routing
         straps
Liberty  Timing model at the ss, tt and ff corners     Chip timing
Netlist  Verilog with scan, flat, macros as instances  Chip netlist and equivalence
SPEF     Parasitics at each extraction corner          Flat timing of the chip
SDC      Constraints of the func and shift modes       Chip constraints, budgets
=======  ============================================  ============================

The ECO database keeps the pins, outline and macros of the first one, and both
LEFs are interchangeable at the top.

8 Estimates
===========

The kit gives the two SRAM macros a Liberty at the typical corner only. Each
path to or from a macro is therefore timed at ss and ff from typical data with a
10% derate, and the SRAM read budget of 4.0 ns rests on the typical read time.
The macro power of 5 mW and 3 mW is a fixed figure of the limits and not a
characterized value. Figures that rest on these models (SRAM path slack, power
and IR drop) are marked as estimates wherever they are reported. The timing
model at the ports is not affected, because no port reaches a macro without a
register between.
