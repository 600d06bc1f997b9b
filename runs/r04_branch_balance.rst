Branches balanced on global routes, and the first whole sign-off run
====================================================================

Run r03 missed the core insertion limit because the tree stage balanced the
branches on placement estimates. Its last pass on the hub net put a delay
buffer of about 0.4 ns ahead of every branch but the east column, and the
long branch wires to the west arm and column 1 came out 75% heavier once
routed, so those branches ended latest by the buffer's delay. In r04 the
pass still sizes the branch trees as one, its delay buffers on the hub net
are taken out, and early branches, then early leaves, get their delay cells
on global routes and again in the ECO stage.

=================================  ============  ============
Figure, ss, func                   r03           r04
=================================  ============  ============
core_clk insertion, flow (ns)      3.367         3.209
core_clk insertion, clock report   3.623         3.428
core_clk skew, clock report (ns)   0.521         0.458
Setup WNS, flow (ns)               +0.002        +0.091
Standard cells                     40,901        40,842
=================================  ============  ============

The first whole `signoff run` was made on this layout. Besides the stale
pending rows, which it asks to remove, it found the misses below.

.. code-block:: text

   FAIL  structure    fail loop: 28 combinational loops ... (hold188911, port_driver_me_out_data_56_)
   OPEN  gatesim      fail final/test=workload: ... scan_out 0x22 in functional mode
   OPEN  antenna      fail nets: 19 nets break an antenna rule: net176275 on met4 at
                        u_bank4.read_data0[0]$_DFF_P_/D (ratio 4092.98, at most 4046.20) ...
   OPEN  clocks       fail port_skew/func/ss_100C_1v60/rx_clk0: 1.715 ns (at most 0.6) ...
   OPEN  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst core_clock_arm_1187578/A 0.5628 ns
   OPEN  slack        fail output_hold/shift/ss_100C_1v60: -0.2971 ns ... to me_out_data[48]
   figures: power_mw=134.02 setup_slack_ns=0.001222 hold_slack_ns=-0.2971

Each led to a change for run r05. The port buffers of the clock stage had
moved each output port to a new net and left its old net with the port's
name, so a netlist read back from the DEF joined the two; those nets are now
renamed (structure, equiv, rtl and gatesim). The layout's antenna check
counted the diode's gate area, which sign-off's does not, so one diode
looked enough; the layout now reads a copy of the cell LEF without it. The
capture flops are clocked apart for pin timing by design and are listed
under [[timing.offset]]. The test clock run to the lane muxes was made of
stronger and shorter stages, since in shift the lane flops set the mean
arrival that the output holds count from. DRC, LVS, IR drop, power,
crossings, coverage, mutants, sdc, constrained and exceptions passed.
