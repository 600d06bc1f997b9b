Designed clock trees against the stock tree
===========================================

The first tree was the tree builder's own, run once on the placed block.
It treated the lane clock muxes as gates on core_clk, so every lane flop
became a core_clk sink through the mux test input, and the lane clocks got
no tree of their own. The core tree came out deep and too late, as the
table below shows.

=============================  ===============
Stock tree                     core_clk
=============================  ===============
Sinks                          9,650
Clock buffers                  1,561
Levels                         13 to 16
Latency, slow corner (ns)      3.91 to 4.21
=============================  ===============

The clock stage now builds the structure of the specification by script.
The core trunk climbs from the pin in the channel between the second and
third bank columns to the middle of the read channel. There one driver
feeds each branch: one for each bank column, one for the west arm and one
for the lanes' read sides, each ending in a buffer at the centre of its
sinks. The lane muxes take the test clock from the pin by a run of their
own. Each lane clock feeds one buffer for the rising capture flops, one
inverter for the falling ones, and a root buffer for the rest of the lane.
The capture cells are fixed beside their pins before the tree.

The tree builder then runs three times. The trees behind the 160 clock
gates come first, so that the branch trees start each gate early by the
delay of its own tree. The branch trees follow, and a last pass on the net
from the trunk to the branch drivers delays the branches that come out
early. Without that pass the core skew was 0.77 ns, with it 0.41 ns, on
the same placement.

The repair after the tree first sized the whole design together and added
14,227 buffers for five failing endpoints. With the repair held to the
failing paths the slack was the same and 9,000 cells fewer.

The table below gives the figures at the slow corner on wire estimates,
after the repair, for the placement of 40,771 cells.

=============================  =============  =============
Figure                         Whole repair   Failing paths
=============================  =============  =============
Standard cells                 51,955         42,948
Cell area (um2)                590,128        535,482
Setup WNS, func slow (ns)      +0.05          +0.05
Hold WNS, func fast (ns)       +0.11          +0.11
core_clk latency (ns)          2.58 to 3.10   2.58 to 3.11
Capture latency (ns)           0.76 to 0.80   0.76 to 0.80
rx_clk1 latency (ns)           0.76 to 2.95   0.76 to 2.95
=============================  =============  =============

The estimates at this stage are optimistic for the clock. On global routes
the core skew of the same tree read 0.67 to 0.85 ns, and the routed tree is
balanced again in the ECO stage.
