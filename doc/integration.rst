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
placements at 56% utilization. The block routes signals on met1 to met5 and
carries its power grid on met4 and met5 over its whole area. Its function,
ports and reset behaviour are given in the Lobatse-DIBR Block Specification and
the Lobatse-DIBR Interface Specification.

The block comes from three databases. The frozen database is the routed layout
that make builds from the frozen RTL and scripts on the kit as installed, and
the figures below that name no other run come from run R08, its build at
commit 445cfc9 from an empty build folder, on the RTL before the stream reset
of the Interface Specification, section 4.2. The delivered databases are
those of runs R16 (frozen), R17 (ECO) and R18 (revision B), built at commit
344b13d on the RTL with the stream reset, and sections 10 to 12 give their
figures. The IR drop, port timing and clock tree figures of sections 5 to 9
were not measured again on R16. The ECO database is the same layout
after the kit-update ECO (section 10). Revision B is the same RTL built again
from synthesis on the updated kit, as a drop-in for the ECO database (section
12). All three have the same outline, pins and macros, so the top places the
block once and takes the views of the database that matches its own kit
(section 11).

2 Views
=======

``make handoff`` writes the views of each database into a folder of its own,
``build/handoff/frozen`` for the frozen database and ``build/handoff/eco`` for
the ECO database. The make variables FROZEN_RESULTS and ECO_RESULTS name other
database folders, and HANDOFF_DIR another output folder. A database that is
missing or out of date is built first. The following table lists the views and
what the top takes from each.

=======  ========================  ===================================================  ========================
View     Files                     Content                                              Use at the top
=======  ========================  ===================================================  ========================
GDS      dibr.gds                  Routed layout with cell and SRAM layouts merged,     Chip assembly, DRC, LVS
                                   pin shapes also drawn in metal
LEF      dibr.lef                  Outline, signal pins, VPWR and VGND straps, antenna  Placement and routing
                                   figures of each pin, every layer blocked
Liberty  dibr_CORNER.lib           Timing model of the functional mode at one corner    Chip timing
         dibr_shift_CORNER.lib     Timing model of the shift mode at one corner         Chip timing in shift
Netlist  dibr.v, dibr.pg.v         Flat Verilog with scan chains and macros as          Chip netlist,
                                   instances, without and with supply pins              equivalence, LVS
SPEF     dibr_CORNER.spef          Parasitics of every net at one corner                Flat timing of the chip
SDC      dibr_func.sdc,            Constraints of each mode as the timer writes them    Budgets, flat timing
         dibr_shift.sdc
Pins     dibr_pins.txt,            Edge, layer and centre of every signal pin as        Pin order of neighbours
         dibr_pin_order.cfg        placed, and the order file the pins are placed from
=======  ========================  ===================================================  ========================

CORNER is one of the three sign-off corners, each timed with its own
extraction rules, as the following table shows.

============  =======================  ==============
CORNER        Cells                    RC
============  =======================  ==============
ss_100C_1v60  Slow, 1.60 V, 100 C      Maximum
tt_025C_1v80  Typical, 1.80 V, 25 C    Nominal
ff_n40C_1v95  Fast, 1.95 V, -40 C      Minimum
============  =======================  ==============

The views are made as follows, and the top must allow for it:

* The router covers some pin shapes only in part, and the flow's GDS holds
  the rest of each shape as pin type alone, where a top wire that ends at the
  die edge would stop short of metal. The GDS merge therefore draws every
  pin shape in metal too, so that the hand-off GDS is a copy of the GDS that
  the sign-off DRC and LVS checked. Up to release 1.1 the hand-off step drew
  them on a copy, which those checks did not see.

* Each timing model is written in a session that holds only its own corner's
  cells, because with several corners loaded every model takes the slow
  clock-to-output. The SDC of each model is that of its mode without its
  set_driving_cell line, which would otherwise be counted into every arc from
  the clock port.

* The setup and hold checks of the models contain the block's 5% derate, and
  the clock-to-output arcs contain none. No arc contains the clock
  uncertainty. The top must apply its own 5% cell derate and uncertainty, as
  the block's SDC does, which derates the clock-to-output arcs and leaves the
  check arcs as they are, and must time with propagated clocks, because the
  arcs start from the block's own clock tree. Timed so, the models agree with
  the block within 10 ps (section 7.2). Without the derate the outputs read up
  to 0.31 ns more setup slack at ss than the block has.

* The functional models hold scan_en and test_mode at 0 and the shift models
  hold both at 1, so each model is read in its own mode only. In the shift
  models the data inputs of the functional interfaces reach no register and
  have no arc; scan_in, scan_out, the resets and the outputs have theirs.
  Both liberty names end in the corner, and the shift models carry ``shift``
  before it, with the cell named dibr in all six.

* Bounds between core_clk and ring_clk end inside the block and are left out
  of the models, which affects no port arc.

* The written SDC counts each port budget from one register clock pin of the
  block (``-reference_pin``), the one nearest the mean clock arrival at the
  registers at the slow corner. Each mode is written in a session of its own.
  The file needs no other script.

3 Placement and Keep-Outs
=========================

The LEF blocks the wells, li1 and met1 to met5 over the whole outline. The top
routes no signal or supply across the block and reaches it only at its pins
and strap ends. The top places no cell within 10 um of the outline, the halo
that the block keeps around its own macros, so that pin wires can leave the
edge on their own layer. The ECO moves no macro or pin, so the LEFs of both
databases have the same outline, pins and blockages. They can differ in the
antenna figures of pins whose nets the ECO routed again.

4 Pins
======

The project writes the pin order for its neighbours as flow/pin_order.cfg,
which lists the ports of each edge in order, and the block places its pins
from that file. Pins run from the south end of the west and east edges and
from the west end of the north and south edges, with bus bits upward. The
pin table of each database (dibr_pins.txt) gives every pin as placed. The
following table summarizes it.

=====  ====  =====  ===============================  =======  ======================================
Edge   Pins  Layer  Centres along the edge (um)      Pitch    Neighbour and ports
=====  ====  =====  ===============================  =======  ======================================
West   102   met3   y = 964.58 to 1,376.66           4.08 um  Upconverter, ``up_*``
North  106   met2   x = 1,123.55 to 1,558.25         4.14 um  Memory fabric, ``fab_depth_*``,
                                                              ``fab_vec_*``
East   102   met3   y = 1,046.18 to 1,458.26         4.08 um  Output formatter, ``sv_*``
South  104   met2   x = 1,658.07 (core_clk), then    4.14 um  Clock and reset sources, ring, test:
                    2,179.25 to 2,601.53                      core_clk, core_rst_n, scan_en,
                                                              test_mode, ``scan_*``, ring_clk,
                                                              ring_rst_n, ``ring_*``
=====  ====  =====  ===============================  =======  ======================================

A met3 pin is 0.8 um deep and 0.3 um wide, and a met2 pin about 0.49 um deep and
0.14 um wide, each flush with the die edge. The west pins lie beside the input
stage in the middle band, the north pins over the channel above the depth
windows and the east pins along the east strip below the windows. core_clk
enters the south edge between z-buffer banks 2 and 3. The ECO moves no pin,
so one pin order serves both databases.

5 Power
=======

5.1 Supply Straps
-----------------

The supplies are VPWR and VGND, and the vccd1 and vssd1 pins of the macros are
joined to them inside. The block supply pins are its met5 straps, which are
3.0 um wide and run across the whole block, 22 for each net at a pitch of
100 um. The following table gives their centre lines.

=====  =========================  ================================
Net    Centre lines (um)          Pin shapes in the LEF
=====  =========================  ================================
VGND   y = 15.44 + 100 k, k 0-21  Each strap, and each of its ends
VPWR   y = 65.44 + 100 k, k 0-21  Each strap, and each of its ends
=====  =========================  ================================

The kit has no metal above met5, so the top joins the straps at their ends on
the west and east edges. It connects every strap at both ends, because the
block's IR analysis and the drop budget below assume a feed from both sides.

5.2 IR Drop
-----------

Static IR drop is limited to 3% of 1.80 V (54 mV) on each rail, and the drops
of the top and the block add. The following table gives the block's own drop
from the sign-off command's ir check of run R08 (its release run), at the
workload power of 256.2 mW at the typical corner, and what the limit leaves to
the top.

=====  =====  ==========================================  ===============
Rail   Limit  Block drop (R08), worst point               Left to the top
=====  =====  ==========================================  ===============
VPWR   54 mV  2.19 mV (0.122%), u_project/u_dw_a_even     51.8 mV
VGND   54 mV  2.06 mV (0.115%), u_project/u_dw_a_even     51.9 mV
=====  =====  ==========================================  ===============

The check takes every pin shape as an ideal source, and the pin shapes span
the straps from edge to edge, so the block's figure leaves out the drop along
its met5 straps. That drop falls in the top's share. At the power of run R08
each rail carries about 143 mA, or 6.5 mA per strap, and a strap of about
30 ohm fed from both ends and loaded evenly drops I R / 8, about 24 mV (the
method of the Lobatse-DIBR Block Specification, section 10.5). The top's own
grid up to the strap ends therefore has about 28 mV on each rail. The plan
had given each level half of the limit (27 mV), and the block needs far less
than its half. These figures are estimates, because the macro power is the
fixed figure of the limits and not a characterized value.

6 Clocks
========

6.1 Clocks and Modes
--------------------

core_clk and ring_clk are asynchronous in the functional mode, and both run at
25 MHz in shift mode. The following table gives the clocks that the top
creates at the block's pins.

========  ==================  ==============  ===================
Clock     func                shift           Uncertainty
========  ==================  ==============  ===================
core_clk  9.615 ns (104 MHz)  40 ns (25 MHz)  0.29 ns setup, 0.05 ns hold
ring_clk  50 ns (20 MHz)      40 ns (25 MHz)  0.29 ns setup, 0.05 ns hold
========  ==================  ==============  ===================

The core_clk root buffer stands beside the core_clk pin on the south edge (x =
1,652 um, y = 5 um), and its trunk runs north to the first branch point at
about x = 1,660 um, y = 910 um, some 200 um south-east of the die centre. The
ring_clk root buffer stands beside its pin at x = 2,340 um, and the second
level of its tree lies at about x = 1,840 um, y = 1,190 um. Every input of the
block, the clock pins included, is timed with a sky130_fd_sc_hd__buf_2 driving
it, so the top drives each pin with at least that strength.

6.2 Clock Insertion Delay
-------------------------

The top balances its own clock to the block with the insertion delay from each
clock pin to the registers and SRAM clock pins inside. The following table
gives the late arrival, with the 5% late derate of the block's constraints, at
the slow corner (ss, 1.60 V, 100 C) and the fast corner (ff, 1.95 V, -40 C) in
the functional mode. The figures come from the final database of run R08 with
its extracted parasitics (``make clock-report`` at ss, and ``make run-summary``
for ff).

========  ============  ======  ========  ========  ========
Clock     Sinks         Corner  Min       Mean      Max
========  ============  ======  ========  ========  ========
core_clk  Registers     ss      4.178 ns  4.340 ns  4.594 ns
core_clk  SRAM pins     ss      4.249 ns  4.345 ns  4.444 ns
core_clk  Registers     ff      1.506 ns  1.588 ns  1.662 ns
core_clk  SRAM pins     ff      1.568 ns  1.602 ns  1.638 ns
ring_clk  Registers     ss      2.870 ns  2.935 ns  3.031 ns
ring_clk  Registers     ff      1.049 ns  1.075 ns  1.114 ns
========  ============  ======  ========  ========  ========

Run R08 evens out the routed trees after detailed routing (Lobatse-DIBR Block
Specification, section 8.7). Against run R06 this raised the mean core_clk
arrival at ss by 0.185 ns and narrowed the spread of the registers from 0.658
to 0.415 ns, so a top balanced to the views of R06 must take those of R08.

The core_clk registers number 14,793, the SRAM clock pins 26 and the ring_clk
registers 495. The SRAM figures are estimates, because the macros have a
typical Liberty only, which sets the load of their clock pins at every corner.
The port budgets of section 7 count from the mean arrival midway between the
early and late derates. The hand-off SDC written from run R08 refers each port
delay of core_clk to the clock pin of u_input/lines_copy_q[5], the port
register whose arrival lies nearest that mean. The sign-off command's clocks
check of run R08 measures port register skew from a mean arrival of 4.303 ns
for core_clk and 2.880 ns for ring_clk at ss.

7 Port Timing
=============

7.1 Budgets
-----------

Inputs meet a flop and outputs leave one inside the block. The block is closed
to the port budgets of the Lobatse-DIBR Interface Specification, section 2,
counted from the mean clock arrival at its port registers, and the neighbours
keep to their share of the period:

* The upconverter drives the west port unregistered and takes up_ready into its
  stall logic, within 6.25 ns of the core_clk edge.

* The memory fabric has 3.85 ns on the north port.

* The output formatter has 4.81 ns for sv_ready and the east outputs. sv_ready
  drives the hold select of the east output registers without a flop.

* The register ring has 20 ns of the ring_clk period.

7.2 Timing Model Against the Block
----------------------------------

``make handoff`` compares the timing model with the routed block at the slow
and the fast corner (flow/handoff_compare.tcl). Both sides read the clocks,
case analysis, loads and derates of the written functional SDC and none of its
port budgets, and each compared port is given an outside delay of 0 against
the ideal edge of its clock at the block's clock pin. One side times the
routed block with its SPEF, the other a top that holds only the model, with
propagated clocks. The script stops with an error when a port has no arc on
either side or an input cannot be read. It was seen to stop on a block figure
that did not parse, and on a copy of the slow model of run R08 from which the
timing groups of up_ready had been removed ("model has no max arc at
up_ready"). In the functional mode the comparison covers the ports of the
table below. The scan and test ports have no arc there, and the resets, which
are asynchronous, are bounded to one core_clk period to the first synchronizer
stage by a max-delay exception that the comparison does not read, so they are
left out. The shift mode is compared in the same way with the written shift
SDC, at the scan ports, the resets and three outputs.

The following table gives the result for the frozen database of run R08, from
``make handoff`` in the build of that run, with setup at the slow corner and
hold at the fast corner. The difference is the model's slack less the block's.

=========  ==================  ===  ===============  ==========  ==============  ==========
Interface  Port                Dir  Setup slack, ss  Model - ss  Hold slack, ff  Model - ff
=========  ==================  ===  ===============  ==========  ==============  ==========
West       up_data[0]          in   11.970 ns        0 ps        -1.287 ns       0 ps
West       up_data[95]         in   11.307 ns        0 ps        -1.166 ns       0 ps
West       up_valid            in   11.276 ns        0 ps        -1.164 ns       0 ps
West       up_ready            out  3.134 ns         -10 ps      1.937 ns        0 ps
North      fab_depth_data[0]   in   12.109 ns        0 ps        -1.399 ns       0 ps
North      fab_depth_valid     in   11.154 ns        0 ps        -1.081 ns       0 ps
North      fab_depth_ready     out  3.366 ns         -7 ps       1.863 ns        0 ps
North      fab_vec_data[31]    in   11.939 ns        0 ps        -1.324 ns       0 ps
North      fab_vec_ready       out  1.787 ns         -6 ps       2.308 ns        -1 ps
East       sv_data[0]          out  3.115 ns         -6 ps       1.870 ns        0 ps
East       sv_data[95]         out  3.305 ns         -9 ps       1.836 ns        0 ps
East       sv_valid            out  3.566 ns         -9 ps       1.802 ns        0 ps
East       sv_ready            in   10.088 ns        0 ps        -1.156 ns       0 ps
South      ring_in_data[0]     in   47.919 ns        0 ps        -0.599 ns       0 ps
South      ring_in_valid       in   47.048 ns        0 ps        -0.576 ns       0 ps
South      ring_out_data[31]   out  45.593 ns        -1 ps       1.229 ns        -1 ps
South      ring_out_valid      out  45.776 ns        -1 ps       1.210 ns        -1 ps
=========  ==================  ===  ===============  ==========  ==============  ==========

The input checks of the model equal the block's within 1 ps. Its clock-to-output
arcs give up to 10 ps less setup slack at the slow corner, so the model is
slightly pessimistic there, and agree within 2 ps at the fast corner. The
negative hold slack of the inputs is the block's clock insertion delay: with
no delay outside, an input must be held that long after the edge at the clock
pin, and the budgets of section 7.1, which count from the mean arrival at the
registers, already allow for it. The ECO database of run R11, compared in the
same way with the update's raised extraction rules by ``make handoff`` with
the scripts of commit bdd5185, gives the same bounds: at most 10 ps at ss and
2 ps at ff. The comparisons of the ECO databases of R09 and R10 were not
recorded.

The following table gives the shift mode for the frozen database of run R08,
from ``make handoff`` on the database of that run, in the same form. Chain 0
and the ring ports are timed against ring_clk, the rest against core_clk.

==================  ===  ===============  ==========  ==============  ==========
Port                Dir  Setup slack, ss  Model - ss  Hold slack, ff  Model - ff
==================  ===  ===============  ==========  ==============  ==========
scan_in[0]          in   40.457 ns        0 ps        -0.662 ns       0 ps
scan_in[1]          in   42.150 ns        0 ps        -1.249 ns       0 ps
scan_in[15]         in   40.541 ns        0 ps        -0.805 ns       0 ps
scan_out[0]         out  34.561 ns        0 ps        1.538 ns        0 ps
scan_out[1]         out  32.045 ns        -7 ps       2.348 ns        0 ps
scan_out[15]        out  31.465 ns        -6 ps       2.603 ns        -1 ps
core_rst_n          in   35.945 ns        0 ps        -1.279 ns       0 ps
ring_rst_n          in   34.467 ns        -1 ps       -0.616 ns       0 ps
up_ready            out  33.519 ns        -10 ps      1.937 ns        0 ps
fab_vec_ready       out  32.172 ns        -6 ps       2.308 ns        -1 ps
sv_valid            out  33.951 ns        -9 ps       1.802 ns        0 ps
ring_out_valid      out  35.776 ns        -1 ps       1.210 ns        -1 ps
==================  ===  ===============  ==========  ==============  ==========

The shift models agree with the block as closely as the functional ones, at
most 10 ps at ss and 2 ps at ff, and so do those of the ECO database of run
R11. The comparison was seen to stop on a copy of the ECO database's slow
shift model from which the timing groups of scan_out[1] had been removed
("model has no max arc at scan_out[1]").

8 Resets and Order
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
then programs the view again. A core reset alone keeps every beat that the
input streams have taken, so sources that keep sending through it stay paired
frame by frame, however many core resets follow. A reset that overlaps the
other also clears the inputs, as at power-up, and the sources must then be
within one frame of each other. In shift mode test_mode bypasses the
synchronizers, and both reset pins are held high.

9 Scan
======

The block has 16 scan chains with mux-D flops. Chain 0 holds the 495
ring-domain flops and chains 1 to 15 hold the core-domain flops (986 or 987
each), between scan_in[k] and scan_out[k]. In the functional mode the top holds
scan_en and test_mode at 0. In shift mode it holds both at 1, runs both clocks
at 40 ns and gives each scan port 16 ns outside the block. The chain lengths
are those of runs R06 and R08, which share one placement, and change with each
placement, because the chains are stitched by location.

10 Kit Update and the ECO Database
==================================

After the first sign-off the foundry bans the 3-input XOR and XNOR cells, the
smallest clock buffer and clock inverter (clkbuf_1, clkinv_1) and the two
slowest delay gates (dlygate4sd3_1, dlygate4sd2_1), and it raises unit
capacitance by 12% on li1, met1 and met2 and by 6% on met3 to met5. A build
script derives the banned cells and the raised extraction rules from the
installed kit into ``build/kit_update``. The ECO takes the frozen database,
swaps each banned instance for allowed cells, repairs timing against the
raised rules and routes incrementally. It may move no macro or pin and change
at most 8% of the standard-cell instances.

The following table compares the two databases. The figures of the ECO
database come from run R17, with the kit update's raised capacitance, and
those of the frozen database from run R16, each by its whole sign-off run.

==============================  ====================================  ================================
Figure                          Frozen database                       ECO database
==============================  ====================================  ================================
Banned instances                1,925 in R16 (1,675 clkbuf_1, 61      0 in R17
                                clkinv_1, 178 dlygate4sd3_1, 7
                                dlygate4sd2_1, 4 xnor3_1), 2.22%
                                of 86,612
Changed standard-cell           none                                  2,290 in R17 (2.64%): 351 added,
instances                                                             1,937 resized, 2 moved, 0
                                                                      removed
Setup slack, ss, sign-off       +0.407 ns in R16, kit's own RC        +0.109 ns, raised RC
Hold slack, ff, sign-off        +0.055 ns in R16, kit's own RC        +0.066 ns, raised RC
Clock skew, sign-off            0.748 ns in R16                       0.797 ns, raised RC
Port register skew, func, ss    0.271 ns in R16                       0.359 ns
Power at the workload           257.6 mW in R16                       261.5 mW
IR drop, VPWR                   2.19 mV (0.122%) in R16               2.19 mV (0.122%)
Largest model difference        10 ps at ss, 2 ps at ff, both modes   10 ps at ss, 2 ps at ff, both
                                                                      modes
Outline, macros, pins           pins and shapes of release 1.4        unchanged
==============================  ====================================  ================================

The ECO replaced clkbuf_1 and clkinv_1 by the next drive of the same
function, each banned delay gate by a chain of dlygate4sd1_1 that is no
slower (two for dlygate4sd3_1, one for dlygate4sd2_1) and each xnor3_1 by
two-input cells. The clock trees are the cells of the frozen database, but
the raised capacitance slows their wires: the sign-off command's mean
core_clk arrival is 4.579 ns at ss on R17 against 4.469 ns on R16, and that
of ring_clk 2.823 ns against 2.768 ns. A top on the updated kit balances to
the ECO database's models, which hold these delays.

11 Views by Kit
===============

A top that is built on the kit as installed takes the views of the frozen
database, and a top on the updated kit takes those of the ECO database. The
following table gives what each view rests on.

=============================  ==================================  =====================================
View                           Frozen database                     ECO database
=============================  ==================================  =====================================
GDS, LEF, netlists, pins       Frozen build of commit 344b13d      Layout after the ECO, with no banned
                                                                   cell
SPEF and Liberty models        The kit's minimum, nominal and      The update's raised rules of the
                               maximum extraction rules            three corners (``build/kit_update``)
Cell timing of the models      The kit's ss, tt and ff Liberty     The same Liberty files
SRAM timing of the models      The kit's typical view              The same typical view
Committed to the repository    Nothing                             LEF and the six Liberty models in
                                                                   ``views/generated``
=============================  ==================================  =====================================

The update changes no cell's timing, so only the layout and the extraction
rules tell the two sets apart. A model of one database used with the
extraction rules of the other kit misses the raised capacitance, or counts it
where it is absent. ``make handoff-views`` copies the ECO database's LEF and
models into ``views/generated``, and the sign-off configuration of the ECO
checks that the committed copies equal a fresh build. GDS, netlists and SPEF
are never committed.

12 Revision B
=============

Revision B is the block built again from synthesis on the updated kit, run
R18 at commit 344b13d (Lobatse-DIBR Block Specification, section 13), from
the RTL with the stream reset and the revision's SRAM wrappers, which clock
each SRAM's write port through a clock gate and leave the function
unchanged. Its z-buffer set 1 stands 40 um higher than in the other
databases (Block Specification, section 13.8), which the top does not see.
It replaces the ECO database in a top on the updated kit: its outline, pin
names, shapes, layers and order, port budgets and function are those of
release 1.4, and ``scripts/lef_compare.py`` finds its abstract equal to the
committed one in outline, pins and pin shapes. Only the antenna values of
292 pins differ, since they follow the inner routing. ``make handoff``
writes its views into ``build/handoff/revb``, with the same files as those
of the other two databases. None of them is committed.

The following table gives what differs between the ECO database (run R17)
and revision B (run R18) for the chip top, by the sign-off command on the
raised tables. A top balanced to the ECO database's models must take the
revision's: its mean core_clk arrival is 0.32 ns earlier at ss, and that of
ring_clk 0.05 ns earlier.

==============================  =========================  ==========================
Figure                          ECO database (R17)         Revision B (R18)
==============================  =========================  ==========================
Standard-cell instances         87,016                     79,941
Standard-cell area              962,129 um2                931,939 um2
Power at the workload           261.5 mW                   237.2 mW
IR drop, VPWR                   2.19 mV                    1.77 mV
Setup slack at ss               +0.109 ns                  +0.056 ns
Hold slack at ff                +0.066 ns                  +0.022 ns
Mean core_clk arrival           4.579 ns (ss), 2.557 ns    4.260 ns (ss), 2.375 ns
                                (tt), 1.705 ns (ff)        (tt), 1.577 ns (ff)
Mean ring_clk arrival           2.823 ns (ss), 1.569 ns    2.773 ns (ss), 1.531 ns
                                (tt), 1.044 ns (ff)        (tt), 1.018 ns (ff)
core_clk port register skew,    0.359 ns                   0.213 ns
func, ss
SPEF of the hand-off views      router's extraction        open extractor, as sign-off
Largest model difference        10 ps at ss, 2 ps at ff    10 ps at ss, 2 ps at ff
Kit                             updated kit                updated kit
==============================  =========================  ==========================

Both databases belong to the updated kit, and a top on the kit as installed
takes the frozen database (section 11). The revision's SPEF views come from
the open extractor with the update's raised rules, the parasitics that its
final timing and its sign-off read (equal to the final timing's SPEF apart
from the date line), and its timing models are written from them. The
models agree with the revision's own timing on the same SPEF within 10 ps
at ss and 2 ps at ff in the functional mode, and within 7 ps at ss and 1 ps
at ff in the shift mode (R18). On R15 the port slacks of the block differed
by up to 0.31 ns at ss between the open extractor's SPEF and the router's,
in both directions (up_data[0]: hold 0.308 ns lower, setup 0.278 ns higher), since
the open extractor reads more capacitance on long upper-layer nets and the
port budgets count from the mean clock arrival of the extracted trees. A top
that reads the revision's views therefore sees the figures of sign-off.

13 Estimates
============

The kit gives the two SRAM macros a Liberty at the typical corner only. Each
path to or from a macro is therefore timed at ss and ff from typical data with a
10% derate, and the SRAM read budget of 4.0 ns rests on the typical read time.
The macro power of 5 mW and 3 mW is a fixed figure of the limits and not a
characterized value. Figures that rest on these models (SRAM path slack, power
and IR drop) are marked as estimates wherever they are reported. The timing
model at the ports is not affected, because no port reaches a macro without a
register between.
