.. ----------------------------------------------------------------------------
.. integration.rst
.. Datasheet of the block for the top level
.. ----------------------------------------------------------------------------

=====================================
CSI aggregator integration
=====================================

1. Block
========

``csi_aggregator`` is one flat sky130hd block with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It takes channel-state reports
on two DDR receive lanes at its west edge and serves rotated channel vectors
to the matrix engine at its east edge. Its outline is an L whose north-east
quarter is left to the epoch timing unit. The outline is given below.

===========================  ==========================================
Item                         Value
===========================  ==========================================
Bounding box                 3,602.72 x 2,404.48 um
Notch (north-east corner)    x above 1,801.36 um and y above 1,202.24 um
Area of the L                6.497 mm2
Signal layers                met1 to met4
Supply pins                  VPWR and VGND, straps on met5
===========================  ==========================================

The origin is the lower left corner of the bounding box.

2. Pins
=======

The west edge carries the lanes, each lane clock among its data pins, the
east edge the matrix engine, the south edge the test pins and core_clk, and
the notch edge the timing unit. The table is generated from the final DEF
and refreshed with ``make pin-table``.

.. include:: integration_pins.rst

The signal pins are on met3, except the south pins, which are on met2. Port
functions are given in the interface document, section 2.

3. Clocks
=========

The three clocks are asynchronous to each other. Each enters at one pin,
as listed below.

=========  ===========  ===========================  =========  ==========
Clock      Pin          Place (um)                   Period     Duty
=========  ===========  ===========================  =========  ==========
core_clk   south, met2  x 1,941.43, between the      13.333 ns  50%
                        second and third bank
                        columns
rx_clk0    west, met3   y 1,122.34, among lane 0     20.0 ns    45 to 55%
rx_clk1    west, met3   y 1,282.14, among lane 1     20.0 ns    45 to 55%
=========  ===========  ===========================  =========  ==========

The lane clocks are forwarded with their data and stop between bursts. In
shift mode (test_mode and scan_en high) every flip-flop runs on core_clk at
40 ns, and the lane clock pins are not used.

The insertion delays that the top level balances against are carried by the
timing models as clock tree paths. The clock report of trial f23 (commit
8742a13) gives them over every sink, in ns, with the kit's extraction and
the late derate, as follows. Its DEF equals run r12's.

==================================  ===============  ===============
Sinks                               ss_100C_1v60     ff_n40C_1v95
==================================  ===============  ===============
core_clk, registers and SRAMs       2.917 to 3.313   1.068 to 1.233
rx_clk0, capture flip-flops         0.879 to 1.032   0.321 to 0.339
rx_clk0, every sink                 0.879 to 2.730   0.321 to 0.989
rx_clk1, capture flip-flops         0.880 to 1.033   0.322 to 0.339
rx_clk1, every sink                 0.880 to 2.759   0.322 to 1.012
==================================  ===============  ===============

The specification's targets are met at ss_100C_1v60: core insertion within
3.5 ns with 0.187 ns to spare, core skew within 0.6 ns with 0.204 ns, and
lane insertion over every sink within 3.0 ns with 0.241 ns. The 13 spare
flip-flops have tied clocks and are on no tree.

4. Resets
=========

Each reset asserts asynchronously and is released through a two-stage
synchronizer on core_clk, so the lane clocks need not run during a reset.
The minimum lengths are given below.

===========  ==============================================  ===============
Reset        Clears                                          Minimum length
===========  ==============================================  ===============
core_rst_n   all core logic and both lanes                   4 core_clk
                                                             cycles
rx_rst0_n    lane 0 and both sides of its FIFO               4 core_clk
                                                             cycles
rx_rst1_n    lane 1 and both sides of its FIFO               4 core_clk
                                                             cycles
===========  ==============================================  ===============

A pulse of four core_clk cycles is sampled low at least twice by the
synchronizer. The core leaves reset on the second core_clk edge after
core_rst_n rises, and a request sampled at the third edge is served. The
outputs are 0 during core reset. A lane receives a frame that starts eight
core_clk cycles after its reset ends, and its clock may restart with that
frame's first byte. Once after power-up each lane clock must run with the
frame bit low for at least four cycles before the first frame. In test mode
every synchronized reset is replaced by core_rst_n.

5. Lane window
==============

A lane carries one byte on each edge of its forwarded clock. At the pins the
data and frame bits must be valid from 3.0 ns before to 3.0 ns after each
edge. Inside the block each bit passes a 2-input mux like the clock mux and
a delay cell with equal rise and fall, so that both data edges straddle the
clock edge at the 18 flip-flops of a lane that capture on the two edges.

The capture-margin table of trial f23 gives data minus clock over every
bit, both edges and both data transitions, on the kit's extraction.

=============================  ============  ============
Figure                         ss_100C_1v60  ff_n40C_1v95
=============================  ============  ============
Data minus clock               -0.216 to     -0.063 to
                               0.236 ns      0.048 ns
Margin to the 1.0 ns window    0.764 ns      0.937 ns
Setup slack at the pin         1.833 ns      2.398 ns
Hold slack at the pin          2.824 ns      2.901 ns
=============================  ============  ============

The timing models carry these windows as setup and hold checks of each
rx_data and rx_frame pin against both edges of its lane clock, and the view
check holds them to the capture-margin table. The table of the final layout,
bit by bit, is in the lane capture margin document. The view check of run
r12 held the models' lane windows to it within 0.0056 ns.

6. Matrix engine and timing unit
================================

A request is sampled when me_req_valid is high at a core_clk edge E. Its
first beat is launched by edge E + 12, and the 15 further beats by the
consecutive edges, with me_out_last on the sixteenth. The block is built with
one rotator, so requests must be at least 16 edges apart. A request closer
than that to the previous accepted request is dropped and counted in
REQUESTS_DROPPED. Status words leave only in edges without a beat.

The port budgets are given below. They count from the mean arrival of
core_clk at the block's registers, so a top level that times the block
against its own registers must deliver core_clk to the block's pin earlier
by the block's insertion delay.

==================  ============  ==============================================
Ports               Budget        Meaning
==================  ============  ==============================================
me_req_*            5.3 ns        input delay outside the block, -min 0.0 ns
me_out_*            6.0 ns        output delay outside the block, -min 0.0 ns
tu_*                4.7 ns        input delay outside the block, -min 0.0 ns
scan_*, test_mode,  40% of the    in the functional mode, -min 0.0 ns
reset pins          period
==================  ============  ==============================================

When tu_epoch is sampled high, the superframe count NOW takes tu_superframe
from the same edge.

7. Power
========

The block has one supply pair, VPWR at 1.8 V and VGND. Its grid has met1
rails, met4 straps running north and south, and met5 straps running east and
west, 3.2 um wide with each net every 54.4 um. The met5 straps are the
block's supply pins. They stop 5.52 um inside the west and east edges and
1.6 um short of the notch. The chip's met5 straps must lie on the same tracks and overlap the ends of the
block's straps or run across the block on them. Nothing else of the block
is on met5, and the abstract has no met5 obstruction, so the chip can also
route met5 between the straps.

Static drop must stay within 3% of 1.8 V (54 mV) on each rail. The block's
own share was measured by the sign-off IR check of run r10, with every met5
pin held at the ideal supply: 1.28 mV on VPWR and 1.20 mV on VGND, under
0.08% of the supply. If the 3% is counted from the chip's supply, the chip's
grid up to the block's straps may take the remaining 52.7 mV on each rail.
The SRAMs are taken at 6 mW each, from their typical-only view, so the
block's figure is an estimate.

8. Notch
========

The notch, x above 1,801.36 um and y above 1,202.24 um, holds no rows,
cells, wires or grid, and the abstract obstructs nothing there. The
seventeen timing-unit pins stand on met3 on its west edge, near the inside
corner. The layout places them 0.4 um inside the edge, since the block's
router takes the notch for a wide obstruction and needs the met3 wide-metal
spacing between them. The abstract keeps the strip between each
pin and the edge free of obstruction, and the pin itself free by 0.4 um all
round, so that the top level can reach it from the notch.

9. Views
========

The views are built from the final layout with ``make handoff`` into
``build/handoff``, and are not kept in the repository. They are the
following.

=================================  =================================================
File                               Contents
=================================  =================================================
csi_aggregator.gds                 the merged layout, as streamed for sign-off
csi_aggregator.lef                 abstract: bounding box, signal pins as in the
                                   final DEF, VPWR and VGND straps on met5,
                                   obstructions on met1 to met4 over the L
csi_aggregator_CORNER.lib          timing model at ss_100C_1v60, ff_n40C_1v95 and
                                   tt_025C_1v80, each written in a session of its
                                   own
csi_aggregator_shift_CORNER.lib    timing model of the shift mode at ss_100C_1v60
                                   and ff_n40C_1v95, each written in a session of
                                   its own (section 10)
csi_aggregator.v                   netlist without supply pins
csi_aggregator_pg.v                netlist with VPWR and VGND
csi_aggregator_CORNER.spef         parasitics of each corner with the kit's
                                   max, min and nominal rules
csi_aggregator.sdc                 interface constraints of the functional mode
csi_aggregator_shift.sdc           interface constraints of the shift mode
check_views.txt                    the views checked against each other
=================================  =================================================

The functional models are written from the functional-mode constraints
without the driving cell, with the extracted parasitics of their corner. They carry
the lane windows, the setup and hold of me_req_* and tu_* against core_clk,
the clock-to-output of me_out_*, pin capacitances, clock insertion, minimum
pulse widths and minimum periods. The minimum period of each clock is the
period at which the block was timed (13.333 ns and 20.0 ns), where the
timer found a shorter one. The reset pins and scan_in carry no checks,
because their paths end in exceptions that a model cannot hold. The
tt_025C_1v80 model uses the kit's typical library and nominal rules, which
the flow does not time otherwise, and every model rests on the SRAM's
typical-only view.

The clock-to-output arcs of every model carry no derate, and their late and
early tables differ by a few picoseconds only. The top level must derate
the block's cell as it derates its own cells, by 5% early and late, which
gives the block's own late and early figures. The setup and hold checks
already hold the block's derates.

The interface constraints are made from the constraint files with every
value resolved and nothing sourced. They hold the clocks, case analysis,
driving cell, load, port delays and the exceptions from the reset pins,
which name the block's own synchronizer registers.

The view check compares every pin's direction across the DEF, LEF, models,
netlists and SPEF files, the abstract's outline and pin shapes with the
final DEF, its obstructions with the outline, and the models' lane windows
with a capture-margin table made on the same parasitics, within 10 ps. It
holds the shift models to the functional models' pins, and their scan port
figures to a timing run of the block in shift mode on the same parasitics,
also within 10 ps. It fails on a missing or unread view. ``make
handoff-bad`` shows it failing on a LEF with one pin moved, on one with a
direction flipped, and on a shift model that has lost the clock-to-output
arcs of scan_out[2], has scan_in[0] turned into an output, or has the setup
of scan_en raised by 50 ps.

10. Scan shift
==============

In shift mode test_mode and scan_en are high, and core_clk runs at 40 ns
(25 MHz). The top level then times the block with the shift models
``csi_aggregator_shift_ss_100C_1v60.lib`` and
``csi_aggregator_shift_ff_n40C_1v95.lib`` in place of the functional ones.
Their cell is ``csi_aggregator`` with the same pins, so either can be
swapped in. Each is written in a session of its own from the shift
constraints without the driving cell, on the SPEF of its corner, which the
functional model of that corner also uses.

The models hold test_mode at 1 by case analysis, as sign-off does. It
selects core_clk at every clock mux, makes core_rst_n the direct clear of
every register and turns the lane delay stages away from their pins. The
test_mode pin therefore carries only its capacitance, and it must stay at 1
throughout shift. Without the case analysis the timer would take test_mode
for a data input, with setup and hold against core_clk and an arc to
scan_out through the gates at the scan_out pins. scan_en is left free,
unlike in sign-off, so that the models carry the setup and hold of the
switch between shift and capture. It reaches only scan and test enables, so
its case analysis changes no other arc.

On run r10's layout, from which the figures below come, the eight chains
started at the falling-edge lane capture flip-flops, so scan_in was checked
against the falling edge of core_clk, half a period after it is launched.
From commit 165de3a each chain starts on a rising-edge flip-flop, and
scan_in has the whole period (sign-off setup slack +14.11 ns at ss on trial
f23). scan_out is launched on the rising edge. The shift
budgets are 16.0 ns of input and output delay outside the block (40% of the
period) and -min 0.0 ns, counted from the mean arrival of core_clk at the
registers, with 0.4 ns of setup and 0.05 ns of hold uncertainty.

The input checks that the models carry are given below, as the largest
over the bits and both data transitions. The figures count from the
core_clk edge at the pin, for a 0.1 ns transition at the pins. The slacks
come from the timing run of the block that the view check uses, with the
shift budgets above and the same transitions.

=============  =========  ============  ============  ============  ============
Check          Edge       Figure at     Figure at     Slack at      Slack at
                          ss_100C_1v60  ff_n40C_1v95  ss_100C_1v60  ff_n40C_1v95
=============  =========  ============  ============  ============  ============
scan_in setup  falling    -0.397 ns     -0.173 ns     0.985 ns      2.569 ns
scan_in hold   falling    1.381 ns      0.517 ns      21.293 ns     20.521 ns
scan_en setup  rising     5.581 ns      1.901 ns      15.008 ns     20.496 ns
scan_en setup  falling    1.879 ns      0.638 ns      -1.291 ns     1.758 ns
scan_en hold   rising     3.191 ns      1.175 ns      -0.516 ns     -0.137 ns
scan_en hold   falling    -0.253 ns     -0.092 ns     22.926 ns     21.130 ns
=============  =========  ============  ============  ============  ============

The clock figures and the clock-to-output of scan_out are given below,
the latter at 20 fF and 0.1 ns of clock transition, with the top level's 5%
derate applied (section 9).

===================================  ============  ============
Figure                               ss_100C_1v60  ff_n40C_1v95
===================================  ============  ============
scan_out clock-to-output, late       8.014 ns      2.781 ns
scan_out clock-to-output, early      5.517 ns      1.970 ns
Slack to the 16.0 ns output delay    18.600 ns     22.022 ns
Slack to the 0.0 ns -min delay       2.743 ns      0.833 ns
core_clk minimum period              40.0 ns       40.0 ns
core_clk minimum pulse, high         1.424 ns      1.097 ns
core_clk minimum pulse, low          1.275 ns      1.115 ns
===================================  ============  ============

The minimum period is the shift period, where the timer found 12.986 ns at
ss_100C_1v60 and 4.388 ns at ff_n40C_1v95. The reset pins, me_req_*, tu_*
and me_out_* carry their checks and arcs at 40 ns as the shift constraints
time them. The lane pins carry none, and rx_clk0 and rx_clk1 are not clocks
in this mode.

scan_in and scan_out meet their budgets at both corners. scan_en does not,
and sign-off does not see it, because it holds scan_en constant in both
modes. With 0.1 ns transitions at the pins, the falling-edge capture
flip-flops need scan_en 1.29 ns before its budget at ss_100C_1v60, so it
must reach the pin within 14.7 ns of the mean arrival. The FIFO rows of lane
1, which are clocked last, need it held 0.52 ns after the mean arrival at
ss_100C_1v60 and 0.14 ns at ff_n40C_1v95. A top level that switches scan_en
on a running shift clock must time it with these models. One that changes
scan_en only while core_clk is stopped needs neither check.

The shift models leave out the timing of test_mode, which is static, the
lane pins, and the derate of their delays, which the top level applies.
They do not cover capture cycles, in which scan_en is low and test_mode
high, because sign-off times no such mode. Like every model they rest on
the SRAM's typical-only view.

11. Sign-off
============

Run r10, a ``make signoff`` from a clean checkout of commit b0bac47, gave
SIGNOFF PASS for release 1.0, and the project's own checks and the view
check passed on the same layout. Run r12, a ``make signoff`` from a clean
checkout of commit 8742a13, gave SIGNOFF PASS for release 1.1 and built
and checked the views of this document on the same layout, the shift
models included (15 of 15). Run r14, a ``make signoff`` from a clean checkout of
commit d346b1b, gave SIGNOFF PASS for release 1.1 and for the release 1.2
ECO, and built and checked the views of both layouts (15 of 15 each). The figures of sections 3 and 5 come from
trial f23, whose DEF equals r12's. Section 10's figures are from r10's
layout. The following is left outside the verdict:

- Every figure that involves the SRAMs, including power and IR drop, rests
  on their typical-only view and is an estimate.
- The DRC deck did not check density, and the SRAMs were checked as black
  boxes.
- The proof of the final netlist against the RTL rests on random cycles for
  338 of its 28,634 compare points in release 1.1 and 337 of 28,640 in
  release 1.2, in the rotator.
- The timing of scan_en in shift mode, which sign-off holds constant. The
  shift models carry it, and it misses the shift budget (section 10).

12. Release 1.2
===============

Release 1.2 adds the DROP_FLAGS register and IDENT revision 2 (interface
notes, section 4.1) as an ECO on the release 1.1 layout. The ECO places 16
cells on fill sites beside the register logic and reroutes the nets that
they join (specification, section 6.6). Its views are built with ``make
eco-handoff`` into ``build/drop_flags/handoff`` and checked as in section 9
(15 of 15 on layout d01). Compared with the views of release 1.1, the top
level sees the changes below.

==============================  ===============================================
View                            Change from release 1.1
==============================  ===============================================
LEF                             none: outline, pins and obstructions equal,
                                only the header names the ECO's DEF
Pins                            none (section 2 holds)
Interface constraints           none
Netlists                        16 more cells, two of them flip-flops on the
                                core_clk tree, no change of ports
Functional Liberty models       cell area 3,114,557 um2 (171 um2 more), arcs
                                within 0.6 ps at ss_100C_1v60, 0.8 ps at
                                ff_n40C_1v95 and 1.3 ps at tt_025C_1v80
Shift Liberty models            core_rst_n gains setup and hold of its falling
                                edge against core_clk, since in shift mode it
                                reaches the flags' synchronous clear (at
                                ss_100C_1v60 setup 2.99 to 3.38 ns, hold -2.33
                                to -1.94 ns); its other arcs move by less than
                                1 ps
GDS and SPEF                    the new cells and the rerouted nets
==============================  ===============================================

The two flag flip-flops have no scan pins and are on no chain, so the
chains and their lengths are as in release 1.1. On the ECO layout the
project's clock report reads core_clk insertion 3.315 ns and skew 0.398 ns
at ss_100C_1v60, 2 ps more than in section 3, with the two flags at 3.291
and 3.295 ns. The lane clocks are unchanged.
