One rotator through clock trees, routing and the ECO stage
==========================================================

The placement of r02 was taken through the clock tree, routing and ECO
stages of the flow, unchanged from the two-rotator trial (c01, g01, e01),
and streamed to GDS. Slack and electrical limits were then judged by
`signoff run --only slack,electrical` on the final DEF, and the clock tree
and capture margins by the project's own scripts on parasitics extracted
from the routed wires.

=================================  ============  ============  ============
Figure                             Clock tree    Routed        After ECO
=================================  ============  ============  ============
Standard cells                     39,304        -             40,901
Setup WNS, func, ss (flow, ns)     +0.894        +0.575        +0.002
Hold WNS, func, ff (flow, ns)      +0.103        +0.112        +0.128
core_clk skew, ss (flow, ns)       0.526         0.790         0.442
core_clk insertion, ss (flow, ns)  3.098         3.420         3.367
Router violations                  -             17            17
Antenna violations                 -             0             0
=================================  ============  ============  ============

The quick sign-off run gave the figures below.

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 176 s
           fail setup/func/ss_100C_1v60: -0.033705 ns (at least 0),
             u_predictor.index[2]$_DFF_P_/Q to u_predictor.u_table.cosine_magnitude[10]$_DFF_P_/D;
             2 of 19299 endpoints miss, by 0.04593 ns in all
   OPEN  electrical   13 of 19 items passed, 175 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew190059/A 1.726 ns (at most 0.5),
             wire190088/X 0.8673 ns (at most 0.5)
   figures: period_ns=13.333 setup_slack_ns=-0.033705 hold_slack_ns=0.10317

Sign-off's extraction reads 36 ps more on the worst path than the flow's,
where the table lookup of the predictor meets the register of the cosine
magnitude. Four nets still break the 0.5 ns slew limit at ss. Both are
left for the scripted ECO stage.

The project's clock report, with late arrivals and the SDC's 5% derate,
gave the figures below at ss. The core insertion misses the
specification's 3.5 ns by 0.12 ns, although the flow's own report, which
carries no derate, reads 3.367 ns.

.. code-block:: text

   PASS core_clk skew                0.521 ns   limit 0.60 ns at ss_100C_1v60
   FAIL core_clk insertion           3.623 ns   limit 3.50 ns at ss_100C_1v60
   PASS rx_clk0 capture skew         0.103 ns   limit 0.50 ns at ss_100C_1v60
   PASS rx_clk0 capture insertion    1.057 ns   limit 3.00 ns at ss_100C_1v60
   PASS rx_clk1 capture skew         0.099 ns   limit 0.50 ns at ss_100C_1v60
   PASS rx_clk1 capture insertion    1.055 ns   limit 3.00 ns at ss_100C_1v60

The capture-margin table passed on both lanes at both corners. Data minus
clock lies between -0.575 and -0.465 ns at ss and near -0.17 ns at ff, so
the matching delay stage leaves the window off centre by about half a
nanosecond at ss.

.. code-block:: text

   PASS lane 0 at ss_100C_1v60: 18 flops, 0 failed, data - clock -0.575 to -0.465 ns, setup slack 2.195 ns, hold slack 2.496 ns
   PASS lane 1 at ss_100C_1v60: 18 flops, 0 failed, data - clock -0.574 to -0.467 ns, setup slack 2.198 ns, hold slack 2.497 ns
   PASS lane 0 at ff_n40C_1v95: 18 flops, 0 failed, data - clock -0.174 to -0.166 ns, setup slack 2.535 ns, hold slack 2.800 ns
   PASS lane 1 at ff_n40C_1v95: 18 flops, 0 failed, data - clock -0.175 to -0.164 ns, setup slack 2.534 ns, hold slack 2.799 ns

The 17 router violations are shorts between each timing-unit pin and the
notch edge of the die, where the pin shapes end on the edge. The clock
report at ff, the whole sign-off run, DRC, LVS, IR drop and power were not
run on this layout. Figures that touch the SRAMs rest on their typical-only
view and are estimates.
