Port timing, port buffers and test-pin slews at sign-off
========================================================

The first sign-off of slack and limits on the final layout missed setup by
0.46 ns on one timing unit input and failed the limits on two counts,
while the flow's own timing had shown every scene met.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.4636 ns (at least 0), tu_epoch to u_epoch.now[4]$_DFFE_PP0P_/D
   fail slew/func/ss_100C_1v60: 17 pins over; worst load_slew179580/A 0.9515 ns (at most 0.5),
        u_assembler.sampled_user[2]$_DFF_P_/SCE 0.9515 ns (at most 0.5)
   fail port_buffers: 28 ports meet logic with no buffer or pad between: rx_data0[0], ...

The failing input path held five delay cells, 5.3 ns in all at the slow
corner, added by the hold repair. The port delays count from the register
whose latency is nearest the mean over every scene in the session. The
flow's session holds both modes, and once the shift constraints were read,
the functional constraints read again after the tree took a lane flop as
their reference, which core_clk reaches only in shift. Every core input
was then timed from the ideal clock edge, 3 ns early, and the hold repair
padded the inputs to make up for it. The functional constraints are now
read only while the shift mode is still empty, both at the start of a
stage and after the tree.

The slews were on the scan enable tree. Both modes hold scan_en and
test_mode by case analysis, so the flow's timer gave the nets behind them
no slew and never repaired them. The limits are now repaired and counted
with the case analysis lifted. Twenty-eight ports met logic directly: the
lane pins their delay and clock muxes, two timing unit pins a gate, and
four outputs a scan link. The clock stage now puts a buffer at each such
pin, the same cell on every lane pin so that data and clock stay matched,
and a buffer between each output and any logic or fixed gate on its net.

The second run still had five nets on the scan enable tree over the slew
limit by up to 0.06 ns, where sign-off's extraction read up to 25% more
than the flow's, and the eight scan outputs, driven by their fixed gates,
counted as ports without a buffer. The ECO now holds data slews to
0.45 ns, and each output that a gate drives leaves through a buffer of
its own, to which the port is moved so that the fixed gate keeps its
connection. The third run passed every item of both checks.

The table below gives the sign-off figures of the three runs.

==========================  ==========  ==========  ==========
Figure                      First run   Second run  Third run
==========================  ==========  ==========  ==========
Setup WNS, slow (ns)        -0.464      +0.422      +0.450
Hold WNS, worst (ns)        +0.104      +0.104      +0.102
Pins over the slew limit    17          5           0
Ports without a buffer      28          8           0
==========================  ==========  ==========  ==========

Both checks still report a failure, because the pending list of the
sign-off configuration names slack and electrical, and nothing fails
under those rows any more. Only slack and limits were run. Routing,
antennas, DRC, LVS, the clock checks and the rest were not.
