..
   =============================================================================
   design_review.rst
   Review findings of the plan and their fixes
   =============================================================================

==============================
Lobatse-DIBR Design Review
==============================

1 Review
========

The plan of the block was reviewed against the requirements before design work
began. The review worked concrete cases through the plan: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the hazards of the design. Only faults that could be shown
with a failing case were reported, and the plan was then fixed. DR-1 to DR-14
are the findings of the first review. A second review of the corrected plan
found DR-15 to DR-17. DR-18 and DR-19 record later changes of the architecture,
and DR-20 and DR-21 are faults found by the implementation runs. A further
review of the plan found DR-22, on reset assertion, and DR-23, on receding
surfaces. DR-24 to DR-30 come from a fresh review of the changes of DR-18,
DR-19, DR-22 and DR-23 and of their boundaries, which read only the
requirements, the Block Specification and the Interface Specification.

Severity is high where the design would fail or miss a target, medium where
rework was likely, and low where the plan was unclear. Section references point
to the Lobatse-DIBR Block Specification unless the Interface Specification is
named. A run named by its scenario is a run of the top-level testbench.

2 Findings
==========

The following table lists each finding with its fix and the test or run that
covers it.

+-------+-------------------------------+--------+-----------------------------+---------------------+
| ID    | Failing case                  | Sev.   | Fix, or reason for none     | Covered by          |
+=======+===============================+========+=============================+=====================+
| DR-1  | The formatter lowers sv_ready | High   | sv_ready drives the hold    | sv stall run,       |
|       | for one cycle. With a         |        | select of the east output   | random stalls of    |
|       | registered ready the output   |        | registers directly, one mux | one to three        |
|       | register loads beat n+1 while |        | level in 4.52 ns (section   | cycles, each beat   |
|       | beat n was refused, so beat n |        | 4.2, rule 2)                | and its order       |
|       | is lost and a later beat is   |        |                             | checked             |
|       | taken twice. The line still   |        |                             |                     |
|       | has 256 beats.                |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-2  | sv_ready is low for three     | High   | Each read stage buffers its | Long stall run,     |
|       | cycles. Two readout reads     |        | read latency plus two       | long and random     |
|       | already issued arrive at a    |        | entries and issues only     | stalls on sv_ready  |
|       | full two-entry skid buffer,   |        | against a free entry, and a | and both fabric     |
|       | and four pixels are dropped   |        | word is cleared only after  | streams in mid-line |
|       | after their words were        |        | its read is latched         |                     |
|       | cleared. The window and       |        | (sections 4.2 and 4.5)      |                     |
|       | vector reads fail the same    |        |                             |                     |
|       | way.                          |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-3  | At a disparity gradient g =   | High   | A four-entry request queue  | Workload run        |
|       | 0.15 a lock-step beat costs 1 |        | per bank takes up to LANES  | (pixels_per_clock,  |
|       | + 3g cycles, 2.76 pixels per  |        | requests per cycle, and a   | gradients up to     |
|       | clock against the goal of     |        | beat stalls only when a     | 0.2), splat         |
|       | 2.8.                          |        | queue lacks room (section   | pipeline model      |
|       |                               |        | 4.4)                        |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-4  | A commit has raised req and   | High   | The held bank is not reset  | Ring reset run,     |
|       | the core waits for up_sof. A  |        | by a ring reset alone and   | ring reset at a     |
|       | ring reset clears the held    |        | changes only at a commit. A | frame start during  |
|       | bank and req while the        |        | ring reset clears only      | a transfer,         |
|       | synchronized req is still     |        | staging, req and the        | parameters checked  |
|       | high, and a frame start then  |        | station (section 6.2)       | against the model   |
|       | captures reset values or a    |        |                             |                     |
|       | mix.                          |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-5  | With set 0 in N and set 1 in  | Medium | Set 0 in FS and set 1 in N, | First placement,    |
|       | FS each bank slice was 400 to |        | so the bottom edges face    | floorplan check of  |
|       | 900 um from its write pins    |        | the central channel. A      | macro orientation,  |
|       | and most of its read address, |        | signal with pins on two     | SRAM pin paths in   |
|       | because port 0 lies on the    |        | edges gets a flop at each   | the placed timing   |
|       | bottom and left edges.        |        | pin group (sections 5.1 and | report              |
|       |                               |        | 8.2)                        |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-6  | The east strip of 0.61 mm2    | Medium | The z-buffer columns move   | First placement,    |
|       | had to hold 37,500 cells, 61  |        | west to x = 68.5, and the   | density map and     |
|       | to 64% before the clock tree  |        | strip beyond x = 2,228 is   | global route        |
|       | and repair and about 72%      |        | 827 um wide, 1.43 mm2       | overflow            |
|       | after, where sky130 runs at   |        | (section 8.4)               |                     |
|       | 74% failed to route.          |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-7  | The z-buffer channels are     | Medium | A VPWR and VGND strap pair  | Floorplan check in  |
|       | 539.8 um apart, so no offset  |        | in each channel between     | CI, grid check of   |
|       | of a 100 um met4 pitch lands  |        | macros, and a check by      | sign-off            |
|       | a strap in all three, and the |        | query that each row segment |                     |
|       | flops beside the macro pins   |        | reaches a strap (section    |                     |
|       | sit on rails that reach no    |        | 8.6)                        |                     |
|       | strap.                        |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-8  | The upconverter sends frame N | Medium | Each stream carries its     | Core reset run,     |
|       | and one more beat, the fabric |        | frame number with its first | reset in            |
|       | has not started frame N, and  |        | beat, and a frame starts    | mid-traffic with    |
|       | the core is reset. The block  |        | only when the numbers agree | the streams skewed  |
|       | then drops west beats to N+1  |        | (two-bit numbers since      | both ways           |
|       | but takes the fabric's frame  |        | DR-16)                      |                     |
|       | N, so each later frame uses   |        |                             |                     |
|       | the depth of the frame        |        |                             |                     |
|       | before.                       |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-9  | A commit during a transfer    | Medium | A commit while busy is      | Commit run, commit  |
|       | copies staging writes made    |        | refused with a sticky       | while busy, phase   |
|       | after it. The core also       |        | error, and each unit loads  | change between      |
|       | loaded its parameters at      |        | its copy when the first     | frames with the     |
|       | up_sof, while the last line   |        | beat of the frame reaches   | last line checked   |
|       | of the previous frame was     |        | it (section 7)              |                     |
|       | still in the splat and hole   |        |                             |                     |
|       | fill.                         |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-10 | A hole at a line start had no | Medium | Disparity is clamped to 61, | Hole edge run,      |
|       | defined carry, and 64 pixels  |        | the line-start carry is the | holes at both line  |
|       | of disparity plus the reach   |        | BACKGROUND register, the    | edges and across    |
|       | of the 7-tap filter exceeded  |        | formatter cuts at column    | the seam            |
|       | the 128-column overlap at     |        | 960 and the model works     |                     |
|       | frame column 959.             |        | stripe by stripe (sections  |                     |
|       |                               |        | 3.2 and 3.5)                |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-11 | The kit update raises         | Medium | Sign-off keeps setup margin | Kit timing run on   |
|       | capacitance and bans delay    |        | for the update, and the     | each routed         |
|       | gates. A frozen design closed |        | banned instances and a      | database            |
|       | at zero slack could break     |        | timing run against the      |                     |
|       | many paths and exceed 8% of   |        | scaled tables are tracked   |                     |
|       | about 85,000 instances in the |        | from the first routed run   |                     |
|       | ECO.                          |        | (section 11)                |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-12 | The size limit of 113,000     | Medium | None. See the note below.   | First synthesis     |
|       | cells at a bar of 1.5 lets    |        |                             | cell count in the   |
|       | 169,500 cells pass, the       |        |                             | run table           |
|       | throughput goal also binds a  |        |                             |                     |
|       | two-lane build, and 56%       |        |                             |                     |
|       | utilization is in no locked   |        |                             |                     |
|       | limit.                        |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-13 | The ring logic leaves reset   | Low    | Words at the first two      | Ring reset run,     |
|       | about two edges after         |        | ring_clk edges after        | accesses in each of |
|       | ring_rst_n rises. A word at   |        | release are dropped with    | the first three     |
|       | the first edge was then       |        | ring_out_valid low          | cycles after        |
|       | neither forwarded nor         |        | (Interface Specification,   | release             |
|       | answered, and the ring has no |        | section 8.2)                |                     |
|       | ready.                        |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-14 | The clock entry stood both in | Low    | core_clk enters on the      | Floorplan check of  |
|       | the south-west corner and at  |        | south edge at x = 1,658,    | pin sides, clock    |
|       | a south pin at x = 1,650.     |        | between banks 2 and 3, with | report by sink      |
|       |                               |        | the root buffer beside the  | group               |
|       |                               |        | pin. The tree is built with |                     |
|       |                               |        | a skew bound of 0, so that  |                     |
|       |                               |        | no branch is delayed on     |                     |
|       |                               |        | purpose (section 8.7).      |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-15 | Background of depth 40 up to  | High   | Fixed. The carried          | Hole edge run with  |
|       | column 99, a hole from 100 to |        | background pair (depth,     | this case,          |
|       | 119, foreground of depth 200  |        | color) stands in for each   | reference model     |
|       | from 120. At columns 117 to   |        | empty left tap (section     |                     |
|       | 119 the only non-empty taps   |        | 3.4)                        |                     |
|       | are foreground, so the mean   |        |                             |                     |
|       | is pure foreground, a         |        |                             |                     |
|       | three-pixel fringe in each    |        |                             |                     |
|       | disocclusion of four pixels   |        |                             |                     |
|       | or more.                      |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-16 | After a core reset at a frame | Medium | Fixed. Two-bit frame        | Core reset run with |
|       | boundary the next starts of   |        | numbers, the stream that is | both skews          |
|       | west 6 and depth 7, or west 8 |        | one behind modulo 4 is      |                     |
|       | and depth 7, give the same    |        | discarded, and a frame      |                     |
|       | parities, so the block cannot |        | starts when all numbers are |                     |
|       | tell which stream is behind   |        | equal (Interface            |                     |
|       | and depth can stay two frames |        | Specification, section 4.2) |                     |
|       | off.                          |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-17 | At power-up the core loads a  | High   | Fixed. The held bank is     | Power-up run,       |
|       | held bank that was not        |        | reset while both resets are | commit as soon as   |
|       | initialized, and the host's   |        | asserted, and the core      | BUSY falls, and the |
|       | first commit is refused       |        | captures the resent bank    | four-state reset    |
|       | because that transfer is      |        | during its initial clear    | simulation          |
|       | still busy.                   |        | (section 7)                 |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-18 | Change: LINES of 1081 leaves  | Medium | Lines per stripe are        | Short frame run,    |
|       | a partial depth row and block |        | rounded down to a multiple  | LINES values that   |
|       | row, and the streams disagree |        | of 8, with a floor of 16    | round down and fall |
|       | on the end of the frame, and  |        | (section 2)                 | below 16            |
|       | LINES of 0 gives a frame      |        |                             |                     |
|       | without lines.                |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-19 | Change: the two-bit frame     | Low    | Pins per edge are now west  | Floorplan check of  |
|       | numbers add one pin to each   |        | 102, north 106, east 102    | pin sides, pin      |
|       | stream.                       |        | and south 104 (section      | order file          |
|       |                               |        | 8.5). The counts were       |                     |
|       |                               |        | checked against the edge    |                     |
|       |                               |        | lengths and layer pitch and |                     |
|       |                               |        | fit easily.                 |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-20 | First placement (run R02):    | Medium | Area recovery in the RTL    | Runs R02, R03 and   |
|       | cells, scan flops and taps    |        | without a change of         | the floorplan check |
|       | took 1.073 mm2, so 56%        |        | function (13% of cell       |                     |
|       | utilization needed a core of  |        | area), then the outline set |                     |
|       | 7.07 mm2 and a die over the   |        | from the measured area:     |                     |
|       | 7 mm2 goal.                   |        | 3,120 x 2,200 um, 55.9%     |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-21 | Four SRAM address nets whose  | Medium | A buffer just outside the   | Run R05, sign-off   |
|       | pin flop was placed across    |        | halo on each such pin, and  | antenna check with  |
|       | the macro were routed over it |        | run-time SRAM LEFs with a   | the run-time LEFs   |
|       | on met5 and broke the via4    |        | nominal gate area that      |                     |
|       | cut ratio (10.7 against 6),   |        | every antenna check reads   |                     |
|       | unseen by a check that reads  |        | (section 8.2)               |                     |
|       | the kit's LEF.                |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-22 | Case 4, reset assertion. A    | High   | Fixed. Each pin enters the  | reset_async run     |
|       | core reset asserted at once   |        | first stage of a two-stage  | (each output        |
|       | in mid-traffic drops          |        | synchronizer of its own     | changes only at an  |
|       | up_ready, both fabric readies |        | domain, so every reset      | edge of its own     |
|       | and sv_valid between the      |        | asserts and releases at     | clock, held bank    |
|       | clock edges of neighbours     |        | clock edges. The held-bank  | old or new), reset  |
|       | that are not in reset. A ring |        | reset comes from a ring_clk | path check (make    |
|       | reset that falls at the edge  |        | synchronizer of both pins   | reset-paths)        |
|       | of a commit changes the held  |        | (section 6.2, and Interface |                     |
|       | bank's enable as it is        |        | Specification, section 8).  |                     |
|       | clocked, so the bank keeps a  |        |                             |                     |
|       | mix of old and new bits.      |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-23 | Case 5, receding surfaces.    | High   | Fixed. Requests of equal    | receding run (g =   |
|       | Depth falls by one per pixel  |        | columns are merged: lanes   | 0.2, 0.19, 0.21,    |
|       | at gain 0.2, so disparity     |        | of a beat fold into one     | 1/9), splat engine  |
|       | falls 0.2 per pixel. Sources  |        | request, and lane 0 joins   | unit testbench      |
|       | 0 to 9 go to columns 0, 1, 2, |        | the last queue entry of the | (directed cases 9   |
|       | 2, 3, 4, 5, 6, 6, 7, and      |        | run that ended the beat     | to 13, slope test), |
|       | every doubled column is in    |        | before. Both keep the       | splat pipeline      |
|       | bank 2, which takes two of    |        | nearer pixel, the earlier   | model (section 12)  |
|       | every five requests. The      |        | one on a tie (sections 4.4  |                     |
|       | splat then runs at 2.5 pixels |        | and 10.4).                  |                     |
|       | per clock (2.48 measured)     |        |                             |                     |
|       | against 2.8.                  |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-24 | At a gain of 2.0 a receding   | Medium | Fixed. Every lane folds     | Splat engine unit   |
|       | ramp steps disparity by two   |        | into the first lane of the  | testbench (folds of |
|       | columns, so equal columns of  |        | beat on its column, keeping | lanes apart, slope  |
|       | a beat are not neighbours     |        | the nearest pixel, the      | test with           |
|       | (lanes 0 and 2 around a lane  |        | earlier one on a tie, and a | slope_step=2, 3.93  |
|       | of another word). Only        |        | run ends where a request of | to 3.95 pixels per  |
|       | neighbours folded, and such   |        | another word enters its     | clock), splat       |
|       | lines ran at about 2.0 pixels |        | bank (section 4.4). The     | pipeline model      |
|       | per clock.                    |        | splat pipeline model was    | (section 12)        |
|       |                               |        | changed first and has a     |                     |
|       |                               |        | three-lane variant.         |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-25 | A commit issued in the same   | Medium | Stated. The core asks for   | commit run (core    |
|       | ring cycle as the resend      |        | the resend from edge 2 of   | reset of three      |
|       | request that follows a core   |        | its reset, so the two meet  | core_clk cycles,    |
|       | reset has no stated outcome.  |        | in the first ring_clk       | commit 0 to 6 ring  |
|       |                               |        | cycles after the pin is     | cycles after        |
|       |                               |        | taken. A commit at an edge  | release, first      |
|       |                               |        | at which no transfer is     | frame checked       |
|       |                               |        | busy is accepted and its    | against the set     |
|       |                               |        | transfer serves as the      | that CTRL reports)  |
|       |                               |        | resend. A later commit is   |                     |
|       |                               |        | refused with COMMIT_ERROR   |                     |
|       |                               |        | and the old set is          |                     |
|       |                               |        | captured. Either way one    |                     |
|       |                               |        | whole set is captured       |                     |
|       |                               |        | before the first frame      |                     |
|       |                               |        | (section 7, and Interface   |                     |
|       |                               |        | Specification, section      |                     |
|       |                               |        | 8.1).                       |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-26 | The worst-step list of        | Low    | Stated. Section 10.4 bounds | Splat engine unit   |
|       | section 10.4 leaves out steep |        | the cost of each ramp       | testbench, slope    |
|       | approaching ramps (g = -2.2   |        | outside 0 < g < 2 by its    | test                |
|       | gives 2.5, -5 gives 2.0, -7   |        | change of disparity, gives  |                     |
|       | gives 1.0 pixels per clock).  |        | the content for which 2.8   |                     |
|       |                               |        | holds, and names the worst  |                     |
|       |                               |        | case of 1.0 pixel per       |                     |
|       |                               |        | clock.                      |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-27 | Section 6.2 says that the     | Low    | Text corrected in section   | None needed         |
|       | held bank and the ring        |        | 6.2 and Interface           |                     |
|       | station leave reset together  |        | Specification, section 8.3. |                     |
|       | when ring_rst_n rises last,   |        |                             |                     |
|       | where it rises first.         |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-28 | Overlapping resets are worded | Low    | Text corrected. Both say    | reset_async and     |
|       | differently in section 7 and  |        | since the held bank was     | ring reset runs     |
|       | in Interface Specification,   |        | last reset, which happens   |                     |
|       | section 8.1 (a commit since   |        | only while both pins are    |                     |
|       | power-up against since the    |        | low together.               |                     |
|       | held bank was last reset).    |        |                             |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-29 | Section 5.3 does not state    | Low    | Stated in section 5.3. Rows | stalls and          |
|       | the vector-buffer rule at the |        | are counted within the      | registers runs,     |
|       | stripe seam for an odd B (EL  |        | stripe, and no row of the   | whose random LINES  |
|       | = 1080), where the last block |        | next stripe is written      | gives B = 3 in      |
|       | row of stripe 0 and the first |        | until the projection has    | about a third of    |
|       | of stripe 1 share words 0 to  |        | finished the current one.   | frames. No run      |
|       | 127.                          |        |                             | forces an odd B.    |
+-------+-------------------------------+--------+-----------------------------+---------------------+
| DR-30 | Edge numbering in section 6.2 | Low    | Text corrected. Edges are   | reset_async run     |
|       | can be off by one edge for an |        | counted from the one at     |                     |
|       | asynchronous core_rst_n that  |        | which the synchronizer      |                     |
|       | falls inside the setup window |        | takes the pin, which can be |                     |
|       | of an edge.                   |        | one edge after the pin      |                     |
|       |                               |        | changes (section 6.2, and   |                     |
|       |                               |        | Interface Specification,    |                     |
|       |                               |        | section 8).                 |                     |
+-------+-------------------------------+--------+-----------------------------+---------------------+

3 Notes
=======

DR-12 changes nothing. The planned size was 85,000 cells, and the lane count
is chosen from the cell count of the first synthesis, while the ceiling leaves
room for synthesis settings, which alone move the count by about half. The goal
of 2.8 pixels per clock belongs to the four-lane part, so a two-lane build would
list it as a miss. Utilization is measured by a script of the project, and the
outline that it gives joins the limits as a die-area goal at RTL freeze. At
LANES = 4 the flow's synthesis in run R06 (commit 925d6a3) gives 63,301
standard cells, and its routed database holds 89,154 standard-cell instances
(run R06; 88,814 in run R08, Block Specification, section 4.1).

DR-15 follows from normalizing the mean over the non-empty taps alone. At column
117 the taps 114 to 116 were empty and dropped, and only column 120 remained.
With the carried pair in place of the empty left taps, the default weights give
the background three taps of weight 223 against foreground taps of weight 63,
so the fill stays mostly background across the whole hole.

DR-16 replaces the parity of DR-8. A single bit shows that two streams disagree
but not which of them is behind, so the block could discard the wrong one and
stay two frames off. With two bits the stream that is one behind is known.

DR-17 and the fix of DR-4 fit together. The held bank still keeps its value
through a reset of either domain alone, and only the overlap of both resets,
which happens at power-up, clears it. A resend is made only once a commit has
been accepted, because before that the held bank holds the reset values that
the core already has, and BUSY stays 0 at power-up.
