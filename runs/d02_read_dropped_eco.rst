READ_DROPPED ECO on the release 1.3 layout
==========================================

Release 1.4 adds bit 2 of DROP_FLAGS (READ_DROPPED) and IDENT revision 3 to
the release 1.3 final database in the metal layers alone. Make rebuilds the
release 1.3 layout from the unchanged tree, and the ECO stage
``eco/read_dropped.tcl`` applies the change file ``eco/read_dropped.change``
to a copy of its final database, using spare cells only. Runs m01 and m02
are mappings, t01 to t05 trials of the ECO stage at 8 threads, r19 a whole
``signoff run --record`` of the ECO configuration on layout t05, and r20 the
``make signoff`` of the release commit from a clean checkout.

1. Mapping
----------

``make eco-map`` runs ``eco/map_change.py`` on the release 1.3 final
netlist and DEF. It writes the change file and the mapping record
``runs/read_dropped_mapping.txt``. The taps are found by query, as listed
below, and of the candidates of a tap the one with a pin nearest its gate
is taken.

======================  ==============================================================
Tap                     Query
======================  ==============================================================
read and write strobes  nets whose truth table over the parser's word valid, last
                        word, read and write registers is that strobe
address decodes         nets whose truth table over the register address is "not
                        0x0B" and "not 0x00"
queue full, bank read,  the registers u_registers.queue.occupied[3],
write data bit 2        u_registers.bank_read_request and u_parser.word_data[18], or a
                        copy of the same polarity through buffers and inverters
read data bits 0, 2     the net that reaches all four queue entries of the bit and
                        reads the bank data, then its one inverter; random runs with
                        the address held confirm that both read release 1.3's values
clock                   the nearest leaf of the core_clk tree with no clock gate above
reset                   the clear net of the register block's flops
======================  ==============================================================

Mapping m01 put the read data muxes between the gate that makes each read
data bit and its inverter. Both gates are a221o_1, and the estimates read
0.489 and 0.478 ns on them and 0.426 ns on the new read data net of bit 0,
over the 0.42 ns planned for every net of the change. Mapping m02, the one
committed, taps the inverters' outputs (inv_6 and inv_4) and drives the
queue entries from the two buf_8 spares of the registers cluster, so the
weak gates keep their short nets. It takes 16 spares, 14 of them in the
registers cluster, with the status cluster's buf_8 carrying queue full
(517 um) and relay0's buf_8 the write strobe (315 um). No net is estimated
over 0.42 ns:

.. code-block:: text

   tap  net225073   rebuffer225804/Y inv_4   203.9 um  95.1 fF  0.409 ns (0.253 before)
   tap  net221426   rebuffer221426/X buf_4   203.0 um  90.0 fF  0.399 ns (0.234 before)
   new  eco_net_read_data0_n  spare_registers_buf8_1/X  510.5 um  96.1 fF  0.253 ns
   nets over the 0.42 ns planning slew: 0

The gate table and the spares left are in the specification, section 6.7.
The same record gives the request-dropped case of section 6.5: its event
comes from u_assembler.request_dropped (sdfrtp_1), 208 um from the nearest
spare buffer, and a tap there reads 0.853 ns against 0.218 ns before.

2. ECO stage
------------

The stage checks every tap's driver and every spare's cell and tie against
the change file, connects, reports the change from placement parasitics,
destroys the wires of the touched nets and routes them again. Trials t01 to
t03 stopped at the edit.

=====  ====================================================  =============================================
Trial  Result                                                Fix
=====  ====================================================  =============================================
t01    ODB-0370, the spare is dont_touch                     the flag is lifted from the spares taken for
                                                             the edit and set again after it
t02    ODB-0372, the spare's tie net is dont_touch           the same for the nets on their pins
t03    the slew query of the estimate report was unknown     pin properties slew_max, slack_max, slack_min
t04    routed in 78 s, 0 router, antenna and wiring faults   none
t05    t04 with the report in ns, the layout of r19 and r20  none
=====  ====================================================  =============================================

Global routing found 6 antenna violations on the rerouted nets, and the
detailed router cured them by its own layer changes. check_antennas then
found none, so the jumper repair that the stage holds in reserve did not
run, and no diode was added.

3. Before and after
-------------------

Timing in sign-off (r18 for release 1.3, r19 for the ECO) is listed below,
in ns.

=====================================  =======================  =======================
Figure                                 Release 1.3              ECO
=====================================  =======================  =======================
setup, func, ss / tt / ff              0.697 / 2.229 / 2.398    0.696 / 2.229 / 2.398
hold, func, ss / tt / ff               0.334 / 0.173 / 0.108    0.334 / 0.173 / 0.108
setup, shift, ss / tt / ff             0.390 / 1.762 / 2.433    0.390 / 1.762 / 2.433
hold, shift, ss / tt / ff              0.334 / 0.173 / 0.107    0.334 / 0.173 / 0.107
core_clk insertion / skew, ss          3.375 / 0.441            3.376 / 0.442
=====================================  =======================  =======================

The paths through the spares taken have at least 1.498 ns of setup slack at
ss and 0.385 ns of hold slack at ff (``make eco-new-paths`` on r19's
parasitics).

The clock leaf that the flop joins is listed below (``make
eco-clock-leaf``, sign-off parasitics).

==========================================  =====  ==========================  ==========================
Leaf                                        Sinks  Worst sink slew, ss         Worst sink slew, tt
==========================================  =====  ==========================  ==========================
clknet_leaf_28_core_clock_column1_1226879   24     0.165 ns                    0.109 ns
the same with spare_registers_sdfxtp_2      25     0.167 ns                    0.111 ns
==========================================  =====  ==========================  ==========================

The slew of each net of the change is compared below, in ns, as the mapping
estimated it, as the flow read it from placement parasitics before routing
and from its own extraction after, and as sign-off's ss parasitics give it.
The flow's figures are the worst over its scenes.

=========================  ========  =======  =====  =====  ========
Net                        Driver    Mapping  Place  Route  Sign-off
=========================  ========  =======  =====  =====  ========
net225073 (not 0x0B)       inv_4     0.409    0.291  0.399  0.398
net221426 (bank read)      buf_4     0.399    0.312  0.440  0.416
net225239 (not 0x00)       inv_4     0.340    0.234  0.334  0.338
net224908 (queue full)     inv_4     0.309    0.278  0.335  0.326
net228983 (write strobe)   buf_4     0.247    0.220  0.338  0.324
net217623 (reset)          buf_2     0.278    0.256  0.330  0.310
net220156 (read strobe)    inv_6     0.319    0.191  0.300  0.288
eco_net_full               buf_8     0.245    0.206  0.301  0.302
eco_net_read_data2_n       buf_8     0.214    0.178  0.279  0.289
eco_net_read_data0_n       buf_8     0.253    0.214  0.256  0.252
eco_net_ident_select       nor2_1    0.244    0.208  0.258  0.240
=========================  ========  =======  =====  =====  ========

The mapping read within 0.04 ns of sign-off on the nets listed, high on
some and low on others. It read the two read data inverters high, since it
kept their old loads, which the change moves to the buf_8 outputs. The
flow's extraction read the bank read net 0.024 ns over sign-off and over the
0.42 ns plan.

4. Sign-off
-----------

Run r19 gave SIGNOFF PASS for ``csi_aggregator_eco`` with 30 checks passed
and wrote its figures to ``runs/signoff.csv`` in place of release 1.2's.
The frozen check passed 9 of 9 against the release 1.3 DEF, keeping
base_layers, placement, clock_tree, ports, pins, pin_order, outline and
met5, with one exception, the flop's join to the clock leaf:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 497 s
           note: clock_tree: frozen.except allows 1 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 385

The router moved the wires of 385 nets, the 44 whose wires the stage destroyed and
their neighbours. A first ``--only frozen,slack,electrical`` run failed the
frozen check, because the table named spare_registers_sdfxtp_0, the flop
of the plan, where the mapping had taken spare_registers_sdfxtp_2. The
project's checks then refused the taken flop twice: the floorplan check
allowed only flops without scan data off the chains, and the clock report
counted every spare on a clock as a fault. Both now take a spare named by
the change, and still refuse one that is not (``make eco-checks-bad``).

Run r20, the ``make signoff`` of commit 12ca58d from a clean checkout,
rebuilt release 1.3 with a final DEF equal to r18's and the ECO with a
final DEF and netlist equal to t05's. It gave SIGNOFF PASS for
``csi_aggregator`` (30 passed) and ``csi_aggregator_eco`` (31 passed, the
record check among them, 19 of 19), with the same frozen figures. Sign-off
caught 28 of 30 mutants on the patched design, the tracker mutant
surviving as on release 1.3, where an earlier run of the ECO's function
checks had proved it. The project's checks on both layouts are listed in
``runs/r20_signoff_summary.txt``.

5. Unchecked
------------

The step-wins rule of bit 2 cannot be reached, since a read and a write
never execute in one cycle. A copy of the RTL in which the clear wins
passes the bench. The mapping's wire figure (0.175 fF/um) is below the
0.24 fF/um of routed met3 and met4 in the specification, section 7.1. DRC
density, the SRAM's typical-only view and the random-cycle proof points are
as in release 1.3.
