Placement without early repair
==============================

This run takes the settings chosen in p08 to p12 into the flow's own
build. Global placement runs without its repair pass, at density 0.60 with
two sites of padding counted beside each cell. Repair for slew and load
follows it, setup repair runs only if a path fails, and a second repair
follows legalization.

=====================  ==========  ==========
Figure                 p06         p13
=====================  ==========  ==========
WNS (ns)               +0.71       +0.65
Hold WNS (ns)          +0.29       +0.54
Standard cells         50,444      40,771
Added repeaters        19,299      9,441
Cell area (um2)        555,751     493,657
Pins over limits       92          0
Tracks over 115%       126         496
Floorplan check        7 of 7      7 of 7
=====================  ==========  ==========

Setup repair was not needed. The 9,441 buffers all come from repair for
slew and load. After global placement 5,561 nets broke the 0.5 ns slew
limit and 1,630 a load limit, and the second repair after legalization
added 211 buffers on 201 nets. They fall on the nets below.

=====================================  =====  ========
Nets                                   Nets   Buffers
=====================================  =====  ========
Over 64 pins                           14     1,243
Pins 1 mm or more apart                438    1,170
Pins 100 um to 1 mm apart              3,894  5,313
Pins under 100 um apart                1,711  1,715
=====================================  =====  ========

Of the 14 large nets, scan_en takes 1,015 buffers to reach 9,792 scan
enables over 5.2 mm, and the core reset 165 for 1,809 pins. The long nets
run from the assembler, the bank controller and the read registers of
the banks across the strip, since the eight vector banks span 2,700 um
and the logic that serves all of them sits in the read channel. Most of
the buffers are on nets of 100 um to 1 mm inside the units, which the
placer spreads along the read channel. Most buffers on the shortest nets
follow a weak cell. At the slow corner a sky130_fd_sc_hd__a221oi_1 output
reaches the repair's 0.45 ns aim at about 5 fF, so 737 of the 1,099 in
the netlist need a buffer, and o221ai_1, o21ai_0 and a22oi_1 add about
400 more.

The west arm holds the tracker bank, the tracker and the receive logic of
lane 0, and is otherwise empty. The staging buffers write all eight
banks, so a region for them in the arm would lengthen their nets to the
banks, and no placement region was set.

A synthesis that kept a221oi_1 out, tried once at density 0.80, had 241
more cells than the flow's synthesis and placed with 636 fewer than the
same placement of the flow's netlist. It is not in the flow.
