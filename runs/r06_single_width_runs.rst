Single-width clock runs
=======================

Run r06 is r05 with the doubled wires of the trunk and branch runs taken
out again, from the same placement. The wider wires had loaded the run
drivers more than they eased the arm's slew.

=================================  ============  ============
Figure, ss, func                   r05           r06
=================================  ============  ============
core_clk insertion, clock report   3.589         3.425
core_clk skew, clock report (ns)   0.554         0.470
Arm root input slew, sign-off      0.631         0.564
Setup / hold slack, sign-off (ns)  +0.111/+0.101 +0.136/+0.106
Standard cells                     41,098        41,085
=================================  ============  ============

On r06 only slack, electrical, antenna, clocks and structure were run by
the sign-off command, and the project's clock report and capture-margin
table were not repeated beyond the clock report. Slack, antenna, clocks and
structure pass, and the two ends of the arm's wire stay over the slew
limit. The whole run of r05 stands for the other checks. Its verdict lines
are in r06_signoff_summary.txt.
