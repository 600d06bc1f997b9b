Repair inside timing-driven global placement
============================================

The first global placement added 113,000 um2 of buffers and larger cells,
27% of the cell area, in its repair pass at an overflow of 0.37. Most of
it went into about 16,000 repeaters spread over thousands of nets, one to
thirty each, with 1,196 more on ``scan_en``.

Three runs tried to spend less. With the placer's repair turned off (p02),
``repair_design`` alone inserted 9,101 buffers for slew and load, and the
tracker's multiply paths, with 26 to 27 logic levels, missed the clock by
1.77 ns. With the repair left to the pass at an overflow of 0.18 (p03) it
still added 108,000 um2. The default repair with the placer allowed to
spend slack on area (p04), and a target density of 0.75 in place of 0.60,
changed neither figure by more than 1%.

=====================  ========  ========  ============
Figure                 p02       p03       p04
=====================  ========  ========  ============
Placer repair          off       late      spends slack
WNS (ns)               -1.77     +0.19     +0.11
TNS (ns)               -25.38    0.00      0.00
Standard cells         40,460    49,904    50,400
Cell area (um2)        491,946   549,511   550,741
=====================  ========  ========  ============

The placer's repair stays at its default, because the layout meets the
clock only with it. The placed block then holds about 50,000 cells
against a plan of 36,000, and the planned size needs the correction that
the specification foresees. The extra cells are repeaters on long nets
across a core that is mostly empty, under a 0.5 ns slew limit at the slow
corner.
