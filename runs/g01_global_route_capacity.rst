Global routing capacity and the first detailed route
====================================================

Global routing with the layer adjustments used on large sky130hd blocks
overflowed by 16,000 tracks, and even the smaller set used on a flat block
with SRAMs left 4,279. The overflow sits in the channel between the first
two bank columns, which carries every wire between the strip and the west
arm, and in the read channel at its mouth near the staging buffers.

The table below gives the overflow of one global route of the clock
stage's database for each set of adjustments on met1 to met4.

=========================  ==============  =====================
Adjustments                Timing driven   Overflow (tracks)
=========================  ==============  =====================
0.60, 0.45, 0.20, 0.15     yes             16,024
0.45, 0.35, 0.10, 0.10     yes             4,279
0.30, 0.20, 0.10, 0.05     yes             56
0.25, 0.10, 0.05, 0.00     yes             30
0.15, 0.10, 0.00, 0.00     no              0, but 1 to 8 in the flow
0.00, 0.00, 0.00, 0.00     no              0
=========================  ==============  =====================

Timing-driven routing pulls the critical nets straight through the channel
mouths, and every adjustment above zero left one to eight edges over in
the flow, where the repairs change the nets between routes. The route
stage therefore holds no capacity back and routes by congestion alone, and
it stops before detailed routing on any overflow or on a setup miss over
0.1 ns. The placement that crowds the channel is the real cause and
remains to be relieved. On a one-rotator placement of 38,970 cells the
route stage stopped with 181 tracks over on 151 edges even without any
adjustment, in the same channel and beside the inside corner of the L.
That was the trial placement r01. The one-rotator default of r02, placed
with two sites of padding, routed with no overflow (run r03).

Detailed routing then took 26 s on eight threads and left 17 markers, one
on each timing unit pin. Each pin shape ends on the notch edge of the die,
which the router counts as an obstruction, and no wire mends it.

.. code-block:: text

   violation type: Short
           srcs: net:tu_epoch obstruction:
           bbox = (1810.5590, 1227.5900) - (1810.5610, 1227.8900) on Layer met3

The timing unit pins need to stand clear of the notch edge in the
floorplan. That was not changed here.
