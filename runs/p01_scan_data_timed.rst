Scan data pins timed in the functional mode
===========================================

The first placement of the full netlist missed the lane clocks by 6.6 ns.
Every failing path ended on the scan data pin (SCD) of a scan flop. The
cell library gives the SCD setup check no condition, so holding
``scan_en`` low by case analysis does not remove it. The chains, stitched
by location, join flops of both lane clocks and of the core clock, so each
link between domains became a path between asynchronous clocks, and each
``scan_in`` port became a core-clock start point into lane flops.

.. code-block:: text

   rx_clk0   -6.58   scan_in[6] -> u_lane0.deframer.pair_count[3]/SCD
   rx_clk0   -6.31   scan_in[1] -> u_lane0.fifo.rows[54].row_word[6]/SCD
   core_clk  -0.50   u_lane1.fifo.rows[54].row_word[20] -> scan_out[4]

The placer also repaired these paths. In the functional mode scan data is
never captured, so the layout stages now leave the paths into SCD untimed
while ``scan_en`` is low. The shift mode times them. A scan output is
timed against the core clock, so the stitcher now ends every chain on a
core-clock flop that is not the first stage of a synchronizer.

The table below compares this run with the first run that had both
changes and the placer's repair on (p04).

=================  ==========  ==========
Figure             p01         p04
=================  ==========  ==========
WNS (ns)           -6.58       +0.11
TNS (ns)           -262.99     0.00
Standard cells     50,853      50,400
Cell area (um2)    556,010     550,741
=================  ==========  ==========

The signed-off functional mode must treat the inserted scan paths in the
same way. That belongs in the functional constraints, which name no scan
pins yet, and it was not checked here.
