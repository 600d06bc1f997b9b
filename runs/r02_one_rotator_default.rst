One rotator as the default
==========================

The top now builds one rotator, whose trial placement (r01) lay nearest
the planned 36,000 cells. The register read of the parser no longer waits
for the staging buffers. The flow is that of p13, unchanged, and the
outline follows the new synthesized area.

=========================  ==============  ==============
Figure                     r01 (trial)     r02 (default)
=========================  ==============  ==============
Synthesized cells          27,898          28,321
Synthesized flops          9,345           9,345
Outline (um)               3,603 x 2,399   3,603 x 2,404
L core area (mm2)          -               6.431
Placed cells               38,970          37,151
Placed cell area (um2)     525,017         516,458
Utilization over the L     -               48.8%
WNS, ss, func (ns)         +0.84           +1.32
Hold WNS, ss (ns)          +0.53           +0.45
Floorplan check            7 of 7          7 of 7
=========================  ==============  ==============

Timing closed without setup repair this time, so the 13,895 resized
cells of r01 are gone. The worst core paths are the rotator's scaled
product (+1.32 ns, 24 levels) and the tracker's gain products (+1.41 ns,
24 levels). The synthesized count rose by 423 cells over the trial,
mostly the scan_out gates and the parser's simpler read start. The
equivalence proof of the placed netlist against the RTL passed.

The port 0 read registers of the south-row banks were not kept next to
their macro pins. Some stand in the read channel and some in the south
gap, up to 650 um from the pins. Placed timing still closes, but the
SRAM read budget of about 5.5 ns makes these paths worth watching after
the clock tree.
