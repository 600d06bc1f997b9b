.. ----------------------------------------------------------------------------
.. specification.rst
.. Design specification of the CSI aggregator
.. ----------------------------------------------------------------------------

=====================================
CSI aggregator specification
=====================================

1. Design
=========

The CSI aggregator collects channel-state reports from the return-link
demodulator, tracks the carrier phase of 256 terminals, and serves
phase-predicted channel vectors to the forward-link matrix engine. It is one
flat block, ``csi_aggregator``, in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is closed at 75 MHz at
ss_100C_1v60 with 5% on-chip variation, and checked for hold at ff_n40C_1v95.
The ports, registers, frames and ordering rules are given in the CSI
aggregator interface document, which this specification does not repeat.

Data flows from west to east. Each of the two receive lanes has a DDR capture
stage at its pins, a deframer with a CRC-16 check, and a packet FIFO into the
core clock domain. The parser reads whole frames from the two FIFOs. It sends
configuration packets to the register file and CSI reports into one of two
staging buffers, after the epoch aligner has checked their age. The tracker
measures the phase of the serving beam with a CORDIC, reads the user's state,
applies the Kalman update, and hands the report to the bank controller, which
commits the vector and the state. Requests enter on the east edge. For each
request the predictor reads the tracker state and computes the rotation angle,
the assembler reads the vector, and the rotators return the rotated
coefficients on the east edge.

The units are listed below.

====================  ==================================  ==========  ============================================
Unit                  Modules                             Clock       Function
====================  ==================================  ==========  ============================================
Lane receiver (2)     lane_receiver, lane_capture,        rx_clk0/1   DDR capture at the pins, deframing, CRC and
                      capture_delay, lane_deframer,                   length check, word packing
                      crc16
Packet FIFO (2)       packet_fifo, gray_event_crossing    both        64 x 33-bit words, Gray-coded frame count
Lane reset (2)        lane_reset_control                  core_clk    lane reset sequence
Parser                frame_parser                        core_clk    lane arbitration by frame, header decode
Registers             config_registers                    core_clk    configuration, counters, status queue
Epoch aligner         epoch_aligner                       core_clk    superframe count, age check
Staging               report_stage                        core_clk    two 512-bit report buffers
Tracker               phase_tracker, cordic_vectoring     core_clk    measured phase, Kalman update, commit
Bank control          bank_controller                     core_clk    commit schedule, valid bits, expiry sweep
Predictor             phase_predictor                     core_clk    rotation angle at the request
Sine and cosine       sincos_table                        core_clk    quarter-wave table
Rotators (ROTATORS)   complex_rotator                     core_clk    complex multiply, round, saturate
Assembler             vector_assembler                    core_clk    bank read sequence, beats, status merge
Memory banks (9)      sram_512x32                         core_clk    macro and its read registers
====================  ==================================  ==========  ============================================

Clock gates, clock muxes and synchronizers are instantiated only through the
wrappers ``clock_gate``, ``clock_mux``, ``reset_synchronizer``,
``falling_reset_synchronizer`` and ``bit_synchronizer``.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has three clocks, asynchronous to each other.

=========  =========  ==========  ============================================
Clock      Period     Duty        Source
=========  =========  ==========  ============================================
core_clk   13.333 ns  50%         chip clock generator
rx_clk0    20.0 ns    45 to 55%   forwarded clock of lane 0, stops in bursts
rx_clk1    20.0 ns    45 to 55%   forwarded clock of lane 1, stops in bursts
=========  =========  ==========  ============================================

Two modes are timed. In ``func``, test_mode and scan_en are 0. In ``shift``,
test_mode is 1, core_clk runs at 40 ns, and the clock mux at each lane clock
pin selects core_clk, so that every flip-flop is clocked by core_clk. scan_en
is free in ``shift``. It is an input like the others, within the shift port
budget of section 9, so the mode times the shift cycles, the capture cycles
and the switch between them. The SRAM chip selects are held inactive in test
mode.

2.2 Resets
----------

Each reset asserts asynchronously. core_rst_n is released to the core through
a two-stage ``reset_synchronizer``, so the core leaves reset on the second
core_clk edge after the pin rises.

A lane reset pin is synchronized into core_clk by a two-stage
``bit_synchronizer``, for assertion as well as release. When the synchronized
reset is seen, the lane's abort signal rises and the parser abandons a frame
that it is reading from that lane. From the next cycle a core register clears
the lane asynchronously (deframer, FIFO write side, published frame count, drop
counters) and the FIFO read side is cleared. After the synchronized reset
releases, the clear releases one cycle later and the abort stays high three
more cycles, so that the read side sees the cleared frame count before it
reads again. The lane side leaves reset through a ``reset_synchronizer``
(lane_reset_sync) on the second rising edge of its clock. The same clear
also clears a ``falling_reset_synchronizer`` (newer_reset_sync), which gates
frame starts on the newer byte (below). core_rst_n starts the same sequence for
both lanes. In test mode every synchronized reset, newer_reset_sync's output
among them, is replaced by core_rst_n.

This sequence keeps an asynchronous clear away from everything that the core
samples. The parser stops before the FIFO's head word and frame count change,
and the clear itself comes from a core register.

The minimum reset lengths follow from the synchronizers. A pulse of four
core_clk cycles is sampled low by the two-stage synchronizer at least twice,
which holds the lane clear for at least two cycles. The lane clock need not
run during a lane reset.

The three DROP_FLAGS flip-flops are registers of the register block, bits 0
and 1 from release 1.3 and bit 2 (READ_DROPPED) from release 1.5. They clear
asynchronously on the synchronized core reset, together with the other
registers, and a lane reset leaves them unchanged. Like every other core
flip-flop they are replaced by scan flip-flops and stitched into the scan
chains (section 7.2). In release 1.2 the ECO built bits 0 and 1, and in
release 1.4 bit 2, from flip-flops without a reset pin, which cleared
synchronously instead (sections 6.6 and 6.7).

The resets and their minimum lengths are listed below.

=========== =================================================  ===============
Reset       Clears                                             Minimum length
=========== =================================================  ===============
core_rst_n  all core logic, valid bits, counters, registers,   4 core_clk
            and both lanes through the lane reset sequence     cycles
rx_rst0_n   lane 0, FIFO 0 write and read side                 4 core_clk
                                                               cycles
rx_rst1_n   lane 1, FIFO 1 write and read side                 4 core_clk
                                                               cycles
=========== =================================================  ===============

The capture flip-flops and the two stages behind them have no reset. They hold
the idle level across a clock stop, which comes only after four idle cycles.
When a lane reset ends while the lane clock is stopped, the lane leaves reset
on the second rising edge after the restart, and by then the first bytes of a
new frame would be lost if the deframer took them directly. With the two
stages, the deframer still sees the frame bit low before the frame, so a
frame whose first byte comes at the first edge of the restart is received,
with either edge first.

Without a reset, the stages can also hold bytes loaded before the lane clock
first ran, or before a clear that they did not see because the clock was
stopped. Such a byte must not start a frame. The older byte cannot, because
the deframer compares it with the newer frame bit of the previous pair, which
reads high after reset. A start on the newer byte waits for
newer_reset_sync, whose first stage is clocked on the falling edge of the
lane clock and its other two on rising edges. Its output rises at the second
rising edge after the first falling edge that follows the release of the
clear, so the deframer first sees it high at the third. That is exactly the
edge at which the deframer first sees a falling-edge sample taken after the
clear. At a restart with the falling edge first, that edge also takes the
frame's first byte, so the frame is still received. Bytes held from before
the clock ran or before the clear therefore never start a frame, step a
counter or set a DROP_FLAGS bit.

After power-up and after scan test the stages hold unknown values. A frame
whose first byte comes at the very first edge of the lane clock may then be
ignored, because the frame bit that it is compared with is one of those
values. It is never counted. Every frame from the clock's second edge on is
received, so the lane clock needs no idle cycles before the first frame.

3. Lane receiver
================

3.1 Capture
-----------

Each data and frame input passes a ``capture_delay`` stage, a 2-input mux
like the one in the lane's clock mux, and a ``clkdlybuf4s15_1`` delay cell,
so that both data edges straddle the clock edge at the capture flip-flops.
Nine flip-flops capture on the rising edge and nine on the falling edge. At each rising edge
the first stage registers the pair of bytes of the previous rising and
falling edges, older byte first. The path from the falling-edge flip-flops to
the first stage is a half-cycle path, timed for a 9.0 ns half period (45%
duty). A second stage follows.

3.2 Deframer
------------

The deframer handles one pair of bytes per lane cycle. It starts a frame on a
low-to-high change of the frame bit at either byte of a pair. The older byte
is compared with the previous pair's newer byte, whose frame bit reads high
after reset, and a start on the newer byte also waits for newer_reset_sync
(section 2.2). The deframer uses the first stage's older frame bit to see the
end of a frame whose last byte is the newer byte of a pair in the same cycle.
It packs four bytes into a 33-bit word, first byte in bits 31:24, with bit 32
marking the frame's last word. The CRC is computed two bytes per cycle over
every byte, the received CRC included, and a residue of zero means a good
frame. Frame checks and the order of the drop counters are given in the
interface document.

3.3 Packet FIFO
---------------

The FIFO holds 64 words of 33 bits in flip-flops in the lane clock domain.
Each word is loaded through its own clock gate. Word pointers stay inside
their domain, except the read pointer, which returns to the lane as a Gray
code that steps once per word read. A good frame is published by stepping a
six-bit Gray-coded count of good frames by one, which the core synchronizes. A
bad frame rewinds the write pointer to the frame's first word. The count of
each drop class crosses to the core as a two-bit Gray code, and the core turns
each step into a counter increment.

The frame end is seen when the deframer processes the last pair. Counting
from the edge that carries the last CRC byte, that is the third rising edge
(capture, first stage, second stage), so the frame is published before the
demodulator can stop the clock after four idle cycles.

The depth follows from the report rate. A lane delivers one 18-word report
every 740 ns, or every 55.5 core cycles. The parser takes a report in 18 to 20
cycles, but it may wait for the other lane's frame and for a free staging
buffer. 64 words hold three and a half reports, so a lane can receive a frame
while up to two earlier frames wait.

4. Report path
==============

4.1 Parser and staging
----------------------

The parser reads one word per cycle and alternates between the lanes by frame
when both have one. A report needs a free staging buffer before its first word
is read. Its coefficients straddle the FIFO words because of the six-byte
header, so the parser realigns them with the low half of the previous word.
K_PHASE, K_RATE, AGE_LIMIT and NOW are stored with the report when its first
word is read, which gives rule 5 of the interface document for reports already
in the pipeline.

A register read does not wait for the staging buffers. With reports at line
rate, waiting until both were free held a read for up to 47 cycles in the
two-rotator build, and with
reads on one lane the report rate fell to 2,638 k/s. Counters and BANK_DATA
therefore show the reports committed when the read executes, and up to two
earlier reports may still be in the pipeline. A frame waits while a BANK_DATA
read is pending. Register writes take effect in the cycle
after their last word is read. When both lanes have frames after reset, lane 0
goes first, and a frame that waits for a staging buffer is not overtaken by a
frame of the other lane.

A register read that finds the status queue full is dropped. It steps
READS_DROPPED and sets bit 2 of DROP_FLAGS at the same edge. The parser
takes one frame at a time and raises a register read or write only with the
last word of a frame, so a dropped read and a write that clears bit 2 never
fall in one cycle. The rule that a step wins over a clear is therefore never
reached for bit 2.

4.2 Tracker
-----------

The measured phase is the vectoring CORDIC's angle of the serving beam's
coefficient. The CORDIC starts as soon as that coefficient is in the staging
buffer, even while the buffer still fills. The update of the interface
document, section 6.2, follows the state read.

The CORDIC is defined exactly, so that the reference model can match it bit
for bit. I is bits 31:16 and Q bits 15:0 of the coefficient, both signed, and
an all-zero coefficient gives the angle 0.

1. Normalization: s is the smaller of the redundant sign-bit counts of I and
   Q (0 to 15), and both are shifted left by s.
2. Pre-rotation: if I is negative, x = -I, y = -Q and z = 2^19 (half a
   turn), else x = I, y = Q and z = 0. Then z = z + 8, for rounding.
3. x and y are 20-bit two's-complement values with two guard bits (the
   normalized values times 4), and z is a 20-bit angle that wraps.
4. Sixteen iterations, i = 0 to 15: if y >= 0, x = x + (y >>> i),
   y = y - (x >>> i) and z = z + A[i], otherwise the signs flip and
   z = z - A[i]. Both shifts use the values from before the iteration.
5. The angle is z[19:4].

The arctangent table is A[i] = round(atan(2^-i) / (2 pi) x 2^20), that is
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10 and 5. Two iterations run per cycle, so an angle takes 11 cycles from
the coefficient's write into the staging buffer. The angle lies within
1.56 LSB of the exact atan2 for every coefficient.

4.3 Throughput
--------------

Each lane carries one 72-byte report and two idle bytes every 740 ns at full
line rate, so both lanes together deliver one report every 27.75 core cycles.
Each staging buffer takes every second report, and two buffers sustain that
rate if each buffer is free again within 55.5 cycles of the start of its fill.
Cycles are counted from the one in which the parser reads the report's first
word. A bank write is given in the cycle at whose closing edge the macro
captures it, so the commit anchor is the edge C of section 4.4. The cycles of
one report with one rotator, with the serving beam at the end of the report,
are given below.

===============================  =========
Event, from the first word read  Cycle
===============================  =========
last word read                   17
state read requested             20
state read done                  24
CORDIC angle, serving beam 15    29
commit requested                 33
commit anchor                    34
last vector write                54
buffer free again                55
===============================  =========

The commit runs 20 steps from its anchor. Bank 8 takes word A at the anchor
and word B one cycle later, and the 16 vector words follow one bank at a time
from C + 5 to C + 20 (section 4.4). The tracker releases the buffer in the
cycle of the last vector write, and the buffer is free again in the next. The
CORDIC of a report whose serving beam arrives early in the fill finishes during
the fill, and the update then waits only for the state read, so every serving
beam gives the same cycles.

A buffer is free again 55 cycles after its fill started, against 55.5 at line
rate. Two buffers therefore sustain one report every 27.5 cycles, or
2.73 M reports/s at 75 MHz, against the 2.70 M reports/s of the two lanes. The
margin of half a cycle depends on the CORDIC taking the serving coefficient
from the fill data in the cycle of its write (section 4.2). Taken from the
stored word one cycle later, it leaves the buffer free at 56, which gives
2.68 M reports/s and falls short of the line rate. At a core period of 12.0 ns
the cycles are the same and the line rate is 61.7 cycles per buffer.

These cycles hold for a report that the parser takes at least 22 cycles after
the one before, as with the two lanes half a report apart. One commit runs at
a time (section 4.4). When both lanes finish a frame at about the same time,
the second report's commit therefore waits for the first, and its buffer is
free again up to three cycles later. The next report for that buffer then
waits up to three cycles for it, and each buffer still takes one report every
55.5 cycles without a report lost.

The buffer-free test (``make buffer-free``) drives reports at full line rate
on both lanes, half a report apart and with the serving beam in each of the 16
positions in turn, and measures these cycles on the RTL at core periods of
13.333 ns and 12.0 ns. It fails unless every report's buffer is free again at
cycle 55 and every report is committed. At 13.333 ns it printed the line
below, and at 12.0 ns the same cycles with a line rate of 61.7.

::

   buffer_free: anchor 34, last vector write 54, free at 55, line rate 55.5, 400 reports at 13.333 ns

With two rotators (ROTATORS = 2) the commit writes two banks per step and runs
12 steps from its anchor. The cycles up to the anchor are unchanged, and the
later ones of that build are given below.

===============================  =========
Event, ROTATORS = 2              Cycle
===============================  =========
commit anchor                    34
last vector write                46
buffer free again                47
===============================  =========

Two buffers then sustain one report every 23.5 cycles.

4.4 Bank schedule
-----------------

Each bank's port 1 serves only requests, so the request path never waits.
Port 0 serves commits, tracker state reads, BANK_DATA reads and the expiry
sweep, in that order of priority. A request sampled at edge E has its
addresses captured by the SRAMs at the edges below, and a commit with anchor
edge C writes at the edges below.

==========================  =======================  =======================
Word                        Request read             Commit write
==========================  =======================  =======================
bank 8 word A (2u)          E + 2                    C
valid bit (flip-flops)      E + 2                    C
bank 8 word B (2u + 1)      E + 3                    C + 1
bank b, word 2u (beam b)    E + 7 + floor(b / 2)     C + 5 + floor(b / 2)
bank b, word 2u+1 (b + 8)   E + 11 + floor(b / 2)    C + 9 + floor(b / 2)
==========================  =======================  =======================

With one rotator, bank b is read at E + 7 + b and E + 15 + b and written at
C + 5 + b and C + 13 + b. In both cases the write pattern has the same shape
as the read pattern, two edges earlier. A request sampled at E <= C - 3 reads
only old words, one sampled at E >= C - 1 only new words, and only E = C - 2
would read a word in the edge in which it is written. The bank controller
never anchors a commit at C = E + 2 for a request of the same user. A commit
therefore waits at most one cycle, however often its user is requested. One
commit runs at a time.

A state read requested while a commit is pending is served after that
commit's bank 8 word B write, so every update starts from the committed state
of the report before it.

4.5 Expiry sweep
----------------

In cycles in which port 0 of bank 8 is otherwise idle, the sweep reads word A
of the next user. If the user is valid and NOW - t_last lies outside 0 to
AGE_LIMIT, its valid bit is cleared two cycles later. The clear is cancelled
when a commit wrote that user's word A after the sweep's read, and a commit's
set wins over a clear at the same edge. Commits, state reads and BANK_DATA
reads leave the sweep most cycles even at line rate, so it visits every user
within the bound of the interface document, section 8, rule 4. That is far
within half the timestamp range, so wrap-around never inverts a comparison of
a valid user.

4.6 Model checking
------------------

The bank schedule and the tracker's read-modify-write were model-checked in
Murphi with two users, both lanes and one request stream, including a stream
that requests one user every 8 edges. The models check port ownership,
single-version reads, per-user order, the sweep's cancel rule and bounded
waits. They found or settled the points below.

- A request delays a commit's anchor by at most one edge, also under the
  every-8 stream. The first plan's rule, under which a commit waited while a
  request for its user was in its read window, starves under that stream.
- An anchor comes at most 9 edges after the tracker's hand-over, when a
  short tracker time follows a long one and the commit waits for the previous
  commit's last write. The tracker requests a commit only after the previous
  commit is done, so in the RTL the wait for requests is the only one.
- Without its cancel rule the sweep clears the valid bit of state committed
  after its read. The cancel window of two edges also covers a commit at the
  clear's edge.
- The sweep may clear a user between the tracker's state read and the
  commit. The report is handled as its state read found it, and the commit
  sets the valid bit again.

The models leave out BANK_DATA reads on port 0, timestamp wrap-around and the
age limit, the lane FIFOs and CRC, configuration packets, lane resets and the
tracker's arithmetic. The bank model has no sweep. Each model has a variant
that breaks one rule, and each variant stops on its property.

5. Request path
===============

A request is sampled at the east pins. The pipeline and its use of the 12
cycles are given below, for two rotators.

===========  ================================================================
Edge         Stage
===========  ================================================================
E            request registered at the east pins
E + 1        spacing check, request context with NOW + ROUND_TRIP
E + 2        bank 8 word A captured on port 1, valid bit sampled
E + 3        word B captured, word A in the read register at the macro
E + 4        age and dt, rate registered
E + 5        rate x dt as two 16 x 8 half products, offset, expired flag
E + 6        angle and table index
E + 7        table magnitudes and quadrant
E + 8        quadrant fold into the transport register toward the rotators
E + 7 + j    pair j captured on port 1 (j = 0 to 7)
E + 8 + j    pair j in the read registers at the macro pins
E + 9 + j    pair j in the rotator operand registers
E + 10 + j   eight 16 x 8 partial products
E + 11 + j   rounded sums
E + 12 + j   saturation, beat j launched from the output registers
===========  ================================================================

The commit handshake follows the same edges. The anchor C is taken one cycle
after the tracker's request at the earliest, the vector is read from the
staging buffer up to edge C + 11, and the buffer is released at C + 12. A
state read takes four cycles. It is held while a commit is requested or its
word B is being written, and a commit waits one cycle behind a state read's
word B, so a state read can also delay a commit by one cycle.

The SRAM read data appears after the falling edge of the capturing clock, with
a clock-to-output of about 0.53 ns at the typical corner. That leaves
6.667 - 0.53 x 1.1 - 0.4 = 5.7 ns to the read register, less its setup, so
no logic stands in front of a read register. The read registers are placed
freely near their macros. Fenced into rows along the data pins, they crowded
the gaps below the notch and at the inside corner, where the write
connections already fill the horizontal tracks, and global routing
overflowed (runs f02 and f03).

6. Floorplan
============

6.1 Outline
-----------

The outline is an L. Its bounding box is 3:2, and the northeast quarter is
left to the epoch timing unit. Utilization is the area of standard cells,
taps and macros over the area of the L core, 46% from the first synthesis.
The synthesis with one rotator gives 0.335 mm2 of standard cells, and the
nine macros take 2.561 mm2. The outline that follows is given below.

=============================  ====================================
Item                           Value
=============================  ====================================
Bounding box                   3,602.72 x 2,404.48 um
Notch (northeast corner)       x above 1,801.36 um, y above 1,202.24 um
Core inset from the die        5.52 um (x), 5.44 um (y)
L core area                    6.431 mm2
Utilization, synthesis         46.0%
Utilization, placed (run r02)  48.8%
=============================  ====================================

The die is drawn as a rectilinear polygon, so the notch has no rows, cells
or grid. The outline is fixed at RTL freeze (section 10).

6.2 Macros
----------

The macros keep R0 and MX, because their supply pins are met4 stripes that
run north and south at each end, and only met5 straps running east and west
can cross them. The eight vector banks stand in the bottom strip in two rows
of four, the south row in R0 and the north row in MX, so every port 1 face
points into the read channel between the rows. Banks 2c and 2c + 1 share
column c, with the even bank in the south row, so each rotator pair comes
from one column. The tracker bank stands in the west arm beside the inside
corner in MX, with port 1 facing south toward the predictor and port 0
facing north toward the tracker.

==========  ===================  ======  =====================================
Bank        Origin (um)          Orient  Place
==========  ===================  ======  =====================================
u_bank0     455.40, 46.56        R0      south row, column 0
u_bank1     455.40, 736.56       MX      north row, column 0
u_bank2     1,218.54, 46.56      R0      south row, column 1
u_bank3     1,218.54, 736.56     MX      north row, column 1
u_bank4     1,981.68, 46.56      R0      south row, column 2
u_bank5     1,981.68, 736.56     MX      north row, column 2
u_bank6     2,744.82, 46.56      R0      south row, column 3
u_bank7     2,744.82, 736.56     MX      north row, column 3
u_bank8     1,052.48, 1,260.96   MX      west arm, 60 um from the notch edge
==========  ===================  ======  =====================================

The read channel is 273.5 um high and the columns stand 80.04 um apart. The
strip leaves 449.9 um at its west end for the lanes and the test pins. Gaps
of 41.1 um along the south edge and about 43 um below the notch carry the write
connections. Each macro top edge lies 0.8 um above a multiple of 6.9 um,
each macro has a 10 um halo without rows, and soft blockage keeps logic out
of the column channels.

6.3 Pins
--------

The pins stand on the edges below, on met3 on the west, east and notch
edges and on met2 on the south edge. The router takes the notch for an
obstruction of wide metal, so a pin that touches the notch edge counts as a
short and one nearer than 0.4 um (the met3 spacing of wide metal) as a
spacing fault. The timing-unit pins therefore stand 0.4 um inside the notch
edge, and the block's abstract leaves that strip free of obstruction.

=========================================  =====  ==================================
Pins                                       Count  Place
=========================================  =====  ==================================
rx_* of both lanes                         22     west edge where the strip meets
                                                  the arm, each clock among its data
                                                  pins
me_*                                       90     east edge at the read channel
tu_*                                       17     notch edge, near the inside corner
scan_*, test_mode, core_rst_n              19     south edge, west of the banks
core_clk                                   1      south edge, between the second
                                                  and third columns
=========================================  =====  ==================================

6.4 Power grid
--------------

The grid has met1 rails, met4 straps 1.6 um wide at a 54.28 um pitch
running north and south, and met5 straps 3.2 um wide at a 54.4 um pitch
running east and west. The met5 straps are the block's supply pins, which
meet the chip's. The met4 straps stay off the macros, and the met5 straps
cross each macro's met4 supply stripes, which is where the macros join the
grid. Signals and clocks route on met1 to met4. Static drop must stay
within 3% of 1.8 V on each rail, with 6 mW in each macro.

6.5 Spare cells
---------------

Spare gates, flip-flops and buffers let a small change to the register map,
the frame parser or the status queue be made in the metal layers alone. They
are added in the placement stage after the scan chains are stitched, so no
spare is on a chain, and every spare and its tie cell is named with the
prefix ``spare_``. Each spare has a ``sky130_fd_sc_hd__conb_1`` of its own
beside it, whose low output holds all of its inputs, including the clock
and scan pins of a flip-flop. Outputs are left open. The spares are fixed
once legalized. The gates, the ties and the tie nets are marked dont_touch,
but the flip-flops are not, because a dont_touch flip-flop stops the tree
builder. A spare flip-flop is therefore on no clock tree, and its tied clock
pin is the only unclocked register pin that the flow accepts.

The spares stand in clusters of four kinds. The registers cluster carries
a change the size of release 1.2's (section 6.6), which needed 8 NOR2, 6
NAND2, 7 MUX2 and 4 inverter gates and two flip-flops, and has one XOR2 and
one flip-flop more. The status and parser clusters carry a smaller mix, a
channel cluster stands in the read channel at each bank column, and relay
stations hold buffers alone. The cells of each kind of cluster are given
below.

==============================  =========  ==============  =======  =====
Cell                            Registers  Status, parser  Channel  Relay
==============================  =========  ==============  =======  =====
sky130_fd_sc_hd__sdfxtp_1       3          3               1        0
sky130_fd_sc_hd__mux2_1         7          2               1        0
sky130_fd_sc_hd__nand2_1        6          2               2        0
sky130_fd_sc_hd__nor2_1         8          2               1        0
sky130_fd_sc_hd__xor2_1         1          1               1        0
sky130_fd_sc_hd__inv_2          4          2               1        0
sky130_fd_sc_hd__buf_2          2          1               1        0
sky130_fd_sc_hd__buf_8          2          2               2        2
sky130_fd_sc_hd__conb_1 (ties)  33         15              10       2
All                             66         30              20       4
Area (um2)                      397.9      224.0           133.9    37.5
==============================  =========  ==============  =======  =====

A unit's cluster stands at the unit's cell nearest to the centroid of the
unit's cells, among the cells clear of the macro halos and the blockages
and at least 150 um from an earlier cluster. The channel clusters stand in
the middle of the read channel at each bank column, where the bank
controller and the assembler drive the banks.

A signal travels between clusters from buffer to buffer. Every hop is
planned for a slew of 0.42 ns at ss (100 C, 1.60 V) at its far end, with
0.42 ns at the driving buffer's input, over routed met3 and met4 wire of
0.24 fF and 0.29 ohm per um (section 7.1). The reach of a buffer is the wire
that its output can drive, beside the input of the next buffer of its kind,
before its rise transition in the Liberty reaches 0.42 ns. The resistance
of the wire changes these figures by less than 1%. A hop is planned on its
Manhattan length times 1.2 for the router's detours. The reaches are given
below.

========  ===============  ==========  ======  ===========
Buffer    Load at 0.42 ns  Next input  Reach   Planned hop
========  ===============  ==========  ======  ===========
buf_2     53.6 fF          1.7 fF      216 um  180 um
buf_8     166.6 fF         6.9 fF      665 um  554 um
========  ===============  ==========  ======  ===========

The buf_2 cells therefore serve within a cluster and for taps near it, and
the buf_8 cells carry the hops between clusters. Sites cross a bank row
only in the column channels. With its halos the north row leaves 437.9 um
without a site beside the channels (y from 726.24 to 1,164.16 um), which a
buf_8 spans in one hop and a buf_2 only with two relays inside a channel.

The clusters in the read channel are linked from west to east, and a
cluster outside it is linked to a read channel cluster by the shortest path
through a column channel or round an end of the strip. The channel of the
core clock trunk, between the second and third columns, is never used.
Where a link is longer than one planned hop, relay stations of two buf_8
cells stand at equal distances along it. A station in a column channel
stands against the channel's west edge, which leaves the middle to the clock
runs (section 7.1), and is fixed at once, because the legalizer keeps out of
the channels. A station elsewhere keeps 60 um from the trunk's channel. The
placement stage stops when a hop exceeds 554 um, and its report lists every
hop. The floorplan check admits spare buffers and their ties under soft
blockages, and no other spare cell.

The clusters and relay stations of the release 1.5 layout are listed
below. Relay2 stands in the channel between the first two bank columns and
carries the links from relay0 to the report_stale and report_future spares,
which stand in the west arm below the tracker bank. Relays 3 to 6 carry the
link round the west end of the strip past the lane 0 events to the
report_out_of_order and report_committed spares, west of the tracker bank.
With the event spares below, the layout has 270 spare cells of 1,962 um2,
0.031% of the L core, which are left out of the utilization of section 6.1.

==========  ==================  =====  ===========================================
Cluster     Centre (um)         Cells  Place
==========  ==================  =====  ===========================================
registers   1,001.9, 718.0      66     read channel below bank 1, beside the
                                       register logic
status      2,030.8, 630.8      30     read channel at column 2, among the status
                                       queue's entries
parser      812.2, 722.0        30     read channel below bank 1
channel0    797.0, 599.8        20     read channel, column 0
channel1    1,560.1, 599.8      20     read channel, column 1
channel2    2,323.2, 599.8      20     read channel, column 2
channel3    3,086.4, 599.8      20     read channel, column 3
relay0      1,340.1, 718.0      4      read channel below bank 3, between
                                       registers and channel1
relay1      2,704.8, 599.8      4      read channel, between channel2 and channel3
relay2      1,152.4, 933.8      4      column channel between columns 0 and 1
relay3      440.2, 696.7        4      west end of the strip, lane 1
relay4      438.8, 1,074.4      4      west end of the strip, lane 0
relay5      575.8, 1,315.1      4      west arm
relay6      757.3, 1,410.3      4      west arm, toward the tracker
==========  ==================  =====  ===========================================

The hops between clusters of the release 1.5 layout are listed below. The
event hops are in the next table.

==========  ==========  ========
From        To          Hop (um)
==========  ==========  ========
channel0    parser      137.4
parser      registers   193.7
registers   relay0      338.2
relay0      channel1    338.2
channel1    status      501.7
status      channel2    323.4
channel2    relay1      381.6
relay1      channel3    381.6
relay0      relay2      394.2
channel0    relay3      441.6
relay3      relay4      377.7
relay4      relay5      377.7
relay5      relay6      278.1
==========  ==========  ========

A metal-only change can use the flip-flops for a new configuration or
status bit, with a mux to hold or load it, the NAND, NOR and XOR gates for
a changed decode of a header field or a register address, and the
inverters and buffers for a changed polarity or a longer wire. A signal for
another cluster leaves through a buf_8 of its own cluster and passes the
relay stations of the link and the buf_8 cells of the clusters on the way.
To use a
spare, its tie net is cut and its inputs are joined to the new signals. A
flip-flop's clock must then be joined to a leaf of the core_clk tree near
it, and its scan pins stay tied, so a flip-flop taken into use is on no
chain. The ECO stage compares the master, origin, orientation, placement
status and pin nets of every spare with the record of the placement stage,
at its start and at its end, and stops on any difference.

The spares must reach the events as well as the register logic. A tap
loads the event's existing driver with the wire to the spare and the spare's
input, and a single-strength driver far from every cluster cannot take it.
In release 1.3 the request-dropped event, driven by an ``sdfrtp_1`` in the
assembler, was 208 um from the nearest spare buffer and read 0.853 ns at ss
with a tap (review case 37), so release 1.4 left a dropped-request flag out.

From release 1.5 the placement stage finds each of the 16 counter events
from bit 0 of its counter, which takes its own value exclusive-or the
event, and traces the event back through buffers and inverters to its
driver. A tap is planned as a hop is, with 0.42 ns at the driver's inputs
and at most 0.42 ns at its output, on the load of the net as placed, 1.2
times the Manhattan length to the spare at 0.24 fF per um, and the spare's
input. The reach of a driver is the wire that it can add at that load. An
event that no spare buffer serves within its driver's reach, with 20 um
kept in hand for legalization, gets a spare buffer of its own beside the
driver, with its own tie, fixed and dont_touch. It is a buf_2 where its hop
into a cluster or relay buf_8 stays within 162 um, and otherwise a buf_8
linked to the network as a cluster is, with relay stations where the path
needs them. A driver that cannot take a buf_8's input drives a buf_2 in
front of it, and a driver whose net leaves no reach for a buf_2's input is
sized up one drive step. The stage checks every tap and hop again after
legalization and repair, and stops when an event is not found, is found
more than once, or stays out of reach (``make event-spares-bad`` shows a
load moved 1,500 um away and a cut event refused).

The events of the release 1.5 layout, their drivers and taps at ss are
listed below, from the place stage's report ``spare_events.rpt``.
Distances are from the driver to its spare buffer, and the reach is the
driver's at its present load with the spare's input.

====================  ==========  ================  ==========  ======  ========  =======
Event                 Driver      Driver (um)       Spare (um)  Slew    With tap  Reach
                                                                (ns)    (ns)      (um)
====================  ==========  ================  ==========  ======  ========  =======
report_committed      nand2_2     1,041.2, 1,407.6  8.0         0.333   0.361     43.9
report_stale          sdfrtp_1    1,090.0, 1,219.9  6.6         0.122   0.223     74.0
report_future         sdfrtp_2    1,088.4, 1,211.8  6.9         0.305   0.365     42.3
report_out_of_order   nand4_1     959.3, 1,317.8    4.8         0.200   0.279     28.3
lane0_crc_error       sdfrtp_1    439.5, 1,146.5    3.4         0.107   0.191     81.2
lane0_length_error    sdfrtp_1    453.3, 1,195.4    6.6         0.124   0.227     72.8
lane0_type_error      sdfrtp_1    439.5, 1,135.6    3.4         0.149   0.243     63.5
lane0_overflow        sdfrtp_1    427.6, 1,154.6    8.9         0.124   0.234     72.9
lane1_crc_error       sdfrtp_1    675.5, 689.5      6.2         0.151   0.254     62.9
lane1_length_error    sdfrtp_1    670.5, 697.7      3.9         0.138   0.233     67.2
lane1_type_error      sdfrtp_1    618.9, 684.1      4.3         0.124   0.218     72.8
lane1_overflow        sdfrtp_1    648.4, 681.4      6.6         0.254   0.363     27.0
request_served        sdfrtp_1    1,240.4, 670.5    3.4         0.244   0.342     30.3
request_dropped       sdfrtp_2    1,136.2, 539.9    6.4         0.238   0.297     83.8
read_dropped          and4_2      1,121.5, 670.5    3.6         0.260   0.317     64.0
frame_abandoned       sdfrtp_1    660.3, 724.9      2.9         0.240   0.336     31.8
====================  ==========  ================  ==========  ======  ========  =======

Every event has a spare buffer of its own within 9 um of its driver, and
the worst tap is report_future's at 0.365 ns. The spare of each event is a
buf_8, except that the drivers of report_committed and report_out_of_order
drive a buf_2 in front of their buf_8, and their distances are to the buf_2.
The hops from the event spares into the network are listed below.

============================  ==========  ========  ========
Event spare                   To          Hop (um)  Limit
============================  ==========  ========  ========
request_served                relay0      142.3     554.6
read_dropped                  registers   163.4     554.6
request_dropped               registers   298.7     554.6
frame_abandoned               parser      143.0     554.6
lane1_crc_error               parser      166.9     554.6
lane1_length_error            parser      159.2     554.6
lane1_overflow                parser      194.8     554.6
lane1_type_error              relay3      195.8     554.6
report_stale                  relay2      340.4     554.6
report_future                 relay2      347.3     554.6
lane0 events                  relay4      68.0 to   554.6
                                          137.1
report_out_of_order (buf_2)   own buf_8   3.6       162.3
report_out_of_order (buf_8)   relay6      293.0     554.6
report_committed (buf_2)      own buf_8   5.9       162.3
report_committed (buf_8)      relay6      279.7     554.6
============================  ==========  ========  ========

The spare plan does not count how many events a change may tap at once,
so relay4 and the parser cluster serve four events each, and the registers
cluster, relay2 and relay6 two each. No change has been mapped onto the
release 1.5 spares.

6.6 Release 1.2 change
----------------------

Release 1.2 added DROP_FLAGS and IDENT revision 2 as an ECO on the release
1.1 database. Built from the spares' cell types, the change needed 25 gates
and two flip-flops. The registers cluster held 10 gates, and the nearest
other cluster (channel0) 7 more at 335 um, while a spare buf_2 drives about
340 um of wire within the 0.5 ns slew limit at ss and a nor2_1 about 70 um.
The best assignment found on the spares left 13 nets over the slew limit,
so the change was built from 16 new cells on fill sites beside the
register logic, with no spare used. Its two flag flip-flops had neither
scan nor reset pins, so they were on no chain and cleared synchronously.

From release 1.3 the function is in the RTL of the register block, and the
block is built anew from the tree. The flags are scan flip-flops on the
chains and clear with the other registers (section 2.2). The spares of
release 1.3 were sized for a change of this size, and release 1.4 was the
first change mapped onto them (section 6.7). The layout, fill sites and
figures of this section are those of release 1.1.

6.7 Release 1.4 change
----------------------

Release 1.4 adds bit 2 of DROP_FLAGS (READ_DROPPED) and IDENT revision 3 as
an ECO on the release 1.3 final database, in the metal layers alone. It is
the first change mapped onto the spares of release 1.3. The function is
that of the register block's RTL with the release 1.4 patch, and the RTL of
the release stays at release 1.3. The mapper reads the release 1.3 final
netlist and DEF and writes the change file and the mapping record of the
release 1.4 change. The ECO stage joins 16 spares to their nets as the
change file gives them, moves the loads named there and routes the changed
nets again. No cell is added, moved or resized, and no diode is added, so
antennas are repaired with metal jumpers alone.

The gates of the change and the spares that carry them are listed below. A
name in the Function column is the output of that gate or, where marked, a
tap of the table after it. Each mux is ``S ? A1 : A0``, and an input not
named stays on the spare's tie, which is low.

=============  ==========================================  =========================  =========
Gate           Function                                    Spare                      Cluster
=============  ==========================================  =========================  =========
full           buffer of the full tap                      spare_status_buf8_0        status
write          buffer of the write tap                     spare_relay0_buf8_0        relay0
event_n        ~(read tap & full)                          spare_registers_nand2_0    registers
write_select   drop_address_n tap ? 0 : write              spare_registers_mux2_4     registers
clear_n        ~(write_select & write_data2 tap)           spare_registers_nand2_1    registers
keep_n         ~(flag & clear_n)                           spare_registers_nand2_3    registers
set            ~(event_n & keep_n)                         spare_registers_nand2_5    registers
next           set ? reset tap : 0                         spare_registers_mux2_5     registers
flag           next at each rising edge of the clock tap   spare_registers_sdfxtp_2   registers
read_select    ~(drop_address_n tap | bank_read tap)       spare_registers_nor2_2     registers
read_flag_n    ~(read_select & flag)                       spare_registers_nand2_2    registers
read_mask2     read_flag_n ? read_data2_n tap : 0          spare_registers_mux2_6     registers
read_data2_n   buffer of read_mask2                        spare_registers_buf8_0     registers
ident_select   ~(ident_address_n tap | bank_read tap)      spare_registers_nor2_0     registers
read_mask0     ident_select ? 0 : read_data0_n tap         spare_registers_mux2_3     registers
read_data0_n   buffer of read_mask0                        spare_registers_buf8_1     registers
=============  ==========================================  =========================  =========

The flag therefore takes ``(read & full | flag & ~clear) & reset`` at each
edge, where clear is a write of DROP_FLAGS with data bit 2 set. A step wins
over a clear, and the synchronized core reset, low in reset, clears the flag
at the clock (section 2.2). The address decodes exclude a bank read under
way, when the status queue takes BANK_DATA instead. The status queue takes
read data bits 0 and 2 inverted, from an inverter beside the ``a221o_1``
that makes each bit. read_mask2 forces the inverted bit 2 to 0 when
DROP_FLAGS is read with the flag set, and read_mask0 forces the inverted bit
0 to 0 when IDENT is read, which gives revision 3. The loads that the two
inverters drove move to read_data0_n (three queue inputs and a repeater)
and read_data2_n (two queue inputs and a repeater), so the weak gates and
their inverters do not drive the new wire.

The change taps eleven existing nets, each the copy of its signal nearest
the gate that it feeds. The taps are listed below, with the slew of each
driver at ss in ns as the mapping record estimates it before and after the
change.

=================  ============================================  =======  ======  ======
Tap                Signal                                        Driver   Before  After
=================  ============================================  =======  ======  ======
read               register read strobe, a copy that passes      inv_6    0.231   0.319
                   the registers cluster
full               status queue full, a copy near the status     inv_4    0.250   0.309
                   cluster, 43 um from its buf_8
write              register write strobe, a copy near relay0,    buf_4    0.186   0.247
                   38 um from its buf_8
write_data2        write data bit 2                              buf_6    0.215   0.245
drop_address_n     register address other than 0x0B              inv_4    0.253   0.409
ident_address_n    register address other than 0x00              inv_4    0.257   0.340
bank_read          bank read under way, from its register        buf_4    0.234   0.399
read_data0_n       read data bit 0, inverted                     inv_6    0.260   0.307
read_data2_n       read data bit 2, inverted                     inv_4    0.259   0.345
reset              synchronized core reset at the register       buf_2    0.256   0.278
                   block's clear pins
clock              clknet_leaf_28_core_clock_column1_1226879,    buf_16   0.136   0.141
                   a core_clk leaf with no clock gate above it
=================  ============================================  =======  ======  ======

The read strobe, queue full and write strobe are tapped on stronger copies
than their first drivers (design review, section 7, case 37). The queue
full signal travels about 500 um from the status cluster to the registers
cluster on spare_status_buf8_0, and the write strobe about 300 um from
relay0 on spare_relay0_buf8_0. Every new net is planned for 0.42 ns of slew
at ss, and each tap is counted with the load that it adds to its existing
driver. The mapping record estimates every new and tapped net at or below
0.42 ns, the worst being the tapped drop_address_n (0.409 ns) and bank_read
(0.399 ns) nets. Its estimates take 0.3 ns at each driver's input, 0.175 fF
per um of wire and a detour of 1.2. That wire figure is below the 0.24 fF
per um of routed met3 and met4 in section 7.1, so the figures of the routed
change come from sign-off.

The flag is ``spare_registers_sdfxtp_2``. Only its CLK and D pins leave the
spare's tie. Its clock pin joins the tap above, which had 24 sinks and has
25 with the flag. SCD and SCE stay tied low, so the flop is on no scan chain
and is the one flip-flop outside scan in release 1.4. The chains keep the
order of the release 1.3 scan stage. A link from the chain flops of
DROP_FLAGS would span 285 to 323 um and need a buf_8, and would pass from
the spares' ungated column leaf to a successor clocked from a gated leaf,
with its shift hold unbudgeted (design review, section 7, case 38). Pattern
generation must treat the flop as uncontrolled and unobserved. Its value
reaches the outputs only through register reads. The flop has no reset pin,
so it clears synchronously through gate next, while bits 0 and 1 keep their
asynchronous clear.

The spares left after the change are listed below. Ties are not counted.

==============================  =================  =================
Cell                            Registers cluster  All clusters
                                before, after      before, after
==============================  =================  =================
sky130_fd_sc_hd__sdfxtp_1       3, 2               13, 12
sky130_fd_sc_hd__mux2_1         7, 3               15, 11
sky130_fd_sc_hd__nand2_1        6, 1               18, 13
sky130_fd_sc_hd__nor2_1         8, 6               16, 14
sky130_fd_sc_hd__xor2_1         1, 1               7, 7
sky130_fd_sc_hd__inv_2          4, 4               12, 12
sky130_fd_sc_hd__buf_2          2, 2               8, 8
sky130_fd_sc_hd__buf_8          2, 0               18, 14
All                             33, 19             107, 91
==============================  =================  =================

Of the 16 spares taken, 14 stand in the registers cluster, one in the status
cluster and one in relay0. The registers cluster has no buf_8 left.

Release 1.5 takes the function into the RTL of the register block (section
2.2) and builds the layout anew from it, with new placement, clock trees,
routing and spares. The spares, taps, clock leaf and figures of this section
are therefore those of the release 1.3 layout. The mapping scripts stay in
``eco/`` for the next metal-only change on the new base (``change.tcl``,
``map_change.py``, ``netlist.py``, ``new_paths.tcl``, ``clock_leaf.tcl`` and
``patched_design.py``).

7. Clock trees and scan
=======================

7.1 Clock trees
---------------

The core_clk tree starts at the south pin, runs north in the channel between
the second and third bank columns to a hub in the read channel, and branches
from there. The SRAM clock pins are sinks of this tree. Skew must stay
within 0.6 ns and insertion delay within 3.5 ns, both over every register
and SRAM clock pin.

Each branch is a run of ``sky130_fd_sc_hd__clkbuf_16`` cells from the hub to
a root at the centroid of its sinks, and a tree is built below each root.
The runs become ``buf_16`` once the trees stand, as described below.
The branches are listed below.

==========  ==================================================================
Branch      Sinks
==========  ==================================================================
column0-3   the bank columns of the strip, with their banks and read registers
armwest     the west arm and the strip's north row west of the tracker
            bank's middle
armeast     the same region east of that line, up to the notch
gates       the 32 clock gates of the staging buffers
lanes       the FIFO read sides and core logic west of the banks
==========  ==================================================================

A run is cut into equal stages of at most 1,000 um. The routed runs on met3
and met4 carry about 0.24 fF and 0.29 ohm per um, so a clkbuf_16 or a
buf_16 gives 0.40 ns of slew at the end of a stage at ss, against the limit
of 0.5 ns. In shift the lane flops take core_clk through a test clock run
of three ``buf_16`` stages along the south edge to the lane clock muxes, so
that they lie close to the core flops. The port budgets of the shift mode count from the
register nearest the mean arrival, and with four stages the lane flops came
0.8 ns after the core flops, which let that register fall in either group.

The clock gates have a branch of their own because under a column's tree
each gate stood a full tree level deep, with its own tree below, and every
other sink of that column was delayed to match it. The arm is split at the
tracker bank, which stands between its two clusters of sinks.

Early branches and leaves are lifted with delay cells toward the latest,
but never past a target insertion of 3.30 ns, which leaves 0.2 ns under the
limit for the ECO and for the difference between the flow's parasitics and
sign-off's. The pin stays between the second and third columns, although
the sinks' centroid lies near x = 1,540 um. A hub in the channel to the
west would save the arm a stage but give column2, whose tree is the
deepest, a second one.

Each lane clock passes its clock mux at the pin and drives two branches. The
capture branch is one buffer level feeding the 18 capture flip-flops, which
stand in a region at the pins. The second branch feeds the deframer and the
FIFO write side, 2,261 registers behind 64 row clock gates and spread over
about 500 by 600 um. Placement puts a lane's logic up to 620 um from its
clock pin (lane 1), so this branch is a run of ``buf_16`` cells from the mux
to a root at the centroid of the branch's sinks, in stages of at most
1,000 um like the core runs, and the tree below each lane's root is built
in a call of its own. Built together, the two lane trees gave one of them
0.38 ns more insertion. A root at the pin, as before, spent two heavily loaded tree
levels on that distance. The clock mux is sized up to ``mux2_8``, which
rises 0.1 ns sooner at its load at ss.

Capture skew must stay within 0.5 ns and insertion within 3.0 ns over every
sink of a lane clock, and for every bit the data delay from the pin to its
capture flip-flop minus the clock insertion to that flip-flop must lie
within plus or minus 1.0 ns. The trees are built for a latest lane sink of
about 2.75 ns at ss, which leaves 0.25 ns under the limit for the
difference between the flow's parasitics and sign-off's.

Every tree is built of ``clkbuf`` cells, and each then becomes the ``buf``
cell of the same strength, which at ss is 0.04 to 0.07 ns faster on either
edge at the trees' loads and has the same output slew. With ``buf`` cells
offered to the tree builder itself, or on the core runs while it worked,
it made deeper trees. Each core branch tree is built in a call of its own,
because a change to one branch or to the lane trees gave another branch's
tree a further level when they were built together.

7.2 Scan
--------

Every flip-flop is replaced by its scan equivalent after the floorplan, and
eight chains are stitched by placement after global placement, all on
core_clk in shift mode. Every flip-flop of the logic is on one of the eight
chains, the three DROP_FLAGS flip-flops among them, and none is outside
scan. The spare flip-flops of section 6.5 hold no function and are on no
chain. In release 1.4 the spare flip-flop that carried bit 2 of DROP_FLAGS
was the one flip-flop outside scan (section 6.7).

Each chain begins with two or three pairs of lane capture flip-flops, the
rising-edge flip-flop of a data bit followed by the falling-edge flip-flop
of the same bit, and then runs through the other flip-flops in serpentine
order. A pair stands in one row, and each of its two steps has half a shift
period. The first stage of each lane's ``newer_reset_sync`` is the only
other falling-edge flip-flop (a ``sdfrtn`` cell), and the stitch places it
after a rising-edge flip-flop in the same way. No chain starts on a falling-edge flip-flop,
because scan_in would then have only half a period after its 16 ns budget
(0.065 ns of setup slack at ss in release 1.0). No chain ends on the first
stage of a synchronizer. Each
scan_out passes an AND gate with test_mode at its pin, so it is 0 in
functional mode. scan_en reaches its pins through a network of its own
(section 7.3). Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells with
scan_en on their test enable.

In functional mode the chains link flip-flops of all three clocks, and the
Liberty checks the scan data pin whatever the scan enable. Every path into a
scan data pin is therefore bounded by one core_clk period in functional mode,
with its hold check removed. These paths exist only in shift mode, where all
flip-flops run on core_clk and the chains are timed at 40 ns.

7.3 Scan enable
---------------

scan_en enters at its south pin and drives the scan enable of every scan
flip-flop and the test enable of every clock gate. In shift mode it is an
ordinary input, with 16.0 ns of input delay (40% of the period) and -min
0.0 ns, counted from the mean arrival of core_clk at the registers, which
the flow estimates at 3.05 ns at ss. The tree stage builds its network after
the clock trees. It finds every enable pin behind the port, through the
buffers and inverter pairs that placement added, removes those cells, and
builds the following:

1. a run of ``buf_16`` from the pin straight to the 18 falling-edge lane
   capture flip-flops (those clocked through an inverter), in stages of at
   most 650 um, driven by the port directly and held dont_touch,
2. a ``buf_16`` root at the pin for every other enable pin,
3. for each lane, a delay cell at the root of the branch to the lane's
   registers other than its capture flip-flops,
4. repair buffers below the root and the delay cells, for slew.

In test mode the sinks are clocked at different times, so each class has a
branch and a budget of its own. The budgets at ss are given below, from the
timer on the flow's parasitics.

==========================  ====================  ===============  ====================================
Sinks                       Clocked in test mode  Setup from pin   Hold, delay the branch must add
==========================  ====================  ===============  ====================================
Falling-edge capture        falling edge, 2.15    about 2.2 ns     none, half a period of margin
flip-flops (18)             ns, 0.9 ns before
                            the mean
Lane registers clocked      rising edge, up to    about 23 ns      the clock's lateness with the
late                        about 0.7 ns after                     derates, plus hold and 0.05 ns of
                            the mean                               uncertainty
Rising-edge flip-flops      rising edge, near or  about 23 ns      the clock's lateness, at most the
and clock gates             before the mean                        core skew
==========================  ====================  ===============  ====================================

The falling-edge capture flip-flops set the setup budget. In test mode they
capture at the falling edge, 20 ns after the rising edge that launches
scan_en, and their clock arrives at 2.15 ns, 0.9 ns before the mean.
scan_en may arrive at 3.05 + 16.0 = 19.05 ns, which leaves 22.15 - 19.05 =
3.1 ns. Less 0.4 ns of setup uncertainty and about 0.4 to 0.5 ns of setup at
the scan enable pin, about 2.2 ns remain for the branch, whose flip-flops
lie about 1,270 um from the pin. The run's cells and nets are held, so
that repair adds no load to it. On a trial on release 1.1's placement, with
the flow's parasitics, three ``buf_16`` gave +1.09 ns of setup slack at ss
at these pins, and five in stages of 400 um gave +0.66 ns, because at this
length a ``buf_16``'s own delay outweighs that of the wire it saves. The
network that placement's repair had built on the same placement gave
-2.47 ns.

The first stage of each lane's ``newer_reset_sync`` (section 2.2) is also
a falling-edge flip-flop, but a ``sdfrtn`` cell with its own inverted
clock pin, not clocked through an inverter, so the network puts it in its
lane's branch behind the delay cell. It captures 20 ns after the launching
edge like the capture flip-flops, and in the release 1.5 layout it sets the
worst shift-mode figures at ss, +0.125 ns of setup from scan_en and
+0.085 ns of recovery from core_rst_n (run r22).

The falling-edge flip-flops keep scan_en. Their scan enable could take
test_mode instead, which meets any budget, but they would then shift in
capture cycles as well, and their data inputs would never be captured in
a test. The run meets the budget with about 1 ns to spare, so test_mode
stays a fallback for a layout on which the run cannot meet it.

The lane registers behind the FIFO row gates are clocked up to about 0.7 ns
after the mean arrival at ss, while scan_en may change right at the mean.
Each lane's delay cell is therefore sized from the timer after repair. The
flow steps it through ``dlygate4sd1_1``, ``dlygate4sd2_1`` and
``dlygate4sd3_1``, and chains up to four cells, until the worst hold slack
of the lane's enable pins over the shift scenes at ss and ff, with late
clocks, early data and 5% derates, is at least 0.15 ns. On the trial, one
``dlygate4sd1_1`` per lane gave +0.65 ns on lane 0 and +0.30 ns on lane 1.
The rising-edge capture flip-flops are clocked early by the one-level
capture branch of their lane, so they hang from the root without a delay.

Release 1.2's layout, timed in shift mode with scan_en free, read -2.374 ns
of setup slack at ss from scan_en to ``u_lane1.capture.fall_capture[5]/SCE``,
with 18 of 28,750 endpoints failing, and +0.1005 ns of hold overall. The figures of
release 1.3 are given in the integration notes, section 10.

8. Size
=======

The plan's size was about 36,000 placed cells and the nine macros, with the
rotator count ROTATORS as the sizing parameter. Both values were taken
through the same flow, and the counts are given below.

=========================  ==============  ==============
Figure                     ROTATORS = 2    ROTATORS = 1
=========================  ==============  ==============
Run                        p13             r01
Synthesized cells          31,292          27,898
Synthesized flip-flops     9,632           9,345
Placed cells               40,771          38,970
WNS at ss in func (ns)     +0.65           +0.84
=========================  ==============  ==============

ROTATORS is set to 1, whose placed count lies nearest 36,000. A vector then
takes 16 beats, requests are at least 16 edges apart, and the bank schedule
is the one-rotator column of section 4.4. The design is still above the
planned figure, so the planned size is corrected to about 39,000 placed
cells. Slew and load repair of long nets adds about a quarter of the
synthesized count, because the eight banks span 2,700 um and the logic
that serves all of them sits in the read channel. The locked cell ceiling
of 72,000 stays.

Release 1.3 places 41,600 cells and ends with 44,580 after the trees,
routing, the ECO and the pins stage, with 214 spare cells besides, against
the corrected 39,000 and release 1.1's 39,499 placed. Its synthesized netlist is 128
cells smaller than release 1.1's, and its placed cell area is 0.2% smaller
(509,231 against 510,119 um2). The extra 2,101 cells are smaller buffers
from placement repair, which found 32 failing endpoints on the new netlist
where release 1.1's had 5. The planned size stays at 39,000, and nothing
was added or removed to approach it.

9. Timing budgets
=================

The budgets below apply at the slow corner with 0.4 ns setup uncertainty and
5% derate.

===================================  ===========================================
Path                                 Budget
===================================  ===========================================
core register to register            13.333 ns
SRAM read data to its register       about 5.5 ns after the falling edge
me_req_* to the first register       13.333 - 5.3 = 8.0 ns
last register to me_out_*            13.333 - 6.0 = 7.3 ns
tu_* to the first register           13.333 - 4.7 = 8.6 ns
lane pin to capture flip-flop        data minus clock within plus or minus 1.0 ns
falling-edge capture to first stage  9.0 ns
crossings and synchronizer inputs    one core_clk period, no hold check
shift                                40 ns
scan_en outside the block (shift)    16.0 ns, -min 0.0 ns (section 7.3)
scan_en pin to falling-edge capture  about 2.2 ns (section 7.3)
scan_en to lane registers, hold      at least 0.15 ns of slack at ss and ff
===================================  ===========================================

10. RTL freeze
==============

The RTL is frozen at commit 361b642, which builds the block with one
rotator. Coverage stands at 99.24% of lines and 99.20% of branches in the
sign-off coverage check, above the 90% that freeze requires. The outline
that the utilization gave is fixed with it.

=============================  ====================================
Item                           Value
=============================  ====================================
Bounding box                   3,602.72 x 2,404.48 um
Notch (northeast corner)       x above 1,801.36 um, y above 1,202.24 um
Die area of the L              6.497 mm2
Core area of the L             6.431 mm2
=============================  ====================================

A later change to the RTL needs a reason from a report, a review or a
failing test, and the README names it.

For release 1.3 the freeze was opened for DROP_FLAGS and IDENT revision 2
alone (commit 78ac370). Two findings gave the reason. Sign-off held scan_en
constant, so its timing in shift mode was never checked, and the fix needs
a new layout from the clock tree stage on. The spares could not carry a
register change of this size (section 6.6), so the change was not carried
onto the new layout as an ECO. With the change in the RTL, coverage stands
at 99.38% of lines and 99.43% of branches.

Release 1.4 left the RTL of the tree at release 1.3. Its change was a
patch that make applied to a copy, carried onto the release 1.3 layout in
the metal layers (section 6.7). On the patched copy coverage stood at
99.38% of lines and 99.43% of branches.

For release 1.5 the freeze was opened for READ_DROPPED alone (commit
c607fe4), which puts bit 2 of DROP_FLAGS into the register block's RTL as a
register beside bits 0 and 1, with IDENT at revision 3 as in release 1.4.
The reason is given by two items that release 1.4 left open. Its flag was
the one flip-flop outside scan, and it cleared only with core_clk running
during the core reset. The layout is built anew from this RTL, while the
outline, macro placement, pin placement and supply grid of release 1.3 are
kept. A comment of the parser was corrected with it. The freeze was
opened once more in release 1.5 for the lane start (commit c89c4f6), which
adds newer_reset_sync to each lane receiver (section 2.2). Coverage of the
release RTL stands at 99.38% of lines and 99.44% of branches (run r22).

11. Speed grades
================

11.1 Grades
-----------

The block has a second grade for the gateway's faster variant, whose clock
generator runs core_clk at 12.0 ns (83.3 MHz). The lanes, the timing unit,
the matrix engine's port budgets in ns, the clock-tree targets, the
outline, supply plan, layers and cell ceiling are those of the 75 MHz
grade. The request latency stays at 12 core cycles and one vector every 16
cycles, and the report path's schedule of section 4.3 is unchanged, so the
report rate at line rate does not depend on the grade. Both grades read the
same netlist, DEF and GDS and the same constraints, which take the core
period from the configuration (timing constraints, section 1). Release 1.5
closes the layout at 13.333 ns and measures the faster grade on it, and
release 2.0 closes one database at 12.0 ns for both grades.

11.2 Timing inventory
---------------------

Every functional endpoint with less than 1.633 ns of setup slack at ss and
13.333 ns, the period's difference of 1.333 ns plus 0.3 ns for the flow's
offset, is listed by family, with sign-off's and the flow's parasitics at
both periods (``make timing-inventory``). Paths from falling-edge launches
lose half of the period's difference, 0.667 ns, of hold slack and are given
at both periods as well. Section 11.3 gives the figures of the release
layout and the run that made them.

Each family is fixed at its cause in the RTL or the reset plan. No fix may
add a cycle to the report path, whose buffer is free at cycle 55 of the
55.5 that line rate allows, and the port-1 read edges of section 4.4 stay
where they are. The fixes proposed for release 2.0 are listed below.

=========================  ==============================================  ==========  ===========
Family                     Fix                                             Report      Request
                                                                           path        read edges
=========================  ==============================================  ==========  ===========
Core reset recovery        a reset synchronizer beside the assembler,      55 cycles   kept
                           released on core_clk, for its output
                           registers, with its crossing listed
Tracker CORDIC             the shift amounts of the next two iterations    55 cycles   kept
                           registered with the step, so the shifters no
                           longer wait on the step decode; the same
                           arithmetic and iteration count
CORDIC inputs and buffer   a registered copy of engine_buffer beside each  55 cycles   kept
select                     group of loads (sample_i, sample_q, age,
                           state_valid, delta_time), the fill-data bypass
                           kept
Epoch aligner              the timestamp difference to NOW registered      55 cycles   kept
                           with the word, its sign taken in the next
                           cycle, which is before the commit request
Bank controller sweep      the sweep's age threshold (NOW less AGE_LIMIT)  55 cycles   kept
                           and the commit step's user compare registered
                           one idle cycle ahead of their use
Rotator, predictor and     pipeline registers moved inside the products    55 cycles   kept
tracker products           and the rotator, between the fixed read edges
                           and the beat launch, and inside the tracker's
                           update ahead of the commit request at cycle 33
Tracker status counters    the event registered once before the counter,   55 cycles   kept
                           with the counter read rule of the interface
                           notes, section 5, checked by the bench
Predictor request base     round_trip_sample's sum registered one cycle    55 cycles   kept
                           ahead, since the round trip changes only by a
                           register write
=========================  ==============================================  ==========  ===========

A fix that moves a read edge must move the commit's write edges and the
conflict rule with it and run the bank model again (section 4.6), and a fix
that needs a cycle must first buy it, for example with a third staging
buffer.

11.3 Inventory of the release layout
------------------------------------

The inventory below was taken on the final layout of release 1.5 (run
record, release 1.5 layout). Sign-off's figures use the parasitics of run
r22, the whole sign-off run of that layout, and the flow's those of the
finish stage. At 13.333 ns the layout has +0.705 ns of functional setup
slack at ss in sign-off. The sign-off timing checks of the 83.3 MHz grade
on the same layout (``make signoff-fast-grade``) failed only in slack, with
-0.628 ns of functional setup slack at ss and +0.101 ns of hold, the latter
in shift mode at ff. At ss, 24 of 19,315 endpoints fail setup by 6.006 ns
in all, and the worst path runs from commit_done in the bank controller to
sample_i of the tracker's CORDIC. Both setup figures belong to the worst
endpoint of the inventory. Endpoints under 1.633 ns at 13.333 ns are
counted by family below with each set of parasitics. The slacks, in ns, are
the worst of the family's endpoints that are under 1.633 ns with either
set.

=======================================  ========  =====  =========  =========  =========  =========
Family                                   Sign-off  Flow   Sign-off   Sign-off   Flow       Flow
                                         count     count  13.333 ns  12.0 ns    13.333 ns  12.0 ns
=======================================  ========  =====  =========  =========  =========  =========
Core reset recovery                      0         0      -          -          -          -
Tracker CORDIC                           8         20     +1.177     -0.156     +0.848     -0.485
CORDIC inputs and buffer select          0         2      +1.778     +0.445     +1.593     +0.260
Epoch aligner                            1         1      +1.223     -0.110     +1.004     -0.329
Bank controller sweep                    1         2      +1.440     +0.107     +1.248     -0.086
Rotator, predictor and tracker products  17        37     +0.888     -0.445     +0.633     -0.700
Predictor request base                   0         0      -          -          -          -
Tracker status counters                  0         0      -          -          -          -
Other                                    40        50     +0.705     -0.628     +0.534     -0.799
All                                      67        112    +0.705     -0.628     +0.534     -0.799
=======================================  ========  =====  =========  =========  =========  =========

Every endpoint moves by 1.332 to 1.334 ns between the periods, which is the
period's difference of 1.333 ns within the rounding of the figures. The
flow reads every endpoint worse than sign-off and none better, by 0.292 to
0.346 ns in the tracker CORDIC, 0.185 to 0.212 ns at the CORDIC inputs,
0.219 ns in the epoch aligner, 0.189 to 0.193 ns in the sweep, 0.166 to
0.343 ns in the products and 0.046 to 0.329 ns in the other paths. In the
CORDIC, the products and the other paths the difference can exceed the
0.3 ns that the bound allows for the flow's offset. On this layout the core
reset recovery, the predictor request base and the tracker status counters
are above 1.633 ns with both sets of parasitics, and the CORDIC inputs and
buffer select with sign-off's alone.

The other paths are grouped below by start and end. Count gives the
group's endpoints under 1.633 ns with either set of parasitics, and the
slacks are the group's worst, in ns. Six of the eight groups belong by
their cause to a named family. The lane FIFO read words, the predictor
index, bank 8's port-0 address and report_future keep positive slack at
12.0 ns with both sets of parasitics.

=====================================================  =====  =========  =========  ============================================
Other paths                                            Count  Sign-off   Flow       Fix
                                                              13.333 ns  12.0 ns
=====================================================  =====  =========  =========  ============================================
commit_done to the CORDIC's sample_i and sample_q      17     +0.705     -0.799     part of the CORDIC-input family: commit_done
(u_bank_controller.commit_done to u_tracker.cordic)                                 left out of the angle request, because a
                                                                                    committed buffer already has its angle
engine_state to the CORDIC's sample_i and sample_q     14     +0.996     -0.522     part of the CORDIC-input family: the drop
(u_tracker.engine_state[2], through the drop)                                       registered with late in the check step, so
                                                                                    the angle request waits on registers only
angle_done to the tracker's error, drift and           8      +1.252     -0.276     part of the products family, in the
offset_base (u_tracker.angle_done[0])                                               tracker's update
fill_buffer to the lane FIFO read words                6      +1.622     +0.100     fill_ready registered in the report stage
(u_stage.fill_buffer to u_lane0.fifo, u_lane1.fifo)                                 from the next buffer state, with a copy per
                                                                                    lane beside its FIFO, as for the register
                                                                                    read request
predictor product to index                             2      +1.503     +0.023     part of the predictor family
sampled_valid to bank 8's port-0 address               1      +1.424     +0.045     the request's conflict with the commit user
(u_assembler to u_bank_controller.port0_address)                                    registered as the request is sampled,
                                                                                    against the next commit_user, so
                                                                                    commit_start waits on registers only
CORDIC x to x (u_tracker.cordic.x[10] to x[14])        1      +1.510     -0.152     part of the CORDIC family
word_data to report_future                             1      +1.690     +0.140     part of the epoch aligner family
(u_parser to u_epoch.report_future)
=====================================================  =====  =========  =========  ============================================

The half-cycle paths, 576 SRAM read-data endpoints launched on the falling
edge, lose 0.666 to 0.667 ns of hold slack at 12.0 ns, half the period's
difference, and keep at least 5.500 ns at both corners. The worst endpoint
at both corners is read_data0[31] of bank 8.

=============  =========  =========  =========  =========
Corner         Sign-off   Sign-off   Flow       Flow
               13.333 ns  12.0 ns    13.333 ns  12.0 ns
=============  =========  =========  =========  =========
ff_n40C_1v95   +6.686     +6.020     +6.687     +6.021
ss_100C_1v60   +6.167     +5.500     +6.182     +5.515
=============  =========  =========  =========  =========
