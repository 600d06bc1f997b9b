DROP_FLAGS ECO on the release 1.1 layout
========================================

Release 1.2 adds the DROP_FLAGS register (0x0B, write one to clear) and
IDENT revision 2 without a new synthesis or placement. The release 1.1
layout is rebuilt by make from the unchanged tree, and the ECO stage
``eco/drop_flags.tcl`` applies the change file ``eco/drop_flags.change`` to
its final database. Runs d00 and d01 are trials of the ECO stage at 8
threads. Run r13 is a whole ``signoff run --record`` of the ECO
configuration on layout d01, and run r14 the ``make signoff`` of the
release commit from a clean checkout.

1. Mapping
----------

``make eco-map`` runs ``eco/map_change.py`` on the release 1.1 final
netlist and DEF, and writes the change file, the frozen table of the ECO's
sign-off (``signoff/csi_aggregator_eco.frozen.toml``) and the mapping record
``runs/drop_flags_mapping.txt``. The taps are found by query, as listed
below. Where a signal has buffered copies, the copy with a pin nearest the
new cell is taken.

======================  ==============================================================
Tap                     Query
======================  ==============================================================
lane event strobes      the eight destination_pulse registers of the lanes' drop
                        crossings, or a copy through buffers or inverter pairs
address decode          nets whose truth table over the address and parser registers
                        equals address bits 3:0 = 0xB and address bits 7:4 = 0
write strobe            the net equal to word valid, write and last word
IDENT select            the net that is low only for a read of address 0 with no bank
                        read pending, which carries IDENT's bits into the read logic
write data bits 0, 1    word_data[16] and word_data[17] of the parser, or copies
read data bits 0, 1     the gate output shared by the four queue entries of the bit
                        alone, traced back through its repeaters; both heads carry
                        the data inverted, as random runs with the address held show
clock                   the nearest leaf of the core_clk tree with no clock gate above
reset                   the clear net of the register block's flops
======================  ==============================================================

No other unused address from 0x01 to 0x0F is cheaper. The low-nibble
decode of every one of them exists for the counter reads, and each needs
the same high-nibble term.

On the spare cells the change needs 25 gates and two flip-flops. The
registers cluster holds 10 gates, channel0 holds 7 at 335 um, and the
others lie 636 to 2,162 um away, while at ss with 0.3 ns input slew a
buf_2 drives 340 um within the 0.5 ns slew limit, an inv_2 370 um, a
mux2_1 180 um and a nor2_1 70 um. The nearest-first assignment, improved by
3,000 moves and swaps, still left 13 nets over the limit:

.. code-block:: text

   s_low1 from step_low1/Y: 3.920 ns over 783 um
   s_low0 from step_low0/Y: 3.097 ns over 613 um
   s_keep0 from keep0/Y: 2.544 ns over 914 um
   ...
   s_read_data0 from read_mux0/X: 0.655 ns over 243 um
   s_write_n from write_n/Y: 0.540 ns over 410 um

The limiting wires are the hops between clusters, which no spare can
repeat within the limit, and the read data taps, 130 to 210 um from the
registers cluster. The change was therefore mapped onto 16 new cells
placed on fill sites beside the register logic, in place of 39 fill cells.
Every spare stays as placed, and the ECO stage checks them against the
placement record at its start and end.

2. Trials
---------

======  ========================================================  ========================================
Run     Change                                                    Result
======  ========================================================  ========================================
d00     read select as and3b_1, driving both read muxes'           3 slew misses, 0.52 ns against 0.5, at
        select pins (11 fF each)                                   eco_drop_select/X and the two S pins;
                                                                   the mapping had estimated 0.32 ns
d00b    read select as and3b_4                                     limits clean; sign-off's netlist reader
                                                                   stopped on a cell and a net both named
                                                                   eco_drop_flag0
d01     new nets named eco_net_*                                   no router, antenna or wiring fault;
                                                                   sign-off pass (r13)
======  ========================================================  ========================================

The stage takes about 2 minutes at 8 threads, 30 seconds of it routing.
It destroys the wires of the 22 nets whose pins changed and routes them
again incrementally. The router also moved the wires of neighbouring nets,
so sign-off's frozen check counts 100 nets rerouted.

3. Results
----------

The table compares the release 1.1 layout (run r12) with the ECO layout
d01. Slack and limits come from the flow's own extraction (flow) or from
sign-off (r13).

==========================================  ===================  ===================
Figure                                      Release 1.1          ECO d01
==========================================  ===================  ===================
Standard cells, flops                       42,743, 9,345        42,759, 9,347
Cell area                                   552,595 um2          552,766 um2
Setup / hold, flow                          +0.068 / +0.103 ns   +0.068 / +0.103 ns
Setup / hold, sign-off                      +0.374 / +0.101 ns   +0.374 / +0.101 ns
Worst new path, setup at ss, sign-off       -                    +2.555 ns
Worst new path, hold at ff, sign-off        -                    +0.381 ns
Core insertion / skew at ss, clock report   3.313 / 0.396 ns     3.315 / 0.398 ns
Power, sign-off workload (estimate)         131.1 mW             131.1 mW
==========================================  ===================  ===================

The worst new path at ss runs from u_parser.register_address[5] through
the read logic of bit 1 and the two new cells of that bit into the status
queue entry 142. The new cells add 0.705 ns to it. From ``make eco-new-paths``
on r13's ss parasitics:

.. code-block:: text

   9.764 ^ _21759_/X (sky130_fd_sc_hd__o21a_1)
  10.034 v eco_read_mask1/Y (sky130_fd_sc_hd__nand2_1)
  10.469 ^ eco_read_mux1/Y (sky130_fd_sc_hd__mux2i_4)
  11.890 ^ rebuffer196201/Y (sky130_fd_sc_hd__inv_2)
  12.553   data arrival time
  15.108   data required time
   2.555   slack (MET)

The worst new hold path at ff is each flag's own hold loop, +0.381 ns.

Run r13 (``signoff run signoff/csi_aggregator_eco.toml --record -j 10``)
gave SIGNOFF PASS with 30 checks passed. The frozen check passed against
the rebuilt release 1.1 DEF with base layers, pins, pin order and outline
kept and met5 unchanged, and read cells_added 16, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 100. Its note was
``base_layers: frozen.except allows 55 changes`` (the 16 new cells and the
39 fill cells). equiv proved the ECO netlist against the resynthesized
patched RTL, and rtl against the patched RTL (337 of 28,640 points by
random cycles, in the rotator). The 17 figures went to runs/signoff.csv.

The project's checks on d01: scan shift 8 of 8 chains with the two flags
allowed off them, reset check 3 of 3, floorplan check 7 of 7, clock report
pass at ss and ff with the flags as core_clk sinks, capture-margin table
equal to the release one, 100 and 100 restarts (14,640 bytes) and the
drop_flags run on the ECO netlist, views 15 of 15. Each bad case failed as
expected (``make eco-checks-bad``).

4. Not checked
--------------

The mapping's slew and delay figures are estimates from Liberty tables
with 0.175 fF/um of wire and a 1.2 detour factor; d00 shows them reading
low for a net with large pin loads. The spare assignment is the best one
found by a local search, not a proof that none exists, and the capacity
and reach figures above are the argument. The random start of the flags is
exercised in the four-state runs and sign-off's gate-level runs, not in a
two-state random start of the RTL.
