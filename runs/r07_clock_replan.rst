Core clock tree re-planned
==========================

Run r06 left the core clock with one open item. The west arm's run was a
single 1,418 um wire from a clkbuf_16 at the hub to the arm's root, and its
slew at ss was over the limit:

.. code-block:: text

   core_clock_arm_0187579  clkbuf_16  wire 1418.3 um  X slew 0.543 ns
   core_clock_arm_1187578  clkbuf_16  A slew 0.563 ns (limit 0.5)

Sign-off's extraction gives that wire 0.346 pF and 407 ohm, or 0.24 fF and
0.29 ohm per um on met3 and met4. The slew of a clkbuf_16 at ss reaches
0.5 ns at about 0.32 pF, so runs are now cut into equal stages of at most
1,000 um (0.40 ns). The branch arrival table of the clock report showed
where the insertion went on r06: every tree took 1.6 to 2.3 ns below its
root, and column2 was the latest at 3.425 ns behind a balance cell that the
routed wires made 0.33 ns long.

All trials below start from one placement, with the timing-unit pins moved
in (record q02). Insertion is the flow's late arrival at ss, at the tree
stage, on global routes, after detailed routing and after the ECO.

======  =========================================  =====  =====  ======  =====
Run     Change                                     Tree   Global Routed  ECO
======  =========================================  =====  =====  ======  =====
r06     1,600 um stages (earlier placement)        3.272  3.541  3.379   3.381
f05     1,000 um stages                            3.703  4.202  4.016   3.702
f06     f05 and leaf clusters of 200 um            3.475  3.826  3.682   3.686
f07     f06 and a branch for the clock gates       3.302  3.680  3.619   -
f08     f07 with leaf clusters of 100 um           3.545  4.074  3.814   -
r07     f07 and the arm split at the tracker bank  3.083  3.561  3.349   3.376
r08     r07 with the arm above the strip only      3.132  3.391  3.285   3.317
======  =========================================  =====  =====  ======  =====

The second stage of the arm alone cost 0.43 ns (f05). Leaf clusters limited
to 100 um held most leaves to under ten flops and cost a tree level (f06
against f05, f08 against f07). The staging buffers' 32 clock gates had
stood a full level deep under column1's tree, with their own trees below,
and the tree builder delayed column1's 586 other sinks to match them, so
column1's tree took 2.2 to 2.4 ns. On a branch of their own the gates
reach their flops 0.9 ns sooner. The arm holds two clusters of sinks on
either side of the tracker bank, and splitting it there gave two smaller
trees (r07). In r07 the latest sink was on the arm's west part, whose tree
reached down into the strip's north row for three sinks there. Those now
belong to their column (r08).

A step that took out tree buffers with a single buffer load was tried on
r08 and dropped. It removed 15 such buffers, and the sign-off extraction
read 3.429 ns and 0.505 ns of skew, against 3.380 ns and 0.410 ns without
it.

The flow's own extraction reads the routed trees up to 0.15 ns earlier than
sign-off's. The project's clock report, run on an extraction with the
kit's rules, gave these figures for r07 and r08.

==========  ==================  ==================
Figure, ss  r07                 r08
==========  ==================  ==================
Insertion   3.524 ns (FAIL)     3.380 ns
Skew        0.547 ns            0.410 ns
Slew        pass (sign-off)     -
==========  ==================  ==================

The branch arrivals of r08 at ss, in ns, from the clock report:

=========  =====  ========  =====  =====
Branch     Sinks  Root in   Min    Max
=========  =====  ========  =====  =====
armeast    351    1.831     3.106  3.380
armwest    971    1.647     3.236  3.343
column0    560    1.324     2.970  3.196
column1    587    0.902     2.983  3.360
column2    887    1.279     3.066  3.371
column3    207    1.586     3.047  3.347
gates      1024   1.275     2.973  3.294
lanes      218    1.944     3.047  3.143
=========  =====  ========  =====  =====

Delay cells are no longer allowed to take a group past a target insertion
of 3.30 ns. The core_clk pin stays where it was. Its sinks' centroid lies
near x = 1,540 um, but a hub in the next channel west would give column2,
whose tree is the deepest, a second stage. The trials ran at 5 threads
from a placement made at 8, so the closing run, made from a clean checkout
at 8 threads, has a layout of its own.
