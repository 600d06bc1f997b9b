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

Release 1.5 is built anew from the RTL, with bit 2 of DROP_FLAGS
(READ_DROPPED) as a register of the register block. It reads IDENT
0x43534903, revision 3, and its ports and register map are those of release
1.4 (interface notes, section 4.1). The outline, the pins and the supply grid
are those of release 1.3, while the placement, clock trees and routing are
new (section 14). A lane takes no frame start from bytes that its capture
stages held from before its clock first ran or before a clear, so a lane
clock may first run after the resets (section 4). The flag is an ordinary
register. It clears
asynchronously on the core reset (section 4) and is on the scan chains
(section 10).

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
shift mode (test_mode high) every flip-flop runs on core_clk at 40 ns, and
the lane clock pins are not used. The 83.3 MHz grade runs core_clk at
12.0 ns and is not signed off (section 14).

The insertion delays that the top level balances against are carried by the
timing models as clock tree paths. The clock report gives them over every
sink, with the kit's extraction and the late derate, at ss_100C_1v60 and
ff_n40C_1v95, for core_clk over the registers and SRAMs and for each lane
clock over its capture flip-flops and over every sink. The specification's
targets at ss_100C_1v60 are core insertion within 3.5 ns, core skew within
0.6 ns, capture skew within 0.5 ns and lane insertion over every sink
within 3.0 ns. The trees of release 1.5 are built anew, and their insertion
and skew, with the margins to these targets, are given in the results table
of the README and in the record of the release run.

The three DROP_FLAGS flip-flops are sinks of the core_clk tree like every
other register. The spare flip-flops have tied clocks and are on no tree.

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
frame's first byte. A lane clock may first run before or after the resets
are released and needs no idle cycles before the first frame. After
power-up and after scan test, a frame whose first byte comes at the very
first edge of a lane clock may be ignored, and it is never counted
(interface notes, section 9). In test mode every synchronized reset is
replaced by core_rst_n.

The three bits of DROP_FLAGS clear asynchronously on the core reset, like
every other register, and a lane reset leaves them as they are.

5. Lane window
==============

A lane carries one byte on each edge of its forwarded clock. At the pins the
data and frame bits must be valid from 3.0 ns before to 3.0 ns after each
edge. Inside the block each bit passes a 2-input mux like the clock mux and
a delay cell with equal rise and fall, so that both data edges straddle the
clock edge at the 18 flip-flops of a lane that capture on the two edges.

The capture-margin table gives data minus clock over every bit, both edges
and both data transitions, on the kit's extraction, with the margin to the
1.0 ns window and the setup and hold slack at the pin, at ss_100C_1v60 and
ff_n40C_1v95. The lane capture of release 1.5 is placed and routed anew, and
its figures are given in the results table of the README and in the record
of the release run.

The timing models carry these windows as setup and hold checks of each
rx_data and rx_frame pin against both edges of its lane clock, and the view
check holds them to a capture-margin table made on the views' own
parasitics, within 10 ps (section 9). The table of the final layout, bit by
bit, is in the lane capture margin document.

6. Matrix engine and timing unit
================================

A request is sampled when me_req_valid is high at a core_clk edge E. Its
first beat is launched at edge E + 12, and the 15 further beats at the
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
csi_aggregator.sdc                 interface constraints of the functional mode,
                                   75 MHz (core_clk 13.333 ns)
csi_aggregator_83mhz.sdc           interface constraints of the functional mode,
                                   83.3 MHz (core_clk 12.0 ns), not signed off
                                   (section 14)
csi_aggregator_shift.sdc           interface constraints of the shift mode
check_views.txt                    the views checked against each other
=================================  =================================================

The functional models are written from the functional-mode constraints
without the driving cell, with the extracted parasitics of their corner. They carry
the lane windows, the setup and hold of me_req_* and tu_* against core_clk,
the clock-to-output of me_out_*, pin capacitances, clock insertion, minimum
pulse widths and minimum periods. The models are written at 75 MHz alone.
The minimum period of each clock is the period at which the block was timed
(13.333 ns and 20.0 ns), where the timer found a shorter one. The reset pins
and scan_in carry no checks, because their paths end in exceptions that a
model cannot hold. The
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
which name the block's own synchronizer registers. The constraints of the
two grades are written from the same files, and differ only in the values
that are shares of the core period (section 14).

The view check compares every pin's direction across the DEF, LEF, models,
netlists and SPEF files, the abstract's outline and pin shapes with the
final DEF, its obstructions with the outline, and the models' lane windows
with a capture-margin table made on the same parasitics, within 10 ps. It
holds the shift models to the functional models' pins, and their scan port
figures to a timing run of the block in shift mode on the same parasitics,
also within 10 ps. It holds the 83.3 MHz grade's constraints to the 75 MHz
grade's and refuses any difference, in either direction, but in the values
that are shares of the core period. It fails on a missing or unread view. ``make handoff-bad`` shows it failing on a LEF
with one pin moved, on one with a direction flipped, on 83.3 MHz constraints
whose matrix engine output budget is scaled with the period, and on a shift
model that has lost the clock-to-output arcs of scan_out[2], has scan_in[0]
turned into an output, or has the setup of scan_en raised by 50 ps, and the
shift-port session stopping on tu_epoch, an input whose paths pass through
logic. The results of both in the release run are in its record.

10. Scan shift
==============

In shift mode test_mode is high and core_clk runs at 40 ns (25 MHz).
scan_en is high in shift cycles and low in capture cycles. The top level
times the block in this mode with the shift models
``csi_aggregator_shift_ss_100C_1v60.lib`` and
``csi_aggregator_shift_ff_n40C_1v95.lib`` in place of the functional ones.
Their cell is ``csi_aggregator`` with the same pins, so either can be
swapped in. Each is written in a session of its own from the shift
constraints without the driving cell, on the SPEF of its corner, which the
functional model of that corner also uses.

Sign-off's shift mode holds test_mode at 1 by case analysis and leaves
scan_en free, as an ordinary input within the shift budgets below. It
therefore times the shift cycles, the capture cycles and the switch between
them, all at 40 ns. The checks include the scan enable pins of the scan
flip-flops, the test enables of the clock gates and the clock gates'
functional enables. The shift models are written from the same constraints,
so they carry scan_en's setup and hold against both edges of core_clk as
sign-off times them.

test_mode selects core_clk at every clock mux, makes core_rst_n the direct
asynchronous clear of every register and turns the lane delay stages away
from their pins. The test_mode pin
therefore carries only its capacitance, and it must stay at 1 throughout
shift and capture. Without the case analysis the timer
would take test_mode for a data input, with setup and hold against core_clk
and an arc to scan_out through the gates at the scan_out pins.

The shift budgets are 16.0 ns of input and output delay outside the block
(40% of the period) and -min 0.0 ns for every port but core_clk, counted
from the mean arrival of core_clk at the registers, with 0.4 ns of setup
and 0.05 ns of hold uncertainty. Each chain starts on a rising-edge
flip-flop, so scan_in has the whole period, and scan_out is launched on the
rising edge. scan_en reaches the falling-edge lane capture flip-flops, which
capture half a period after it is launched, through a buffer run of its
own, and the late-clocked lane registers through delay cells sized for hold
(specification, section 7.3).

Sign-off times scan_in, scan_out and scan_en in shift mode at every
corner against these budgets. The top level need not stop core_clk to
change scan_en. It must deliver scan_en within the budget, like any other
input of the shift mode. Release 1.2's layout, timed with the same
constraints, read -2.374 ns of setup slack at ss_100C_1v60 at the
falling-edge capture flip-flops, and release 1.3's read +0.390 ns there.
The slacks of release 1.5, with those of the enable pins' hold at
ss_100C_1v60 and ff_n40C_1v95, are given in the results table of the README
and in the record of the release run.

The shift models carry the setup and hold of scan_in against the rising
edge of core_clk and those of scan_en against both edges, each as the
largest over the bits and both data transitions, counted from the core_clk
edge at the pin for a 0.1 ns transition at the pins. They also carry the
clock-to-output of scan_out, the minimum period and the minimum pulse widths
of core_clk. The figures at ss_100C_1v60 and ff_n40C_1v95, with their slacks
to the shift budgets from the timing run of the block that the view check
uses, are given in the record of the release run. The view check holds the
shift models' scan port values at both corners to that timing run within
10 ps (section 9).

The timing run's session finds each input's paths from its endpoints, the
worst path to each for each transition there, and stops if a path from the
port passes anything but buffers and inverters or if another start reaches
one of those endpoints with less slack. A search from the port itself did
not end at ff_n40C_1v95: with a rise transition it was stopped after 35
minutes in run r16, so that run carried ss figures only, and on a later
trial on the same layout it ran 28 minutes without a transition and as a
search through the port 10 minutes, and was stopped each time.

The slacks of the timing run are those of the block alone with a 0.1 ns
transition at the pins and no driving cell, so they can differ slightly
from sign-off's. On release 1.3 the scan_en hold slack at ff_n40C_1v95 read
+0.427 ns in the timing run against sign-off's +0.433 ns. The minimum
period of core_clk in the shift models is the shift period, 40.0 ns, where
the timer found a shorter one. The reset pins, me_req_*, tu_* and me_out_*
carry their checks and arcs at 40 ns as the shift constraints time them.
The lane pins carry none, and rx_clk0 and rx_clk1 are not clocks in this
mode.

The eight chains are stitched anew on the release 1.5 placement. Every
flip-flop of the logic is on one of them, the three bits of DROP_FLAGS
among them, and none is outside scan. The spare flip-flops hold no function
and are on no chain. In release 1.4 bit 2 of DROP_FLAGS
(``spare_registers_sdfxtp_2``) was the one flip-flop outside scan, with its
scan data and scan enable pins tied low.

The shift models leave out the timing of test_mode, which is static, the
lane pins, and the derate of their delays, which the top level applies.
Capture cycles are timed at the shift period. Like every model they rest on
the SRAM's typical-only view.

11. Sign-off
============

Release 1.5 is signed off at 75 MHz by sign-off's configuration
``csi_aggregator`` in a ``make signoff`` of its commit, which also runs
every project check of the target on the final layout and builds the views
of section 9. The same target runs the lock, design and bench checks of the
83.3 MHz configuration ``csi_aggregator_83mhz``, whose timing checks run in
``make signoff-fast-grade`` (section 14). The verdicts and figures of the
release run are given in the results table of the README and in the record
of the release run. The earlier releases were signed off by run r10
(release 1.0, commit b0bac47), run r12 (release 1.1, commit 8742a13), run
r14 (release 1.2, the ECO on release 1.1, commit d346b1b), run r18 (release
1.3, commit f145f1d) and run r20 (release 1.4, the ECO on release 1.3,
commit 12ca58d), and each is built from its own commit. The following is
left outside the verdict:

- Every figure that involves the SRAMs, including power and IR drop, rests
  on their typical-only view and is an estimate.
- The DRC deck did not check density, and the SRAMs were checked as black
  boxes.
- The proof of the final netlist against the RTL rests on random cycles for
  a part of its compare points, in the rotator. Release 1.3 had 334 of
  28,640 such points, and the count of release 1.5 is given in the results
  table of the README.
- A step of DROP_FLAGS bit 2 in the same cycle as a clearing write cannot
  occur, because the parser never executes a read and a write in one cycle,
  so no test shows which of the two wins.
- The 83.3 MHz grade is measured but not signed off (section 14).

12. Release 1.3
===============

Release 1.3 is a new base, built from the tree with the DROP_FLAGS register
and IDENT revision 2 (interface notes, section 4.1) in the RTL. Release 1.2
had added them as an ECO of 16 cells on fill sites on the release 1.1
layout (specification, section 6.6). The ECO's configuration, make rules and
views are gone, and ``make handoff`` builds the one set of views of section
9. Compared with release 1.2, the top level sees the changes below.

==============================  ===============================================
View or item                    Change from release 1.2
==============================  ===============================================
Register map                    none; the flags now clear asynchronously on
                                the core reset, with the other registers
Outline and pins                none
Scan shift                      scan_en may change on a running core_clk within
                                its 16.0 ns budget (section 10), where release
                                1.2 asked for core_clk to be stopped or for
                                scan_en to be timed with the shift models
Scan chains                     the two flags are scan flip-flops on the
                                chains, which release 1.2's were not
Interface constraints           the shift constraints leave scan_en free
                                instead of holding it at 1
Shift Liberty models            scan_en's setup and hold as sign-off times
                                them; core_rst_n reaches the flags only through
                                their asynchronous clear, so the setup and hold
                                against core_clk that the ECO's synchronous
                                clear gave it no longer arise
Netlists, models, GDS, SPEF     rebuilt from synthesis on
==============================  ===============================================

13. Release 1.4
===============

Release 1.4 is the release 1.3 layout with a change in the metal layers
alone, on the spare cells (specification, section 6.7), and is built from
commit 12ca58d. Its views were built from the changed layout. Compared with
release 1.3, the top level sees the changes below.

==============================  ===============================================
View or item                    Change from release 1.3
==============================  ===============================================
Register map                    DROP_FLAGS bit 2 (READ_DROPPED), which clears
                                synchronously on the core reset with core_clk
                                running, and IDENT revision 3 (interface notes,
                                section 4.1)
Outline, pins and LEF           none
GDS                             wires of the changed nets and their neighbours
                                on met1 to met4, no cell added, moved or
                                resized, met5 and the supply grid unchanged
Netlists                        16 spare cells joined to the logic
Scan chains                     none; the flag's flip-flop
                                (spare_registers_sdfxtp_2) is the one flip-flop
                                outside scan, with its scan pins tied low
Clock tree                      one more sink on leaf clknet_leaf_28, which then
                                has 25 sinks; core insertion 3.376 ns and skew
                                0.442 ns at ss_100C_1v60
Interface constraints           none
Shift Liberty models            core_rst_n gains falling-edge setup and hold
                                against core_clk from the flag's synchronous
                                clear
==============================  ===============================================

14. Release 1.5
===============

Release 1.5 is built anew from the RTL, with READ_DROPPED in the register
block (section 1). Its placement, clock trees, routing and spares are new,
while the outline, macro placement, pin placement and supply grid of
release 1.3 are kept. Compared with release 1.4, the top level sees the
changes below.

==============================  ===============================================
View or item                    Change from release 1.4
==============================  ===============================================
Register map                    none; bit 2 of DROP_FLAGS clears asynchronously
                                on the core reset with the other registers,
                                and IDENT reads 0x43534903 (interface notes,
                                section 4.1)
Outline, pins and LEF           none; those of release 1.3
Supply grid                     none; the met4 and met5 straps of release 1.3
GDS                             rebuilt from placement on, with met5 and the
                                supply grid unchanged
Netlists                        rebuilt from synthesis on
SPEF and timing models          new, from the new routing; clock insertion,
                                lane windows and shift-port figures in the
                                results table of the README and the record of
                                the release run
Scan chains                     stitched anew; every flip-flop of the logic on
                                the eight chains, none outside scan (section
                                10)
Clock trees                     built anew; the flag is an ordinary sink
                                (section 3)
Interface constraints           csi_aggregator_83mhz.sdc added for the 83.3 MHz
                                grade (section 9)
Shift Liberty models            core_rst_n reaches the flag only through its
                                asynchronous clear, as in release 1.3. It
                                clears the falling-edge first stage of each
                                lane's newer_reset_sync in test mode, so it
                                has setup and hold against both edges of
                                core_clk
Lane receiver                   a frame start on the newer byte waits for
                                newer_reset_sync, so a lane clock may first
                                run after the resets (interface notes,
                                section 9)
==============================  ===============================================

The hand-off views carry the interface constraints of both speed grades,
``csi_aggregator.sdc`` with core_clk at 13.333 ns (75 MHz) and
``csi_aggregator_83mhz.sdc`` with core_clk at 12.0 ns (83.3 MHz). Both are
written from the same constraints and differ only in the values that are
shares of the core period: the clock, the reset and crossing bounds of one
period, and the 40% budget of the test pins (5.333 ns and 4.8 ns). The
budgets of the matrix engine and timing unit ports (section 6) and the
shift constraints at 40 ns are the same in both. The timing models are
those of 75 MHz alone (section 9).

The 83.3 MHz grade is measured and open in release 1.5. Its lock, design and
bench checks pass, and its timing is inventoried but not closed, so the
block is not signed off at 83.3 MHz. Release 2.0 will close it.
