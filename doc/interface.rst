..
   =============================================================================
   interface.rst
   Ports, streams, registers and reset behaviour
   =============================================================================

======================================
Lobatse-DIBR Interface Specification
======================================

1 Design
========

Lobatse-DIBR takes each interpolated frame from the upconverter on its west
edge, the depth maps and block vectors of the two source frames from the memory
fabric on its north edge, and delivers the second view to the output formatter
on its east edge. All four streams are clocked by core_clk and use valid and
ready. The view parameters are written over a register ring on the south edge,
clocked by ring_clk, which is asynchronous to core_clk. The function itself is
defined in the Lobatse-DIBR Block Specification, section 3.

2 Ports
=======

Each port is driven by a sky130_fd_sc_hd__buf_2 and loaded with 15 fF. The
budget of a port is the delay outside the block, counted from the mean clock
arrival at the port registers, and the minimum outside delay of all ports is 0.
In shift mode each input and output except the clocks, scan_en and test_mode
has 16 ns (40% of 40 ns) outside the block.

2.1 West Edge
-------------

The upconverter pixel port is timed against core_clk with 6.25 ns (65% of the
period) outside the block, which leaves 3.07 ns inside. The following table
lists its ports.

========  ===  =====  ========  =======  =================================================
Port      Dir  Width  Clock     Budget   Function
========  ===  =====  ========  =======  =================================================
up_data   in   96     core_clk  6.25 ns  Four pixels of 24 bits, pixel l in [24l+23:24l]
up_sof    in   1      core_clk  6.25 ns  First beat of a frame
up_eol    in   1      core_clk  6.25 ns  Last beat of a line
up_frame  in   2      core_clk  6.25 ns  Frame number, read with up_sof
up_valid  in   1      core_clk  6.25 ns  Beat offered
up_ready  out  1      core_clk  6.25 ns  Beat taken at the next edge when up_valid is high
========  ===  =====  ========  =======  =================================================

2.2 North Edge
--------------

The two memory-fabric streams are timed against core_clk with 3.85 ns (40%)
outside the block, which leaves 5.48 ns inside. The following table lists their
ports.

===============  ===  =====  ========  =======  ==========================================
Port             Dir  Width  Clock     Budget   Function
===============  ===  =====  ========  =======  ==========================================
fab_depth_data   in   64     core_clk  3.85 ns  Eight depth samples, sample j in [8j+7:8j]
fab_depth_sof    in   1      core_clk  3.85 ns  First beat of a frame
fab_depth_frame  in   2      core_clk  3.85 ns  Frame number, read with fab_depth_sof
fab_depth_valid  in   1      core_clk  3.85 ns  Beat offered
fab_depth_ready  out  1      core_clk  3.85 ns  Beat taken
fab_vec_data     in   32     core_clk  3.85 ns  One block vector
fab_vec_sof      in   1      core_clk  3.85 ns  First beat of a frame
fab_vec_frame    in   2      core_clk  3.85 ns  Frame number, read with fab_vec_sof
fab_vec_valid    in   1      core_clk  3.85 ns  Beat offered
fab_vec_ready    out  1      core_clk  3.85 ns  Beat taken
===============  ===  =====  ========  =======  ==========================================

2.3 East Edge
-------------

The second-view port is timed against core_clk with 4.81 ns (50%) outside the
block, which leaves 4.52 ns inside. The following table lists its ports.

========  ===  =====  ========  =======  =================================================
Port      Dir  Width  Clock     Budget   Function
========  ===  =====  ========  =======  =================================================
sv_data   out  96     core_clk  4.81 ns  Four output pixels, pixel l in [24l+23:24l]
sv_sof    out  1      core_clk  4.81 ns  First beat of a frame
sv_eol    out  1      core_clk  4.81 ns  Last beat of a line
sv_frame  out  2      core_clk  4.81 ns  Frame number, on every beat
sv_valid  out  1      core_clk  4.81 ns  Beat offered
sv_ready  in   1      core_clk  4.81 ns  Beat taken at the next edge when sv_valid is high
========  ===  =====  ========  =======  =================================================

2.4 South Edge
--------------

The ring ports are timed against ring_clk with 20 ns (40% of 50 ns) outside the
block, which leaves 29.71 ns inside. The following table lists the clocks,
resets, ring and test ports.

==============  ===  =====  =========  ========  ===================================================
Port            Dir  Width  Clock      Budget    Function
==============  ===  =====  =========  ========  ===================================================
core_clk        in   1                 9.615 ns  Core clock, 104 MHz (40 ns in shift)
core_rst_n      in   1                 async     Core reset, active low
ring_clk        in   1                 50 ns     Ring clock, 20 MHz (40 ns in shift)
ring_rst_n      in   1      ring_clk   20 ns     Ring reset, active low, synchronized inside
ring_in_valid   in   1      ring_clk   20 ns     Word on ring_in_data
ring_in_data    in   32     ring_clk   20 ns     Ring word from the previous station
ring_out_valid  out  1      ring_clk   20 ns     Word on ring_out_data
ring_out_data   out  32     ring_clk   20 ns     Ring word to the next station
scan_en         in   1                 static    Scan enable, 0 in func and 1 in shift
test_mode       in   1                 static    Reset synchronizer bypass, 0 in func and 1 in shift
scan_in         in   16     per chain  16 ns     Scan chain inputs, shift mode only
scan_out        out  16     per chain  16 ns     Scan chain outputs, shift mode only
==============  ===  =====  =========  ========  ===================================================

ring_rst_n falls under the ring port budget by its name, and the budget bounds
only the path into its synchronizer. core_rst_n has no budget. Chain 0
(scan_in[0] to scan_out[0]) holds the ring-domain flops and is timed against
ring_clk, and chains 1 to 15 are timed against core_clk.

3 Streams
=========

3.1 Handshake
-------------

A beat transfers at a rising edge of core_clk at which valid and ready are both
high. A sender must not make valid depend on ready, and it keeps valid and the
beat unchanged until the beat transfers. The block drives up_ready,
fab_depth_ready, fab_vec_ready and the east outputs from flops, and it keeps
sv_valid and the east beat unchanged until the beat transfers, except at a core
reset (section 8.1). The block can lower a ready for any number of cycles, and
the output formatter can lower sv_ready for any number of cycles.

With LANES = 2 the ports are the same, and the block takes and delivers at most
one beat in two cycles on average.

3.2 Pixel Streams
-----------------

The west and east streams share one framing. A frame holds the EL lines of
stripe 0 followed by the EL lines of stripe 1, and a line is 256 beats. Beat
k of a line holds pixels 4k to 4k + 3, with pixel 4k + l in bits [24l+23:24l].
The sof flag is high on the first beat of the frame only, and the eol flag is
high on beat 255 of each line. EL follows from the LINES register (section 5.3)
as max(16, LINES & 0x7F8). The color of a west pixel is opaque to the block and
passes to the east port unchanged where it survives the splat.

On the east stream, beat k of a line carries output pixels 4k to 4k + 3 of that
line of the second view, and sv_frame carries the frame number on each beat.

3.3 Depth Stream
----------------

For each stripe, stripe 0 first, the depth stream delivers R = EL / 4 depth rows
from row 0 upward. Each row is 32 beats of map A (the prior source frame)
followed by 32 beats of map B (the next source frame). Beat k of a row holds
samples 8k to 8k + 7, sample 8k + j in bits [8j+7:8j], and sample i lies at
stripe pixel 4i. fab_depth_sof is high on the first beat of the frame.

3.4 Vector Stream
-----------------

For each stripe, the vector stream delivers B = EL / 8 block rows from row 0
upward, each of 128 beats. Beat c of block row b is the vector of the block that
covers pixels 8c to 8c + 7 of lines 8b to 8b + 7. fab_vec_sof is high on the
first beat of the frame. The following table gives the fields of a vector word.

=======  =====  =============================================
Bits     Field  Meaning
=======  =====  =============================================
[31:24]  conf   Confidence, unsigned, 255 for full confidence
[23:13]  vy     Vertical motion, signed, in quarter pixels
[12:0]   vx     Horizontal motion, signed, in quarter pixels
=======  =====  =============================================

3.5 Beats per Frame
-------------------

The following table gives the length of each stream for one frame.

=========  =======================  ==========  =========  ============
Stream     Unit                     Per stripe  Per frame  At EL = 1080
=========  =======================  ==========  =========  ============
up, sv     256 beats per line       256 EL      512 EL     552,960
fab_depth  64 beats per depth row   16 EL       32 EL      34,560
fab_vec    128 beats per block row  16 EL       32 EL      34,560
=========  =======================  ==========  =========  ============

4 Frames
========

4.1 Frame Numbers
-----------------

Each input stream carries a two-bit frame number (up_frame, fab_depth_frame,
fab_vec_frame), which the block reads on the sof beat only. The sources number
the data of one output frame alike, and the number rises by one, modulo 4, from
one frame to the next. The east stream carries the same number on sv_frame for
all beats of the frame.

4.2 Frame Start
---------------

After the last beat of each frame, and after a core reset, each input stream
seeks the start of a frame. A seeking stream takes beats whose sof flag is low
and drops them. When it takes a beat whose sof flag is high, it holds that beat
and stalls. Its ready falls within the cycles that its skid buffer covers, and
any beat taken meanwhile is kept behind the held beat. At most four beats of a
frame, the sof beat included, are taken before the frame starts. The block
compares the frame numbers of the held beats by these rules, and takes no
decision during the initial clear that follows a core reset:

1. When all three streams hold a sof beat and the numbers are equal, the frame
   starts. FRAME_COUNT counts up, a pending parameter transfer is captured
   (section 6), and the held beats enter the pipeline from the next cycle. A
   read returns the new count from 4 ring_clk cycles after the frame starts.

2. A stream whose held number is one behind (modulo 4) the number held by
   another stream drops its held beat and seeks again, which drops the rest of
   that frame too.

3. Where two held numbers differ by 2, which the sources must not produce, the
   west stream drops its held beat.

Rules 2 and 3 may act as soon as two streams hold a beat. While the sources stay
within one frame of each other, the first frame to start is the earliest that
all three deliver, whichever stream comes first. For example, a west stream
that starts with frame number 2 and a depth stream that starts with number 3
lose frame 2 on the west side, and the block starts with frame 3. A west
stream at 0 and a depth stream at 3 lose frame 3 on the depth side, and the
block starts with frame 0.

A core reset discards no beat that a stream has taken. The skid buffers and
the seek state keep their beats through it. A stream that was inside a frame,
running or seeking, drops the rest of that frame, and a stream that held a sof
beat holds it still. Each stream therefore goes on from the first frame whose
sof beat it has neither passed to the pipeline nor dropped by rule 2 or 3, and
the streams are no further apart after a core reset than before it, whatever
the number and spacing of core resets. Only the frame that was running is
lost. Where one stream had passed its sof beat on and another had not, the two
are one frame apart, and rule 2 drops that frame on the side that still holds
it. A frame that had started before any stream passed its sof beat on starts
again after the clear.
Both resets together clear the skid buffers and the seek state, as at power-up
(section 8.3).

4.3 Framing Errors
------------------

Within a frame the block counts beats and follows that count. A beat on
which up_sof is high other than the first, up_eol differs from the count (high
off beat 255 or low on beat 255), or fab_depth_sof or fab_vec_sof is high other
than on the first beat, sets the sticky FRAME_ERROR flag. The beat is processed
as the count says. FRAME_ERROR reads 1 within 10 ring_clk cycles after the
block processes the beat, which it does before it takes the eighth later beat
of that stream, or before the frame leaves the east port. Frame numbers outside a sof beat are ignored, and beats
dropped while seeking set no flag.

4.4 Output Frames
-----------------

A frame that starts leaves the east port whole, as 2 EL lines of 256 beats,
unless a core reset cuts it (section 8.1). Frames leave in the order in which
they started, and a frame that was dropped at the input does not appear. Each
frame is computed with one parameter set, the one captured at its start.

5 Register Ring
===============

5.1 Ring Words
--------------

The ring is a 32-bit word bus. The following table gives the fields of a word.

=======  =======  ========================================
Bits     Field    Meaning
=======  =======  ========================================
[31:30]  op       0 idle, 1 write, 2 read, 3 read response
[29:24]  station  Station that the word addresses
[23:16]  address  Register address within the station
[15:0]   data     Write data or read data
=======  =======  ========================================

5.2 Station
-----------

Each word taken with ring_in_valid high leaves on ring_out_data one ring_clk
cycle later, with ring_out_valid high. When ring_in_valid is low, ring_out_valid
is low in the next cycle and ring_out_data is undefined. The station number is
the parameter RING_STATION (6'h05 by default). The following table gives what
the block does with each word.

============  =============  ====================================================
op            station        Action and word forwarded
============  =============  ====================================================
any           other station  Forwarded unchanged
0 (idle)      RING_STATION   Forwarded unchanged
3 (response)  RING_STATION   Forwarded unchanged
1 (write)     RING_STATION   Register written, word forwarded unchanged
2 (read)      RING_STATION   Forwarded as op 3 with the same station and address,
                             data = register value
============  =============  ====================================================

5.3 Register Map
----------------

The following table lists the registers. A write to an unused address or to a
read-only field is ignored, an unused address or bit reads 0, and a read to an
unused address is still answered. The registers from 0x02 up are staging
registers, which the core uses only after a commit (section 6), and a read
returns the staging value.

========  =============  ====  ======  ==========  ================================================
Addr      Name           Bits  Access  Reset       Function
========  =============  ====  ======  ==========  ================================================
0x00      CTRL           3:0           0           Control and status, see the next table
0x01      FRAME_COUNT    15:0  RO      0           Frame starts since core reset, modulo 65,536
0x02      PHASE          7:0   RW      0x80        Temporal phase, P / 256 from frame A to frame B
0x03      GAIN           15:0  RW      0x0100      Disparity gain, signed Q8.8
0x04      ZERO_PARALLAX  7:0   RW      0x80        Depth at zero disparity
0x05      DISP_LIMIT     5:0   RW      61          Clamp in pixels, values above 61 act as 61
0x06      LINES          10:0  RW      1080        Lines per stripe, EL = max(16, LINES & 0x7F8)
0x07      CONF_SCALE     7:0   RW      0x10        Confidence scale, unsigned Q4.4
0x08      BACKGROUND_LO  15:0  RW      0           Line-start carry color, bits [15:0]
0x09      BACKGROUND_HI  7:0   RW      0           Line-start carry color, bits [23:16]
0x10 + k  WEIGHTk        7:0   RW      255 - 16 k  Hole-fill weight of depth 16 k to 16 k + 15, k <
                                                   16
========  =============  ====  ======  ==========  ================================================

The following table gives the bits of CTRL.

===  ============  ======  ==========================================================
Bit  Name          Access  Function
===  ============  ======  ==========================================================
0    COMMIT        W1      Writing 1 commits the staging registers, reads 0
1    BUSY          RO      A transfer is in progress, and a commit would be refused
2    COMMIT_ERROR  W1C     Set when a commit is refused, sticky, cleared by writing 1
3    FRAME_ERROR   W1C     Set by a framing error (section 4.3), sticky, cleared by
                           writing 1
===  ============  ======  ==========================================================

6 Parameter Transfer
====================

Ring writes to addresses 0x02 to 0x1F change only the staging registers. A
write of CTRL with bit 0 set commits them when BUSY is 0. The commit copies
all staging writes handled before it into the held bank, and BUSY reads 1 from
the next ring cycle.

The core captures the committed set at the next frame start, and that frame and
all later ones use it, from its first beat to its last, until the next
transfer. A frame that starts less than one ring_clk period after the commit
word was handled may still use the previous set, and a frame that starts later
uses the new one. LINES takes effect the same way, and all four streams of a
frame use the EL of the set captured at its start. BUSY falls within 8 ring_clk
cycles after the capture, so the host can commit at most once per frame.

A commit while BUSY is 1 is refused. The held bank and the frames keep the
previous set, COMMIT_ERROR is set, and the staging registers keep the values
written. A commit after BUSY falls sends them.

Once a core reset is taken, the ring sends the held bank to the core once more,
without copying staging, if a commit has been accepted since the last reset of
both domains. BUSY is then 1 until the core has captured it, which happens
during the initial clear when the ring is out of reset (section 8.1). The host
waits for BUSY to read 0 after a core reset before it commits.

7 Contention and Ordering
=========================

The following table gives the outcome wherever two requests can meet on one
address or resource.

+------------------------------+--------------------------------------------------------------+
| Case                         | Outcome                                                      |
+==============================+==============================================================+
| Two or more lanes of one     | Applied in source order. The nearer depth wins, and on equal |
| beat target one pixel        | depth the leftmost source stays. The result equals the       |
|                              | sequential splat.                                            |
+------------------------------+--------------------------------------------------------------+
| Equal depth at the z-test    | The stored word stays, and the earlier source wins.          |
+------------------------------+--------------------------------------------------------------+
| Lanes of one beat target one | Queued in lane order and applied one per cycle. The order    |
| bank at different words      | between banks is free, because no two banks hold one pixel.  |
+------------------------------+--------------------------------------------------------------+
| A splat to a word whose      | The later request takes the result of the earlier one by     |
| earlier request is still in  | forwarding, without a stall. The result equals the           |
| the bank pipeline            | sequential splat.                                            |
+------------------------------+--------------------------------------------------------------+
| A readout read and the clear | The clear is latched at least one edge after the read, so    |
| of the same word             | the read returns the splatted word and the next line in that |
|                              | set starts from an empty word.                               |
+------------------------------+--------------------------------------------------------------+
| The splat of one line and    | Do not meet, because they use different z-buffer sets and a  |
| the readout of the line      | set is splatted only after its readout has finished.         |
| before                       |                                                              |
+------------------------------+--------------------------------------------------------------+
| A fabric write and a         | Do not meet. The depth stream stalls (fab_depth_ready low)   |
| projection read on one       | until no line still to be projected can read the row that    |
| window slot                  | the slot holds. Writes and reads on different slots of one   |
|                              | macro proceed in the same cycle.                             |
+------------------------------+--------------------------------------------------------------+
| A vector write and a         | Do not meet. The vector stream stalls until all lines of the |
| projection read on one half  | block row held there have been projected.                    |
| of the vector buffer         |                                                              |
+------------------------------+--------------------------------------------------------------+
| A commit while a transfer is | Refused. COMMIT_ERROR is set and the held bank is unchanged. |
| busy                         |                                                              |
+------------------------------+--------------------------------------------------------------+
| A refused commit and a       | The flag is set. Setting wins over clearing.                 |
| COMMIT_ERROR clear in one    |                                                              |
| CTRL write                   |                                                              |
+------------------------------+--------------------------------------------------------------+
| A framing error and a        | The flag is set.                                             |
| FRAME_ERROR clear in the     |                                                              |
| same ring cycle              |                                                              |
+------------------------------+--------------------------------------------------------------+
| A ring write and a ring read | Words are handled one per ring cycle, so they do not meet in |
| of one register              | one cycle. A read in any later cycle returns the written     |
|                              | value.                                                       |
+------------------------------+--------------------------------------------------------------+
| A staging write while a      | The staging register is written, the transfer in flight is   |
| transfer is busy             | unaffected, and the value goes with the next commit.         |
+------------------------------+--------------------------------------------------------------+
| A commit and a capture by    | Do not meet, because the held bank is stable while BUSY is 1 |
| the core                     | and a commit is accepted only while BUSY is 0.               |
+------------------------------+--------------------------------------------------------------+
| A ring read of FRAME_COUNT   | Returns the old or the new value, and the order is free.     |
| or BUSY while the value      | FRAME_COUNT crosses as a Gray code, so a read during a count |
| changes                      | returns one of the two counts.                               |
+------------------------------+--------------------------------------------------------------+
| Sof beats of the three input | The order is free. The frame starts once the last of the     |
| streams arriving in          | three is held with an equal number.                          |
| different cycles             |                                                              |
+------------------------------+--------------------------------------------------------------+

8 Resets
========

Both resets are active low and act only at rising edges of their own clock
(Lobatse-DIBR Block Specification, section 6.2, which also gives the minimum
low time of each pin). Edge 1 is the first rising edge of the domain's clock
at which the reset synchronizer takes the low pin. The pins are asynchronous,
so a pin that falls or rises inside the setup and hold window of an edge is
taken at that edge or at the next one, and every edge below is counted from
the one at which the pin is taken. The domain works as usual at edges 1 and 2
and is cleared just after edge 2. A transfer at edge 1 or 2 is therefore taken
by the block, and the state that it changed is then cleared with the rest of
the domain, as sections 8.1 and 8.2 give for each port. From edge 2 until the
reset ends, the domain's readies and valids are 0 and it takes no transfer. A
reset ends at the second rising edge of its clock after the pin rises, and the
logic acts from the next edge. Every output, during a reset too, changes only
within the clock-to-output time after a rising edge of its own clock, so a
neighbour that is not in reset sees no change between its edges.

The following table gives what a running neighbour sees at the ports of the
domain in reset, with R1 and R2 the first two rising edges after the pin
rises.

=====================  ==============================  ====================================
Edges                  Readies and valids              Transfers
=====================  ==============================  ====================================
Up to edge 2           As in normal operation          Taken as usual
After edge 2 up to R2  0                               None
From R3                Per section 8.1 or 8.2          Per section 8.1 or 8.2
=====================  ==============================  ====================================

The control outputs up_ready, fab_depth_ready, fab_vec_ready, sv_valid and
ring_out_valid are defined from the first reset after power-up on. The data
outputs and the flags sv_sof, sv_eol and sv_frame carry meaning only while
sv_valid is high, and ring_out_data only while ring_out_valid is high.

8.1 Core Reset Alone
--------------------

A core reset abandons the frame in progress at the inputs and at the east port,
without completing it, and returns the captured parameters to their reset
values. The following table gives the ports during and after it, with edges
counted on core_clk.

+----------------------+--------------------------------+------------------------------------------+
| Port                 | From core_rst_n falling to R2  | From R3                                  |
+======================+================================+==========================================+
| up_ready,            | As usual up to edge 2, then 0  | 0 during the initial clear, at least 256 |
| fab_depth_ready,     |                                | cycles. Then each stream seeks a frame   |
| fab_vec_ready        |                                | start from the beats that it kept        |
|                      |                                | (section 4.2). A beat offered at R3, the |
|                      |                                | first cycle after the reset ends, waits  |
|                      |                                | for its ready.                           |
+----------------------+--------------------------------+------------------------------------------+
| up, fab inputs       | Taken with their ready up to   | Taken only with their ready              |
|                      | edge 2 and kept in the skid    |                                          |
|                      | buffer (section 4.2), then     |                                          |
|                      | ignored                        |                                          |
+----------------------+--------------------------------+------------------------------------------+
| sv_valid             | As usual up to edge 2, then 0. | 0 until the first beat of the first      |
|                      | A beat not taken by edge 2 is  | frame that starts after the reset, which |
|                      | withdrawn.                     | carries sv_sof                           |
+----------------------+--------------------------------+------------------------------------------+
| sv_ready             | Used up to edge 2, then        | Ignored until sv_valid rises             |
|                      | ignored                        |                                          |
+----------------------+--------------------------------+------------------------------------------+
| ring ports           | Words forwarded and answered   | As usual. BUSY stays 1 until the resend  |
|                      | as usual. If a commit was      | is captured in the initial clear.        |
|                      | accepted since the held bank   |                                          |
|                      | was last reset, BUSY reads 1   |                                          |
|                      | from at most six ring_clk      |                                          |
|                      | cycles after the pin is taken, |                                          |
|                      | and a commit is then refused.  |                                          |
+----------------------+--------------------------------+------------------------------------------+
| FRAME_COUNT          | Reads 0 from four ring cycles  | 0 until the first frame starts           |
|                      | after the pin falls, any value |                                          |
|                      | before                         |                                          |
+----------------------+--------------------------------+------------------------------------------+
| FRAME_ERROR          | Not set by the reset           | Set only by framing errors               |
+----------------------+--------------------------------+------------------------------------------+

The output formatter must accept a frame that stops short at a core reset. The
next frame on the east port begins with sv_sof.

The core asks for the held bank from edge 2 of its reset and keeps asking
until it has captured a transfer. The ring answers if a commit has been
accepted since the held bank was last reset, which happens only while both
pins are low together (section 8.3). Otherwise the held bank holds the reset
values that the core already has, and no resend is made. The resend takes
about 0.3 us, well within the 256 cycles (2.5 us) of the initial clear, so the
core captures it before the first frame and that frame uses the last committed
parameters. If the ring is itself in reset at that time, the ring sends the
held bank when its reset ends, and the core captures it at the next frame
start.

A host commit can meet the resend in the first ring_clk cycles after the pin
is taken. A commit at a ring_clk edge at which no transfer is busy, before the
request has reached the ring, is accepted, and its transfer serves as the
resend, so the first frame uses the new set. A commit once the resend has
raised BUSY is refused with COMMIT_ERROR, the staging registers keep their
values, and the first frame uses the last committed set.
CTRL shows which of the two happened, and the first frame always uses one whole
set.

8.2 Ring Reset Alone
--------------------

A ring reset returns the staging registers, CTRL and the ring station to their
reset values. The core keeps running with its parameters, and the held bank
keeps the last committed set. The following table gives the ports during and
after it, with edges counted on ring_clk.

+----------------------+--------------------------------+------------------------------------------+
| Port                 | From ring_rst_n falling to R2  | From R3                                  |
+======================+================================+==========================================+
| ring_out_valid       | 1 after edge 1 if a word was   | 0 until the word taken at R3, the third  |
|                      | taken there, 0 from edge 2     | rising edge after the pin rises, is      |
|                      |                                | forwarded                                |
+----------------------+--------------------------------+------------------------------------------+
| ring_in_valid,       | The word at edge 1 is handled  | The word at R3, the first cycle after    |
| ring_in_data         | as usual. The word at edge 2   | the reset ends, is handled.              |
|                      | is neither forwarded nor       |                                          |
|                      | answered, and later words are  |                                          |
|                      | dropped.                       |                                          |
+----------------------+--------------------------------+------------------------------------------+
| up, fab and sv ports | Unaffected                     | Unaffected                               |
+----------------------+--------------------------------+------------------------------------------+

A register write at edge 1 or 2 is undone by the reset. A commit at edge 1 or
2 loads the held bank whole at its edge, and its transfer is either captured
whole or lost, since the reset clears req just after edge 2. The same holds for
a transfer that the core has not yet captured when the reset takes effect, and
the core never captures a mix. After a ring reset the host writes the staging
registers again and commits. FRAME_COUNT and the frame error events keep
tracking the core through a ring reset, and BUSY reads 1 while the core still
holds ack from a capture. A framing error that reaches the ring from edge 1 to
R2 of a ring reset is lost.

8.3 Both Resets and Power-Up
----------------------------

Whenever core_rst_n and ring_rst_n are low together for the time that the Block
Specification, section 6.2, gives for the held bank, the held bank also
returns to the register reset values. It is cleared at the second ring_clk
edge after one at which both pins were low. The programmed view is then lost,
and the core uses the reset values until the next commit. The input streams'
skid buffers and seek state are cleared in the same way at the second core_clk
edge after one at which both pins were low, and the beats that they held are
discarded. As after power-up, the first frame then pairs the sources' frames by
the rules of section 4.2, so the sources must be within one frame of each other
when both resets end.

Until each reset has taken effect after power-up, all outputs are unknown.
Both resets must then be low together, with both clocks running, for at least
that time. The outputs then behave as in sections 8.1 and 8.2 at once, and
after release each domain follows its table. The two resets may be released in
either order. No resend is made before the first commit, so BUSY reads 0 and
the first commit of the host is accepted once the ring reset has ended. When
core_rst_n rises first, the held bank leaves reset before the ring station.
When ring_rst_n rises first, both leave reset at the same edge, or one edge
apart in either order when the pin rises inside a flop's setup window. A
commit at R3 may then find the held bank still in reset for one more edge, but
staging holds its reset values at R3, which equal those of the held bank, so
the outcome is the same.

9 Test Pins
===========

In the functional mode scan_en and test_mode must be held at 0, and scan_in is
ignored. In shift mode both are held at 1, both clocks run at 40 ns, and the
reset pins reach the flops without synchronizers, and they must be held high
during shift. The 16 chains shift from scan_in to scan_out, one bit per clock.
Until the chains are stitched, scan_out is 0, and after stitching it carries the
last flop of each chain, which has no meaning in the functional mode.
