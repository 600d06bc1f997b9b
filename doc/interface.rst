.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers, frames and ordering of the CSI aggregator
.. ----------------------------------------------------------------------------

=====================================
CSI aggregator interface
=====================================

1. Overview
===========

The CSI aggregator receives channel-state reports and configuration packets
on two receive lanes from the return-link demodulator, and serves
phase-predicted channel vectors and register read responses to the
forward-link matrix engine. This document gives everything that is seen at the
ports, in enough detail to verify the block from its pins. Time is counted in
rising edges of core_clk. A signal is sampled at edge E when it is the value
present just before E.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by edge. All are single-ended CMOS levels of the
core supply.

================  =========  ======  ===========================================
Port              Direction  Edge    Function
================  =========  ======  ===========================================
rx_clk0           in         west    Forwarded DDR clock of lane 0
rx_data0[7:0]     in         west    Lane 0 data, one byte on each clock edge
rx_frame0         in         west    Lane 0 frame bit, high for every frame byte
rx_rst0_n         in         west    Lane 0 reset, active low, asynchronous
rx_clk1           in         west    Forwarded DDR clock of lane 1
rx_data1[7:0]     in         west    Lane 1 data
rx_frame1         in         west    Lane 1 frame bit
rx_rst1_n         in         west    Lane 1 reset, active low, asynchronous
me_req_valid      in         east    Request strobe from the matrix engine
me_req_user[7:0]  in         east    User of the request
me_req_tag[6:0]   in         east    Tag returned with every beat
me_out_valid      out        east    Beat or status word valid
me_out_last       out        east    Final beat of a vector, or a status word
me_out_tag[7:0]   out        east    Request tag (bit 7 low) or read tag (bit 7 high)
me_out_data[63:0] out        east    Two coefficients, or a status word
tu_epoch          in         notch   Superframe strobe from the timing unit
tu_superframe     in         notch   Superframe count, 16 bits, taken at the strobe
core_clk          in         south   Core clock, 75 MHz
core_rst_n        in         south   Core reset, active low, asynchronous
scan_en           in         south   Scan shift enable, 0 in functional mode
test_mode         in         south   Test mode, 0 in functional mode
scan_in[7:0]      in         south   Scan chain inputs
scan_out[7:0]     out        south   Scan chain outputs, 0 in functional mode
================  =========  ======  ===========================================

2.2 Timing at the ports
-----------------------

The clocks and port timing are given in the following table. Core port delays
count from the mean clock arrival at the registers.

=====================  ======================================================
Item                   Value
=====================  ======================================================
core_clk               13.333 ns (75 MHz), 50% duty; 12.0 ns (83.3 MHz) for
                       the faster grade
rx_clk0, rx_clk1       20.0 ns, 45 to 55% duty, asynchronous to core_clk and
                       to each other, stopped between bursts
rx_data*, rx_frame*    valid from 3.0 ns before to 3.0 ns after each edge of
                       the lane's clock
me_req_*               5.3 ns input delay
me_out_*               6.0 ns output delay
tu_*                   4.7 ns input delay
scan_*, test_mode      40% of the core_clk period outside the block
scan shift             core_clk at 40 ns, test_mode and scan_en high
=====================  ======================================================

The faster grade runs the same block with core_clk at 12.0 ns. The lanes,
the port budgets in ns, the request latency of 12 core cycles and one vector
every 16 cycles are the same at both grades. The 83.3 MHz grade is measured
but not yet signed off (README, results).

A lane clock may stop only after at least four cycles with the frame bit low,
and it may restart at any phase, with either edge first. Its first start
after power-up is given in section 9.

3. Frames
=========

3.1 Format
----------

A lane carries one byte on each clock edge. The frame bit is high for every
byte of a frame. Frames have an even length, may start on either edge, and are
separated by at least two bytes with the frame bit low. Multi-byte fields are
sent most significant byte first. The CRC is CRC-16/CCITT-FALSE (polynomial
0x1021, initial value 0xFFFF, no reflection, no final XOR) over every byte
before it.

The three frame types are listed below.

==============  =====  ======================================================
Frame           Bytes  Contents in wire order
==============  =====  ======================================================
CSI report      72     0x01, user, timestamp (2), serving beam (bits 3:0),
                       reserved, 16 coefficients for beams 0 to 15 as I (2)
                       and Q (2), CRC (2)
Register write  8      0x02, address, data (4), CRC (2)
Register read   6      0x03, address, read tag (bit 7 zero), reserved, CRC (2)
==============  =====  ======================================================

Coefficients are signed 16-bit I and Q values. A report's serving beam is the
beam whose coefficient gives the measured phase. Bits 7:4 of the serving-beam
byte and the reserved bytes of reports and register reads are ignored, except
by the CRC.

3.2 Dropped frames
------------------

A frame is dropped when one of the conditions below holds. It is counted once,
under the first condition that applies, in the counter of its lane.

=============  ================================================================
Condition      Meaning
=============  ================================================================
Overflow       the lane's packet FIFO had no room for one of the frame's words
Type error     unknown type byte, or a register read whose tag has bit 7 set
Length error   a length other than that of the type, including odd lengths
               and frames longer than 72 bytes
CRC error      the CRC does not match
=============  ================================================================

Only the first 72 bytes of a frame are stored, so a longer frame is an
overflow only when the FIFO had no room for one of its first 18 words, and
otherwise a type or length error.

After any reset, a lane starts a frame only on a low-to-high change of the
frame bit. A frame already under way when a reset ends is ignored and not
counted. A good frame is passed to the core within three rising edges of the
lane clock after its last CRC byte, so that it is received even if the clock
stops four idle cycles later.

4. Registers
============

4.1 Register map
----------------

Registers have an 8-bit address and 32-bit data. Unused bits read 0. Writes
to read-only or unused addresses are ignored, and reads of unused addresses
return 0. The register map is given below.

=======  ====================  ======  ==========  ===============================
Address  Name                  Access  Reset       Contents
=======  ====================  ======  ==========  ===============================
0x00     IDENT                 RO      0x43534903  [31:8] block identifier
                                                   0x435349, [7:0] revision
0x04     K_PHASE               RW      0x00004000  [15:0] phase gain, unsigned,
                                                   value / 65536
0x05     K_RATE                RW      0x00000CCD  [15:0] rate gain, unsigned,
                                                   value / 65536
0x06     ROUND_TRIP            RW      0x00000000  [15:0] round trip in
                                                   superframes
0x07     AGE_LIMIT             RW      0x00000400  [14:0] age limit in
                                                   superframes
0x08     BANK_ADDRESS          RW      0x00000000  [12:9] bank 0 to 8,
                                                   [8:0] word address
0x09     BANK_DATA             RO      none        the bank word at BANK_ADDRESS
                                                   when read (bank above 8: 0)
0x0A     NOW                   RO      0x00000000  [15:0] current superframe
                                                   count
0x0B     DROP_FLAGS            W1C     0x00000000  [0] lane 0 dropped a frame,
                                                   [1] lane 1 dropped a frame,
                                                   [2] READ_DROPPED, a register
                                                   read was dropped
0x10     REPORTS_COMMITTED     RO      0           reports written to the banks
0x11     REPORTS_STALE         RO      0           age above AGE_LIMIT
0x12     REPORTS_FUTURE        RO      0           timestamp ahead of NOW
0x13     REPORTS_OUT_OF_ORDER  RO      0           older than the user's last
                                                   accepted timestamp
0x14     LANE0_CRC_ERRORS      RO      0           dropped frames of lane 0
0x15     LANE0_LENGTH_ERRORS   RO      0
0x16     LANE0_TYPE_ERRORS     RO      0
0x17     LANE0_OVERFLOWS       RO      0
0x18     LANE1_CRC_ERRORS      RO      0           dropped frames of lane 1
0x19     LANE1_LENGTH_ERRORS   RO      0
0x1A     LANE1_TYPE_ERRORS     RO      0
0x1B     LANE1_OVERFLOWS       RO      0
0x1C     REQUESTS_SERVED       RO      0           accepted requests
0x1D     REQUESTS_DROPPED      RO      0           requests closer than the
                                                   minimum spacing
0x1E     READS_DROPPED         RO      0           register reads dropped with
                                                   the status queue full
0x1F     FRAMES_ABANDONED      RO      0           frames abandoned by a lane
                                                   reset while being parsed
=======  ====================  ======  ==========  ===============================

Counters are 16 bits wide, wrap, read zero-extended, and are cleared only by
core_rst_n. A request sampled at edge E is counted in REQUESTS_SERVED or
REQUESTS_DROPPED at edge E + 2. The sum of AGE_LIMIT and ROUND_TRIP must stay
below 32768.

BANK_DATA reads the banks that hold the vectors and the tracker state. Of
the vector banks 0 to 7, bank b holds user u's coefficient of beam b in word
2u and that of beam b + 8 in word 2u + 1, unrotated, with I in bits 31:16
and Q in bits 15:0. Bank 8 word 2u holds user u's rate (31:16) and t_last
(15:0), and word 2u + 1 its phase (31:16), offset (15:4) and beam (3:0). The
valid bits are flip-flops outside the banks. No reset clears the banks, so
BANK_DATA has no reset value. A read after a core reset shows the word
written before the reset, and a word never written since power-up reads an
undefined value.

The low byte of IDENT is the revision of the block, 1 for release 1.1, 2
for releases 1.2 and 1.3, and 3 for releases 1.4 and 1.5, whose register
maps are the same. DROP_FLAGS exists from revision 2, and its bit 2 from
revision 3. On revision 1 the address is unused and reads 0, and on
revision 2 bit 2 reads 0. Bits 31:3 read 0.

Bits 0 and 1 are set in every cycle in which one of the four drop counters
of their lane (CRC errors, length errors, type errors, overflows) steps. Bit
2 (READ_DROPPED) is set in every cycle in which READS_DROPPED steps, that is
when a register read finds the status queue full. FRAMES_ABANDONED and
REQUESTS_DROPPED set no flag. Writing 1 to a bit clears that flag, and
writing 0 leaves it unchanged. The outcomes where a step and an access meet
are listed below.

===============================  ==============================================
Case                             Outcome
===============================  ==============================================
Step and clearing write in the   the flag stays set, so that no drop goes
same cycle                       unnoticed
Step of bit 2 and clearing       cannot occur, because the parser takes one
write in the same cycle          frame at a time and raises a read or a write
                                 only with the last word of a frame, so a
                                 dropped read and a write never share a cycle
Read in the cycle of a step      the value before the step, as for the counters
Step of any bit or clearing      the status word keeps the value of the cycle
write while the read's status    in which the parser executed the read
word waits in the queue
Read of DROP_FLAGS that finds    no status word, READS_DROPPED steps and bit 2
the status queue full            is set
===============================  ==============================================

A read of DROP_FLAGS produces its status word in the status queue like every
other register read, in the order in which the parser took the reads. The
only read in the cycle of a step of bit 2 is the dropped read itself, which
gives no status word.

All three bits are cleared asynchronously by core_rst_n, together with the
other registers, and a lane reset leaves them as they are. They are on the
scan chains like the other registers. Release 1.4, which reads the same
revision, cleared bit 2 only at a rising edge of core_clk while the core was
held in reset, and kept it off the scan chains.

4.2 Status words
----------------

A register read produces one status word on the output bus, in the format
below, unless the status queue is full.

=================  ========================================================
Field              Value
=================  ========================================================
me_out_valid       1
me_out_last        1
me_out_tag[7:0]    {1, read tag[6:0]}
me_out_data[63:0]  {24'h000000, address[7:0], data[31:0]}
=================  ========================================================

Status words wait in a four-entry queue in the order in which the parser took
the reads. The status word at the head of the queue leaves at the first edge
that launches no beat. A register read that finds the queue full is dropped,
so that a lane is never held for the output bus. It is counted in
READS_DROPPED and sets bit 2 of DROP_FLAGS.

5. Superframe count
===================

When tu_epoch is sampled high, NOW takes the value of tu_superframe sampled at
the same edge. NOW is 0 after core reset. Ages and timestamp comparisons are
16-bit two's-complement differences.

6. Reports
==========

6.1 Acceptance
--------------

The parser takes whole frames from the two lanes, alternating by frame when
both have one. For each report it takes the timestamp t and computes
age = NOW - t. A report with a negative age is dropped as a future report,
and one with an age above AGE_LIMIT is dropped as stale. K_PHASE, K_RATE,
AGE_LIMIT and NOW are taken when the parser reads the report's first word.

6.2 Tracker state
-----------------

Angles are 16-bit binary angles, with 65536 for a full turn. The measured
phase phase_m is atan2(Q, I) of the serving beam's coefficient, computed by a
CORDIC as given in the specification. Each user has a valid bit and the state
below.

=========  ======  ============================================================
Field      Bits    Meaning
=========  ======  ============================================================
rate       16      phase rate in angle units per superframe, signed, with
                   4 fractional bits
t_last     16      timestamp of the last accepted report
phase      16      filtered phase at t_last
offset     12      phase - phase_m at t_last, in units of 16 angle LSB
beam       4       serving beam of the last accepted report
=========  ======  ============================================================

The stored state is usable when the valid bit is set and NOW - t_last at
parse lies between 0 and AGE_LIMIT. The report is then handled as follows.

1. State not usable: phase = phase_m, rate = 0, offset = 0.
2. t - t_last is negative: the report is dropped as out of order. A report
   with an equal timestamp is accepted.
3. The serving beam differs from the stored one: phase = phase_m,
   offset = 0, and the rate is kept.
4. Otherwise, with dt = t - t_last:

   - phase_p = phase + ((rate x dt + 8) >>> 4)
   - e = phase_m - phase_p, taken as signed
   - phase = phase_p + ((K_PHASE x e + 2^15) >>> 16)
   - rate = rate + ((K_RATE x e + 2^11) >>> 12), saturated to 16 bits
   - offset = (phase - phase_m + 8) >> 4, modulo 4096

In every accepted case t_last = t and beam = the report's serving beam. The
report's 16 coefficients are stored unrotated, the valid bit is set, and
REPORTS_COMMITTED counts the commit. The products are exact, the shifts are
arithmetic, and the results keep their low 16 bits.

7. Requests
===========

7.1 Timing
----------

A request is sampled when me_req_valid is high at edge E. Its first beat is
launched at edge E + 12, and the following beats at consecutive edges. The
block is built with one rotator (ROTATORS = 1). With two rotators a vector
has 8 beats, and requests must be at least 8 edges apart. With one rotator it
has 16 beats, and requests must be 16 edges apart.
A request closer than that to the previous accepted request is dropped,
produces nothing, and is counted in REQUESTS_DROPPED.

7.2 Beats
---------

The beats of an accepted request carry the fields below.

=================  ==========================================================
Field              Beat j
=================  ==========================================================
me_out_valid       1
me_out_last        1 on beat 7 (beat 15 with one rotator), else 0
me_out_tag[7:0]    {0, request tag[6:0]}
me_out_data[63:0]  two rotated coefficients {I, Q} of beams 2j + 1 (63:32)
                   and 2j (31:0); with one rotator, beam j in 31:0 and 0 above
=================  ==========================================================

When me_out_valid is low, the other outputs are 0.

7.3 Rotation
------------

NOW and ROUND_TRIP are taken as they were before edge E, so a strobe sampled
at E is not seen. The coefficients are 0 if the user's valid bit is clear or
NOW - t_last lies outside 0 to AGE_LIMIT. Otherwise:

- dt = NOW - t_last + ROUND_TRIP, in 16 bits
- angle = offset x 16 + ((rate x dt + 8) >>> 4), in 16 bits
- k = ((angle + 32) >> 6) modulo 1024
- c = round(32767 cos(2 pi k / 1024)), s = round(32767 sin(2 pi k / 1024))
- I' = (I c - Q s + 2^14) >>> 15 and Q' = (I s + Q c + 2^14) >>> 15, each
  saturated to 16 bits

8. Ordering
===========

The outcome wherever two transfers meet on one address or resource is given
by the rules below.

1. A request returns the vector and state of exactly one committed report of
   its user, never a mix. A request sampled at E sees every commit whose
   anchor edge C satisfies C <= E + 1, and none with C >= E + 3. No commit
   has its anchor at E + 2.
2. Reports of one user are applied in the order the parser takes them, each
   starting from the state that the previous one committed.
3. Across lanes the order is the parser's, alternating by frame. Which of two
   reports that reach the core at about the same time on different lanes is
   taken first is free. When both lanes have a frame after reset, lane 0 goes
   first, and a report that waits for a staging buffer is not overtaken by a
   frame of the other lane. A report older than the user's last accepted
   timestamp is dropped, whichever lane it came on, while the stored state is
   usable. Otherwise the report is handled as case 1 of section 6.2.
4. A user whose state is older than AGE_LIMIT is invalidated by a sweep over
   all users, unless a fresh report for that user is committed after the
   sweep read its state, in which case the user stays valid. The sweep visits
   every user within 2,048 core_clk cycles, whatever the load.
5. A register write takes effect for every report whose first word the
   parser reads after the write's last word, and for every request sampled
   after the write. A register read returns the configuration registers as
   every earlier register write left them. Counters and BANK_DATA show every
   report committed before the read executes. Up to two earlier reports may
   still be in the staging buffers or the tracker, and whether the read sees
   their commit is free. REPORTS_COMMITTED steps at the commit's anchor edge,
   and BANK_DATA shows each word of the commit from its write edge
   (specification, section 4.4).
6. Beats have priority on the output bus. Status words leave only in cycles
   without a beat.
7. A lane reset discards every frame of that lane that the parser has not
   finished reading, including good frames that wait in the packet FIFO. A
   frame that the parser is reading from that lane is abandoned without any
   register access or commit, and counted in FRAMES_ABANDONED. A stale or
   future report is counted when its first word is read, so one that is
   abandoned later is counted in REPORTS_STALE or REPORTS_FUTURE and in
   FRAMES_ABANDONED.

9. Resets
=========

Each reset asserts asynchronously. Its effect and minimum length are given
below.

============  ==============================================  ==============
Reset         Clears                                          Minimum length
============  ==============================================  ==============
core_rst_n    all core logic, valid bits, counters,           4 core_clk
              registers, and both lanes                       cycles
rx_rst0_n     lane 0 and its FIFO, both sides                 4 core_clk
                                                              cycles
rx_rst1_n     lane 1 and its FIFO, both sides                 4 core_clk
                                                              cycles
============  ==============================================  ==============

A lane reset takes effect through the core clock, so the lane clock need not
run. Requests and epoch strobes sampled during core reset or at the first two
core_clk edges after core_rst_n rises are ignored, and a request sampled at
the third edge is served. Frames that start during a lane's reset are
ignored. A lane receives a frame that starts eight core_clk cycles after its
reset ends, and its clock may restart with that frame's first byte, with
either edge first. The outputs are 0 during core reset.

A lane clock may first run before or after the resets are released, and no
idle cycles are needed before the first frame. Bytes that a lane held from
before its clock first ran, or from before a reset given while its clock was
stopped, never start a frame, step a counter or set a DROP_FLAGS bit. After
power-up and after scan test those bytes are unknown, so a frame whose first
byte comes at the very first edge of the lane clock may be ignored. Such a
frame is never counted. Every frame from the clock's second edge on is
received.
