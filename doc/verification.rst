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
40,000 cycles. The testbench and the reference model are locked beside the
sign-off limits, and the sign-off command's lock check compares them with
the locked copies.

The following table gives the runs. Frames are 16 to 32 lines per stripe so
that the twelve runs take 15.5 s of simulation together (sign-off command,
bench check, pre-freeze run on commit 7a9028f).

==============  =====  =====================================================================
Run             Seed   Covers
==============  =====  =====================================================================
workload        1      Slanted surfaces up to 0.2 pixel per pixel, depth edges, moving
                       vectors, no stalls; prints FIGURE pixels_per_clock and gives the
                       activity for power
stalls          2, 3   Valid gaps on every input stream, sv_ready drops of 1 to 3 cycles
                       and long ones (DR-1, DR-2), in two rounds of one run, the second
                       reseeded with 3
banks           4      Every lane on one pixel, every lane on one bank (DR-3)
core_reset      5      Six core resets 1,200 to 2,500 cycles apart while the west stream,
                       at 30% valid, is still inside its first frame, and four while the
                       fabric streams, at 1% valid, are, with each output frame checked
                       against the input frames of equal index. Core reset alone in
                       mid-traffic, at frame starts with the sof beat taken on some
                       streams only, and while a stream discards a frame one behind
                       (DR-8, frame numbers)
ring_reset      6      Ring reset alone in mid-traffic and at a frame start during a
                       transfer, ring words at the first three edges after release
                       (DR-4, DR-13)
commit          7      Commit while busy, sticky error flags and their clearing, phase
                       change between frames, framing errors (DR-9), a commit 0 to 6
                       ring cycles after a core reset of three cycles (DR-25)
edges           8      Holes at both line edges and across the seam, the 20-pixel hole
                       between depths 40 and 200, disparity at its clamp, depth 0 and
                       255, confidence 0 and 255, vectors leaving the window (DR-10)
registers       9      Reset values, every register written and read back, unused
                       addresses, other stations and ops
power_up        10     First frame with and without a commit, both resets for their
                       minimum low time, both resets while the fabric streams hold the
                       next sof beat, which is then dropped
east_hold       11     The last line of a frame held at the east port while the next
                       frame enters the splat engine
reset_async     12     Each reset alone, its pin changing between clock edges in
                       mid-traffic, and a ring reset around the edge of a commit (DR-22)
receding        13     Lines of receding ramps at four disparity gradients, no stalls;
                       prints FIGURE pixels_per_clock for the slowest (DR-23)
==============  =====  =====================================================================

The workload run measures 3.91 pixels per clock from line 8 to the end of each
stripe (sign-off command, bench check, in the pre-freeze run and again in the
freeze run R06 on commit 925d6a3, where all twelve runs passed). Over whole
frames of 32 lines it gives 3.48, because the window fill at each stripe start
weighs far more in a short frame than in a frame of 1,080 lines.

1.1 Resets Between Clock Edges
------------------------------

The reset_async run takes each reset pin low and high again between the edges
of its own clock while traffic flows. The stream sources and the output
formatter keep running, with gaps and sv_ready drops, and a ring host offers a
word at every ring_clk edge. Its words are reads of the station and words for
other stations, so no register changes under it. The following table gives the
times of the pin changes after the last rising edge of the pin's own clock.

=====  ==========================  ==========================
Pulse  core_rst_n fall, rise (ns)  ring_rst_n fall, rise (ns)
=====  ==========================  ==========================
1      0.01, 9.605                 0.01, 49.99
2      9.605, 0.01                 49.99, 0.01
3      Random, random              Random, random
4      4.82, random                25.01, random
=====  ==========================  ==========================

A value-change monitor takes the time of every change of an output and
compares it with the last rising edge of the output's own clock, core_clk for
the west, north and east ports and ring_clk for ring_out_valid and
ring_out_data. The RTL has no delays, so any change later than the edge itself
fails. The readies, sv_valid and ring_out_valid are checked against the reset
tables of the Interface Specification, section 8. Transfers at edges 1 and 2
after the pin falls count as taken, nothing may be taken after edge 2 until
the reset ends, and the beat or word offered at R3, the first cycle after the
reset ends, must be handled as the tables say. The east beats are compared
with the model throughout.

The run then commits a new view and takes ring_rst_n low at ten offsets from
the ring_clk edge that handles the commit word, so that the commit falls at
edge 1, edge 2 or a later edge of the reset. After the ring reset a core reset
makes the ring send the held bank again, and the first frame after it must
match the model under the old or the new view exactly. The following table
gives the view that the held bank kept.

==============  =================  ===========================
Offset (ns)     RTL of run R05     Pin at the first stage's D
==============  =================  ===========================
-100.01         Old                Old
-100.00         Old                Old
-99.99          Old                New
-50.01          Old                New
-50.00          Old                New
-49.99          Old                New
-0.01           Old                New
0.00            New                New
+0.01           New                New
+5.00           New                New
==============  =================  ===========================

Both outcomes occur, and the frame matched one of the two views whole in
every case. A mix of the two views could only come from a flop that misses
its setup window, which an RTL simulation without delays cannot show, so the
run covers the order of events and not the metastable case. A copy of the RTL,
not kept, whose held bank took its low 104 bits only while the ring_rst_n pin
was high, failed at -99.99 ns, where the frame matched neither view.

On the RTL of run R05 Verilator stops at the first failure, ``a ready (up 0
depth 0 vec 0) changed at 45430.802 ns, 0.010 ns after its clock edge``. The
four-state simulator runs on to the end and gives the counts in the following
table, which compares the two RTL versions. The figures of the current RTL come
from the sign-off command's bench check.

================================  ======  ==================================================
RTL                               Result  Changes off an edge
================================  ======  ==================================================
Run R05, resets assert at once    Fails   28 of 133,545 at the core ports and 6 of 15,063
                                          at the ring output, and the word at edge 1 of
                                          each ring reset dropped
Pin at the first stage's D of     Passes  0 of 130,734 at the core ports and 0 of 15,048
each synchronizer                         at the ring output
================================  ======  ==================================================

The output monitor runs in every run from the end of the first reset on, and
every run models the reset timing of the Interface Specification, section 8.
On the RTL of run R05 the core_reset and power_up runs therefore also fail on
the monitor, and ring_reset fails on a frame that starts as the ring reset pin
falls during a transfer, which that RTL loses at once.

1.2 Receding Surfaces
---------------------

The receding run sends one frame of 24 lines per stripe at each of four
disparity gradients, with sv_ready high and every stream always valid. Both
depth maps hold the same sawtooth of ramps that fall from depth 254 by a fixed
step per sample, and the vectors are zero. The gradient is the depth step per
sample over 4, times GAIN over 256. The following table gives the settings.

========  ===============  ====  ========  ==========
Nominal   Step per sample  GAIN  Gradient  Ramp
========  ===============  ====  ========  ==========
0.20      4                51    0.199     256 pixels
0.19      4                49    0.191     256 pixels
0.21      4                54    0.211     256 pixels
1/9       6                19    0.111     172 pixels
========  ===============  ====  ========  ==========

A line at 0.20 is the four panels of 256 pixels of DR-23. The rate of a
gradient is the number of pixels taken at the west port from the first beat
of line 8 to the last beat of line 23 of each stripe, divided by the core_clk
cycles between those two beats, summed over both stripes. Line 8 is the first
line after the window fill at the stripe start, as in the workload run. The
run prints a line such as ``receding 0.20 pixels_per_clock 2.48`` for each
gradient and ``FIGURE pixels_per_clock`` with the slowest, and it fails when
any gradient is below the 2.8 pixels per clock of the Block Specification,
section 10.4. It also fails when any gradient is below 3.86 pixels per clock,
the full rate that the same section gives for 0 < g < 2, less its line swap
drain and window fill losses. That bound catches a merge that is lost in one
bank only (section 3). The following table gives the figures.

========  ==============  ==============
Gradient  RTL of run R05  Splat with merge
========  ==============  ==============
0.20      2.48            3.91
0.19      3.66            3.91
0.21      3.73            3.91
1/9       2.99            3.91
========  ==============  ==============

On the RTL of run R05 the run fails at 0.20. GAIN steps by 1/256, so no
setting gives exactly 0.2 or 1/9. The doubled column moves on to the next bank
once every 256 pixels at 0.199 and every 510 pixels at 0.111, so within a ramp
one bank still takes every doubled column, as at the exact gradients. The
splat engine's unit testbench covers the exact gradients.

1.3 Commit Against the Resend
-----------------------------

The commit run ends with seven core resets. Before each one a new view is
written to staging, and the commit word is handled at the second to eighth
ring_clk edge after core_rst_n rises (0 to 6 ring cycles after the first),
while the ring station may already be sending the held bank again.
COMMIT_ERROR then tells whether the commit was accepted, and the first frame
after the reset must match the model under the view that this implies, the new
one when it was accepted and the previous one when it was refused. A frame
under the other view, or under a mix, fails the run. The following table gives
the outcome on commit 7a9028f.

=================================  =====================================
ring_clk edge after the pin rises  Outcome
=================================  =====================================
2, 3                               Accepted, its transfer is the resend
4 to 8                             Refused, COMMIT_ERROR set, the resend
                                   carries the previous view
=================================  =====================================

The boundary between the two depends on the phase of the two clocks and on
the synchronizers, so the run checks only that the outcome is one of the two
and agrees with COMMIT_ERROR. It does not check at which cycle it changes.

2 Coverage
==========

The following table gives the sign-off command's coverage check with the runs
above, in the freeze run R06 (commit 925d6a3, whose RTL is that of commit
7a9028f) and in an older pre-freeze run on commit 7a9028f. The bar is 90% for
each.

========  ==========================  ==========================
Measure   R06, commit 925d6a3         Pre-freeze, commit 7a9028f
========  ==========================  ==========================
Lines     99.673% (1,220 of 1,224)    99.7% (1,220 of 1,224)
Branches  98.701% (456 of 462)        98.7% (456 of 462)
========  ==========================  ==========================

The release run of R08 (commit 4fb11c0, the same RTL, rebuilt from an empty
build folder) measured the same: 99.673% of lines and 98.701% of branches.

The lines not reached are the default items of the stream state machines in
dibr_input and dibr_fabric_stream, which no input reaches. In R06 the check
left out three points in constant functions or in code that constants switch
off.

3 Mutants
=========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic. The following table gives the counts of the freeze run R06
(commit 925d6a3) and of the older pre-freeze run on commit 7a9028f. In both,
one control mutant was set aside by rule and redrawn, and no survivor was
proved equivalent.

======================  ====================  ==========================
Draw                    R06, commit 925d6a3   Pre-freeze, commit 7a9028f
======================  ====================  ==========================
All modules (bar 26)    27 of 30 (90%)        27 of 30
Control logic (bar 14)  19 of 20 (95%)        18 of 20
======================  ====================  ==========================

The release run of R08 (commit 4fb11c0) drew the same mutants and got the same
counts and survivors. The whole sign-off run of R16 (commit 6d0bdba, RTL of
commit 8018c63) got the same counts, 27 of 30 and 19 of 20, with the same
four survivors, the depth write epoch match now drawn as mutant 98 of the
control draw, and line coverage of 100% and branch coverage of 99.56%. The survivors of R06 are mutants 2, 7 and 21 of the
all-module draw and mutant 99 of the control draw, with mutant 107 set aside,
the same as in the rerun on commit 67c8a99 (section 3.1). The merge mutant 94
was caught by the receding run. In the pre-freeze run on commit 7a9028f there
were five survivors. Four of them are those of the table below (the BACKGROUND
copy, the projection line start, the input stripe flag and the depth write
epoch match). The fifth is new with the merge of splat requests and is
answered by a test, as section 3.1 gives. Within the interface's rules, no
input sequence makes one of the other four visible at the ports. The invariant
that keeps each one hidden is written into the RTL as an assertion, so that
every testbench run and the four-state reset check test it on the real design.
The sign-off command builds its mutants without assertions, so the assertions
leave the counts above unchanged. No survivor was proved equivalent by a tool,
and the design was not changed for any of them. The following table gives the
invariant of each survivor and the assertion that checks it.

===============================================  =================================================
Mutant                                           Invariant and its check
===============================================  =================================================
``stripe_q`` of the input stage toggled on       ``stripe_q`` changes exactly with the transfer
every beat that is not a line end                of a stripe's last beat, so it is right at the
                                                 two beats that read it (the first beat of line
                                                 0 and the last beat of the last line).
                                                 Assertions ``stripe_turns_at_stripe_end`` and
                                                 ``stripe_holds_within_stripe`` in
                                                 ``rtl/dibr_input.sv``. They also fail on this
                                                 mutant itself
Projection ``beat_first`` at every line of       The parameter set holds from the first block of
stripe 0                                         a frame to the end of stripe 0, so a copy taken
                                                 again at a line start of stripe 0 gets the same
                                                 values. Assertion ``params_hold_in_stripe_0``
                                                 in ``rtl/dibr_project.sv``. The disparity
                                                 column count restarts at a line start with the
                                                 value it already holds, because a line is 128
                                                 blocks of 8 pixels, the full range of its
                                                 10-bit counter. That part follows from the
                                                 widths and has no assertion
Hole-fill BACKGROUND copy without reset          The first line that the hole fill takes after
                                                 reset begins a frame, so the copy is loaded as
                                                 that line's first beat is taken, before any
                                                 beat reads it. Assertion
                                                 ``first_line_starts_frame`` in
                                                 ``rtl/dibr_holefill_readout.sv``
Second stage of the held-bank reset              No longer drawn, because the synchronizer
synchronizer without reset                       stages now have no reset. The assertion
                                                 held_reset_needs_both in the top level holds the
                                                 held-bank reset to the time when the ring reset
                                                 is asserted and core_rst_n was low
Fabric depth write without the stripe epoch      While the epochs differ, the depth writer is
match                                            already on the next stripe, so its stripe match
                                                 alone blocks every write. Assertion
                                                 ``depth_writer_ahead_of_epoch`` in
                                                 ``rtl/dibr_fabric.sv``, with
                                                 ``vec_writer_ahead_of_epoch`` for the vector
                                                 writer
===============================================  =================================================

The assertions hold in every run of the testbench, both in the sign-off
command's bench check and in four-state simulation, and in the four-state
reset check. Synthesis of the RTL with and without them gave the same
netlist, byte for byte.

Each assertion was seen to fail once. The RTL was copied outside the
repository, the invariant was broken in the copy as the following table
gives, and the testbench built from the copy was run as workload (seed 1),
core_reset (seed 5) and commit (seed 7). Every one of these runs failed on
the assertion, and the table gives the time of the first failure in the
workload run.

=============================  ==============================================  ==========
Assertion                      Change in the copy                              Failure
=============================  ==============================================  ==========
stripe_turns_at_stripe_end     ``stripe_q`` kept at a stripe end               94,761 ns
stripe_holds_within_stripe     ``stripe_q`` toggled on every beat that is not  2,717 ns
                               a line end (the survivor)
params_hold_in_stripe_0        Confidence scale at the projection passed       15,592 ns
                               through an XOR with sv_valid
first_line_starts_frame        Every line handed over by the splat engine      15,381 ns
                               without its frame-start flag
depth_writer_ahead_of_epoch    Projection epoch turned back one cycle after    94,578 ns
                               each stripe drain
vec_writer_ahead_of_epoch      The same change                                 94,578 ns
=============================  ==============================================  ==========

The other three survivors were planted in the same way. Their runs pass and
their assertions stay quiet, because each of them keeps the invariant that
hides it.

The checks have the following limits.

* ``params_hold_in_stripe_0`` sees only the fields that reach the
  projection (phase, confidence scale and line count). The gain, zero
  parallax and disparity limit that the disparity unit copies are loaded
  with them in one load of one register, but a load that leaves the
  projection's fields unchanged would pass unseen.
* The column count of the second survivor has no run-time check. It rests
  on the widths alone.
* The testbench's stripes of 16 to 32 lines fit the 16-row depth window, so
  the depth writer always finishes a stripe before the projection starts
  it. A stripe taller than the window, where the row limit holds the writer
  back until the stripe's last rows, is not run.

3.1 Merge Survivor
------------------

The fifth survivor holds ``lane_request[0] && lane_join`` at 0 in bank 0 of
the splat engine (``rtl/dibr_splat_bank.sv``, line 58), so that bank never
joins lane 0 with the tail of its queue. Every pixel stays exact and only the
rate drops. The receding run now fails below the full rate bound of section
1.2, and it catches this mutant. The following table gives the rates that the
receding run measures on the design and on the mutant (sign-off command's
compiled mutant bench, seed 13).

========  ======  ======
Gradient  Design  Mutant
========  ======  ======
0.20      3.91    3.24
0.19      3.91    3.75
0.21      3.91    3.75
1/9       3.91    3.46
========  ======  ======

The design gave 3.91 at every gradient with seeds 1, 2, 5, 11, 17 and 23 as
well, so the bound of 3.86 leaves a margin of 0.05 pixel per clock. The
mutant check was run again on commit 67c8a99 with uncommitted testbench
changes (the bound above) and the same draw of mutants. The following table
gives its counts.

======================  ==========  =====================================
Draw                    Caught      Survivors
======================  ==========  =====================================
All modules (bar 26)    27 of 30    2, 7, 21
Control logic (bar 14)  19 of 20    99 (107 set aside by rule)
======================  ==========  =====================================

Mutant 94 was caught by the receding run with the message ``receding 0.20
runs at 3.24 pixels per clock, below the full rate bound 3.86``. The bench
check on the same tree passed all twelve runs and gave
``bench_pixels_per_clock`` 3.91. The four remaining survivors are those of the
table in section 3.

3.2 Proofs of the Invariants
----------------------------

The invariants of section 3 are also proved without bound by SymbiYosys, on
the RTL as it stands. ``make prove`` runs every proof in ``formal/proofs`` and
fails unless each one ends PASS within 2,400 seconds. The proofs run one at a
time, with at most two solver processes, and the set runs outside CI. Its time
is set by disparity_line_start, as the results below give. The limit was
1,200 seconds until that proof was added, whose slowest run took 992 s.

Each proof reads the top level dibr with every unit outside the proof cut
away, so the outputs of a cut unit are free at every solver step. The
SystemVerilog reader of the proofs takes no concurrent assertion, so the RTL
is read with its assertion statements removed, and a checker bound into the
unit restates each one with immediate assertions and explicit past values.
The core clock turns at every solver step, so one core cycle is two steps.
ring_clk is free, so the ring domain may take an edge at any step. Clock
gates use a latch model of the kit cell, and the SRAM macros are cut.

The following assumptions hold in every proof. Each comes from a document
that the block must meet.

======================================  ==============================================
Assumption                              Source
======================================  ==============================================
test_mode and scan_en low               Block Specification, section 6.3 (functional
                                        mode)
All reset synchronizer stages low at    Interface Specification, section 8.3 (both
the start                               resets low together at power-up)
======================================  ==============================================

The other assumptions of a proof are the contracts below, each proved
elsewhere, and in input_stripe_reads the hypothesis of the property itself,
which is stated with it.

Where a proof needs a fact about a unit that it cuts away, the fact is written
as a contract in ``formal/proofs/contracts.sv``. It is assumed in the proof of
the unit that reads it and asserted in the proof of the unit that drives it,
on the same nets of dibr, so no contract is left unproved. The following
table gives them.

==========================  ===================================  ==================  ====================
Contract                    Statement                            Proved on           Assumed by
==========================  ===================================  ==================  ====================
First pixel beat            The first pix transfer after reset   dibr_input          dibr_disparity
                            carries pix_sof
First splat beat            The first spl transfer after reset   dibr_disparity      dibr_splat
                            carries spl_sof
First line offered          Until the first rdo_line_done after  dibr_splat          dibr_holefill_readout
                            reset, rdo_line_valid implies
                            rdo_line_sof
Initial clear               clear_busy is high in reset and      dibr_splat          fabric and projection
                            never rises outside it                                   proofs
Read data                   rdo_rd_data_valid equals rdo_rd_en   dibr_splat          dibr_holefill
                            three cycles earlier, taken as low
                            before reset ends
Stripe 0 parameters         From the cycle after the projection  dibr_ring core,     dibr_project and
                            issues the first block of a frame    with the            dibr_disparity
                            to the end of stripe 0, no captured  fabric_epoch set
                            parameter that the projection or
                            the disparity unit copies changes
==========================  ===================================  ==================  ====================

The following table gives the result of each proof in one whole ``make
prove``, in which all thirteen passed in 14.1 minutes. All are unbounded. The
k-induction proofs use yices through smtbmc with the depth in solver steps
that the table gives, and the others use the PDR engine of abc.

====================  =================================  ===============  ===============  =====
Proof                 Proves                             Units kept       Engine           Time
====================  =================================  ===============  ===============  =====
input_stripe          stripe_turns_at_stripe_end,        dibr_input       k-induction, 20  1 s
                      stripe_holds_within_stripe
input_stripe_reads    stripe_read_outputs,               dibr_input and   k-induction, 20  60 s
                      stripe_read_beats                  a second copy
input_first_beat      First pixel beat                   dibr_input       PDR              1 s
disparity_first_beat  First splat beat                   dibr_disparity   PDR              1 s
                                                         without lanes
splat_first_line      First line offered, initial clear  dibr_splat       PDR              9 s
                                                         without banks
splat_read_data       Read data                          dibr_splat       PDR              1 s
                                                         without banks
readout_first_line    first_line_starts_frame            dibr_holefill    PDR              1 s
                                                         readout only
holefill_background   first_beat_loads_copies,           dibr_holefill    k-induction, 20  2 s
                      copies_loaded_before_use,          readout, window
                      beat_flags_follow_line,            and copies
                      load_at_frame_lines
held_reset            held_reset_needs_both              Reset            PDR              <1 s
                                                         synchronizers
fabric_epoch          depth_writer_ahead_of_epoch,       dibr_input,      k-induction, 8   2 s
                      vec_writer_ahead_of_epoch          dibr_fabric,
                                                         dibr_project
                                                         control,
                                                         dibr_ring core
params_hold           params_hold_in_stripe_0 with the   As above         k-induction, 8   2 s
                      fabric_epoch set
stripe_params         Stripe 0 parameters with the       As above         k-induction, 8   3 s
                      fabric_epoch set
disparity_line_start  column_at_line_start,              dibr_project     k-induction, 4   763 s
                      copy_at_line_start                 control and
                                                         output buffer,
                                                         dibr_disparity
                                                         without lanes
                                                         and output
                                                         buffer
====================  =================================  ===============  ===============  =====

The time of splat_first_line varied from 9 s to 81 s between runs. The
fabric and projection proofs are inductive only with 34 further invariants,
each proved with them. They relate the row and vector row counts to the
writer positions, the fetch and issue points of the projection to its vector
credits, the last block of a stripe to its drain, and the line counts of the
fabric and the projection to the captured LINES register. During the initial
clear no stream runs and no ready is set, but a stream may still hold a sof
beat and the beats that it kept through the core reset. held_reset starts
from a pin history that is low, as the power-up reset leaves it.

input_stripe_reads binds a second dibr_input beside the design's own, on the
same inputs, and cuts its ``stripe_q``, so that flag may take any value at
every step. The hypothesis of the property is that the two flags agree in a
cycle that transfers the first beat of line 0, of either stripe, or the last
beat of the last line. Under it both copies drive the same up_ready,
frame_go, depth_drop, vec_drop, frame_error_event and pix_valid in every
cycle and the same pix_color, pix_sof, pix_eol and pix_frame at every
transfer, and seven further invariants hold the rest of their state equal.
Those on the port registers, the skid buffer and the hold flag are checked
whenever the stream reset is high, because that state is kept through a core
reset, and checked only outside a core reset they are not inductive. So
``stripe_q`` reaches an output or another register of the input stage only at
those two transfers. With either point left out of the hypothesis the proof
does not pass. Without the first beat of line 0 it fails at step 17, and
without the last beat of the last line its induction fails, because that beat
lies a stripe away from reset.

holefill_background counts the beats that the window takes after reset and
keeps the frame-start flag of the line that the readout started last and of
the line being taken. It proves that the first beat taken after reset loads
the BACKGROUND and WEIGHT copies, that no beat leaves the window before a
load, that every beat taken carries the first, last and frame-start flags of
its place in its line, and that the copies load exactly at the first beat of
every line that begins a frame. It assumes the First line offered and Read
data contracts, and it is inductive with 21 further invariants on the reads
in flight, the read buffer and the line of each buffered beat. PDR without
them did not finish within 1,200 s.

disparity_line_start gives each beat that the projection issues two tags,
line start (the first beat of block column 0) and stripe 0. The tags travel
on the RTL's own valid bits and pointers through the 19 stages, the 24-entry
output buffer and the skid buffer of the disparity unit, as a frame-start
flag set at every line start would. Where a beat tagged as a line start
issues in the disparity unit, in either stripe, ``column_q`` is already 0
(column_at_line_start). Where a line start of stripe 0 issues without its own
frame-start flag, the gain, zero-parallax and limit copies already equal
what a load would take (copy_at_line_start). Ten further invariants hold the
buffer counts and credits, the place in its line of every beat in flight,
its tags and frame-start flag, and the copies through stripe 0. The
parameters are held by the Stripe 0 parameters contract, which stripe_params
proves for all six fields that the projection and the disparity unit copy,
so params_hold_in_stripe_0 is the projection's part of it. With the fabric
and the ring in the same proof, the induction step did not finish in 20
minutes. PDR on the proof as it stands had not finished when it was stopped
after about two minutes. The time of the proof varies between runs, because
almost all of it is spent in the last induction query. Four runs with the
same invariants took 229 s, 747 s, 885 s and 992 s, and a fifth, a whole
``make prove`` of the committed tree, took 819 s with every proof passing.

Each proof was seen to fail once. The RTL was copied outside the repository,
changed as the following table gives, and the proof was run on the copy.
PDR and the base case of k-induction give a trace from reset. A change that
shows only after a full stripe of several thousand cycles is beyond a trace
from reset, and there the proof ends at its induction step with the failing
assertion named and no PASS, so ``make prove`` fails.

====================  ================================================  =============================
Proof                 Change in the copy                                Result
====================  ================================================  =============================
input_stripe          ``stripe_q`` toggled on every beat that is not    FAIL at step 17 on
                      a line end                                        stripe_holds_within_stripe
input_first_beat      ``beat_q`` reset to 1                             FAIL, trace at step 19
disparity_first_beat  spl_sof taken from the eol bit                    FAIL, trace at step 17
splat_first_line      Every line handed over without its frame-start    FAIL, trace at step 523
                      flag
readout_first_line    ``issued_q`` never set                            FAIL, trace at step 665
held_reset            Held-bank reset from either pin                   FAIL, trace at step 5
fabric_epoch          Projection epoch turned back one cycle after      Induction fails on both
                      each stripe drain                                 assertions
params_hold           Confidence scale at the projection passed         Induction fails on
                      through an XOR with sv_valid                      params_hold_in_stripe_0
input_stripe_reads    ``first_beat`` without its ``beat_q`` term, so    FAIL at step 19 on
                      ``stripe_q`` is read at every beat of line 0      stripe_read_beats
splat_read_data       rdo_rd_data_valid taken from the second stage     FAIL at step 11 on
                      of ``readout_valid_q``                            read_data_follows_read
holefill_background   ``frame_start`` also requires ``held_valid_q``    FAIL at step 17 on
                                                                        first_beat_loads_copies
                                                                        and load_at_frame_lines
stripe_params         param_gain taken from the held bank instead of    Induction fails on
                      the captured set                                  params_hold_through_stripe_0
disparity_line_start  Output buffer of the projection fed with the      Induction fails on
                      frame-start flag of stage 18                      flags_follow_position
====================  ================================================  =============================

The following table gives what each survivor of section 3 now rests on.

============================  =================================================================
Survivor                      Status
============================  =================================================================
``stripe_q`` of the input     Both assertions proved on dibr_input with every input free.
stage                         input_stripe_reads proves that ``stripe_q`` reaches an output or
                              another register of the input stage only in a cycle that
                              transfers the first beat of line 0 or the last beat of the last
                              line. That the mutant's flag equals the design's at those two
                              transfers is not proved by a tool. It follows from the mutant's
                              255 toggles in every line and the even number of lines in a
                              stripe, at LANES = 4
Projection ``beat_first`` at  column_at_line_start and copy_at_line_start proved, with the
every line of stripe 0        Stripe 0 parameters contract proved by stripe_params. A
                              frame-start flag at every line start of stripe 0 would restart
                              the column count at the value it holds and load the gain, zero
                              parallax and limit copies with the values they hold. That
                              dep_first reaches nothing in the disparity unit but the column
                              restart and the load of the copies is taken from the code. The
                              proof takes 229 s to 992 s
Hole-fill BACKGROUND copy     first_line_starts_frame proved, through the contracts from the
                              input stage to the readout. holefill_background proves, with the
                              Read data contract proved on dibr_splat, that the first beat the
                              window takes after reset loads the copies, that no beat leaves
                              the window before that load, and that the copies load at the
                              first beat of every line that begins a frame
Fabric depth write epoch      Both assertions proved, with the stripe taller than the window
match                         included, since read_row is free in the proof
============================  =================================================================

held_reset_needs_both, whose survivor is no longer drawn, is proved too. Its
counterpart for the stream reset, keep_reset_needs_both, has no proof. It
runs in every testbench run, and it failed the core_reset run on a copy of
the RTL whose stream reset synchronizer took core_rst_n alone. No mutant was
proved equivalent by these proofs. They prove the invariants of
the design, which the sign-off command does not read.

4 Unit Testbenches
==================

Four unit testbenches in ``tb/unit/`` test one part of the block each, with
the RTL files of that part and the kit's SRAM and cell models. The ``unit``
make target runs the set of the following table, one simulation each, with
seed 1, and writes one log per run under ``build/dibr/checks/unit/``. A run
passes only on a zero exit together with the testbench's own pass line.

=================  ==============================  ==========================================
Run                Settings                        Checks
=================  ==============================  ==========================================
splat directed     ``+test=directed``              Directed line cases 1 to 13 against the
                                                   sequential model, every kind of fold and
                                                   join reached, slow readout on case 8
splat stalls       ``+test=stalls``                Source gaps, readout gaps, late clear and
                                                   done, long ready drops
splat fast         ``+test=fast``                  Random lines with no gaps or stalls
splat random       ``+test=random``                Random lines with light gaps and stalls
splat slope 1/5    ``slope_num=1 slope_den=5``     Receding surface, no stalls, fails below
                                                   3.8 pixels per clock
splat slope 0.19   ``slope_num=19 slope_den=100``  As above
splat slope 0.21   ``slope_num=21 slope_den=100``  As above
splat slope 1/9    ``slope_num=1 slope_den=9``     As above
splat stepped      1/5 with ``slope_step=2``       Disparity in steps of two columns, as at
                                                   a gain of 2.0, so equal columns of a beat
                                                   are not neighbours (DR-24)
front              defaults                        Input, fabric, projection and disparity
                                                   against the projection model, framing
                                                   faults, a held fabric sof beat kept
                                                   through a core reset alone and dropped
                                                   by both resets
holefill stalls    ``+test=stalls``                Hole fill and output stage under east
                                                   stalls
holefill rate      ``+test=rate``                  Readout rate with no stalls
holefill frames    ``+test=frames``                Short frames back to back
holefill reset     ``+test=reset``                 Core reset in mid-line, restart at the
                                                   next frame start
ring               defaults                        Reset values, read back, unused addresses,
                                                   commit and capture, frame count and error,
                                                   each reset alone and both in mid-traffic,
                                                   accesses just after each reset
=================  ==============================  ==========================================

Every slope run passes ``+slope_min=3.8``. The make variable UNIT_SLOPE_MIN
changes it, and with 4.5 the slope run at 1/5 failed with ``slope rate below
4.50 pixels per clock`` and make stopped with an error. The following table
gives the figures of one whole ``make unit`` on commit 351de2a, whose unit
testbenches and RTL are those of commit 67c8a99. All fifteen runs passed, in
13 s together.

=================  ==========================================================
Run                Figures
=================  ==========================================================
splat directed     0.790 pixels per clock, 23 lines, folds 251 (67 apart),
                   joins 18 head, 3 tail, 14 full, 94 lost
splat stalls       0.851 pixels per clock, 16 lines
splat fast         2.821 pixels per clock, 24 lines
splat random       2.009 pixels per clock, 24 lines
splat slope        3.933 pixels per clock at 1/5, 0.19, 0.21 and 1/9, 8 lines
splat stepped      3.933 pixels per clock, folds 408, all of lanes apart
front              11 frames started, 8 checked, 96,596 beats, 7 framing faults
holefill stalls    35 lines, 8,960 beats
holefill rate      0.982 beats per clock, 14 lines
holefill frames    32 lines, 8,192 beats
holefill reset     35 lines, 8,549 beats
ring               14 tests passed
=================  ==========================================================

The slope runs reach no join with the tail of a queue (joins tail 0), so they
do not test the path of mutant 94. The receding run of the top-level
testbench does.

5 Not Run
=========

The following were not run for this record.

* Gate-level simulation of the testbench before the freeze. The freeze run
  R06 and the release runs of R08, R09, R10 and R11 ran the twelve runs on the
  synthesized and the final netlist, and all passed, as did the whole
  sign-off run of revision B (R13) on its own netlists.
* The unit testbenches with seeds other than 1, and with LANES = 2.
* A frame of 1,080 lines. The testbench's frames are 16 to 32 lines per
  stripe.
