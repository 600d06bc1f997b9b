One rotator
===========

The specification sets ``ROTATORS`` to the value whose placed count lies
nearest 36,000. This trial synthesized the block with the top parameter
at 1 in a separate build and took it through the flow of p13 unchanged.
The outline follows the synthesized area, as in every run, so it came out
slightly smaller.

=========================  ==============  ==============
Figure                     ROTATORS = 2    ROTATORS = 1
=========================  ==============  ==============
Run                        p13             r01
Synthesized cells          31,292          27,898
Synthesized flops          9,632           9,345
Synthesized area (um2)     363,600         333,576
Outline (um)               3,621 x 2,415   3,603 x 2,399
Placed cells               40,771          38,970
Placed cell area (um2)     493,657         525,017
WNS, ss, func (ns)         +0.65           +0.84
Hold WNS (ns)              +0.54           +0.53
Tracks over 115%           496             3,138
Floorplan check            7 of 7          7 of 7
=========================  ==============  ==============

With one rotator the layout missed the core clock by 1.92 ns on 256
endpoints after repair for slew and load, worst on the valid bits of the
bank controller, so setup repair ran. It resized 13,895 cells and added
76 buffers, which is why the placed area rose above that of two rotators.
Global routing wanted more tracks over its smaller outline, most in the
column channel west of the second column. At 38,970 cells one rotator
lies nearer 36,000 than two, at 40,771.
