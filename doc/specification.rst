..
   =============================================================================
   specification.rst
   Function, architecture and floorplan of the view interpolator
   =============================================================================

==================================
Lobatse-DIBR Block Specification
==================================

1 Design
========

Lobatse-DIBR is the second-view renderer of a 3D TV frame-rate converter. For
each interpolated 2D frame that the upconverter produces, the block projects the
depth maps of the two source frames on either side to the interpolated instant,
converts the projected depth into disparity, splats each pixel to its position
in the second view with a z-test, and fills the disocclusions from the
background. The second view leaves the block at the rate at which the frame
arrived.

The block is implemented flat in sky130hd. It contains 13 SRAM macros and
63,301 synthesized standard cells, about 88,800 standard-cell instances once
placed, clocked, repaired and routed (88,814 in run R08, section 4.1), and
closes at 104 MHz at the slow corner (ss, 1.60 V, 100 C). Pixels enter on the
west edge, four 24-bit pixels to a beat, and the second view leaves on the
east edge in the same format. Depth samples and block vectors come from the
memory fabric on the north edge. The view parameters are written over a
register ring on the south edge.

The block must sustain 2.8 pixels per clock, which is enough for a 1080p second
view at 120 Hz (section 10.4). The parameter LANES sets how many pixels per
clock pass through the projection, disparity, splat and hole fill. The planned
value is 4, and 2 is accepted, in which case the part serves 60 Hz panels. A
value of 3 is not offered because a group of three pixels can straddle two 8x8
vector blocks.

The top module dibr has the parameters listed in the following table.

============  ==============  =======  ==========================================================
Parameter     Values          Default  Use
============  ==============  =======  ==========================================================
LANES         4 or 2          4        Pixels per clock through projection, disparity, splat and
                                       hole fill
RING_STATION  6'h00 to 6'h3F  6'h05    Station number that the block answers on the register ring
============  ==============  =======  ==========================================================

The ports, stream formats, register map and reset behaviour are given in the
Lobatse-DIBR Interface Specification.

2 Frame Geometry
================

A frame is processed as two stripes, stripe 0 first. A stripe is 1,024 pixels
wide and EL lines high. Column x of stripe s (x from 0 to 1023) is frame column
896 s + x, and the two stripes overlap by 128 columns. The block emits all
columns of both stripes, and the output formatter keeps stripe 0 up to frame
column 959 and stripe 1 from frame column 960.

The number of lines per stripe follows from the LINES register.

::

   EL = max(16, LINES & 0x7F8)      lines per stripe, a multiple of 8 from 16 to 2040
   R  = EL / 4                      depth rows per stripe
   B  = EL / 8                      vector block rows per stripe

With the reset value of LINES (1080), EL is 1080, R is 270 and B is 135. The
depth maps are at quarter resolution in both directions. A depth row of a
stripe holds 256 samples and sample i lies at stripe pixel 4i. A vector covers
an 8x8 block, and a block row of a stripe holds 128 vectors.

A frame starts when the west, depth and vector streams each present the first
beat of a frame and their frame numbers agree. The rules for this alignment are
part of the Lobatse-DIBR Interface Specification, section 4.

3 Computation
=============

This section defines the output bit for bit. The reference model implements
these steps, stripe by stripe and line by line, and each pixel on the east port
must equal it.

All values are integers. >>> is an arithmetic right shift (rounding toward
minus infinity), >> a logical shift of a non-negative value, and clamp(a, lo,
hi) is min(max(a, lo), hi). P is the PHASE register, and the interpolated
instant lies P/256 of the way from the prior frame A to the next frame B. A
register takes the value captured for the frame (section 7). Lines y run from 0
to EL - 1 and pixels x from 0 to 1023 within a stripe.

3.1 Projection
--------------

Output pixel (x, y) uses the vector (vx, vy, conf) of block (x >> 3, y >> 3) of
the same stripe, with vx and vy in quarter pixels. The vector is split between
the two source frames, and the source positions are formed in sixteenths of a
depth sample. A quarter pixel is one sixteenth of a sample, and the vector adds
to the position without scaling.

::

   shAx = (P * vx + 128) >>> 8          shBx = vx - shAx
   shAy = (P * vy + 128) >>> 8          shBy = vy - shAy

   ua = 4x - shAx       va = 4y - shAy        position in map A
   ub = 4x + shBx       vb = 4y + shBy        position in map B

   ry = y >> 2
   lo = max(ry - 6, 0)
   hi = min(ry + 7, R - 1)

Each map M is sampled bilinearly at its position (u, v) with 4 fractional bits.
M[j][i] is sample i of depth row j of map M in the same stripe.

::

   u' = clamp(u, 0, 4080)        i = u' >> 4     f = u' & 15     i1 = min(i + 1, 255)
   v' = clamp(v, 16*lo, 16*hi)   j = v' >> 4     g = v' & 15     j1 = min(j + 1, hi)

   t0 = M[j][i]  * (16 - f) + M[j][i1]  * f
   t1 = M[j1][i] * (16 - f) + M[j1][i1] * f
   dM = (t0 * (16 - g) + t1 * g + 128) >> 8

Vertical positions beyond rows lo to hi are clamped to those rows, so the
projection of a line reads at most 14 rows (section 5.3). Only j1 can
lie outside lo to hi, when g is 0, and it then carries a weight of zero.

The two samples are blended by confidence. At confidence 0 both maps weigh one
half, and at full confidence the weight of map B is the temporal phase P/256.

::

   ce = min(255, (conf * CONF_SCALE) >> 4)
   c2 = ce + (ce >> 7)                                  0 to 256
   wB = 32768 + (P - 128) * c2                          0 to 65280
   dP = (dA * (65536 - wB) + dB * wB + 32768) >> 16
   d  = max(dP, 1)

The projected depth d lies from 1 to 255, and 255 is nearest. Depth 0 is kept
free to mark an empty z-buffer word.

3.2 Disparity
-------------

The depth is converted to a horizontal shift with a signed Q8.8 gain and a
zero-parallax offset, and the shift is clamped.

::

   L    = min(DISP_LIMIT, 61)
   disp = clamp(((d - ZERO_PARALLAX) * GAIN + 128) >>> 8, -L, L)
   tx   = x + disp

A pixel is splatted only if tx lies from 0 to 1023. The clamp at 61 pixels keeps
the splat of each kept column within its stripe (section 3.5).

3.3 Splat
---------

Each line has a z-buffer of 1,024 words {depth[7:0], color[23:0]}, all
zero when the line starts. The pixels of the line are splatted in source order.

::

   for x = 0 to 1023:
     if tx is in range and d > z[tx].depth:
       z[tx] = {d, color[x]}

A pixel replaces the stored word only when it is strictly nearer. On equal
depth the earlier, leftmost source pixel stays. The block splats several pixels
per clock (section 4.4) and must reach exactly the result of this sequential
loop.

3.4 Hole Fill
-------------

Once a line has been splatted, each empty pixel takes a depth-weighted mean of
its neighbours within three columns. A carried pair, the depth and color of the
last non-empty pixel to the left, stands in for each left tap that is empty or
lies before column 0. This keeps the background in the mean across a
disocclusion that is wider than the filter. At the start of each line the
carried pair is depth 0 with the BACKGROUND color.

::

   (cd, cc) = (0, BACKGROUND)
   for i = 0 to 1023:
     if z[i].depth != 0:
       out[i] = z[i].color
     else:
       taps = empty list
       for k = 1 to 3:                                    left taps
         j = i - k
         if j >= 0 and z[j].depth != 0: append (z[j].depth, z[j].color)
         else:                          append (cd, cc)
       for k = 1 to 3:                                    right taps
         j = i + k
         if j <= 1023 and z[j].depth != 0: append (z[j].depth, z[j].color)
       w(t) = WEIGHT[t.depth >> 4]
       S    = sum of w(t) over the taps
       if S == 0:
         out[i] = cc
       else, for each 8-bit channel ch of the color:
         out[i].ch = (sum of w(t) * t.color.ch + (S >> 1)) / S     integer division
     if z[i].depth != 0:
       (cd, cc) = (z[i].depth, z[i].color)

S is at most 6 x 255 = 1530, the numerators are below 2^19 and the quotients
are at most 255. The WEIGHT table is indexed by depth / 16, and its reset values
fall with depth so that far pixels weigh more. Each stripe is filled separately,
and a right tap beyond column 1023 of the stripe is absent.

3.5 Stripe Seam
---------------

The reference model works stripe by stripe, as the block does. Against a
full-frame computation the splat of the kept columns is exact, because a column
takes sources from 61 columns on either side. The last kept column of stripe 0
(stripe column 959) takes sources up to column 1020 and the first of stripe 1
(stripe column 64) from column 3. The hole-fill taps are exact for the same
reason, since stripe column 962 takes sources up to 1023 and column 61 from 0.

Two cases differ from a full frame:

* The carried pair of stripe 1 differs where an empty kept pixel has no
  non-empty pixel from stripe column 61 up to its column. Its carry then
  comes from stripe columns 0 to 60, whose splat lacks the sources to the left
  of the stripe, or from the BACKGROUND register when the line holds nothing to
  the left.

* The projection clamps each horizontal position to the 256 samples of the
  stripe. Where the phase-scaled vector points past the edge of the stripe, a
  full frame would read samples of the neighbouring stripe. At the seam this
  needs a shift of more than 61 pixels (stripe 0, column 959) or 64 pixels
  (stripe 1, column 64) toward the cut.

4 Units and Pipeline
====================

4.1 Units
---------

Data moves west to east through the input stage, projection, disparity, splat,
hole fill and output stage, and depth joins from the north. The following table
lists the modules with their size at LANES = 4, as synthesized by the flow in
run R06 (commit 925d6a3, whose RTL is that of commit 7a9028f). Each SRAM
wrapper and clock gate is counted in the module that contains it, and the top
level holds the reset synchronizers.

==============  ======  ======  =================================================================
Module          Macros  Cells   Function
==============  ======  ======  =================================================================
dibr_input              1,481   West port registers and skid buffer, stripe and line counters,
                                frame start, color delay
dibr_fabric             1,689   North port registers and skid buffers, window and vector writers,
                                window row tracking
dibr_project    5       17,288  Phase-scaled positions, 128-bit sample extraction, two bilinear
                                samples per lane, blend
dibr_disparity          4,995   Gain, zero-parallax offset, clamp, target column
dibr_splat      8       7,530   Fold of equal columns, lane-to-bank crossbar, request queues,
                                four bank pipelines with z-test and forwarding, set swap,
                                initial clear
dibr_holefill           28,369  Readout and clear of the finished line, 7-tap depth-weighted
                                filter, carried pair
dibr_output             638     East port registers and skid buffer
dibr_ring               1,177   Ring station, staging and held banks, parameter transfer, status
                                crossings
dibr (top)              134     Reset synchronizers
Total           13      63,301
==============  ======  ======  =================================================================

The plan assumed about 85,000 synthesized cells. The routed database of run
R08 holds 88,753 standard-cell instances, counted as the kit-update report
counts them (section 11): every sky130_fd_sc_hd instance except tap, decap,
fill and antenna diode cells, with the clock trees, the repair buffers and the
scan logic included. The flow's final timing report counts 88,814, because it
includes the antenna diodes. Run R08 synthesized the same netlist as R06, byte
for byte. The gap between the synthesized and the routed figures is the clock
trees, timing repair and scan, and none of it is padding.

The input stage delays the colors of each beat to meet their depths at the
splat, and color does not pass through the projection.

4.2 Pipeline Rules
------------------

The following rules hold in all units and set the structure at each clock
boundary.

1. Every input of the west and north ports goes straight into a plain flop at
   its edge, with no enable, reset or logic in front of it. The captured valid
   is qualified by the registered ready of the block, and a skid buffer behind
   the port registers takes the beats that were in flight when ready fell.
   up_ready, fab_depth_ready and fab_vec_ready come from flops.

2. All east outputs come from flops. sv_ready drives the hold select of the
   east output registers directly, without a register, because a registered
   copy would drop one beat and repeat another at each stall.

3. Each SRAM input is driven by a flop placed next to its pin. Where the pins
   of one signal lie on two edges of a macro (addr1 and csb1), the flop is
   duplicated at each pin group and both copies load in the same cycle. Each
   SRAM output is captured in a flop before any logic.

4. A stall reaches an earlier stage only through a registered ready and a skid
   buffer. An SRAM read cannot be held once it has been issued, which is why
   each read stage keeps a buffer of its read latency plus two entries and
   issues a read only against a free entry.

5. Multipliers, the bilinear sums and the 7-tap sums are pipelined so that the
   placed design, with scan flops, clock gates, OCV and uncertainty, is within
   5% of the period (-0.48 ns) at the slow corner before routing.

4.3 Latencies
-------------

The latencies that the structure fixes are listed in the following table. The
arithmetic stages of the projection, disparity and hole fill are as deep as
rule 5 needs, and no port depends on their count.

=================================  =================================================
Path                               Latency
=================================  =================================================
SRAM read through its wrapper      rd_en in cycle t gives rd_data in cycle t+3
SRAM write through its wrapper     wr_en in cycle t lands at the falling edge inside
                                   cycle t+2
Splat bank pipeline                5 edges from issue at the queue head to the write
                                   latch
Readout read to clear of one word  at least 2 cycles
Any synchronized crossing          2 cycles of the receiving clock
=================================  =================================================

A line leaves the east port only after its last pixel has been splatted, so the
east stream trails the west stream by about one line (256 cycles) plus the
pipeline depth.

4.4 Splat Engine
----------------

Each lane computes the bank (tx & 3) and the word (tx >> 2) of its target.
Each bank has a request queue of four entries, which accepts up to LANES
requests per cycle. A lane enters its queue only together with or after all
earlier lanes of the same beat that is bound for the same bank, and a beat
retires when all its valid lanes are queued. A beat stalls only when a queue
lacks room. All requests for one pixel pass through one queue in source
order, which is why the parallel splat equals the loop of section 3.3.

A beat in lock-step would cost 1 + 3g cycles on a surface whose disparity
changes by g pixels per pixel, which misses the goal near g = 0.15. The queues
absorb these collisions between different columns. On a receding surface
consecutive pixels also land on one column, and those requests are merged
before they reach a bank (section 10.4).

Two requests A and B for one word, in that order and with no other request for
that word between them, can be replaced by one request: B where its depth is
greater than that of A, and A otherwise. The loop of section 3.3 leaves the
same word after that one request as after A and then B. The splat engine
merges in two places by this rule.

1. Fold. Every valid lane of a beat folds into the first lane of the beat
   with the same column, before the beat enters the two-entry beat buffer. The
   lanes need not be neighbours: at a disparity step of two columns, lanes 0
   and 2 can share a column around lane 1 on another word. The first lane then
   carries the depth and color of the nearest pixel of its group, the earliest
   one on a tie, and the other lanes of the group are invalid. Each pick is
   made by parallel depth compares of every pair of lanes.

2. Join. The run of a beat is the group of its last lane, together with the run
   that lane 0 of that beat joined, if it was on the same column. Lane 0 of the
   next beat joins that run when its column equals that of the last lane. Both
   lanes must be valid. A line end ends every run, and so does a folded lane
   of another column that lies between the group's first lane and the last
   lane and goes to the same bank, because its request would then be the last
   entry of that bank's queue. The beat buffer keeps a join flag and a win
   flag with the beat. The win flag is set when the folded
   depth of lane 0 is greater than the greatest depth of the run so far. When
   the beat is dispatched and the queue of lane 0 is not empty, the last entry
   of that queue holds the run's last request. Lane 0 then takes no slot. With
   the win flag it writes its depth and color into that entry, and without it
   the lane is dropped. Where that entry is the head, which issues in the same
   cycle, the depth and color go straight into the request register. With an
   empty queue lane 0 is queued as a request of its own.

The join compares against the greatest depth of the run and not against the
depth that the last entry holds. This is exact as well, because a lane is
dropped only when an earlier pixel of the run that is at least as near is
applied before it, and it replaces only an entry that is farther. The order of
the requests of each word is unchanged.

Every compare of the fold and the join is made on the splat port as a beat
enters the beat buffer. At dispatch the join adds one gate to the slot request
of lane 0 and a write port on the last entry, beside the rank sums and the slot
adders, so no stage is added. The path from the beat buffer through the
dispatch to the queue entry writes is nevertheless among the worst at the slow
corner. In run R08 the worst sign-off path runs from u_splat/beat_count_q[0] to
an entry word of the queue of bank 1, with +0.623 ns by sign-off (R06: +0.507
ns on the same path; section 10.7).

Behind its queue each bank has a pipeline, which issues one request per cycle
from the queue head and does not stall. The bank slice sits in the central
channel between the two macros of its bank (section 8.4). The following table
gives the stages, with edges counted from the issue.

====  =======================================================================================
Edge  Event
====  =======================================================================================
1     Request registered at the address pin groups of the splat set
2     Read latched by the macro on port 1, address compared with the three requests in flight
3     Read data captured at the macro's read-data edge
4     Newest matching word selected, depth compared, result registered beside the port 0 pin
      groups
5     Write latched by the macro on port 0
====  =======================================================================================

Each request leaves a result word, the word that its pixel holds after the
request. That is the new word where the depth test passed and the stored word
where it failed. A read latched at edge 3, 4 or 5 of an earlier request to the
same word would miss its write, and a read latched at edge 5 meets the write
latch on the same address, which the macro leaves undefined. The bank therefore
forwards from its last three results, as the following table shows for a
request B issued k cycles after a request A to the same word.

==  =====================  ===========================================
k   Stored word used by B  Held in
==  =====================  ===========================================
1   Result of A            Result register, loaded at edge 4 of A
2   Result of A            First copy of the result, one cycle older
3   Result of A            Second copy of the result, two cycles older
4+  Read data of B         Read capture register of the macro
==  =====================  ===========================================

Where several earlier requests match, the newest wins. Back-to-back requests to
one pixel thus run at full rate. The read data travels from its capture flop at
the edge of the macro to the bank slice within the compare cycle.

4.5 Line Handoff
----------------

The z-buffer has two sets. Each line is splatted into one while the hole fill
reads the line before out of the other, and the first line after the initial
clear uses set 0. The splat and the hole fill exchange a line by these rules:

1. The splat engine offers a finished line (rdo_line_valid) only when the last
   write of that line has landed and the hole fill has released the previous
   readout set.

2. The hole fill reads word w of all four banks at once (128 bits) while the
   line is offered, and clears the same word no earlier than two cycles after
   the cycle in which it issued that read. The clear is latched at least one
   edge after the read, which makes the read return the splatted word.

3. The hole fill releases the set (rdo_line_done) only after it has issued the
   clear of word 255. The splat engine leaves the set untouched until then and
   may then splat the next line into it.

A set is therefore splatted only after it has been cleared, and read out only
after its last write has landed. After a core reset the splat engine clears all
eight macros, both sets at once, which takes 256 cycles, and the input ports
stay closed until it ends.

5 Memories
==========

5.1 Macros
----------

The block uses two macros of the kit, sky130_sram_2kbyte_1rw1r_32x512_8
(512x32, 683.1 x 416.5 um) and sky130_sram_1kbyte_1rw1r_32x256_8 (256x32,
479.8 x 397.5 um). Port 0 reads or writes, and the block uses it only to write.
Port 1 only reads. The macros latch their inputs on the rising clock edge and
access the array at the following falling edge. At the typical corner the read
data appears about 0.45 ns after the falling edge, and the kit provides no
Liberty for other corners.

The floorplan follows the pin edges, which the following table gives in the
macro's own orientation.

======  ==========================================================================
Edge    Pins
======  ==========================================================================
Bottom  din0, dout0, wmask0 and two bits of addr0, then part of addr1 at the right
        end
Left    The rest of addr0, csb0, web0, and clk0 on the 512x32
Right   Part of addr1, with csb1 at the top
Top     dout1, clk1 and the rest of addr1
======  ==========================================================================

Each macro sits in a wrapper (dibr_sram_512x32 or dibr_sram_256x32) that holds
the pin registers of rule 3 and the read capture register, which keeps the last
word read until the next read returns. A request in cycle t is latched by the
macro at the end of t+1. The wrapper ties wmask0 high and does not read on port
0. A read and a write latched at the same edge on one address give an undefined
read. Only the splat bank issues them, for a request three cycles behind one to
the same word, and it uses the forwarded result instead (section 4.4).

5.2 Instances
-------------

The following table lists the 13 instances and the use of each port.

=======================  ======  ============  ===============  =============================
Instance                 Macro   Port 0        Port 1           Contents
=======================  ======  ============  ===============  =============================
u_dw_a_even, u_dw_a_odd  512x32  Fabric write  Projection read  Window A, even and odd rows
u_dw_b_even, u_dw_b_odd  512x32  Fabric write  Projection read  Window B, even and odd rows
u_vec                    256x32  Fabric write  Projection read  Two block rows of 128 vectors
u_zb_s0_b0 to b3         256x32  Splat, clear  Z-test, readout  Z-buffer set 0, banks 0 to 3
u_zb_s1_b0 to b3         256x32  Splat, clear  Z-test, readout  Z-buffer set 1, banks 0 to 3
=======================  ======  ============  ===============  =============================

The wrapper instances carry these names, and the macro inside each is u_macro.

5.3 Window Slots
----------------

A depth window holds 16 rows of each map. Row j of map M is stored in the even
macro of M when j is even and in the odd macro when j is odd, at the word and
byte given below, four samples to a word. Both rows of a bilinear footprint are
then read in the same clock.

::

   word = ((j >> 1) & 7) * 64 + (i >> 2)
   byte = i & 3

A block of eight pixels passes in two beats at four lanes and needs at most four
consecutive samples of a row, which lie in two adjacent words. One read of each
macro per clock, 128 bits in all, therefore serves four lanes.

The projection of a line reads at most 14 rows (lo to hi), so the 16 slots let
the fabric write two rows ahead. The writer stores a row only when no line still
to be projected can read the row that its slot holds, and stalls the depth
stream until then. A fabric write and a projection read therefore do not meet on
one slot. A 64-bit depth beat carries two words for the same macro and the
writer stores one word per cycle, so the depth stream is taken at most every
second cycle, against a need of 16 beats per line of 256 cycles.

The vector buffer holds block row b at words (b & 1) * 128 + c, for block column
c, each word as the stream delivers it. Block row b + 2 is written only when all
lines of block row b have been projected.

Depth rows and block rows are counted within the stripe, from 0 in each. Neither
writer stores a row of the next stripe until the projection has finished every
line of the current one. With an odd B (135 at EL = 1080) the last block row of
stripe 0 and block row 0 of stripe 1 both use words 0 to 127, and the rule above
is met because that block row of stripe 1 is written only after the whole of
stripe 0 has been projected. The same holds for the depth slots whatever R is.

5.4 Z-Buffer Sets
-----------------

Pixel column c of a line lies in bank c & 3 at word c >> 2 of the set that the
line uses, as a word {depth[31:24], color[23:0]}. The splat writes through port
0 and reads for the z-test through port 1 of the splat set. The hole fill reads
through port 1 and clears through port 0 of the readout set. The two sets always
have different roles, and the splat and the hole fill do not share a macro.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The block has two clocks, which are unrelated in the functional mode. The
following table gives their periods in each mode.

========  ============================  ==============
Clock     func                          shift
========  ============================  ==============
core_clk  9.615 ns (104 MHz)            40 ns (25 MHz)
ring_clk  50 ns (20 MHz), asynchronous  40 ns (25 MHz)
========  ============================  ==============

6.2 Resets
----------

Both resets are active low. Each pin enters the D input of the first stage of
a dibr_reset_sync of two stages in the domain that it resets, and the second
stage drives that domain's reset tree. A reset therefore asserts and releases
only at rising edges of its own clock, and both clocks must run while a pin is
low. test_mode bypasses the synchronizers so that the raw pin reaches the flops
in shift mode. The following table lists the three synchronized resets.

=========  ========  ==================  ==========================================================
Reset      Domain    Asserted while      Clears
=========  ========  ==================  ==========================================================
Core       core_clk  core_rst_n is low   Core pipeline apart from the input streams' skid buffers,
                                         captured set and unit copies, frame counter, core side of
                                         the transfer
Ring       ring_clk  ring_rst_n is low   Staging bank, CTRL flags, ring station, ring side of the
                                         transfer
Held bank  ring_clk  both pins are low   Held bank and its valid flag, ring-side synchronizers from
                                         the core, seen error flag, core-side frame error toggle
Stream     core_clk  both pins are low   Skid buffers of the three input streams, their registered
                                         ready flags and their hold state
=========  ========  ==================  ==========================================================

Edge 1 is the first rising edge of the domain's clock at which the first stage
takes the low pin. The second stage follows at edge 2, so the domain's flops are
cleared just after edge 2, within their clock-to-output time. In the same way a
reset ends at the second rising edge after the first stage takes the high pin,
and the logic acts from the next edge. The pins are asynchronous, so a pin that
changes inside the setup and hold window of an edge is taken at that edge or at
the next one. Counted from the pin, each assertion and each release can
therefore come one edge later than the numbering above, and the tables of this
section and of the Interface Specification hold with the edges counted from the
one at which the pin is taken. The held-bank reset comes from a third
dibr_reset_sync on ring_clk whose first stage takes the OR of both pins. It
asserts at the second ring_clk edge after one at which both pins were low, and
ends at the second ring_clk edge after the first of the two pins rises. When
ring_rst_n rises first, the held bank and the ring station leave reset at the
same edge, or one edge apart in either order if the pin changes inside a flop's
setup window. When core_rst_n rises first, the held bank leaves reset before
the ring station. The stream reset comes from a fourth dibr_reset_sync, on
core_clk, whose first stage takes the same OR. A core reset alone therefore
leaves every beat that an input stream has taken in its skid buffer, together
with a held sof beat, and clears only the run state, so the stream drops the
rest of a running frame and no stream loses a frame that the others keep
(Lobatse-DIBR Interface Specification, section 4.2). The stream reset ends
inside the core reset or its initial clear, while the readies are 0.
Every flop that sees the held-bank reset is a ring_clk flop except the frame
error toggle (section 6.4). No other path runs from a pin to an output or to
the held bank.

A pin that is low across two rising edges of its clock is always taken. The
following table gives the resulting minimum low time of each pin, which the
neighbour must meet. A shorter pulse is either ignored or taken as a whole
reset of at least one cycle.

=========  ==========================  ========================================
Reset      Pin low for at least        In the func mode
=========  ==========================  ========================================
Core       2 core_clk periods          19.23 ns
Ring       2 ring_clk periods          100 ns
Held bank  2 ring_clk periods, with    100 ns with both pins low
           both pins low together
Stream     2 core_clk periods, with    19.23 ns with both pins low
           both pins low together
=========  ==========================  ========================================

The held bank is reset only when both pins are low together, as at power-up.
A reset of either domain alone leaves it as the last commit wrote it, and a ring
reset cannot change what the core captures. The held bank's clock gate enable
and data depend only on ring_clk flops and the ring inputs, so a commit in the
cycle in which a ring reset takes effect loads the whole bank at its edge. A
core reset alone empties the core pipeline apart from the input skid buffers,
resets the captured set and unit copies and starts the initial clear, after which the held bank is sent again
(section 7). The behaviour at the ports is specified in the Lobatse-DIBR
Interface Specification, section 8.

6.3 Modes
---------

In the func mode scan_en and test_mode are 0. In the shift mode both are 1, and
the chains shift at 25 MHz with the reset synchronizers bypassed.

6.4 Crossings
-------------

Each signal that passes between the two clock domains, or enters from an
asynchronous pin, is listed in the following table.

===============  ========  ========  ============  ==================================================
Signal           From      To        Scheme        Notes
===============  ========  ========  ============  ==================================================
core_rst_n       pin       core_clk  synchronizer  First stage of the core dibr_reset_sync
ring_rst_n       pin       ring_clk  synchronizer  First stage of the ring dibr_reset_sync
Held-bank reset  pins      ring_clk  synchronizer  OR of both pins into the first stage of a third
                                                   dibr_reset_sync
Stream reset     pins      core_clk  synchronizer  OR of both pins into the first stage of a fourth
                                                   dibr_reset_sync
Held-bank reset  ring_clk  core_clk  other         Clears the frame error toggle, see below
req              ring_clk  core_clk  synchronizer  Two stages, raised at a commit or a resend
ack              core_clk  ring_clk  synchronizer  Two stages
Held bank        ring_clk  core_clk  qualified     Stable while req or the synchronized ack is high,
                                                   captured under the synchronized req
Resend request   core_clk  ring_clk  synchronizer  Level, from a core reset until the next capture
FRAME_COUNT      core_clk  ring_clk  synchronizer  Gray code, one two-stage synchronizer per bit
Frame error      core_clk  ring_clk  synchronizer  One toggle per framing error, edge-detected in the
                                                   ring domain
Error seen       ring_clk  core_clk  synchronizer  Returns the toggle, so the next flip waits until
                                                   the ring has seen the last
===============  ========  ========  ============  ==================================================

No other signal crosses. The parameter outputs of the ring module are the
captured set, which lies in the core domain. The ring-domain synchronizers of
ack, the resend request, FRAME_COUNT and the frame error are reset only with the
held bank, so they keep tracking the core through a ring reset alone. The frame
error toggle is reset the same way, and a core reset alone does not set
FRAME_ERROR. The toggle is the one core_clk flop that the held-bank reset
reaches. That reset asserts at least one ring_clk period after core_rst_n
falls, when the core reset has already asserted. It ends within 100 ns of the
first pin rising, so within the core reset or its 256-cycle initial clear,
when no error can be pending.

7 Parameter Transfer
====================

The parameters pass through four copies on their way from the ring to the
units, as the following table shows.

============  ========  ===========  ============================================================
Copy          Domain    Reset by     Loaded
============  ========  ===========  ============================================================
Staging bank  ring_clk  ring reset   By each ring write to its address
Held bank     ring_clk  both resets  From staging at an accepted commit
Captured set  core_clk  core reset   From the held bank at a transfer
Unit copies   core_clk  core reset   From the captured set when the first beat of a frame reaches
                                     the unit
============  ========  ===========  ============================================================

A transfer is a four-phase handshake:

1. A commit (CTRL bit 0 written as 1) copies the staging bank into the held bank
   and raises req, provided that no transfer is busy. BUSY is req or the
   synchronized ack.

2. The core synchronizes req. When req is high and ack is low, the core captures
   the held bank into the captured set at the next frame start, or at once while
   the initial clear runs, and raises ack.

3. The ring lowers req when it sees ack.

4. The core lowers ack when it sees req low, and BUSY falls when the ring sees
   ack low.

The held bank is stable from the commit until BUSY falls. A commit while BUSY
is high is refused, leaves the held bank unchanged and sets COMMIT_ERROR. A
transfer is captured at a frame start and takes effect for the frame that
starts with it. Each unit loads its copy when the first beat of that frame
reaches it, and the last lines of the previous frame finish with the previous
parameters.

After a core reset the ring sends the held bank once more, as a transfer that
does not copy staging, provided that a commit has been accepted since the held
bank was last reset. Before the first commit the held bank holds the register
reset values, which the core already has, and no resend is made. The resend
starts as soon as no transfer is busy, and a transfer already pending serves
instead. The core holds its request until it captures a transfer, so a ring
that is in reset at the time sends the held bank when its reset ends. The
resend takes about 0.3 us of the 2.5 us clear, and when the ring is out of reset
it is captured before the first frame. At power-up no resend is made, BUSY
stays 0, and the first commit of the host is accepted.

A host commit can meet the resend request. The core raises it from edge 2 of
its reset, and it reaches the ring a few ring_clk cycles after the core reset
is taken. BUSY then reads 1 for the rest of the reset until the resend is
captured in the initial clear. A commit at an edge at which no
transfer is busy is accepted and copies staging into the held bank, whether or
not the resend request is already there, and its transfer serves as the
resend, so the core captures the new set. A commit at an edge at which the
resend has already raised req is refused with COMMIT_ERROR, the held bank is
unchanged, and the core captures the old set. In both cases the core captures
one whole set before the first frame after the reset, and CTRL tells the host
which one. The commit run of the bench holds core_rst_n low for three core_clk
cycles, less than one ring_clk cycle, issues a commit 0 to 6 ring cycles after
the pin rises and checks the first frame against the set that CTRL reports.
Its commits at 0 and 1 ring cycles are accepted and later ones refused.

8 Floorplan and Clocking
========================

8.1 Die and Core
----------------

The first floorplan used a die of 3,060 x 2,200 um (6.73 mm2, aspect 1.39), with
the core 5 um inside the die edge. After the first placement the outline was
set so that standard cells, taps and macros fill 56% of the core (section
10.3): the die is 3,120 x 2,200 um (6.864 mm2, aspect 1.42). The macros keep
the positions of section 8.2, and the east strip beyond x = 2,228 um is 887 um
wide.
Signals route on met1 to met5.

8.2 Macro Placement
-------------------

The following table places each macro by its lower-left corner in um. The
orientation FS flips a macro top to bottom, and each macro is turned so that
its bottom edge, which holds the write pins, faces the logic that drives it.

===========  ==============  =======  ======  ======================================================
Instance     x               y        Orient  Reason
===========  ==============  =======  ======  ======================================================
u_dw_a_even  68.5            1,733.5  FS      Write pins face the north channel, read data faces the
                                              projection
u_dw_a_odd   815.1           1,733.5  FS      As u_dw_a_even
u_dw_b_even  1,561.7         1,733.5  FS      As u_dw_a_even
u_dw_b_odd   2,308.3         1,733.5  FS      As u_dw_a_even
u_vec        68.5            1,200.0  FS      Beside window A, port 0 pins on the west channel
u_zb_s0_bk   68.5 + 539.8 k  50.0     FS      Write and read-address pins face the central channel,
                                              read data the south channel
u_zb_s1_bk   68.5 + 539.8 k  557.5    N       Write and read-address pins face the central channel,
                                              read data the middle band
===========  ==============  =======  ======  ======================================================

The kit's SRAM LEFs give their input pins no gate area, so an antenna check
that reads them cannot judge the wires to those pins. The flow therefore
reads run-time copies of the LEFs in which every SRAM input has a nominal
gate area of 0.06 um2, which the antenna repair and the sign-off antenna
check both read. An SRAM input whose driving flop is placed beyond the far
edge of the macro would be routed across it on met5, and the via down to the
pin would break the cut ratio with no room for a diode beside the macro. Such
a pin gets a buffer (buf_4) of its own just outside the halo.

8.3 Channels
------------

Channels between macros are about 60 um wide, and 45 um is left between a macro
and the core edge where its pins face that edge (the north channel above the
windows and the south channel below set 0). The central channel between the two
z-buffer sets is 110 um wide, because it holds the four bank slices.

8.4 Regions
-----------

The units are placed along the data flow. The following table gives the region
of each, with bounds taken from the macro edges.

=====================  ===========================================================================
Units                  Region (um)
=====================  ===========================================================================
Fabric writers         North channel (y above 2,150) and the channels between the window macros
Input stage            West end of the middle band, around u_vec (x below about 600, y from 955 to
                       1,733.5)
Projection             Middle band under the windows (y from 955 to 1,733.5, x up to 2,228)
Disparity              Lower part of the middle band, between the projection and the splat
Splat bank slices      Central channel (y from 447.5 to 557.5), each under its bank column
Z-buffer read capture  South channel for set 0, foot of the middle band for set 1
Hole fill and output   East strip (x above 2,228, y below 1,733.5), 887 um wide and about 1.53 mm2
Ring and reset, scan   South end of the east strip, beside their pins
=====================  ===========================================================================

The read data of u_dw_b_odd, which lies above the east strip, is captured at the
top of the strip and passed west to the projection.

The flow sets no region for any unit: the table gives where the placer is
meant to put each one, and it does so for all but parts of the splat. In run
R08 the read data registers of set 1 lie at the foot of the middle band as
planned, but those of set 0 do not: bank 2's lie in the south channel, bank
0's spread from the south channel to the middle band, bank 3's lie in the
central channel and bank 1's at the foot of the middle band (y about 976 um),
beside the set select of the read data and the compare stage of bank 1's
pipeline, which the placer also put there. A trial that held each bank's read
data registers in a region along its read-port edge (the south channel for
set 0, a 40 um strip at the foot of the middle band for set 1) raised the
first global-route overflow from 645 to 900 tracks and left the worst setup
slack at -0.210 ns after the tree step, against +0.620 ns in R08, because the
loads of the set 0 read data lie north of the central channel. The placer's
choice therefore stands, and its cost is a long read-data net of bank 1 of
set 0, which crosses the macro row of set 1 and which the kit-update ECO
rebuffered (section 10.7).

8.5 Pins
--------

Pins are placed from the pin order file that the project writes for its
neighbours. The following table gives the edges, and the Lobatse-DIBR Interface
Specification lists the ports.

=====  ====  =====  ================================================================================
Edge   Pins  Layer  Ports
=====  ====  =====  ================================================================================
West   102   met3   Upconverter pixel port (``up_*``)
North  106   met2   Depth and vector streams from the memory fabric (``fab_depth_*``, ``fab_vec_*``)
East   102   met3   Second view to the output formatter (``sv_*``)
South  104   met2   Clocks, resets, register ring (``ring_*``), scan and test pins
=====  ====  =====  ================================================================================

The west pins spread over the middle band beside the input stage, the north pins
run along the north channel, and the east pins along the east strip below the
window macros. The south pins gather at the south end of the east strip, apart
from core_clk.

8.6 Power Grid
--------------

The supplies are VPWR and VGND, and the vccd1 and vssd1 pins of the macros join
them. The grid is built as the following table gives.

=====  ==========  ======  ======  ===================================================================
Layer  Direction   Width   Pitch   Coverage
=====  ==========  ======  ======  ===================================================================
met1   horizontal  rail    row     Each standard-cell row
met4   vertical    1.6 um  100 um  Open standard-cell areas, plus a VPWR and VGND pair in each channel
                                   between macros
met5   horizontal  3.0 um  100 um  Whole die, reaching the met4 supply pins of each macro through via4
=====  ==========  ======  ======  ===================================================================

The channels between z-buffer columns are 539.8 um apart, so no regular met4
pitch lands a strap in each of them, which is why each channel gets a pair of
its own. Each row segment must reach a strap, which the floorplan check confirms
by query. The block supply pins are the met5 strap ends on the west and east
edges.

8.7 Clock Trees
---------------

The core_clk pin lies on the south edge at x = 1,658, in the gap between
z-buffer banks 2 and 3. The root buffer (clkbuf_16) stands beside the pin, and
the first two branches run north through that gap: one turns west along the
central channel to banks 0 to 2, the other reaches the foot of the middle band
and feeds the east strip and the north. Every other branch reaches its region
through the channels between the macros. The tree is built of clkbuf_4,
clkbuf_8 and clkbuf_16 cells, and each leaf drives at most 32 clock pins within
100 um. The 130 clock gates (sdlclkp) are sinks of the tree, and the registers
behind each gate are balanced with the free registers. The clock pins of the
13 SRAMs are sinks of the same tree and are balanced with the register leaves,
so that the SRAM read budget of section 10.2 counts from the edge of the capture
flop. ring_clk has a tree of its own at the south end of the east strip, with
its 25 clock gates.

The trees are balanced with no skew on purpose, and setup repair after the tree
leaves them as built. The port budgets count from the mean arrival at the port
registers, so each port register must stay close to that mean. The slew limit
at register clock pins is 0.15 ns at the slow corner. With a setup margin of
0.10 ns, two trial runs from the same placement ended with 0.39 ns of setup
slack at the final database at this limit and with 0.25 ns at 0.20 ns.

The trunk nets of each tree (every clock net that drives a tree cell or a
clock gate) are routed on met3 and met4, the layers on which the tree builder
estimates clock wires. The leaf nets, which stay within the 100 um cluster
diameter, are routed freely. After detailed routing the flow evens out both
trees on the extracted routed wires (repair_clock_tree, aiming at 0.3 ns of
skew and 0.14 ns of register slew) before it repairs the data paths against
them (section 10.7).

The following table gives the trees of the final database of run R08 (commit
445cfc9) at the slow corner, with extracted parasitics, as the project's clock
report gives them by sink group. Skew is the spread of arrival at the
registers, SRAM pins apart.

========  ======  =====  ======  =============  ========
Clock     Cells   Gates  Levels  Mean arrival   Skew
========  ======  =====  ======  =============  ========
core_clk  3,536   130    13      4.340 ns       0.415 ns
ring_clk  121     25      9      2.935 ns       0.161 ns
========  ======  =====  ======  =============  ========

In run R08 the core_clk registers arrive between 4.178 and 4.594 ns. The free
registers spread over 0.311 ns, the gated ones over 0.410 ns and the SRAM clock
pins over 0.195 ns, and the group means lie within 0.013 ns of each other. The
spread that is left lies inside gated branches: the widest single gate is that
of readout entry 4 of the hole fill, at 0.253 ns over 121 registers, and the
latest registers are the 16 behind the second clock gate of z-buffer bank 0 of
set 0, at up to 4.594 ns. At the fast corner the core_clk registers arrive
between 1.506 and 1.662 ns (0.156 ns of skew) and the ring_clk sinks between
1.049 and 1.114 ns.

The skew of run R06 had its cause in the routing of the trunk. The tree builder
balanced the tree on wires estimated as met3 and met4, and estimated 0.266 ns
of skew at the tree step. Routed freely, the trunk nets of R06 lay 89 mm of
their 199 mm on met1 and met2, whose resistance per micron is several times
that of met3 and met4, so the branches with the longest trunk wires, to the
north-west across the macro field, arrived later than balanced, and the skew
at the final database rose to 0.658 ns (0.728 ns by sign-off). In R08 the
trunk nets lie 0.5 mm of their 200 mm on met1 and met2. The tree step is the
same as that of R06, byte for byte. Routed on the estimate's layers the trunk
gave 0.613 ns of skew by the flow's own measure against 0.686 ns in R06, and
four rounds of evening out on the extracted wires took it to 0.483 ns, at a cost
of 0.185 ns more mean insertion delay. The following table compares the runs at
the slow corner.

==================================  =========  ============  =========  =========
Figure                              R05        7a9028f       R06        R08
==================================  =========  ============  =========  =========
Skew after the tree, estimated      0.25 ns    0.278 ns      0.266 ns   0.266 ns
Skew at the final database          0.46 ns    0.555 ns      0.658 ns   0.415 ns
Group means apart                   0.06 ns    0.05 ns       0.100 ns   0.013 ns
Mean arrival at the registers       no record  no record     4.155 ns   4.340 ns
Clock skew by sign-off              0.596 ns   not recorded  0.728 ns   0.491 ns
core_clk port skew, func, sign-off  0.310 ns   not recorded  0.324 ns   0.182 ns
==================================  =========  ============  =========  =========

The sign-off command's clocks check of run R08 measures the core_clk port
registers over 0.182 ns in both modes at ss, against limits of 0.5 ns (func)
and 1.2 ns (shift). A root buffer placed at the die centre ahead of the tree
was tried on an earlier layout and gave 0.40 ns of estimated skew against
0.26 ns for the root at the pin, so the tree keeps its root at the pin.

9 Scan
======

Scan uses mux-D flops in 16 chains between scan_in[15:0] and scan_out[15:0]. The
ring-domain flops form a separate chain, on scan_in[0] and scan_out[0], and
the core-domain flops fill chains 1 to 15, which are balanced in length. The
chains are stitched by location after placement. No
chain ends on the first stage of a synchronizer. Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind dibr_clock_gate, with scan_en on the test
enable, and the gated registers shift. test_mode bypasses the reset
synchronizers so that the reset pins control the flops directly during shift.

The scan ports are present in the RTL with scan_out tied low and scan_in
unread, and the chains are stitched after synthesis.

10 Sizes and Margins
====================

10.1 Period and Port Budgets
----------------------------

The core period is 9.615 ns. Setup is checked at the slow corner (ss, 1.60 V,
100 C) with 0.29 ns of uncertainty and a derate of 5% on cells and nets, and
hold at the fast corner (ff, 1.95 V, -40 C) with 50 ps. The port budgets give
the outside world a share of the period, and the block keeps the rest minus the
uncertainty. The following table derives the time inside the block for each
interface.

==========  ========  ============  ============  =============================
Interface   Period    Outside, max  Outside, min  Inside, slow corner
==========  ========  ============  ============  =============================
``up_*``    9.615 ns  65%, 6.25 ns  0             9.615 - 6.25 - 0.29 = 3.07 ns
``fab_*``   9.615 ns  40%, 3.85 ns  0             9.615 - 3.85 - 0.29 = 5.48 ns
``sv_*``    9.615 ns  50%, 4.81 ns  0             9.615 - 4.81 - 0.29 = 4.52 ns
``ring_*``  50 ns     40%, 20.0 ns  0             50 - 20 - 0.29 = 29.71 ns
==========  ========  ============  ============  =============================

The inside time covers the path between the pin and the first or last flop,
after the 5% derate. The upconverter drives its side unregistered and feeds
up_ready into its stall logic, so the west port keeps only a third of the
period, which a plain flop at each pin fits. The east port spends one mux level
of its 4.52 ns on the sv_ready hold select. With an outside minimum of 0, each
input path must exceed the hold time of its flop by 50 ps at the fast corner.

10.2 SRAM Read Budget
---------------------

The macro reads at the falling edge, 4.81 ns into the cycle, and its data
appears about 0.45 ns later, 5.3 ns after the rising edge. The capture flop at
the read-data edge then has 9.615 - 5.3 - 0.29 = 4.0 ns for the short wire and
its setup. The macros have only a typical Liberty, which the timing run derates
by 10%, and the SRAM path figures are estimates.

10.3 Macro Area and Die Size
----------------------------

The macros take 4 x 683.1 x 416.5 um plus 9 x 479.8 x 397.5 um, which is 1.138
plus 1.717, or 2.854 mm2. At 56% utilization the core must be (2.854 + A) /
0.56, where A is the area of standard cells and taps. The die must stay under 7
mm2 with an aspect of at most 1.5. At the aspect of 1.39 a 7 mm2 die has a core
of about 6.95 mm2, which leaves A at most 0.56 x 6.95 - 2.854 = 1.03 mm2.

The first floorplan assumed A = 0.89 mm2, which asks for a core of 6.69 mm2.
The first placement (run R02) measured A = 1.073 mm2, with 0.11 mm2 from the
scan flops and 0.065 mm2 from taps, which would need a core of 7.07 mm2. After
area recovery in the RTL the placement measured A = 0.947 mm2, which asks for
a core of 6.78 mm2. The die of 3,120 x 2,200 um has a core of 3,110 x 2,190 um,
or 6.81 mm2, which is 55.9% full (run R03).

10.4 Throughput
---------------

A 1080p frame in two stripes of 1,024 columns holds 2 x 1,024 x 1,080 =
2,211,840 pixels. At 120 Hz that is 265.4 million pixels per second, or 2.55
pixels per clock at 104 MHz. The goal of 2.8 pixels per clock leaves 10% above
that need, and it allows a loss of 30% of the peak of 4 pixels per clock. The
loss budget is shared as the following table shows. The two-lane part serves
60 Hz panels, which need 1.28 pixels per clock. At LANES = 2 the goal is 1.4
pixels per clock, half the four-lane goal.

==============================  =====  ==========================================================
Loss                            Share  Cost
==============================  =====  ==========================================================
Line swap drain                 3.0%   Up to 8 cycles per line of 256
Window fill at stripe start     0.4%   8 rows of both maps, 512 beats at one beat per two cycles,
                                       1,024 cycles per stripe of 276,480
Queue-full stalls of the splat  26.6%  The rest of the budget
Total                           30%
==============================  =====  ==========================================================

The workload run of the bench prints the figure pixels_per_clock, with sv_ready
high and both fabric streams always valid. It holds slanted surfaces with
disparity gradients up to 0.2 pixel per pixel, depth edges and moving vectors.

Each bank of the splat engine takes one request per cycle, so at four lanes the
rate is set by the bank that receives the largest share of the requests. On a
surface whose disparity falls by g pixel per pixel, the targets of consecutive
pixels lie s = 1 - g columns apart. A receding surface has 0 < g, and an
approaching one g < 0.

Where 0 < g < 2, the step s is less than one column, so consecutive pixels
share columns. Below g = 1 one column receives two pixels about every 1 / g
pixels, and from g = 1 runs of about 1 / (g - 1) pixels share a column. Where
1 / g is 4k + 1 pixels, the target advances by exactly 4k columns in that
span, so the doubled column always falls in the same bank, which then receives
(k + 1) / (4k + 1) of the requests. Without merging the splat would take 4 (4k
+ 1) / (4k + 4) pixels per clock, 2.5 at g = 0.2 and 3.0 at g = 1/9. With the
fold and the join of section 4.4, each bank receives one request per distinct
column. The distinct columns are consecutive and rotate through the four
banks, so no bank receives more than one request per cycle on average, and
these surfaces run at full rate. A join that finds its queue empty is queued
as a request of its own, which costs nothing while its bank is idle. The
receding run of the top-level testbench checks that each of its surfaces runs
at no less than the peak less the line swap drain and window fill losses, 4 x
(1 - 0.034) = 3.86 pixels per clock.

Where s is one column or more in either direction (g <= 0 or g >= 2), every
pixel has a column of its own and nothing merges. The rate then falls where
the targets give one bank more than a quarter of them. This depends on s
modulo 4. A step of 4 columns (g = -3, -7, 5) sends every pixel to one bank,
1.0 pixel per clock, a step of 2 (g = -1, -5, 3) to two banks, 2.0, and steps
of 8/5 and 12/5 (g = -0.6, -1.4, -2.2) give 2.5. Most other steps reach all
four banks evenly. No list of steps is complete, so the bound below is stated
by the change of disparity instead.

Over any run of n pixels with s of one column or more, the targets are n
distinct columns within a span of n + D columns for an approaching surface and
n - D columns for a receding one, where D is the change of disparity over the
run. A bank holds every fourth column of the span, so it receives at most
(n + D) / 4 + 1 of the requests, and the run takes at most D / 4 + 1 cycles
more than the n / 4 of full rate. Disparity is clamped to plus or minus 61, so
D is at most 122, and one ramp from clamp to clamp costs at most about 31
cycles, whatever its gradient (at g = -1, 122 pixels take 61 cycles instead of
31). A line of 1,024 pixels may take 366 cycles at 2.8 pixels per clock,
against 256 at full rate and up to 8 cycles of line swap, which leaves about
100 cycles for such ramps.

The 2.8 therefore holds for these contents:

* every surface with 0 < g < 2, which takes in every receding surface that
  does not fold over itself, at any length;
* every line whose k ramps with g <= 0 or g >= 2 change disparity by D1 to Dk
  with D1 + ... + Dk + 4k <= 400, for example three ramps from clamp to clamp
  at any gradient.

The worst case is a line made wholly of ramps at a step of 4 columns, such as
a repeated surface that turns toward the viewer at g = -3, which runs at 1.0
pixel per clock for the whole line (1.03 measured). Lines made mostly of
approaching ramps at other steps run between 2.0 and 2.8, for example 2.66 at
g = -0.6 and 2.68 at g = -1 across a whole line. The workload of the bench
holds approaching surfaces only down to g = -0.2, which run at 3.45. Removing
them would take a bank mapping other than column mod 4, which the readout of
section 4.5 relies on, and it is not done.

The following table gives the rates measured by the slope test of the splat
engine's unit testbench (seed 1, eight lines of 1,024 pixels at four lanes,
with the readout never in the way). The figure is the source pixels of each
line divided by the cycles from its first to its last beat, and the line swap
is not counted. Before and after are the splat engine without and with the
fold and the join. A sawtooth ramp restarts at the disparity clamp, every
122 pixels divided by the size of g. In the other rows with g < 0 the pixels
whose column leaves the stripe are counted but not splatted (half of each line
at g = -1).

======  ========  ======  =====
g       Ramp      Before  After
======  ========  ======  =====
0       Flat      3.95    3.95
1/13    Line      3.21    3.93
1/9     Line      2.96    3.93
0.19    Line      3.77    3.93
0.2     Line      2.48    3.93
0.2     Sawtooth  2.49    3.93
0.21    Line      3.75    3.93
1/3     Line      2.97    3.93
1       Line      1.00    3.95
3       Sawtooth  2.03    2.03
-0.2    Line      3.45    3.45
-1/3    Line      3.22    3.22
-1/3    Sawtooth  3.08    3.08
-0.6    Sawtooth  2.66    2.66
-1      Line      2.68    2.68
-1      Sawtooth  2.03    2.03
-3      Sawtooth  1.03    1.03
======  ========  ======  =====

At two lanes every receding gradient measured 1.98 pixels per clock or more
after the change, where g = 1 gave 1.00 before.

10.5 IR Drop
------------

Static IR drop is limited to 3% of the 1.80 V typical supply, 54 mV on each
rail, at the power of the workload at the typical corner. The macros count 5 mW
for each 512x32 and 3 mW for each 256x32, 4 x 5 + 9 x 3 = 47 mW in all, and the
logic is estimated at 150 mW. Each rail then carries about 110 mA.

The met5 straps bring the current in from the west and east edges. A strap of
3.0 um across the 3,110 um core has about 0.0285 x 3,110 / 3 = 30 ohm, and each
of the 22 straps of one net carries about 5 mA. Fed from both ends and loaded
evenly, a strap drops I R / 8, about 19 mV, or a third of the limit. The met4
straps and met1 rails add little at a pitch of 100 um, and the rest of the
budget covers uneven load, vias and the macros. The sign-off figure uses the
power of the workload run in place of the logic estimate.

10.6 Shift-Mode Port Budgets
----------------------------

In shift mode both clocks run at 40 ns. All inputs and outputs, scan_in and
scan_out included, get 40% of the period outside the block (16 ns) against the
clock of the register that it meets, leaving 40 - 16 - 0.29 = 23.71 ns inside.
scan_en and test_mode are constant in each mode and carry no budget. The
minimum outside delay is 0, as in the functional mode.

10.7 Setup Margin for the Kit Update
------------------------------------

The ECO database must meet setup at the slow corner on the raised extraction
tables after its cell swaps and its own placement changes. The frozen database
therefore needs a setup slack S at ss of at least the sum of three losses, by
sign-off and by the flow's extraction alike:

S >= L_rc + L_swap + L_eco

L_rc is the loss of the worst paths when the same layout is extracted with
capacitance raised by 12% on li1, met1 and met2 and by 6% on met3 to met5. It
was measured endpoint by endpoint, on the same final database timed with both
tables. L_swap is the loss from replacing each banned cell by allowed ones:
clkbuf_1 by clkbuf_2, clkinv_1 by clkinv_2, and each of the two banned delay
gates by a chain of dlygate4sd1_1 that is no slower than the gate (section
11). None of the banned clock buffers or inverters lies in a clock tree,
because the trees are built of clkbuf_4, clkbuf_8 and clkbuf_16 alone, so the
swaps leave every clock arrival unchanged and act only on data paths. Their
loss was measured by swapping the cells in the timing session on the raised
tables and comparing the 1,430 worst endpoints. L_eco is the loss of the ECO's
own repairs, legalisation and incremental routing. Up to R09 it was an
allowance, not a measured figure; from R10 on it is measured together with
L_swap, on the ECO database itself. The following table gives the terms as far
as they were measured on runs R05 and R06. On R06 the raised tables were
applied to the final database by the flow's own extraction (the kit-update
report), which gives the worst slack and the worst endpoints but not the
endpoint-by-endpoint comparison, and the swaps were not timed.

================================================  =========  ===============  ===============
Term                                              R05        R06              R08
================================================  =========  ===============  ===============
Loss of the worst slack on the raised tables,     0.129 ns   0.281 ns         0.202 ns
flow's extraction
Loss at u_splat/spl_ready on the raised tables    no record  0.337 ns         not measured
Largest loss on the 50 worst endpoints, L_rc      0.185 ns   not measured     0.292 ns
Banned cells in clock trees                       0          0                0
Largest swap loss on the 1,430 worst, L_swap      0.034 ns   not measured     0.074 ns
Allowance for ECO legalisation, L_eco             0.05 ns    0.05 ns          0.05 ns
Swaps and ECO changes, 50 worst, L_swap + L_eco   no ECO     not measured     0.370 ns (R09)
                                                                              0.089 ns (R10)
                                                                              0.119 ns (R11)
Sign-off slack lost from frozen to ECO database   no ECO     0.282 ns (R07)   0.473 ns (R09)
                                                                              0.244 ns (R10)
                                                                              0.256 ns (R11)
================================================  =========  ===============  ===============

By the sign-off command's extraction the worst slack of R08 falls by 0.238 ns
on the raised tables, from +0.623 ns to +0.385 ns (R09 record). On R05,
S = 0.185 + 0.034 + 0.05 = 0.27 ns. On R06 the endpoint
u_splat/spl_ready, the third worst by the flow's extraction at +0.659 ns, falls
to +0.322 ns on the raised tables and becomes the worst, so L_rc of R06 is at
least 0.337 ns. With the swap loss of R05 this gives S >= 0.337 + 0.034 + 0.05
= 0.42 ns. R06 has no measured L_swap, and it holds far more banned cells than
R05 (section 11), so that figure is a lower bound. The more direct figure is the
raised-table slack itself, +0.322 ns, which is what is left for the swaps and
the ECO's own changes. It is the flow's figure. The raised tables have not been
applied to R06 by the sign-off command's extraction, which reads 0.096 ns less
setup slack than the flow's on the kit's own tables.

On R08, L_rc comes from the sign-off command: its slack check timed the final
database once on the kit's tables and once on the raised ones (the ECO
configuration's corners), and the 50 endpoints with the least slack on the
kit's tables lost at most 0.292 ns (median 0.069 ns). L_swap comes from
``make swap-loss``, which times the same database on the raised tables by the
flow's extraction, swaps the 2,480 banned instances that have a one-cell
replacement in place, keeps the wires, and times the 1,430 worst endpoints
again: the largest loss is 0.074 ns, at an entry word of bank 1's queue, and
the median 0. From commit b15b79a on it builds the delay gates' chains as
well (208 cells added, the nets between them without wire), and gives the
same figures. The three three-input cells, which need two cells each, are
left out of it; it reports the worst setup slack through each on the raised
tables, 0.976, 1.469 and 1.584 ns, against 1.036 ns at the last of the 1,430
measured endpoints, so one of them (u_holefill/remap35422) lies within the
slack of the measured endpoints. The measurement on the ECO database below
includes all three. With these terms S >= 0.292 + 0.074 + 0.05 = 0.42 ns on R08.

The last row is the whole loss as the ECO met it: the frozen database's setup
slack by sign-off on the kit's tables less the ECO database's on the raised
tables. In R09 it was 0.473 ns, more than the bound of 0.42 ns above, so that
bound was not sufficient. The worst path of R09 was the read data of z-buffer
bank 1 of set 0, which leaves the macro at the falling edge and runs to its
capture register over a long net. The ECO's slew repair, at the frozen flow's
margin of 45%, buffered that net and 672 others, although the sign-off command
had only three standard-cell pins over the slew limit, and the new buffers
took detours: the path fell from +2.322 to +0.150 ns. The allowance L_eco of
0.05 ns did not hold.

From R10 on the ECO repairs slew to 80% of the limit (section 11), since on
the frozen database under the raised tables the sign-off command's extraction
read at most 1.22 times the slew of the flow's. The swaps and the ECO's own
changes are then measured together, endpoint by endpoint, by the sign-off
command, against the frozen database on the raised tables: over the 50
endpoints with the least slack there, the largest loss is 0.089 ns (median
0.040 ns). The requirement on the frozen database is therefore

S >= L_rc + (L_swap + L_eco) = 0.292 + 0.089 = 0.381 ns

on R08. As a check of the bound, the whole loss from the frozen database on
the kit's tables to the ECO database on the raised ones, taken endpoint by
endpoint, is at most 0.339 ns over the same 50 worst endpoints and 0.341 ns
over the 1,430 worst, and the worst slack fell by 0.244 ns, all below 0.381
ns. R08 has +0.623 ns, 0.242 ns above the requirement, and the ECO database
of R10 meets setup at +0.379 ns.

R11 is the ECO with chained delay gates and a hold repair of the missed ends
only (section 11). Measured in the same way, its swaps and own changes take
at most 0.119 ns over the 50 worst endpoints on the raised tables (median
0.039 ns), so on R08 the requirement for that ECO is

S >= 0.292 + 0.119 = 0.411 ns

and R08 has 0.212 ns above it. The whole loss from the frozen database on
the kit's tables is at most 0.326 ns over the 50 worst endpoints and 0.332 ns
over the 1,430 worst, and the worst slack fell by 0.256 ns to +0.367 ns.
The largest loss is at u_splat/g_bank[1].u_bank.entry_word[0][2] (D), which
lost 0.089 ns in R10 and 0.030 ns more in R11. The cause of that difference
was not traced. The terms are measured on two ECOs of one frozen database; a new
frozen database needs them measured again.

The following table gives what the frozen databases reached, with the repair
margins that each was built with. Trials A and B are layouts of the netlist of
run R06 that were timed by the sign-off command's slack, electrical and clocks
checks alone, and trial A was built from commit 67c8a99. The layout of commit
7a9028f had the same kind of run. R06 is the whole
sign-off run of commit 925d6a3, and its layout is byte for byte that of a
third trial with the same margins. R05 was built from an earlier RTL. R08 is
the layout of commit 445cfc9, with the same margins and the clock trunk held
to its estimated layers (section 8.7).

==========================================  =========  =========  =========  =========  =========  =========
Figure at ss, func mode                     R05        7a9028f    Trial A    Trial B    R06        R08
==========================================  =========  =========  =========  =========  =========  =========
Setup repair margin                         0.10 ns    0.20 ns    0.40 ns    0.55 ns    0.55 ns    0.55 ns
Slew repair margin                          30%        30%        30%        30%        45%        45%
Setup slack by the flow's extraction        +0.221     +0.212     +0.401     +0.539     +0.603     +0.682
Setup slack by sign-off                     +0.240     +0.128     +0.171     +0.467     +0.507     +0.623
Sign-off less the flow                      +0.019     -0.084     -0.230     -0.072     -0.096     -0.059
Hold slack at ff by sign-off                +0.120     no record  +0.104     +0.108     +0.044     +0.075
Setup slack on the raised tables, flow      +0.092     not run    not run    not run    +0.322     +0.480
Electrical check by sign-off                pass       pass       pass       fail       pass       pass
==========================================  =========  =========  =========  =========  =========  =========

Slack figures are in ns. Trial B failed the electrical check on three pins
over the 0.75 ns slew limit at ss, the worst being u_splat/load_slew34432/A at
0.802 ns.

In R05 sign-off read 19 ps more slack than the flow. From the layout of commit
7a9028f on it reads less, by up to 0.230 ns in trial A, because the router's
own extraction, which the flow's final timing uses, gives some long nets less
coupling capacitance than the sign-off command's extraction. The
worst sign-off path of trial A (u_splat/beat_column_q[0][10] to
u_splat/spl_ready, +0.171 ns) runs through net29295, an inv_12 driving a long
wire, which carries 0.252 pF by the router's extraction and 0.358 pF by
sign-off's. The gap is confined to some long nets: over the 989 nets above
0.1 pF the median ratio of sign-off's capacitance to the router's is 1.01 and
the largest 1.71, and over all nets sign-off's total is 0.95 of the router's.
Such paths run from the splat engine's beat buffer over long wires into its
dispatch to the bank queues (section 4.4).

The flow repairs setup and slew at the tree step and after global routing, on
estimated parasitics, and once more after detailed routing, on the router's
own extraction with the kit's rules. None of these repairs reads the sign-off
command's extraction, so the margins of the repair must cover the extraction
gap as well as the losses of the kit update. A setup margin of 0.55 ns is the smallest of the
three tried that gives sign-off setup slack above the required S of both
runs, 0.27 ns of R05 and the lower bound of 0.42 ns of R06. With that setup
margin and a slew margin of 30%, trial B failed the slew limit on three pins by
sign-off's extraction, and with a slew margin of 45% R06 passes the electrical
check. Between trial B and R06 the sign-off hold slack at ff fell from
+0.108 ns to +0.044 ns, which still meets the limit. The worst hold path of R06
ends on the scan data input of a depth stream entry in the fabric unit
(u_fabric/u_depth_stream.entry_q[3][61]).

The replacement of the delay gates costs hold, not setup, and the ECO
repairs that hold with allowed cells. Since the frozen design keeps the kit's
own don't-use list, repair may use the banned cells freely. The routed
database of run R06 holds 2,490 banned instances (section 11), against 4,067 on
the layout of commit 7a9028f and 184 in R05, so L_swap must be measured again on
it. R06 also holds three xnor3_1 in the hole fill, which the ECO must rebuild
from allowed cells, and that rebuild is not included in L_swap.

From R16 on, a closure step after routing also repairs on the sign-off
command's parasitics (section 13.8), and on R16 it found nothing to repair.
The margin was measured directly on the frozen database of R16, which a new
netlist redraws: the ECO of R17 took the worst setup slack by sign-off from
+0.407 ns to +0.109 ns, a loss of 0.298 ns at the worst slack, so the
frozen slack covers the kit update's loss. The endpoint by endpoint loss was
not measured on R16.

11 Kit Update
=============

After the first sign-off the foundry bans the 3-input XOR and XNOR cells, the
smallest clock buffer and clock inverter and the two slowest delay gates, and it
raises unit capacitance by 12% on li1, met1 and met2 and by 6% on met3 to met5.
A build script derives both from the installed kit. The ECO on the frozen routed
database swaps each banned instance for allowed cells, repairs timing against
the new tables and routes incrementally.

The ECO must leave no banned instance, move no macro or pin and change at most
8% of the standard-cell instances, 7,105 of the 88,814 that the project's ECO
count finds in the routed database of run R08 (antenna diodes included). The
frozen design is built with the kit's own don't-use list, so its trees, repair
and hold fix may use the cells that the update bans, and replacing them is the
ECO's job. The following table gives the banned instances of the routed
databases of runs R06 and R08, from the kit-update report, which counts
standard cells without antenna diodes.

==============================  =========  =========
Banned cell                     R06        R08
==============================  =========  =========
sky130_fd_sc_hd__clkbuf_1       2,108      2,193
sky130_fd_sc_hd__clkinv_1       91         73
sky130_fd_sc_hd__dlygate4sd3_1  270        208
sky130_fd_sc_hd__dlygate4sd2_1  18         6
sky130_fd_sc_hd__xnor3_1        3          2
sky130_fd_sc_hd__xor3_1         0          1
Other xor3 and xnor3 drives     0          0
Total                           2,490      2,483
Share of standard cells         2.79%      2.80%
==============================  =========  =========

None of them is a cell of the clock trees, which are built of clkbuf_4,
clkbuf_8 and clkbuf_16 alone, also after the routed trees are evened out.

The higher capacitance slows every long path and the banned delay gates can
only be rebuilt from faster cells, so the frozen design keeps the setup margin
of section 10.7. From the first routed run on, the banned instances are counted
by type and the routed database is timed against the scaled tables.

In run R07 the ECO on the database of R06 left no banned instance, moved no
macro or pin and changed 5,429 standard cells (6.09%): 2,302 added, 3,089
resized and 38 unchanged cells moved by the legalisation of the repair after
detailed routing. On the raised tables the sign-off command read +0.225 ns of
setup slack at ss and +0.032 ns of hold slack at ff.

In run R09 the ECO on the database of R08 left no banned instance, moved no
macro or pin and changed 5,114 standard cells (5.76%): 2,108 added, 2,997
resized (836 of them also moved) and 9 unchanged cells moved by the
legalisation of the repair after detailed routing. The clock trees and their
sinks are held in place through that repair. On the raised tables the sign-off
command read +0.150 ns of setup slack at ss and +0.107 ns of hold slack at ff.

The ECO's repairs have aims of their own on the raised tables (setup 0.12 ns,
hold below) and a slew margin of their own: they repair slew to 80% of the
0.75 ns limit where the frozen flow repairs to 55%. The frozen flow's margin
covers the gap between the flow's estimates and extraction and the sign-off
command's extraction before the layout exists; on the routed frozen database
under the raised tables that gap was measured, at most 1.22 times in slew, and
the ECO needs only to repair what would cross the limit. In run R10, the ECO
of that rule on the database of R08, the slew repair touched 18 nets in place
of 673, and the ECO left no banned instance, moved no macro or pin and changed
3,845 standard cells (4.33%): 1,339 added, 2,506 resized (789 of them also
moved) and no unchanged cell moved. On the raised tables the sign-off command
read +0.379 ns of setup slack at ss and +0.109 ns of hold slack at ff.

Each banned delay gate is replaced by a chain of the slowest allowed delay
gate, as many as fit within its delay at the stated slew and load, so that
no path through it gets slower. The following table gives the chains that
the build script derives from the installed kit (mean of rise and fall at
0.10 ns input slew and 0.005 pF load, slow corner).

==============================  ===========  ========================  ===========
Banned delay gate               Delay        Replacement               Delay
==============================  ===========  ========================  ===========
sky130_fd_sc_hd__dlygate4sd3_1  1.128 ns     2 x dlygate4sd1_1         0.915 ns
sky130_fd_sc_hd__dlygate4sd2_1  0.495 ns     1 x dlygate4sd1_1         0.458 ns
==============================  ===========  ========================  ===========

The ECO's hold repair aims at 0.10 ns and pads only the ends under that aim.
The router's repair otherwise also pads ends that already meet it, which on
the database of R08 added 1,437 hold buffers, 953 of them on nets into scan
data inputs, at ends that already met the aim. The aim is 0.10 ns, raised
from 0.05 ns, because the flow reads the hold of the input ports about
0.04 ns higher than sign-off. That was first put down to both corners being
loaded in one session; section 13.3 gives the cause as measured later, the
router's extraction of the clock trunk nets and the register that the SDC
picks as the reference of the port delays before any parasitics are read. In run R11, the ECO of these rules on the
database of R08, the ECO left no banned instance, moved no macro or pin and
changed 2,913 standard cells (3.28%): 418 added (208 of them chain cells),
2,495 resized (769 of them also moved) and no unchanged cell moved. On the
raised tables the sign-off command read +0.367 ns of setup slack at ss and
+0.067 ns of hold slack at ff, the latter at the input ports of the upstream
interface.

From R16 on, the frozen flow reads the SDC again behind each stage's
parasitics, so no allowance for the port reference remains, and the ECO does
the same behind its extraction. Its routed repair also repairs only the ends
under the aim. On the frozen database of R16, which carries the stream reset
of the Interface Specification, section 4.2, the ECO of run R17 left no
banned instance, moved no macro or pin and changed 2,290 standard cells
(2.64%): 351 added, 1,937 resized and 2 unchanged cells moved. The sign-off
command read +0.109 ns of setup slack at ss and +0.066 ns of hold slack at ff
on the raised tables.

12 Model Checking
=================

The splat engine reads the z-buffer and writes it back five edges later, and it
hands each line to the hole fill, which reads it out and clears it. Both
protocols are checked with Murphi models ahead of their RTL, which make model
runs outside CI.

12.1 Splat Bank Pipeline
------------------------

The first model steps the splat engine cycle by cycle with two lanes, two banks
and the fewest words per bank at which two requests can meet on one word and on
one bank. It holds the fold of equal columns, the run registers and the join
flags, the request queues with the join to their last entry, the stages of
each bank pipeline, the result registers and the macro with its latch and
falling-edge timing, and it has only the stalls and the forwarding stated in
section 4.4. It checks that each pixel ends with the word of the sequential
splat, that no request is lost or repeated, that no read is used from an edge
at which a write to its word is latched, and that the pipeline always drains. A
variant with three lanes and two beats reaches folds of lanes that are not
neighbours, which two lanes cannot.

12.2 Line Handoff
-----------------

The second model covers the messages by which a line passes from the splat to
the readout, the clear and the output. It holds the two sets, the line offer,
the reads and clears of each word, the release of the set and the swap, and a
message that a state does not expect is an error. It checks that a set is
splatted only after it has been cleared, read out only after its last write has
landed and cleared only after each read has been latched, that lines leave in
order, and that no state deadlocks.

12.3 Findings
-------------

The findings of both models are recorded in this section, each with the
decision that it led to, what the model leaves out, and the bench test into
which its counterexample was turned.

The models run at the sizes below and finish within five minutes each.
Both were first shown to catch each of their checks on a one-line fault in
a copy of the model, and those traces are the bench's directed cases. The
fold and the join were added to the pipeline model before the RTL, and three
one-line faults in copies of it (a tie given to the later pixel in the fold
or in the join, and a join that always replaces the entry) each broke the
check of the order at issue. Directed cases 9 to 13 of the splat engine's
unit testbench hold sequences of these kinds.

======================  ==================================================  ============  =========
Run                     Size                                                States        Result
======================  ==================================================  ============  =========
splat_pipe              2 lanes, 2 banks, 3 columns, queue of 2, 3 beats    3,767,087     no error
splat_pipe_q4           as above with the planned queue of 4                3,770,719     no error
splat_pipe_l3           3 lanes and 2 beats, otherwise as splat_pipe        1,090,946     no error
line_handoff            2 sets of 2 words, line tags modulo 3, buffer of 5  6,259,976     no error
======================  ==================================================  ============  =========

The pipeline model reached fewer states after the change (6,373,745 and
6,413,597 before), because folded and joined lanes leave fewer requests in
flight.

The models led to the following decisions, which the RTL follows.

1. An access is issued in cycle t, its read is latched at the end of t+1
   and its data is valid in t+3, when the compare drives the write, which is
   latched at the end of t+4. A later access to the same word issued one, two
   or three cycles after an earlier one misses its write, so the compare takes
   the newest of the write decision, the last write, the landed write and the
   read data. Only winning writes are recorded and only the depth byte is
   forwarded.
2. At a distance of three cycles the read is latched at the same edge as the
   write to the same word. Its data is undefined and is never used, because
   the landed write is forwarded. The kit's SRAM model prints a warning for
   each such access, and the bench runs show them.
3. The word match is computed one cycle ahead and qualified in the compare
   cycle, so the compare cycle holds the capture flop, the set select, a 4:1
   depth select, an 8-bit compare and the write enable.
4. Queue room counts the pop of the same cycle. Lanes are queued in lane order
   for each bank, and a beat retires when none of its lanes is pending.
5. The swap waits until the end-of-line beat has retired, every queue and
   every bank stage is empty and the previous line's readout is done. The
   model shows that the compare stage may still be busy at the swap but the
   latch stage may not; the RTL keeps the stricter rule at one cycle per line.
6. rdo_line_valid falls at the edge after the done pulse, so it is low for at
   least one cycle between lines. Done may come in the cycle of the clear of
   word 255 and never earlier.
7. The clear of a word two cycles after its read has one cycle of margin.
8. The set select of the read data travels with each read, because the data
   of word 255 can arrive after done.
9. The join compares lane 0 with the greatest depth of its run, which is
   known when the beat enters the buffer, and not with the last entry. The
   model found no difference in the result, including runs whose earlier
   join was dropped and runs whose first request had already issued.
10. A join needs a queue that is not empty. With an empty queue the lane is
    queued as a request of its own, because its run's last request has
    issued and its read may already be latched.
11. The join is applied before the head issues in the same cycle, so when
    the last entry is the head the merged depth and color go straight into
    the request register.
12. Lane 0 joins only the run that ended the beat just before, and a beat
    whose last lane is invalid ends the run. A later lane never joins the
    queue, because only lane 0 follows the last lane of the beat before.

The pipeline model leaves out line ends, frame marks and the full beat
buffer at a queue of four (three beats cannot fill it). Without line ends it
does not check that a run ends at a line end, which the unit testbench
covers (directed case 13). At a queue of four it has no join to a full queue,
which the queue of two has. The handoff model
does no z-test (every access writes) and clears each word at the earliest
allowed cycle. Neither model checks liveness beyond its progress assertion
and the absence of states in which every choice leaves the state unchanged.

13 Revision B
=============

Revision B is the block built again from synthesis on the updated kit of
section 11, as a drop-in for the ECO database of release 1.4. It keeps that
database's outline, pins, pin order, pin layers and port budgets, and the
function of the RTL of commit 7a9028f. It needs none of the ECO's margins,
because no part of it is built on the installed kit, and its settings stand in
a part of the flow configuration of their own (``flow/revision_b.mk``). The
floorplan of section 8 is kept. The worst setup paths of R13 run inside the
splat engine, from its beat buffer over long wires to its bank dispatch, as in
R05 to R08 (section 10.7), and moving macros for them was not tried.

13.1 Area and Power of the ECO Database
---------------------------------------

The project's breakdown (``make breakdown-eco``) assigns every instance of the
ECO database of run R11 to the step that added or resized it, with the power
of the sign-off command's workload run. Its totals equal the sign-off figures
of R11 (956,630 um2 of standard cells and 260.19 mW). The following table
groups its rows.

==========================================  ======  ==========  ========
Category                                    Cells   Area um2    Power mW
==========================================  ======  ==========  ========
Registers (scan flops)                      13,718  382,890     49.52
Synthesized logic, as synthesized           37,882  269,888     14.25
Synthesized cells resized by repair         8,577   114,738     16.55
Slew repair, the placer's included          16,022  94,399      24.75
Clock tree                                  3,657   37,944      40.05
Setup repair                                6,311   36,900      7.27
Hold repair                                 2,054   10,586      0.44
Antenna diodes, repeaters and loads         309     3,949       0.22
Port, scan port and SRAM pin buffers, ties  406     2,400       0.29
ECO swaps and delay-gate chains             255     2,068       0.13
Clock gates                                 41      868         0.31
Standard cells                              89,232  956,630     153.77
Macros                                      13      2,854,567   106.41
==========================================  ======  ==========  ========

The resizes add 21,481 um2 to the synthesized cells. The placer's
timing-driven repair alone added 11,503 buffers (67,741 um2, 18.8 mW) against
ideal clocks, and the repair after the tree then closed setup on the
propagated clock. The three guard bands of release 1.4 cost as follows, by
the rows that each one drives:

* the setup margin of 0.55 ns and the slew margin of 45%: the setup repair
  (36,900 um2, 7.3 mW), the slew repair after placement (4,015 cells,
  23,423 um2, 4.8 mW) and much of the 21,481 um2 of resizes;
* the ECO's hold allowance of 0.05 ns: the ECO's hold cells, 188 cells,
  778 um2 and 0.04 mW;
* the skew of 0.49 ns: nothing directly, but the tree that gives it costs
  40.05 mW, a quarter of the standard cells' power.

Two thirds of the power cannot be moved by the layout. The macros take
106.41 mW, 47 mW of it the limits' macro power and 59.4 mW the Liberty energy
of the SRAM clock pins, which is the same at every edge whether the port is
selected or not. The registers take 58.6 mW in all, nearly all of it internal
power of their clock pins.

The following table gives the saving that each change was expected to give
from the breakdown, and what the trials of run R12 measured, each against the
trial named there (trial A is the revision built with the frozen flow's
settings).

================================================  =========================  ==============================
Change                                            Expected                   Measured (R12)
================================================  =========================  ==============================
Margins 0.15 ns setup, 20% slew, 0.05 ns hold     20-30k um2, 3-5 mW         -28.5k um2, -0.5 mW (B against A)
No placer repair against ideal clocks             up to 68k um2              +1.7k um2, +0.24 ns setup (C, flow)
Power recovery after setup repair                 10k um2 or more            no change, the repair made none (D)
Sink slew bound 0.22 ns at ss                     5-10 mW of clock power     -8.7 mW (F against B)
Synthesis at high effort, margin 0.10 ns          7k um2                     -9.9k um2 (G against F)
Skew bound 0.15 ns at the tree step               skew under 0.40 ns         0.581 ns, +25.7k um2, +5.6 mW (H, G)
================================================  =========================  ==============================

13.2 Extraction and Sign-Off
----------------------------

The router's own extraction and the open extractor that the sign-off
command runs read the same rules file and the same model, and still differ.
The open extractor keeps the full ground capacitance of a wide upper wire and
adds a coupling to every parallel wire two levels below it, from a context
depth of three on: net16886 of R11, 481 um with 352 um on met5 over the met3
bus above u_dw_a_even, carries 145.1 fF by the open extractor and 91.8 fF by
the router. The router in turn counts the metal of via landing pads, about
0.08 fF a via, which the open extractor does not, so short nets with many vias
read up to twice as much by the router. On R11 with the maximum rules the open
extractor's total capacitance is 0.949 of the router's, with a median of 1.021
and a largest ratio of 1.58 on nets above 0.1 pF. None of the router's
extraction options that were tried (context depth, coupling reach and
threshold, engine, widenings) closed the gap. Its older engines bring the
total to 0.998 of the open extractor's but leave a largest ratio of 1.71.

The revision's final timing therefore reads the open extractor's parasitics
(``flow/extract.tcl``, with the kit's contact resistances, which sign-off
sets too), and reads the SDC again behind them, because the
port delays count from the register nearest the mean clock arrival, which the
SDC picks from the arrivals in hand. The agreement bound is:

* worst setup slack at ss and worst hold slack at ff, in each mode, within
  20 ps of the sign-off command's;
* each of the 1,000 worst setup endpoints at ss in the functional mode
  within 2% of the period (0.192 ns) of the sign-off command's slack.

On the ECO database of R11 the open parasitics equal the sign-off command's
byte for byte, apart from the date, and ``make slack-compare`` reads the
largest endpoint difference as 4 ps (0.04%) and the worst slacks within 8 ps,
against 316 ps (3.29%) and 117 ps on the router's parasitics. The figures of
the revision's final database are those of section 13.5.

13.3 Repair Margins
-------------------

The repairs inside the router, on estimated and on extracted wires, extract
with the router's own engine, and no command of it reads outside parasitics
in its routed repair. The repairs therefore still read the router's
extraction, and their margins cover what remains between it and sign-off.
On R11 the router's parasitics read the worst setup slack 79 ps above the
sign-off command's and the worst hold slack 33 ps above it, and the slew up
to 1.22 times below it (section 11). The margins are:

* setup: 0.10 ns, the 79 ps by which the router reads the worst setup slack
  too high, and the 20 ps of the agreement bound;
* hold: 0.05 ns, the 33 ps of the router at ff and the 20 ps of the bound;
* slew: 20% of the limit, since 1 / 1.22 leaves 18% in hand.

The ECO's hold aim of 0.10 ns held 0.05 ns for a misreading of the input
ports that was put down to the two corners in one session. Timed on the same
parasitics, both corners and the fast corner alone read the same hold within
1 ps once the SDC is read after the parasitics. On R11 the flow read +0.124 ns
at up_data[31] and sign-off +0.067 ns. Of the 57 ps, 45 ps is the clock of the
west port registers, which the open extractor puts later behind the trunk nets
(27% to 44% more capacitance on them), and the rest is the reference register
that the SDC picked before any parasitics were read. The revision reads the
SDC again at each stage once its wires have parasitics, and its hold margin
of 0.05 ns is the one above; no allowance for the number of corners is kept.
From R15 on, the revision's hold repairs also keep nothing beyond that
margin at ends that already meet it (section 13.7).

13.4 Clock Trees
----------------

The trees are built as in section 8.7, with two changes. The sink slew is
bounded at 0.22 ns at ss in place of 0.15 ns, because the bound applies at
the slow corner, where the slew reads about 1.7 times the typical slew that
sign-off limits to 0.15 ns; sign-off read 0.089 ns at tt on R11 under the old
bound. The core_clk and ring_clk trees of R13 have 2,377 leaf buffers and 639
other cells, against 3,026 and 631 in R11, and the clock network's power
falls from 40.05 mW to 36.19 mW. The routed
trees are evened out to 0.21 ns of slew in place of 0.14 ns.

The revision misses both skew aims: sign-off reads 0.643 ns over all
core_clk registers (aim 0.30 ns) and 0.250 ns at the port registers in the
functional mode at ss (aim under 0.20 ns, limit 0.5 ns), 0.394 ns in the shift
mode (limit 1.2 ns). On the frozen netlist the cause lies in
two places. Under the skew limit of 0 the tree builder left the subtrees of
one clock gate with three and four levels side by side, up to 0.15 ns apart
at the tree step (the readout gate of hole-fill entry 4, 0.253 ns wide), and
the sixteen hole-fill FIFO gates sit 455 to 483 um south of their registers'
centre. From the tree step to the final database the arrivals then move by
+0.06 to +0.39 ns, mostly the routed load of long trunk nets, and the
open extractor reads about 10% more capacitance per micron on met3 and met4
than the router, whose extraction the routed clock repair reads. A skew bound
of 0.15 ns at the tree step gives every gated subtree equal levels, and took
sign-off's skew of the frozen netlist from 0.491 ns to 0.462 ns. On the
revision (trial H of R12) it gave 0.581 ns for 25,698 um2 and 5.6 mW more,
so it is not used. Evening the trees out on the open extractor's parasitics
has not been tried. With the scan order of section 13.7 the trees of R15
have 2,722 cells (27,871 um2, 32.80 mW) against 3,270 in R14, and sign-off
reads 0.534 ns over all core_clk registers and 0.225 ns at the port
registers, still above both aims.

13.5 Results
------------

Run R15 is the revision of commit f4cb592 (the RTL freeze of section 13.6 and
the flow of section 13.7), built by ``make revb`` at 8 threads. Run R18 is
the revision on the RTL with the stream reset and the floorplan of section
13.8, commit 344b13d. The following table gives the recovery targets
against the ECO database of release 1.4, by the sign-off command with the
raised tables. R13 is the last run on the RTL of commit 7a9028f.

===============================  ==============  ==============  ==============  ==============  ==============
Figure                           R11             R13             R15             R18             Target
===============================  ==============  ==============  ==============  ==============  ==============
Power at the workload            260.19 mW       255.04 mW       234.77 mW       237.18 mW       247.19 mW
Standard-cell area               956,630 um2     930,395 um2     917,052 um2     931,939 um2     908,798 um2
Placed standard cells            89,232          78,373          80,412          79,941          none
Setup slack at ss                +0.367 ns       +0.188 ns       +0.135 ns       +0.056 ns       >= 0
Hold slack at ff                 +0.067 ns       +0.061 ns       +0.028 ns       +0.022 ns       >= 0
Clock skew, all registers        0.498 ns        0.643 ns        0.534 ns        0.649 ns        0.30 ns
Clock skew, port registers       0.188 ns        0.250 ns        0.225 ns        0.213 ns        under 0.20 ns
Clock network power              40.05 mW        36.19 mW        33.33 mW        36.07 mW        none
===============================  ==============  ==============  ==============  ==============  ==============

On R15 the flow's final timing agrees with the sign-off command within
0.2 ps at the worst setup slack, 0.1 ps at the worst hold slack and 8.7 ps in
the shift mode, and within 4 ps (0.04% of the period) at each of the 1,000
worst setup endpoints, inside the bound of section 13.2.

The power target is met, 9.8% under R11, by the gated SRAM write clocks
(section 13.6). The area target is missed after five attempts: the three of
run R12 (the margins, the placement and clock tree, and synthesis with the
derived margins and the open extractor), R14 (the gated write clocks, which
cost area) and R15 (the repairs' own allowances, section 13.7). R15 is 4.1%
under R11. R18, on the RTL with the stream reset, meets the power target
(8.8% under R11) and misses the area target by 23,141 um2 (2.6% under R11,
section 13.8), and its figure stands in the sign-off command's pending list.
Both skew aims are missed in R15 and R18. On R18 the flow's final timing
agrees with the sign-off command within 0.9 ps, 0.2 ps and 2.5 ps at the
worst slacks, and within 4 ps at 999 of the 1,000 worst setup endpoints. The
last, scan_out[14], is read 278 ps (2.90% of the period) lower by the flow
than by sign-off, so the bound of section 13.2 is missed at that output port,
on the safe side. Its cause was not traced.

13.6 Gated SRAM Write Clocks
----------------------------

The revision changes the RTL in one place. Each SRAM macro's port 0, which
only writes in this design, is clocked through a clock gate (sdlclkp_4) that
opens on the wrapper's write request register wr_en_q, the register that csb0
and web0 already sample. The gate passes an edge exactly in the cycles in
which the macro writes, so the macro's contents and read data are as before,
and port 1 stays on the tree. The revision's wrappers stand beside the frozen
ones (``rtl/revision_b``), the revision's build reads them in their place, and
the frozen and ECO databases still build from the RTL of commit 7a9028f. The
revision's RTL is therefore a new freeze of its own, at commit 3c96444.

The reason is the breakdown of R13: the macros take 106.4 mW, of which
59.4 mW is the Liberty energy of their clock pins (13.8 pJ an edge on the
2 KB macros and 9.6 pJ on the 1 KB macros, the same whatever the chip
select). In the workload the depth windows write in 2.7% of the cycles, the
vector buffer in 5.3% and the z-buffers in about 81%. Gating port 0 was
expected from these duties to save about 16 mW, and gating port 1 about
6 mW more, which is not done because its read data would then launch one
gate delay later on the z-buffer read paths that limit setup. The expected
saving was worked out before the trials of run R14 and is written here after
them.

The gate's test enable is tied low in the RTL, and the scan step joins it to
scan_en as for every clock gate that synthesis infers. With the gated write
clocks in the wrappers, synthesis put far more bits behind its own gates
(1,230 against 416) and the layout then needed 24,000 um2 more repair, so
the revision bounds each inferred gate at 16 bits, which gives back the
frozen netlist's choice. The revision's netlist is proved equivalent to the
revision's RTL, not to the frozen RTL, since the two differ at the macros'
clock pins. Both RTL versions pass the locked testbench.

13.7 Repair Allowances and Scan Order
-------------------------------------

The breakdown of R14 gave three causes of area that no margin of this
section asks for. The savings below were estimated from R14's breakdown and
its logs during the trials of run R15, and are written here after them.

* The hold repair of the router pads ends that already meet the hold margin,
  unless told to keep nothing there. In R14 the routed round found 3 ends
  under 0.05 ns and added 2,089 hold cells, and sign-off then read +0.098 ns;
  R14 has 5,243 hold cells (25,442 um2) against 1,436 in R13. Expected: most
  of the 25,442 um2. The revision's hold repairs keep nothing beyond the
  margin of section 13.3.
* The scan chains ran through the flops by location alone, so a chain hopped
  between a gated and a free clock branch wherever their flops lay side by
  side. In R14, 1,436 of the 2,040 scan data inputs behind hold cells took
  their shift data across such a hop. The revision keeps each clock gate's
  flops together in the chain, at the place of the group's middle flop, so a
  chain crosses between branches only where a group begins and ends (25
  gates on ring_clk and 87 on core_clk). Expected: most of the hold cells on
  scan data inputs that the padding leaves.
* On global routes the setup repair sizes all cells together whenever an end
  fails, for slack and area. With the first two changes, 5 ends missed by at
  most 0.036 ns and the repair resized 7,187 cells, 6,981 of them up, for
  about 20,000 um2, leaving +0.39 ns that nothing later gave back. The
  revision's repair on global routes changes only cells of failing paths.
  Expected: most of the 20,000 um2.

The measured savings (R15, section 2): the three together take the area from
945,499 um2 to 917,052 um2, with 135 hold cells; the padding alone saves
3,115 um2 and leaves 866 hold cells. Scan shift and the equivalence check
pass on the new chain order.

What remains lies in the repair after the clock tree. It starts from
-3.6 ns on 2,318 ends, most of them enables and data of wide register banks
whose 165 high-fanout nets synthesis leaves to layout, and it resizes about
24,000 cells and adds about 8,000 buffers however its margin or price of
speed is set. The area target of 908,798 um2 is therefore missed after five
attempts, by 8,254 um2 (R15).


13.8 Floorplan on the Stream Reset RTL
--------------------------------------

The stream reset of the Lobatse-DIBR Interface Specification, section 4.2,
adds a fourth reset synchronizer and moves nine flops of each input stream
to it. Revision B was built again from synthesis on that RTL (R18), and its
synthesis drew 61,196 cells against 62,786, mostly in the hole fill and the
projection, which the change does not touch. Its placement then crowded the
channel between the two z-buffer rows, where the banks' pin registers and
the crossbar meet, and global routing failed: 707 nets crossed the edge of
the area in front of bank 1 over 702 tracks, and the setup repair on the
detoured routes started from -3.16 ns on 925 ends. Revision B therefore
lifts z-buffer set 1 by 40 um, which widens that channel from 110 um to
150 um. The first-route overflow falls from 43,316 to 25,229 tracks and the
repair on global routes from 925 ends to 14. A lift of 25 um still left 660
ends. The frozen and ECO databases keep the plan of section 8.

The closure step of section 13.3 runs in every flow from R16 on. On R18 it
upsized one clock tree buffer (clkbuf_6_10_0_core_clk, to clkbuf_16) and one
slew buffer, whose nets sign-off read at up to 0.85 ns against the 0.75 ns
limit, and changed nothing else. R18's area of 931,939 um2 misses the target
by 23,141 um2. What adds the area is the same repair after the clock tree as
in R15, and the lift takes 40 um of row height from the central logic.
