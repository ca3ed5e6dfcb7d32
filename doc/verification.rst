..
   =============================================================================
   verification.rst
   Testbench runs, coverage and mutant results
   =============================================================================

==================================
Lobatse-DIBR Verification Record
==================================

1 Testbench
===========

The top-level testbench (``tb/dibr_tb.sv``) drives the block only through its
ports and programs every parameter over the register ring. Stimulus comes
from a seeded random generator inside the testbench, and the reference model
(``model/dibr_model_pkg.sv``) predicts every east beat, stripe by stripe, from
the specification. Each beat is compared with four-state equality, so an
unknown value never passes. A watchdog fails a run that stops moving for
40,000 cycles.

The following table gives the runs. Frames are 16 to 32 lines per stripe so
that the eleven runs take 15.6 s together.

==============  =====  =====================================================================
Run             Seed   Covers
==============  =====  =====================================================================
workload        1      Slanted surfaces up to 0.2 pixel per pixel, depth edges, moving
                       vectors, no stalls; prints FIGURE pixels_per_clock and gives the
                       activity for power
stalls          2, 3   Valid gaps on every input stream, sv_ready drops of 1 to 3 cycles
                       and long ones (DR-1, DR-2)
banks           4      Every lane on one pixel, every lane on one bank (DR-3)
core_reset      5      Core reset alone in mid-traffic, at frame starts with the sof beat
                       taken on some streams only, and while a stream discards a frame
                       one behind (DR-8, frame numbers)
ring_reset      6      Ring reset alone in mid-traffic and at a frame start during a
                       transfer, ring words at the first three edges after release
                       (DR-4, DR-13)
commit          7      Commit while busy, sticky error flags and their clearing, phase
                       change between frames, framing errors (DR-9)
edges           8      Holes at both line edges and across the seam, the 20-pixel hole
                       between depths 40 and 200, disparity at its clamp, depth 0 and
                       255, confidence 0 and 255, vectors leaving the window (DR-10)
registers       9      Reset values, every register written and read back, unused
                       addresses, other stations and ops
power_up        10     First frame with and without a commit, a short pulse of both
                       resets
east_hold       11     The last line of a frame held at the east port while the next
                       frame enters the splat engine
==============  =====  =====================================================================

The workload run measures 3.86 pixels per clock from line 8 to the end of
each stripe (sign-off command, bench check). Over whole frames of 32 lines it
gives 3.44, because the window fill at each stripe start weighs far more in
a short frame than in a frame of 1,080 lines.

2 Coverage
==========

The sign-off command's coverage check reached 99.7% of the RTL's lines and
98.7% of its branches with the runs above, against a bar of 90% for each.
That run was made before the area recovery of the hole fill and has not been
repeated on the current RTL.

3 Mutants
=========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic. With the current testbench it caught 26 of 30 (bar 26) and
19 of 20 (bar 14). The survivors were examined one by one. No input
sequence within the interface's rules makes any of them visible at the
ports, for the reasons below. None of them was proved equivalent by a tool,
and the design was not changed for any of them.

===============================================  =================================================
Mutant                                           Reason no test reaches it
===============================================  =================================================
``stripe_q`` of the input stage toggled on       It is flipped at each line start and correct
every beat that is not a line end                again at the line's last beat, which are its
                                                 only uses
Projection ``beat_first`` at every line of       It restarts a column counter that wraps at each
stripe 0                                         line end anyway, and reloads a parameter copy
                                                 from a set that cannot change within a frame
Hole-fill BACKGROUND copy without reset          It is loaded on the first beat of every frame,
                                                 before any beat that uses it
Second stage of the held-bank reset              The first stage still clears at once, so the
synchronizer without reset                       held reset drops at the next ring_clk edge,
                                                 while the ring and the core are still in reset
Fabric depth write without the stripe epoch      The epochs differ only in the cycle after the
match                                            last line of a stripe, when the depth writer has
                                                 already moved on
===============================================  =================================================
