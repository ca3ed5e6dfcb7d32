..
   =============================================================================
   r01_first_synthesis.rst
   First full-size synthesis and the lane count
   =============================================================================

=====================================
R01 First Synthesis and Lane Count
=====================================

1 Run
=====

The complete RTL was synthesized at the slow corner with the project's
synthesis script, once with the default LANES = 4 and once with LANES = 2.
The plan sets the lane count to whichever build comes nearest 85,000
synthesized cells. Both runs used the RTL of commit f3b4d69.

2 Result
========

The table below gives the cells by unit for both builds.

=============  ============  ============  ==============
Unit           LANES = 4     LANES = 2     Plan (LANES 4)
=============  ============  ============  ==============
u_holefill     33,291        33,953        35,000
u_project      18,305        11,566        18,000
u_splat        6,392         4,891         15,000
u_disparity    5,465         2,892         3,000
u_fabric       1,662         1,719         3,000
u_input        1,373         1,421         4,000
u_ring         1,191         1,191         4,500
u_output       638           636           1,500
top            35            35            n/a
Total          68,352        58,304        85,000
=============  ============  ============  ==============

LANES = 4 comes nearer 85,000, so it stays the default. Both builds lie far
below the locked ceiling of 169,500 cells (1.5 times 113,000). The splat
engine is less than half its planned size, because the queues and bank
pipelines need fewer registers than the plan allowed, and the ring is a
quarter of its size, because clock gates replace the load multiplexers of
its banks. Disparity is over its budget, mostly in its five-entry output
buffer and the split 9 x 16 products.

Synthesis estimates that the 9.615 ns clock is met with 0.02 ns to spare at
LANES = 4 and missed by 0.03 ns at LANES = 2. Its latest path is the
registered up_ready to its port, which carries the 65% output budget.

3 Not Checked
=============

Neither build was placed at LANES = 2, and the LANES = 2 netlist was not
simulated.
