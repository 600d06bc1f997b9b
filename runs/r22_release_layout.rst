Release 1.5 layout: the lane start mended, laid out on the frozen outline
=========================================================================

A lane receiver took a frame start from capture-stage contents loaded
before its clock first ran. This record covers the mend and its test, the
layout of the release tree on the frozen outline (trials t22), the whole
``signoff run --record`` of that layout (run r22) and the ``make signoff``
of the release commit (run r23).

1. Lane start
-------------

The capture flip-flops and the two stages behind them have no reset, and
the lane side leaves reset on the second rising edge of its clock. A lane
clock that first ran after the resets were released therefore left the
power-up values of rise_capture and fall_capture in stage2 at the
deframer's first active edge. With frame bit 0 in the older byte and 1 in
the newer one, start_newer began a one-byte frame, which was dropped as a
type error (a length error for a byte of 0x01 to 0x03) and set the lane's
DROP_FLAGS bit. The same held after scan test and after a lane reset given
while the clock was stopped.

Each lane now has a second reset synchronizer, newer_reset_sync, cleared
by the lane clear together with lane_reset_sync. Its first stage is
clocked on the falling edge and its other two on rising edges, so the
deframer first sees its output high together with the first falling-edge
sample taken after the clear. A start on the newer byte waits for it.
Masking both starts at the deframer's first active edge would also remove
the failure, but it loses the frame of a clock that stopped high and
restarts with a falling edge, whose first byte is in stage2_newer at that
edge. The lane clear's bound in the constraints and its crossing entry
cover the new synchronizer.

The bench's lane_start run presets the capture flip-flops (frame bit 0
rising, 1 falling) while a lane clock is stopped, releases the resets,
restarts the clock 20 to 300 core cycles later, and requires the IDENT read
to be answered and every counter and DROP_FLAGS to read 0, over six starts.
The results are given below.

=============================================  ==================================
Run                                            Result
=============================================  ==================================
lane_start, RTL before the mend (c89c4f6^)     BENCH FAIL, register 0x1a reads 1,
                                               register 0x0b reads 0x2
lane_start, mended RTL, 13.333 and 12.0 ns     BENCH PASS, six preset starts
lane_start_no_release_gate case, both periods  fails as expected
lane_start_first_edge_mask case, both periods  fails as expected ("no answer to
                                               the read of IDENT")
sign-off design and bench, both grades         pass, 9 runs each
=============================================  ==================================

The sign-off's RTL and gate-level runs of lane_start take the simulator's
start state, because the bench may not reach inside the design there. They
do not preset the flip-flops and would not reliably catch the fault, so
``bench-lane-start`` runs in CI and in ``make signoff``.

2. Layout
---------

The layout was built on the frozen outline (commit da584cd), with release
1.3's macro placement, pin placement and supply grid. The first draw, seed
3, which had routed on the wider outline, left 340 global-routing edges
overflowing. Fourteen more draws were taken to global routing side by
side. The stage stopped every one of them, but on seeds 9 and 13 the fresh
global route stored no congestion: its report repeated the 1 and 371 edges
of the first incremental route, whose markers the router keeps in the
database (tool notes, section 4). The stage now removes them before
its final route.

Seed 9 then read -0.186 ns of setup at ss on the fresh global route, all on
the CORDIC-input and staging paths, and +0.357 ns once detailed routing
and extraction had replaced the estimate. A further repair on the fresh
routes made it worse (-0.288 ns), so the stage's limit moved from -0.10 to
-0.20 ns instead. Its ECO then took over 25 minutes for its first round
in the channels' congestion, and six further draws were taken, of which seed 18
routed without overflow and met setup on the global routes.

=====  ====================  ============  =====================================
Seed   Overflowing edges     Setup, ss     Result
=====  ====================  ============  =====================================
1      998                   -             stopped
2      428                   -             stopped
3      340                   -             stopped
4      2,243                 -             stopped
5      633                   -             stopped
6      545                   -             stopped
7      534                   -             stopped
8      23                    -             stopped
9      0 (1 stale)           -0.186 ns     routed clean, ECO slow, dropped
10     9                     -             stopped
11     3                     -             stopped
12     981                   -             stopped
13     0 (371 stale)         -2.544 ns     stopped
14     145                   -             stopped
15     1,272                 -             stopped
16     132                   -             stopped
17     315                   -             stopped
18     0                     +0.715 ns     release layout, +0.826 ns with the
                                           lane trees built apart (below)
19     1                     -             stopped
20     1,231                 -             stopped
21     400                   -             stopped
=====  ====================  ============  =====================================

On seed 18 the tree stage gave rx_clk1 a latest sink of 3.160 ns at ss
with the late derate, over the lane insertion limit of 3.0 ns, where
rx_clk0 read 2.730 ns. Lane 1's logic lies 490 um south of its clock pin,
below lane 0's. Upsizing the lane tree buffers gained only 0.06 ns and
slowed rx_clk0, while building each lane tree in a call of its own, as the
core branch trees already were, gave rx_clk1 2.785 ns and left rx_clk0
unchanged. The flow now does that.

The placement and the routed database of seed 18 came out the same at 2
and at 4 threads, and the release clone rebuilt the same placement.

3. Final layout
---------------

The flow of commit f6e2fa3 built the final layout in a clone of that
commit at 4 threads. Detailed routing left no violation, and the ECO took
six rounds, with 2,043 nets routed again in the first. The finish stage
found no detoured net and no limit miss. The flow's own figures on its
extraction are given below.

====================================  ==========================
Figure                                Final layout
====================================  ==========================
setup / hold, func at ss and ff       +0.532 / +0.109 ns
setup / hold, shift at ss and ff      +0.516 / +0.109 ns
core_clk latest sink, ss, late        3.237 ns, skew 0.420 ns
rx_clk0 / rx_clk1 latest, ss, late    2.848 / 2.889 ns
capture skew, ss                      0.144 / 0.143 ns
worst data minus clock at pin         0.231 ns
standard cells, flops, area           44,415, 9,354, 563,248 um2
spare cells                           270 of 1,962 um2
router violations, antennas           0, 0
====================================  ==========================

4. Sign-off record, run r22
---------------------------

Run r22 is ``make signoff-record SIGNOFF_JOBS=12`` in the clone, a whole
``signoff run signoff/csi_aggregator.toml --record -j 12`` of that final
layout. It gave SIGNOFF PASS with 29 checks passed and wrote the 17
figures of ``runs/signoff.csv``. Its last check, drc, ended at 1,687 s. The
verdict lines are in ``runs/r22_signoff_record.txt``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 264 s
   PASS  drc          3 of 3 items passed, 1687 s
   SIGNOFF PASS csi_aggregator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are given below.

===========================================  ===============================
Figure                                       r22
===========================================  ===============================
setup / hold slack, every mode and corner    +0.085 / +0.101 ns
worst setup                                  shift at ss, recovery of
                                             core_rst_n at the falling-edge
                                             stage of newer_reset_sync
worst setup, func at ss                      +0.705 ns
worst hold, func at ff                       +0.117 ns
router violations, DRC markers               0, 0
IR drop                                      0.071% of 1.8 V (estimate)
power                                        131.2 mW (estimate)
coverage, lines / branches                   99.38% / 99.44%
mutants, all / control                       28 of 30 / 20 of 20
die area                                     8,662,668 um2
placed cells                                 44,685
===========================================  ===============================

The flow read +0.532 ns of setup on its own extraction, where sign-off
reads +0.085 ns in shift and +0.705 ns in func. The shift-mode figures are
set by the falling-edge first stage of newer_reset_sync, an ``sdfrtn``
cell whose inverted clock pin the scan-enable network does not count as
falling-edge, so it takes scan_en from its lane's branch (specification,
section 7.3). It passes, with +0.125 ns of setup from scan_en and
+0.085 ns of recovery from core_rst_n at ss.

The project's checks, run in the same clone on the same layout before the
record, all passed: the floorplan check (7 of 7), the clock report (core
insertion 3.313 ns and skew 0.462 ns, rx_clk0 2.952 ns and rx_clk1
2.921 ns at ss), the capture-margin table (written to the document), scan
shift on the placed and final netlists (8 of 8 chains), the reset check (3
of 3 on both), restart (100 and 100, 14,640 bytes, on the RTL and the final
netlist), lane_start with six preset starts, the tracker proof and the
hand-off views (16 checks).

The timing checks of ``csi_aggregator_83mhz`` on the same layout
(``make signoff-fast-grade``) failed only slack, with -0.628 ns of setup at
ss in func (24 of 19,315 endpoints, worst commit_done to the CORDIC's
sample_i) and +0.101 ns of hold. The inventory of both periods is
``runs/r22_timing_inventory.rst`` (``make timing-inventory``), and its
family table is in the specification, section 11.3.

5. make signoff, run r23
------------------------

Run r23 is ``make signoff THREADS=4 SIGNOFF_JOBS=14`` of commit 6889e93 in
a fresh clone, which built the layout from synthesis on and then ran the
whole sign-off of ``csi_aggregator``, the lock, design and bench checks of
``csi_aggregator_83mhz`` and the project's checks. It took about 4,400 s
and ended with exit status 0. Its final DEF equals the one of run r22,
byte for byte, and its sign-off figures equal r22's, so the record check
passed with 19 of 19 items. The summary lines are in
``runs/r23_signoff_summary.txt``.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csi_aggregator: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL csi_aggregator_83mhz (not signed off): 3 passed; not run: ...
   views: 16 checks, 0 failed

The mutants check caught 29 of 30 in r23, where r22 caught 28: the tracker
mutant's proof finished within the check's time in r23 and not in r22.
Every project check passed, with the figures of section 4.

6. Not checked
--------------

The sign-off's RTL and gate-level runs of lane_start take the simulator's
start state and do not preset the capture flip-flops. The falling-edge
stage of newer_reset_sync is left out of the scan-enable network's
falling-edge run, and its shift-mode slack (+0.085 ns) is the least of the
block. Only 3 of 21 draws routed globally without overflow, so a change of
netlist may need another draw. DRC density was not checked, and every
figure that rests on the SRAM's typical-only view is an estimate.
