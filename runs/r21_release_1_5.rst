Release 1.5: READ_DROPPED in the RTL, a new base at 75 MHz
=========================================================

Release 1.5 takes bit 2 of DROP_FLAGS (READ_DROPPED) into the register
block's RTL, derives the bench's stimuli from the core period, adds the
83.3 MHz grade's configuration, and builds the layout anew from the new
RTL on release 1.3's outline, macros, pins and supply grid. Trials t21 are
layouts of the new netlist, each to global routing or to the final
database. Run r21 is the whole ``signoff run --record`` of trial s3. The
release layout was built afterwards (record
``runs/r22_release_layout.rst``).

1. Function
-----------

Bit 2 is one register beside bits 0 and 1 of DROP_FLAGS, with the
asynchronous clear of the register block and on the chains. IDENT stays
0x43534903. The bench's read_dropped run and its reference model came from
release 1.4's patch unchanged, apart from the reset case of its bad inputs,
which now leaves bit 2 out of the asynchronous clear.

At 12.0 ns the release 1.4 bench failed in drop_flags with "no FIFO
overflow on lane 0, so its flag went untested". Its overflow clock was a
fixed 8.0 ns, at which only 1 report in 16 was lost at 13.333 ns. The
overflow clock is now 0.3 core periods, and every other stimulus that
rested on a ratio of lane to core clock follows the period as well
(testbench notes, section 4).

============================================  ===========  ===========
Bench figure                                  13.333 ns    12.0 ns
============================================  ===========  ===========
workload report rate                          2,686 k/s    2,686 k/s
errors run, frames lost to overflow per lane  10           10
drop_flags run, reports lost per lane         7 of 16      7 of 16
restart run, bytes checked                    15,974       16,052
============================================  ===========  ===========

The buffer-free test measured the one-rotator schedule on the RTL at line
rate at both periods: anchor 34, last vector write 54, free at 55 against
55.5 (specification, section 4.3).

2. Layout
---------

The first layout of the new netlist, with release 1.3's settings, left 293
global-routing edges overflowing, nearly all vertical in the channel
between the first two bank columns and at its mouths.

.. code-block:: text

   FLOW-FAIL: global routing left 293 overflowing edges, see build/route/congestion.rpt
   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
   up to 167% near (1117.8, 1117.8) um

That channel is 80 um wide and carries every wire between the west arm
(the tracker, most of the bank controller, the predictor and the epoch
aligner) and the read channel that does not go round the west end of the
strip. It carried 286 nets in release 1.3's global routes and 304 in the
failing layout. A count of the nets with pins both above the upper bank row
and below it gave 255 at release 1.3's placement and 292 to 369 on the new
netlist's placements. On the failing one, the staging buffers' copies of
K_PHASE, K_RATE, AGE_LIMIT, NOW, timestamp and user stood in the read
channel, so both copies crossed the row to the tracker (64 nets of the
report stage), where release 1.3 had placed them above the row.

The trials below were judged at global routing, and those that routed
there were taken on to the final database. Trials s8 to s11 ran with the
event spares of section 3.

=====  ====================================  ========  ==================  =================================
Trial  Change                                Crossing  Global route        Result
=====  ====================================  ========  ==================  =================================
s1     release 1.3 settings (seed 1)         352       293 edges over      stopped
s1a    100 rounds, no early end              352       295 edges over      stopped
s1b    routability-driven placement          352       293 edges over      stopped, same placement
s1c    region for the report copies          278       13,663 edges over   stopped
s1d    mouth of the channel kept free        -         no overflow         -1.134 ns at ss after the last
                                                                           global route, stopped
s2     seed 2                                328       no overflow         ECO round 1: 1,230 slew misses,
                                                                           101 shorts left, no parasitics
s3     seed 3                                293       no overflow         see section 4
s4     seed 4                                369       -                   placed only
s5     seed 5                                325       2 edges over        stopped
s6     seed 6                                309       1 edge over         stopped
s7     seed 7                                324       no overflow         ECO done, -0.155 ns at ss, core
                                                                           insertion up to 4.237 ns
s7d    seed 7, mouth kept free               -         516 edges over      stopped
s8     seed 8                                -         -                   event spare planning stopped
s9     seed 9                                -         -                   no free site for an event spare
s10    seed 10                               -         966 edges over      stopped
s11    seed 11                               -         1,600 edges over    stopped
=====  ====================================  ========  ==================  =================================

The router's own advice is to compare settings over several draws of the
placer's seed. The crossing count did not predict the outcome, since the
channel is within a few percent of its capacity on every draw. The region
that held the report copies beside the tracker cut the crossing but packed
the strip under the tracker bank so tightly that the strip overflowed.
Keeping the channel's north mouth free of cells removed the overflow on
seed 1 but left the west arm's paths 1.1 ns long, and on seed 7 it
overflowed elsewhere, so it was not kept.

The ECO rounds showed three faults of the flow, each fixed at its cause.
The clock balance inserted a delay cell ahead of a leaf buffer that an
earlier round had split and held (RSZ-3017), a split moved a held load
(ODB-0370), and on s3 the router stopped with 14 shorts at the channel's
north mouth, which left extraction without parasitics. The ECO now lifts
the hold for each such edit, and reroutes the nets that the router's
violations name, up to three times while at most 100 are left. On s2 the
same reroute, with 1,017 violations left, made 22,071, hence the bound.
On s7 the fifth round added 155 leaf delay cells after one leaf had turned
late, and the core tree ended at 4.237 ns, so s7 was dropped.

3. Event spares
---------------

On the first layout without event spares, only report_stale and
report_future had a spare buffer in reach (relay0, 24 and 30 um away). The
other events were 216 to 1,080 um from the nearest spare buffer and read
0.66 to 4.3 ns with a tap, request_dropped 0.663 ns at 216 um. The place
stage now gives every event a spare buffer of its own beside the driver
where none is in reach, linked to the network by relay stations. On s3
every event has a spare buffer within 9 um, the worst tap reads 0.347 ns
at ss (report_committed), and the layout holds 268 spare cells of
1,933 um2 against release 1.3's 214 of 1,456 um2. Two faults of the
planning were met on other draws and fixed: a read_dropped nor2_1 and a
frame_abandoned flop whose nets left no reach even for a tap beside them
(now sized up one step, s5), and a driver point moved out of a column
channel into the halo beside it (now moved to the nearest clear point, s7
and s8). On s9 no free site for an event spare lay within 40 um of the
request_served driver, and that draw was not taken further.

4. Finish stage
---------------

On s3 the ECO closed its six rounds with four nets over its slew aim, one
of them at 1.59 ns at ss. Two repair buffers in the channel under the
tracker bank, 72 and 78 um apart, had been joined by 2.8 and 3.1 mm of
wire where the channel's tracks were full. A finish stage after the pins
stage routes every net whose wire exceeds four times its pins' half
perimeter and 300 um again from a new global route, then repairs what is
left over the ECO's aims. On s3 it rerouted those two nets and left no
miss.

.. code-block:: text

   finish: 2 detoured nets
   finish: net229382, 3086 um of wire for 78 um between its pins
   finish: net229387, 2809 um of wire for 72 um between its pins
   finish: 0 slew or load misses
   routing: 0 router violations, 0 antenna violations, 0 wiring faults

The flow's own timing of the final layout is given below.

==========  =========  =========
Scene       Setup      Hold
==========  =========  =========
func_slow   +0.085 ns  +0.433 ns
func_fast   +2.399 ns  +0.134 ns
shift_slow  +0.780 ns  +0.433 ns
shift_fast  +2.586 ns  +0.118 ns
==========  =========  =========

5. Outline
----------

The floorplan derived the outline from the synthesized netlist's cell
area at every build. The release 1.5 netlist has 406 um2 more than release
1.3's, which widened the die by two sites to 3,603.64 um. Every trial above
was built on that outline, which also moved the tracker bank by 0.46 um and
the east and notch pins, and broke the die-area goal. The floorplan check
of trial s3 gave:

.. code-block:: text

   PASS  outline        die 3603.64 x 2404.48 um, notch above (1801.82, 1202.24)

The outline is now frozen at release 1.3's 3,602.72 x 2,404.48 um, and the
floorplan of the release tree reproduces release 1.3's macro and pin places
exactly. On it seed 3 left 2 global-routing edges overflowing and seed 1
stopped in the event spares' check after legalization (report_out_of_order
at 0.474 ns with its tap), so the release layout is still to be found.

6. Sign-off of trial s3
-----------------------

Run r21 is a whole ``signoff run signoff/csi_aggregator.toml --record -j 9``
on trial s3's final layout, which the flow of commit 9f64682 built (the
pins and finish stages at 8 threads on the ECO of the 6-thread trial). It
took 3,075 s and failed only the die-area goal, because of the outline of
section 5. Its figures were not committed to runs/signoff.csv, since the
layout is not the release's.

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL csi_aggregator (not signed off): 28 passed; failed: goals;
   not applicable: frozen, rebuilt, levels, faults, record

The main figures of r21 are given below.

===========================================  ===========================
Figure                                       r21
===========================================  ===========================
setup / hold slack, every mode and corner    +0.305 / +0.106 ns
worst setup, func ss                         CORDIC input (sample_i)
router violations, DRC markers               0, 0
IR drop                                      0.07% of 1.8 V (estimate)
power                                        130.7 mW (estimate)
coverage, lines / branches                   99.38% / 99.43%
mutants, all / control                       28 of 30 / 20 of 20
die area                                     8,664,880 um2 (goal fails)
placed cells                                 44,938
===========================================  ===========================

The timing checks of ``csi_aggregator_83mhz`` on the same layout
(``make signoff-fast-grade``) failed only slack, with -1.028 ns of setup at
ss at 12.0 ns and +0.106 ns of hold. The inventory of both periods is
``runs/t21_timing_inventory.rst`` (``make timing-inventory``), and its
family table is in the specification, section 11.3.

The project's checks on s3 gave scan shift 8 of 8 and the reset check 3 of
3 on the placed and final netlists, the clock report passing (core
insertion 3.403 ns, skew 0.477 ns at ss), restart 100 + 100 on the RTL and
the final netlist, and the tracker proof. The floorplan check of the final
layout failed keep-outs, with one logic cell (``_22708_``) in a soft
blockage. The hand-off views and the capture-margin comparison were not
run, and no ``make signoff`` of the release ran. The picture of the final
layout is ``runs/t21_s3_layout.png``.
