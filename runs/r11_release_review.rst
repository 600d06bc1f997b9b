Release review: lane trees, lane window, shift and spare cells
===============================================================

Release 1.0 (run r10) passed sign-off, but a reading of its hand-off found
seven things that the chip's integration and test owners would question.
This record gives the cause and fix of each, with the trials that were
made and dropped. Trials f11 to f23 ran the flow from the stage that each
change touched, and run r11 was a whole sign-off of the layout with the
spare cells. Insertion is the late arrival at ss, from the flow's own
extraction (flow) or from the project's clock report on an extraction with
the kit's rules (kit).

1. Forwarded-clock insertion over every lane sink
-------------------------------------------------

The requirements hold each lane's forwarded-clock insertion to 3.0 ns, but
the clock report judged only the capture flip-flops. On r10 the second
branch, to the deframer and the FIFO write side, reached 3.158 ns on
rx_clk1 at ss. The latest path of that branch, on r10's extraction:

.. code-block:: text

   0.184  port_buffer_rx_clk1  buf_4
   0.577  lane_clock_mux       mux2_2    0.019 pF
   1.042  u_lane1_clock_root   clkbuf_8  0.104 pF
   1.583  clkbuf_0             clkbuf_8  0.109 pF
   2.011  clkbuf_leaf_0        clkbuf_16
   2.455  rows[31].row_gate    sdlclkp_4
   2.800  clkbuf_0__00624_     buf_16
   3.049  clkbuf_leaf_2        buf_16    (3.158 ns with the late derate)

Each lane clock has 2,261 such sinks behind 64 FIFO row gates, spread over
about 500 by 600 um. Lane 1's logic was placed 620 um south of its clock
pin, and a root at the pin spent two heavily loaded levels (1.0 ns) on that
distance before the tree reached its sinks.

The clock report now judges insertion over every sink of a lane clock and
prints the lowest and highest insertion per lane over every sink and over
the capture flip-flops. `make clock-report-bad` moves the lane 1 tree root
3,000 um away in a copy of the layout, which must fail the rx_clk1
insertion.

The trials below were made in turn.

======  ===================================================  ===============  ===============
Run     Change                                               Lanes (late)     Core (late)
======  ===================================================  ===============  ===============
r10     root at the pin                                      2.984, 3.158     3.356 kit
f12     run of clkbuf_16 to a root at the sinks' centroid,   3.012, 3.090     3.673 flow
        trees built together with the core branches          flow
f13     lane trees built by hand: one buffer per row gate    3.015, 3.151     -
        at its row's centre, k-means leaves under the root   tree stage
f14     f13 with buf_16 runs and leaves, the row buffer      2.667, 2.867     -
        beside its gate                                      tree stage
f16     f14 with a mux2_8 clock mux                          2.489, 2.706     3.522 kit
                                                             kit
f17     tree builder in a call of its own, buf_16 runs       2.684, 2.690     3.543 flow
        on the core branches as well                         tree stage       tree stage
f18     f17 with clkbuf_16 core runs                         2.735, 2.720     3.494 flow
                                                             flow
f20     each core branch tree in a call of its own           2.728, 2.752     3.455 kit
                                                             kit
f22     f20, every tree buffer swapped for the buf cell      2.726, 2.762     3.272 kit
        of its strength once built                           kit
======  ===================================================  ===============  ===============

The hand-built trees of f13 to f16 met the lane target with the most room,
but each row buffer drove 33 flops over about 120 by 240 um, and sign-off's
clock check failed them at the typical corner:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 264.18 ps (at most 150),
        u_lane1.fifo.rows[42].row_word[24]$_DFF_P_/CLK; 4102 of 9345 pins over

Smaller leaves would have needed a level more, which gives the tree
builder's structure again, so the lane trees are built by the tree builder
below a run of buf_16 from the mux to the centroid. Built in the same call
as the core branches (f12), the lane trees changed the core trees too, and
column3's tree gained two levels. With the lane trees in a call of their
own (f17, f18), the arm's tree came out one level deeper than on r10. Each
core branch tree is now built in a call of its own (f20), so that a change
elsewhere does not move it. Offering buf_16 to the tree builder (f19, not
in the table, 3.500 ns on the core at the tree stage) or building the core
runs of buf_16 (f17) made deeper trees. Swapping the built trees' clkbuf
cells for buf cells of the same strength (f22) took 0.18 ns off the core.
The buffers that a clock gate drives keep their clkbuf cells, whose input
loads the gate less. Swapped too, they made the ECO shrink some staging
gates' leaves, and 11 staging flops passed 150 ps at tt by up to 0.11 ps.

f21, which swapped only the core runs, ended in an error of sign-off's
extraction: a net driven by a probe_p_8, which the repairs had taken as a
buffer, was written without its pins. The layout stages now leave the
probe, lpflow, edf and sedf cells alone, as synthesis does.

2. Lane window
--------------

Run r10 put data minus clock at -0.576 to -0.459 ns at ss. The data passed
a port buffer and a mux2_2, whose fall at ss is 0.27 ns slower than its
rise. The clock passed the same two cells and then the capture buffer
(rising-edge flops) or inverter (falling-edge flops), so both data edges
arrived before the clock edge:

.. code-block:: text

   data rise  0.017 + 0.166 (buf_4) + 0.299 (mux2_2)                    = 0.483
   data fall  0.015 + 0.223 (buf_4) + 0.576 (mux2_2)                    = 0.814
   clock      0.016 + 0.151 (buf_4) + 0.356 (mux2_2) + 0.333 (clkbuf_4) = 0.856

A ``clkdlybuf4s15_1`` now follows each data mux. Its rise and fall differ
by 0.01 ns, so it moves both data edges by 0.38 ns at ss and 0.15 ns at ff.
The data muxes are sized to mux2_4, whose fall lags its rise by 0.22 ns,
the least of the mux2 cells, and the clock mux to mux2_8 for the lane
trees. Two other delay cells were tried at the tree stage: a clkbuf_4
(worst data minus clock 0.36 ns) and, with mux2_8 on the data as well, a
clkdlybuf4s25_1 (0.455 ns, the rising-edge flops now too late).

=====================  ======================  ======================
Figure                 r10                     f22
=====================  ======================  ======================
Data minus clock, ss   -0.576 to -0.459 ns     -0.219 to 0.235 ns
Data minus clock, ff   -0.173 to -0.165 ns     -0.064 to 0.048 ns
Worst margin, ss / ff  0.424 / 0.827 ns        0.765 / 0.936 ns
=====================  ======================  ======================

3. Shift margin at the chain heads
----------------------------------

Each chain began with falling-edge capture flops, so scan_in reached its
first flop half a shift period after its 16 ns budget, and r10's worst slack
was shift setup at ss, +0.065 ns from scan_in[2]. Each falling-edge flop now
follows the rising-edge flop of the same data bit, both steps with half a
period. Trial f11 changed only the order: the flow's shift setup slack at
ss went from +0.075 to +13.017 ns, with hold +0.113 ns at ff.

4. Scan chains of the final netlist
-----------------------------------

The scan planner reads the final netlist, assign statements included,
traces the eight chains through the buffers that repair and the ECO added,
and compares every flop's position with the order that the scan stage
writes. `make signoff` now runs the scan shift, the four-state reset check
and the floorplan check on the final layout. The floorplan check leaves
tap, fill and decap cells out of the utilization and shows spare cells
apart. Each has a bad-input target that cuts one chain of the final
netlist or turns a macro.

5. Shift-mode timing model
--------------------------

Liberty models of the shift mode at ss and ff are made in a session each
and checked against a timing run of the scan ports. Against the 40% budget
of the shift constraints, scan_en misses the falling-edge flops' setup and
the latest lane flops' hold, which sign-off does not time because it holds
scan_en by case analysis in both modes. The integration notes give the
figures.

6. Record check
---------------

`make signoff` runs the sign-off without --record, so that the record
check compares the run with runs/signoff.csv. `make signoff-record` records
a layout whose figures moved.

7. Spare cells
--------------

142 spare cells (13 scan flip-flops and 58 gates, each with its own tie
cell) stand in seven clusters, described in the specification, section
6.5. They are placed after the chains are stitched and fixed, and the ECO
stage compares each with the placement stage's record at its start and end
(`make spares-bad` moves one and resizes another in a copy, which fails).
The spare flip-flops have tied clocks, so the clock report counts them
apart, and the placement stage's constraint check waives them alone
(`make constraints-bad`). With the spares in, one netlist tie that drove
42 loads read 0.61 ns of slew at sign-off, so the tree stage gives each
tie load a tie of its own, and the ECO holds data slews to 0.42 ns, as
sign-off read a net into an SRAM address pin 30% slower than the flow.

8. Closing runs
---------------

Run r11, the whole sign-off with --record on the layout of commit 99ecbff,
passed every check but one:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 590 s
         fail slew/func/tt_025C_1v80: 153.46 ps (at most 150),
         u_stage.buffers[1].words_of_buffer[7].stored_word[6]$_DFF_P_/CLK; 14 of 9345 pins over
   SIGNOFF FAIL csi_aggregator (not signed off): 28 passed; failed: clocks

The flops hang on a staging clock gate whose net the ECO found too slow.
It then made the gate's buf_16 leaf a buf_8, which gave its 14 flops the
slew above. A clkbuf_16 loads the gate almost as little as a buf_8 and
drives as a buf_16, and the ECO now uses it (trial f23, commit 97cc8c8).
On f23 sign-off's clocks, slack and electrical checks passed, with the same
setup and hold slack as r11.

==============================  ================  ================  ================
Figure                          r10               r11               f23
==============================  ================  ================  ================
Setup / hold slack (sign-off)   +0.065 / +0.109   +0.374 / +0.101   +0.374 / +0.101
Worst shift setup, ss           +0.065            -                 +14.11
Core insertion / skew, ss       3.356 / 0.419     3.309 / 0.395     3.313 / 0.396
Lane insertion, every sink, ss  2.984, 3.158      2.730, 2.760      2.730, 2.759
Data minus clock, ss            -0.576 to -0.459  -0.216 to 0.236   -0.216 to 0.236
Clock-pin slew at tt            pass              14 pins over      pass
==============================  ================  ================  ================

Run r12, a clean ``make signoff`` of commit 8742a13 at 8 threads, built
the same DEF as f23 (made at 6 threads) and gave SIGNOFF PASS with 30
checks passed, the record check comparing r11's figures among them (19 of
19 within 2%). Every project check of the target passed, and the view
check passed 15 of 15 with the shift models. The verdict lines are in
runs/r12_signoff_summary.txt.
