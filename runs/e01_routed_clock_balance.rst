Core clock balance and slew on the routed block
===============================================

On extracted wires the routed core tree missed its skew target. The routed
wires of the long branch nets carry up to 75% more load than their
estimates at the clock stage, and the branches that reach far from the
trunk came out late. Five upper nets in two bank columns also broke the
0.5 ns slew limit at their leaf buffers, which the repair of limits leaves
alone on clock nets.

.. code-block:: text

   clock            scene       sinks    min_ns    max_ns   skew_ns
   core_clk         func_slow    5092     2.654     3.349     0.695

The ECO stage now balances the routed tree and repeats its repairs until
nothing is left to mend, for at most six rounds. Each leaf buffer of the
core tree whose sinks arrive more than 0.45 ns before the latest sink gets
one delay cell ahead of it, chosen by its delay at the slow corner so that
it neither stays early nor becomes the latest. A clock net whose driver
breaks the slew limit gets a second driver of the same cell on the same
input, which takes the half of the loads beyond the middle of their
spread, so that no half gains a level. The new cells, and those that the
repairs of timing and limits add, are legalized with the rest of the block
held in place, the wires of every net that they touch are removed, and
only those nets are routed again.

The first ECO runs held the column channels closed during legalization, as
the placement stage does. A few address nets of the SRAMs, whose port 0
pins face the channels, then kept a weak buffer in the full rows at the
channel ends, with slews up to 1.07 ns after six rounds. The ECO now leaves
the channels open to the cells that it adds, and those nets meet the
limit.

The table below compares the routed block with the result of the ECO, in
the flow with the port buffers and the test-pin slews repaired, both on
extracted wires with the kit's largest rules at the slow corner and its
smallest at the fast one. The ECO counts slews against 0.45 ns, and the two nets left over it
are clock gate outputs at 0.47 ns, which a split cannot serve. They keep
the loop going for all six rounds, of which the last three route fewer
than twenty nets each.

=================================  ==============  ==============
Figure                             Routed          After ECO
=================================  ==============  ==============
Setup WNS, func slow (ns)          +0.16           +0.11
Hold WNS, worst scene (ns)         +0.09           +0.12
Pins over 0.45 ns                  650             8
core_clk latency, slow (ns)        2.69 to 3.30    2.77 to 3.22
core_clk skew, slow / fast (ns)    0.62 / 0.23     0.45 / 0.18
Capture latency, slow (ns)         0.92 to 1.01    0.92 to 1.01
Router markers                     17              17
Antenna violations                 0               0
Standard cells                     45,344          46,764
=================================  ==============  ==============

The 17 router markers are the timing unit pins on the notch edge, which
no ECO can mend. The skew was taken at the slow corner over every register
and SRAM clock pin by the flow's own timing, not by the sign-off command.
