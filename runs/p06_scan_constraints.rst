Scan data bound and scan output gates
=====================================

The layout stages had left the paths into the scan data pins (SCD)
untimed in the functional mode inside their own scripts, which sign-off
does not read. That exception now stands in constraints/func_scan.sdc,
which the flow reads after the scan swap and sign-off reads second in the
functional mode.

A false path into every SCD pin matched 9,632 pins and passed the
exception check, but the early sign-off run failed its crossing check.
The chains link flops of all three clocks, and a false path removes the
bound that every crossing must keep.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: core_clk to rx_clk0: no bound on the paths to
         u_lane0.capture.fall_capture[1]$_DFF_N_/SCD, ... and 49 more

The file now bounds every path into SCD by ``set_max_delay
-ignore_clock_latency`` of one core period and removes only its hold
check. With that the early run passed its constrained, exceptions and sdc
checks.

Each scan output now leaves through an AND gate with ``test_mode``, fixed
in the bottom row below its pin, so that ``scan_out`` is 0 in the
functional mode. Before the gates, the four-state reset check on the
placed netlist found ``scan_out[7,5,4,3,1]`` unknown after reset, since
those chains end on flops without a reset. With the gates it passed, as
did the scan shift simulation of all eight chains and the equivalence of
the placed netlist with the RTL.

=====================  ==========  ==========
Figure                 p05         p06
=====================  ==========  ==========
WNS (ns)               +0.37       +0.71
Hold WNS (ns)          +0.30       +0.29
Standard cells         50,454      50,444
Cell area (um2)        553,485     555,751
Floorplan check        7 of 7      7 of 7
=====================  ==========  ==========
