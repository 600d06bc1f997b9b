.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the design reviews and their coverage
.. ----------------------------------------------------------------------------

=====================================
CSI aggregator design review
=====================================

1. Scope
========

The plan was reviewed against the requirements before design work started,
and again later on a second reading. Each finding below was worked as a
concrete case. The table gives the failing case, its severity, the fix, and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``), whose results are listed in the README.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The FIFO published a whole frame by moving a Gray-coded word pointer
       by 18 in one lane edge. Several bits change at once, so the core can
       sample a wrong pointer and read stale words. Stepping one word per
       edge needs 18 edges, but the clock may stop after four idle cycles.
     - blocking
     - A Gray-coded count of good frames steps once per frame, within three
       lane edges of the last CRC byte. Bit 32 marks frame ends. Word
       pointers stay in their domain, and the read pointer returns one Gray
       step per word.
     - restart run: a frame sent four idle cycles before each stop reaches
       the core while the clock is stopped
   * - 2
     - core_rst_n cleared the FIFO write sides but not the capture and
       deframer. A short core reset in mid-report let the tail of the report
       be published as a short frame whose type byte is coefficient data.
     - serious
     - core_rst_n clears each whole lane through the lane reset sequence, and
       after any reset a frame starts only on a low-to-high change of the
       frame bit.
     - resets run: core reset at its minimum length at each byte position of
       a frame on each lane, scoreboard checks that nothing partial is
       committed or executed
   * - 3
     - With requests every 8 cycles the output bus carries a beat in every
       cycle, so status words never leave, the parser blocks on register
       reads and lane 0 overflows.
     - serious
     - A register read that finds the status queue full is dropped and
       counted. Status words leave only in cycles without a beat.
     - findings run: back-to-back requests with register reads on one lane and
       reports at line rate on both
   * - 4
     - A commit to user u waited while a request for u was in its read
       window. Requests for u every 8 cycles keep the windows overlapping, so
       the commit never runs and both lanes stop.
     - serious
     - The commit's write pattern has the shape of the request's read
       pattern, so only one anchor edge conflicts with a request, and a
       commit waits at most one cycle.
     - bank schedule model; findings run with a user requested at the rated
       request rate and reports for it at line rate
   * - 5
     - Timestamps wrap at 16 bits. A user silent for 40,000 superframes
       looked older than its last report and was dropped for the next
       25,536, and nothing ever expired a user.
     - serious
     - Signed 16-bit comparisons, equal timestamps accepted, and a sweep that
       clears the valid bit of users older than AGE_LIMIT.
     - findings run: a user silent past the age limit with timestamps across
       the wrap
   * - 6
     - Macros turned by 90 degrees have their met4 supply stripes parallel
       to the met5 straps, so no strap lands on them.
     - serious
     - Macros stay in R0 and MX, in two rows of four in the bottom strip with
       the read faces toward a central channel, and the tracker bank in the
       west arm.
     - floorplan check in CI (orientation); sign-off's grid, macros and
       ir checks on run r05 pass, with the static drop within 3% on both
       rails
   * - 7
     - With the macros along the south edge, the planned core_clk pin lay
       under a macro.
     - minor
     - core_clk enters in the south channel between the second and third
       bank columns.
     - floorplan check in CI (pin sides); clock tree report of run r05,
       skew 0.554 ns passes, insertion 3.589 ns misses 3.5 ns
   * - 8
     - An 8-bit read tag collided with the status marker in tag bit 7, and
       the last flag stayed on beat 7 with one rotator.
     - minor
     - Read tags are 7 bits, a read with bit 7 set is a type error, and the
       last flag marks the final beat.
     - findings run: status tags against request tags, last flag; errors run:
       read tag with bit 7 set
   * - 9
     - Lane capture data minus clock came to about -0.8 ns at the slow corner
       behind a clock mux and a clock buffer, inside the window of plus or
       minus 1.0 ns with little margin.
     - minor
     - Each data input passes a matching delay stage of the clock mux's cell
       type.
     - capture-margin table at ss and ff from extracted timing of run
       r05, -0.575 to -0.164 ns on all 36 flops

3. Second review
================

A second reading of the plan found the cases below. Each was settled in the
specification, and each has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - The state did not record the serving beam. A report naming a new
       serving beam over a static channel was taken as a phase jump of the
       beam difference, and every later request was rotated by it.
     - serious
     - The state keeps the 4-bit serving beam. On a change of beam the phase
       restarts from the measured phase with zero offset, and the rate is
       kept.
     - cases run: beam change over a static channel
   * - 11
     - A lane reset cleared the FIFO read side asynchronously while the
       parser read it, so the head word could change in the parser's setup
       window and leave it in an illegal state.
     - serious
     - The lane reset is synchronized into core_clk for assertion as well as
       release. The read side stops and the frame is abandoned first, then
       both FIFO sides are cleared from a core register.
     - cases run: lane reset while the parser reads a register write from
       that lane
   * - 12
     - After a reset released while the lane clock was stopped, the lane left
       reset on its second edge, after the first bytes of the next frame. It
       then saw the frame bit already high and ignored the frame.
     - serious
     - Two stages without reset ahead of the deframer hold the idle level
       across a stop, so the deframer sees the rising frame bit. Their
       power-up values never start a frame (case 45).
     - cases run: core reset while the clock is stopped, then a register
       write on the first edges after restart; resets run: resets while a
       lane clock is stopped
   * - 13
     - A report with a timestamp far ahead of the superframe count had a
       negative age, passed the stale check, and blocked every later report
       of its user as out of order.
     - serious
     - Reports with a negative age are dropped as future reports before the
       order check.
     - cases run: future timestamp followed by good reports
   * - 14
     - The sweep read a user's expired state, a commit then wrote fresh
       state, and the sweep cleared the valid bit from the old read.
     - serious
     - The sweep's clear is cancelled when a commit wrote that user's state
       after the sweep's read, and a commit's set wins at the same edge.
     - bank schedule model; cases run with a commit timed around the sweep
   * - 15
     - A commit that followed the vector reads of a request for the same
       user took 8 to 16 cycles, so reports for a requested user took 32 to
       40 cycles each, below the line rate.
     - serious
     - The commit waits at most one cycle (finding 4), the CORDIC runs during
       the buffer fill, and a staging buffer is free again within 55 cycles
       of the start of its fill.
     - cases run: one user on both lanes at full rate while requested at
       the rated request rate

4. Release review
=================

Release 1.0 was read as the chip's integration and test owners would read
its hand-off. The findings below were settled for release 1.1, and the runs
are recorded in runs/r11_release_review.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The lane insertion limit was applied to the capture flip-flops only.
       The deframer and FIFO branch reached 3.158 ns on rx_clk1 at ss,
       behind a root at the pin that spent two tree levels on the 620 um to
       the lane's logic.
     - serious
     - A buf_16 run from the clock mux to a root at the sinks' centroid,
       core and lane trees built in calls of their own, and the built
       trees' clkbuf cells swapped for buf cells.
     - clock report over every lane sink at ss and ff, which fails on a
       lane root moved away (`clock-report-bad`)
   * - 17
     - Data minus clock lay at -0.576 to -0.459 ns at ss, because the clock
       passed a further buffer or inverter behind its mux and the data mux
       falls 0.27 ns slower than it rises.
     - minor
     - A delay cell with equal rise and fall behind each data mux, and the
       data muxes sized to mux2_4.
     - capture-margin table at ss and ff
   * - 18
     - A falling-edge flop headed each scan chain, so scan_in had half a
       shift period after its budget (+0.065 ns at ss).
     - minor
     - Each falling-edge flop follows the rising-edge flop of its data bit.
     - sign-off slack in shift; scan shift of the final netlist
   * - 19
     - No check traced the chains of the netlist handed off, and the reset
       check and floorplan check ran on the placed netlist.
     - serious
     - Scan shift, four-state reset check and floorplan check on the final
       layout, each with a cut chain or a turned macro as bad input.
     - `scan-sim-final`, `reset-check-final`, `check-final` in `make signoff`
   * - 20
     - The hand-off had no timing model of the shift mode.
     - minor
     - Liberty models of the shift mode at ss and ff, one session each.
     - view check against a timing run of the scan ports
   * - 21
     - The release run recorded its figures instead of comparing them.
     - minor
     - `make signoff` compares with runs/signoff.csv, `make signoff-record`
       records.
     - sign-off record check of the release run
   * - 22
     - The block had no spare cells for a metal-only change.
     - minor
     - Clusters of spare flip-flops and gates near the register map, the
       parser, the status path and in the read channel, inputs tied.
     - specification, section 6.5; ECO stage refuses a changed spare

5. ECO review
=============

Release 1.2 added DROP_FLAGS as an ECO on the release 1.1 layout. The cases
below were worked through the change before its layout, and each names the
test or run that covers it. The runs are recorded in
runs/d01_drop_flags_eco.rst. The ECO targets named below belong to release
1.2 and left make with it, except the bench check, which runs on the RTL
from release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A drop counter steps in the cycle of a write of 1 to its flag. A
       clear that wins would hide the drop.
     - serious
     - The step wins, so the flag stays set.
     - drop_flags run of the bench; `bench-drop-flags-bad` (same-cycle
       clear)
   * - 24
     - The flag flip-flops have no reset pin, so an asynchronous clear is
       not available, and a reset shorter than one core_clk edge would
       leave them unknown.
     - serious
     - The flags clear synchronously on the synchronized core reset, which
       stays low over at least five edges for the minimum reset of four
       cycles (specification, section 2.2).
     - patched bench, resets at the minimum length;
       `eco-reset-check-final`, which fails with the clear tied off
   * - 25
     - The flag flip-flops are not scan flops, and a chain check that
       counts only chained flops would pass a flop lost from a chain.
     - minor
     - The two flops are named from the change file and allowed off the
       chains, any other flop without scan data fails, and scan coverage
       is two flops less.
     - `eco-scan-sim-final`, `eco-check-final` and their bad cases
   * - 26
     - On the spare cells the change needs 25 gates, while the register
       block's cluster holds 10 and the next holds 7 at 335 um, beyond a
       buf_2's 340 um reach within the slew limit once loaded. The best
       spare assignment left 13 nets over 0.5 ns.
     - serious
     - 16 new cells in place of fill beside the register logic, each net
       under the ECO's 0.42 ns target; the spares stay for a later change.
     - runs/drop_flags_mapping.txt; sign-off electrical and frozen on the
       ECO layout
   * - 27
     - The ECO must start from release 1.1 as the tree builds it, not from
       a kept database.
     - minor
     - `make` rebuilds release 1.1 from the unchanged RTL and scripts, and
       the ECO stage starts from its final database.
     - sign-off frozen check against the rebuilt release 1.1 DEF
   * - 28
     - The read data of bits 0 and 1 reach the status queue inverted, and
       IDENT's bit 0 is folded into the read logic of address 0.
     - minor
     - The mapping checks each head's polarity by random runs with the
       address held, and the new muxes invert.
     - sign-off equiv of the ECO netlist against the patched RTL
   * - 29
     - A new cell and its output net of the same name stop a netlist
       reader.
     - minor
     - New nets take the prefix eco_net_.
     - sign-off frozen and structure on the ECO layout

6. Release 1.3 review
=====================

Release 1.3 is built anew from the tree, with DROP_FLAGS in the RTL and
scan_en timed in shift mode. The plan for it was reviewed before the
layout, and the cases below were worked through it. Cases 30 to 34 are
findings 15 to 19 of the Design Review of the Architecture (review of the
release 1.3 plan). Case 35 was found in a placement of this release, and
case 36 in its first release run. Each names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The plan gave the scan_en tree about 3 ns to the falling-edge
       capture flip-flops. In test mode these capture at the falling edge
       and are clocked early, and the uncertainty, the setup of their scan
       enable and the derates take more of the half period than the plan
       allowed. By the review's estimate about 1.2 ns remained for some
       1,300 um of wire. The timer later gave about 2.2 ns, because the
       flops are clocked 0.9 ns before the mean rather than 1.5 ns.
     - serious
     - Each class of sink is budgeted against its own clock arrival in test
       mode, and a run of buf_16 goes from the pin straight to the
       falling-edge flip-flops. Should the run miss, their scan enable takes
       test_mode (specification, section 7.3).
     - setup slack in shift mode at ss, on a placed trial (+1.09 ns) and in
       sign-off of the release run
   * - 31
     - The hold rule for the lane registers left out the derates. A lane
       FIFO row clocked at 3.6 ns against a reference of 3.3 ns needs
       scan_en about 0.65 ns late with late clocks and early data, plus its
       hold time and 50 ps, where the plan allowed 0.3 ns.
     - serious
     - A delay branch per lane, sized from the timer over the shift scenes
       at ss and ff with late clocks, early data and the derates, to at
       least 0.15 ns of hold slack.
     - sign-off hold slack in shift mode at ss and ff of the release run
   * - 32
     - The plan accepted the new spare cells by mapping release 1.2's change
       onto them in a check-only run. The mapper's slew estimate is low
       (0.32 ns where sign-off read 0.52 ns), a tap on an existing net gets
       no slew at all, and with DROP_FLAGS in the RTL its queries find the
       change already built. Such a mapping cannot show that the spares
       carry the change.
     - serious
     - The spares are sized by cluster capacity and by each cell's reach at
       0.42 ns of slew, worked out by arithmetic.
     - spare table and reach arithmetic in the specification, section 6.5;
       spare rules of the floorplan check
   * - 33
     - The registers and parser clusters lie on either side of the north
       bank row, about 437 um apart with no spare site between them, while
       a spare buf_2 reaches about 280 um at 0.42 ns.
     - serious
     - Spare buffers stand in the column channels where these cross the
       bank rows, and the floorplan check admits them there.
     - floorplan check on the final layout and `check-final-bad`
   * - 34
     - The plan quoted the scan_en misses of run r10's layout, whose chains
       began on falling-edge flip-flops, so the figures no longer described
       the block.
     - minor
     - The plan cites the integration notes, section 10, for the figures.
     - none needed: release 1.3 is rebuilt, and sign-off in shift mode gives
       its figures
   * - 35
     - Every wire between the east half and the north arm passes the strip
       between the upper bank row and the notch at the inside corner, and
       logic placed there takes their room. A placement with 25% more nets
       across the corner (169 against 136) overflowed 455 edges in global
       routing.
     - serious
     - A soft placement blockage keeps the strip free from 100 um west of
       the corner to the east side of the channel beyond it (x 1,701.36 to
       1,981.68 um, y 1,153.1 to 1,202.24 um). The same placement then left
       one overflowed edge.
     - global routing of the release run; keep-outs of the floorplan check
       on the final layout
   * - 36
     - The view check did not run on the first release run (r16): the
       shift-port session at ff_n40C_1v95 searched from scan_in[7] with a
       rise transition and had not ended after 35 minutes, while the same
       search at ss_100C_1v60 took seconds. A trial search from the port
       without a transition did not end in 28 minutes either. The shift
       models' port arcs at ff were left unchecked.
     - serious
     - The session finds each scan input's paths from its endpoints, the
       worst path to each for each transition there, and stops if a path
       from the port passes anything but buffers and inverters, or if
       another start is worse at one of its endpoints. Its ss table equals
       r16's.
     - view check of run r18 at ss and ff; `make handoff-bad`, in which the
       session stops on tu_epoch

7. Release 1.4 review
=====================

Release 1.4 adds bit 2 of DROP_FLAGS (READ_DROPPED) and IDENT revision 3 as
an ECO on the release 1.3 database, on the spare cells. Cases 37 and 38 are
findings 20 and 21 of the Design Review of the Architecture (review of the
release 1.4 plan), worked through the plan before the change was mapped.
Each names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The plan called every tap local to the registers cluster and
       budgeted only hops driven by spares. The request-dropped event is
       driven by an sdfrtp_1 in the assembler at about (1,762, 680) um,
       151 um from the nearest spare (181 um routed). A tap adds about
       45 fF, so its slew reads about 0.80 ns at ss against 0.5 ns. The
       read-dropped event's nor2_2 reads about 1.22 ns the same way, and
       its D net is a cycle early, which breaks the collision rules.
     - serious
     - The request-dropped flag leaves the change, and the spare plan
       records the rule for the next base (specification, section 6.5).
       The change is mapped on the release 1.3 netlist and DEF first, with
       each tap's added load counted on its existing driver. Weak taps are
       taken from stronger copies: the read strobe's inv_6, the queue-full
       inv_4 copy with a buf_8 hop from the status cluster, and the write
       strobe through relay0's buf_8 (specification, section 6.7).
     - mapping record of the release 1.4 change, and sign-off electrical
       and slack of the ECO configuration in runs r19 and r20 (nets of the
       change at most 0.416 ns at ss)
   * - 38
     - The plan put the new flop on a chain next to the DROP_FLAGS flops,
       which finding 13 of that review had ruled out. Those flops stand
       285 to 323 um from the spare flops, so a link needs a buf_8. The
       successor is clocked from a gated leaf while the spares sit on
       ungated column leaves, so shift hold on the link is unbudgeted.
     - serious
     - The flop stays off the chains with its scan pins tied low, and is
       listed as the one flop outside scan (integration notes, section 10).
     - `scan-sim-final` and `check-final` on the ECO layout
       (`eco-scan-sim-final`, `eco-check-final`) against the chain order
       of the base's scan stage, and their bad cases, in run r20

8. Release 1.5 review
=====================

Release 1.5 takes READ_DROPPED into the RTL, builds the layout anew and
adds the 83.3 MHz grade, which it measures but does not close. Cases 39 to
44 are findings 22 to 27 of the Design Review of the Architecture, and case
45 concerns the lane receiver's start after power-up. Each names the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The plan read the report path's budget from the two-rotator table of
       the specification, section 4.3. With one rotator the commit runs 20
       steps from its anchor at cycle 34, so the last vector write falls at
       54 and the buffer is free at 55, against 55.5 at line rate. A fix at
       the CORDIC input that drops the fill-data bypass costs a cycle (free
       at 56, 2.68 M reports/s against 2.70 M), and one iteration per cycle
       costs eight (free at 63, 2.38 M reports/s).
     - serious
     - No fix adds a cycle to the report path. The specification, section
       4.3, gives the one-rotator schedule.
     - `make buffer-free`, a testbench outside the bench that drives the RTL
       at line rate at 13.333 and 12.0 ns and printed "anchor 34, last
       vector write 54, free at 55, line rate 55.5"; `make buffer-free-bad`,
       in which a copy without the bypass fails at 56; the workload run of
       the sign-off bench of both configurations
   * - 40
     - The plan allowed any retiming within the 12 request cycles. Reading
       bank 8 word A at E + 1 instead of E + 2 lets a request at E = C - 1
       read words A and B at the edges at which the commit writes them,
       while request_conflict blocks only an anchor at C = E + 2.
     - serious
     - The port 1 read edges of the specification, section 4.4, stay fixed,
       and only the logic between them and the beat launch is retimed. A
       moved read edge moves the commit's write edges and the conflict rule
       with it, and the bank model is run again.
     - bank schedule model (`make model`, model/bank_schedule.m); the
       bench's same-user request and report stream in the findings run on
       the final RTL
   * - 41
     - The plan judged closure at the flow's figures. The flow reads the
       CORDIC paths 0.3 ns pessimistic, other paths up to 0.05 ns optimistic
       and the routed clock up to 0.15 ns early. Release 1.0 closed at
       +0.002 ns in the flow and read -0.034 ns in sign-off.
     - serious
     - Closure is judged by sign-off's slack check on the routed database
       at both periods. The flow keeps a margin per family of paths, and
       the correlation of flow and sign-off is reported per family.
     - timing inventory of the release run (`make timing-inventory`), with
       sign-off and flow slack per family at 13.333 and 12.0 ns; sign-off's
       slack check of csi_aggregator (75 MHz) and of csi_aggregator_83mhz
       (timing checks, `make signoff-fast-grade`)
   * - 42
     - The family table was taken at 1.333 ns, and it missed report_stale
       (+1.218 ns, -0.115 ns at 12.0 ns) and the other loads of the buffer
       select (age +1.392 ns, state_valid +1.405 ns, delta_time
       +1.557 ns).
     - serious
     - The inventory is taken at 1.633 ns (134 endpoints on release 1.3).
       report_stale is a family of its own, and every load of the buffer
       select belongs to the CORDIC-input family.
     - per-family table of the release record at both periods
       (`make timing-inventory`)
   * - 43
     - A locked pending row `*` lets a speed fix that fails the bench,
       equivalence or gate-level simulation be listed as pending, so
       sign-off reports OPEN with exit 0 and CI passes.
     - serious
     - The lock stays as the convention for speed jobs gives it. The plan
       forbids any pending row on bench, coverage, mutants, equiv, gatesim
       or rtl, and the release needs SIGNOFF PASS with an empty pending
       list.
     - verdicts of the release run and the committed pending list (release
       2.0); in release 1.5 signoff/pending lists only the 83.3 MHz grade's
       timing items
   * - 44
     - At 12.0 ns the drop_flags run failed with "no FIFO overflow on lane
       0, so its flag went untested", because its overflow stimulus drove
       the lane at a fixed 8.0 ns clock.
     - serious
     - Every stimulus that rests on a fixed ratio of lane clock to core
       clock is derived from the core period. Every run passes at both
       periods and still proves what it was written for.
     - sign-off's bench of both configurations in release 1.5, with the
       overflow counted at both periods (10 frames a lane in the errors
       run, 7 of 16 reports in drop_flags); ``make bench-overflow-bad``
       at both grades in CI
   * - 45
     - A lane clock that first ran after the resets were released left the
       power-up values of the capture flip-flops in the two stages at the
       deframer's first active edge. With frame bit 0 in the older byte and
       1 in the newer, the deframer took a frame start from them and
       counted the one-byte frame as a type or length error, with the
       lane's DROP_FLAGS bit. The same held after scan test and after a
       lane reset given while the clock had not yet run.
     - serious
     - A falling-edge reset synchronizer, newer_reset_sync, cleared by the
       lane clear together with lane_reset_sync, gates a frame start on the
       newer byte until the deframer sees a falling-edge sample taken after
       the clear (specification, section 2.2). The older byte needs no
       gate, because previous_frame reads high after reset.
     - `+test=lane_start`, run by `make bench-lane-start`, which starts a
       lane clock after the resets with the capture flip-flops preset and
       reads the lane's drop counters and DROP_FLAGS; its bad input
       `make bench-lane-start-bad`, the same run on a deframer without the
       gate
