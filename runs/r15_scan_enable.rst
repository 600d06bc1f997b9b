Release 1.3: scan_en timed, DROP_FLAGS in the RTL
================================================

Release 1.3 is a new base built from the tree. The shift constraints leave
scan_en free at the shift budget, the tree stage builds its network from
the timer (``flow/scan_enable.tcl``), DROP_FLAGS is part of the register
block and the spare plan is resized. Trial t01 ran the tree stage on
release 1.1's placement. Layouts l01 to l04 are whole flows of the new
tree at 8 threads. Run r15 is a whole ``signoff run --record`` on l03, and
run r16 the ``make signoff`` of the release commit from a clean checkout,
which built l04 again.

1. scan_en before the change
----------------------------

Release 1.2's layout, timed by sign-off with the new shift constraints,
misses setup at every falling-edge lane capture flop. The scan enable
reached them through eight levels of repair buffers that placement had
built for slew alone.

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -2.3743 ns (at least 0), scan_en to
   u_lane1.capture.fall_capture[5]$_DFF_N_/SCE; 18 of 28750 endpoints miss

These flops are clocked through an inverter, so in shift mode they capture
at the falling edge, 20 ns after the rising edge that launches scan_en, and
their clock arrives 0.9 ns before the mean. With the 16.0 ns budget, 0.4 ns
of uncertainty and their scan enable setup, about 2.2 ns remain from the
pin, some 1,270 um away. Hold at the enable pins was met at sign-off's
parasitics (+0.394 ns at ss, +0.106 ns at ff), but the flow's estimates on
the same layout read -0.25 ns at the lane 1 FIFO rows, which are clocked up
to 0.7 ns after the mean.

2. Network
----------

The tree stage now removes the enable network that placement built and
builds one of its own after the clock trees. A run of ``buf_16`` goes from
the pin to the 18 falling-edge flops, held from repair. A ``buf_16`` root
at the pin takes every other pin, and each lane's registers hang from a
delay cell that is sized from the timer until the worst hold slack of the
lane's enable pins over the shift scenes is at least 0.15 ns.

On trial t01 (release 1.1's placement, the flow's parasitics at the tree
stage) the run was tried in two stage lengths.

==================  =============  ==================  =========================
Run stages          Cells          Setup at ss, flops  Hold at the lanes
==================  =============  ==================  =========================
placement's repair  8 levels       -2.47 ns            -0.25 ns (lane 1, ss)
400 um              5 ``buf_16``   +0.66 ns            +0.65 / +0.30 ns
650 um              3 ``buf_16``   +1.09 ns            +0.65 / +0.30 ns
==================  =============  ==================  =========================

At this length each ``buf_16`` costs about 0.3 ns of its own, more than
the wire that a further stage saves, so the run takes 650 um stages. One
``dlygate4sd1_1`` on each lane's branch was enough for hold. The
falling-edge flops keep scan_en, because the run meets their budget.

3. Global routing at the inside corner
--------------------------------------

Layout l01, the first of the new netlist, stopped in global routing with
645 overflowing edges. The first global route of its placement already
overflowed 455 edges, at the notch's inside corner and at the top of the
channel between the first two columns, while release 1.1's placement and
t01, which has the new scan_en network on that placement, overflowed none.
The cause is the placement. Every wire between the east half and the north
arm passes through the 50 um strip between the upper bank row and the
notch, and 169 nets crossed the corner on the new placement against 136 on
release 1.1's. Routability-driven placement at a density cap of 0.8 left
453 edges. A soft blockage that keeps the strip free from 100 um west of
the corner to the east side of the next channel left 1 on the same netlist,
and the flow routed l02 without overflow and with no router violation.

4. Clock-pin slew at tt
-----------------------

Sign-off of l02 passed slack (+0.391 / +0.107 ns) and electrical, and
failed clocks by 0.3 ps.

.. code-block:: text

   fail slew/func/tt_025C_1v80: 150.31 ps (at most 150),
   u_parser.word_data[14]$_DFFE_PP0P_/CLK; 9 of 9347 pins over

All nine pins hang from one ``buf_16`` leaf of 25 flops in column0's tree,
which read 0.231 ns at ss, under the ECO's clock limit of 0.45 ns. The ECO
now splits every leaf net whose slowest clock pin lies over 0.22 ns at ss,
as it already split nets over the clock limit. On l03 two leaves were
split, and sign-off clocks, slack and electrical passed.

5. Antenna at an SRAM pin
-------------------------

Run r15 failed two checks. The mutants check stopped before its first
mutant with ``prlimit: failed to execute .../test=restart.sh: Text file
busy``, a script run while it was still open for writing, and passed when
run again alone. The antenna check refused one net.

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net210792 on met4 at
   u_bank8.u_macro/addr1[0] (ratio 1478.80, at most 400.00)

The router's own check read the same side-area ratio, 1,485, but allowed
2,956 for the driver's diffusion. The net climbs to met4 away from the pin,
drops to met1 and reaches the pin's met4 from met3, and OpenROAD's checker,
which sign-off runs, gives that piece no diffusion. A diode beside the pin
was refused the same way on a trial. A ``buf_4`` beside the pin leaves the
long wire on the buffer's input and passed. The flow now has a stage after
the ECO (``make pins``) that runs OpenROAD's check on the ECO's layout,
puts a buffer beside each refused pin, reroutes and runs the check again,
which must find nothing. On l04 it refused that one pin, added one buffer,
rerouted 122 nets with no router violation, and the second check found no
violation.

6. Results
----------

The table below compares scan_en at its enable pins in shift mode, from
sign-off on release 1.2's layout with the new constraints and on l03 (run
r15). The buffer of l04 lies on an SRAM address net and leaves them as they
are.

===================================  ======================  ======================
Figure                               Release 1.2 layout      Release 1.3, r15
===================================  ======================  ======================
Setup, falling-edge flops, ss        -2.374 ns               +0.390 ns
Setup, falling-edge flops, ff        +1.506 ns               +2.433 ns
Hold, enable pins, ss                +0.394 ns               +1.207 ns
Hold, enable pins, ff                +0.106 ns               +0.433 ns
Setup, every mode and corner         -2.374 ns               +0.390 ns
Hold, every mode and corner          +0.101 ns               +0.107 ns
===================================  ======================  ======================

The worst setup of the block is now the falling-edge run, at ss in shift
mode. The flow read +0.603 ns on the same path after its ECO, against
sign-off's +0.390 ns.

7. Release run
--------------

Run r16, a ``make signoff`` of commit e2f790c from a clean checkout at 8
layout threads and 8 sign-off jobs, built a DEF equal to l04's and gave
SIGNOFF PASS with 30 checks passed, its record check comparing with r15's
figures (19 of 19). Every project check passed except two. The
capture-margin table differed from the committed one, which was release
1.1's, and passed once regenerated from r16's build. The view check did not
run: in the shift-port session at ff_n40C_1v95 the first path search with a
given transition from a scan input did not end within 35 minutes and was
stopped, while the session at ss ended in seconds and a search to the
port's endpoints, with no start given, ended in 3 s on a trial. The verdict lines are in
``runs/r16_signoff_summary.txt``.

8. Second release run
---------------------

The shift-port session was changed to find each scan input's paths from
its endpoints, for each transition there, without a search from the port
(integration notes, section 10). On trials at ff_n40C_1v95, a search from
scan_in[7] without a transition was stopped after 28 minutes and one
through it after 10, so the transition was not the cause; the cause was not
found. On l04's build its ss table equals r16's
value for value, and its ff session ended in seconds. Run r17, a whole
sign-off with ``--record`` on l04, gave SIGNOFF PASS (29 passed, the record
check not applicable) and wrote ``runs/signoff.csv`` from l04
(``runs/r17_signoff_record.txt``).

Run r18, a ``make signoff`` of commit f145f1d from a clean checkout at 8
layout threads and 8 sign-off jobs, built a DEF and a final netlist equal to
r16's and gave SIGNOFF PASS with 30 checks passed, its record check
comparing with r17's figures (19 of 19). Every project check of the target
passed, the capture-margin comparison and the view check (15 of 15) among
them, and the target ended with exit status 0 after 4,291 s. ``make
handoff-bad`` then passed on its build. The verdict lines and the check
summaries are in ``runs/r18_signoff_summary.txt``.
