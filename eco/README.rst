.. ----------------------------------------------------------------------------
.. README.rst
.. Release 1.4 ECO on the release 1.3 database
.. ----------------------------------------------------------------------------

===========
ECO scripts
===========

Release 1.4 adds bit 2 of DROP_FLAGS (READ_DROPPED) and IDENT revision 3 to
the release 1.3 database in the metal layers alone, on the spare cells
(design specification, section 6.7). The RTL, model, bench, constraints and
flow of the tree stay at release 1.3, so make builds the release 1.3 final
database first. The function change is a patch that make applies to a copy
of the sources, and the layout change is a script on a copy of the release
1.3 final database.

1. Files
========

The files of the change are listed below.

=========================  ====================================================
File                       Function
=========================  ====================================================
``read_dropped.patch``     the change to a copy of rtl/, model/ and tb/: bit 2
                           of DROP_FLAGS, IDENT revision 3 and the bench run
                           ``read_dropped``
``patched_design.py``      design description of the patched copy
``source.mk``              patched copy, its bench run and its bad cases
``map_change.py``          finds the taps of the change in the release 1.3
                           final netlist by query, assigns each gate a spare,
                           estimates wire, load and slew at ss of every new
                           net and of every tapped net, and writes the change
                           file and the mapping record
``netlist.py``             Liberty functions and delay tables, gate-level
                           Verilog and DEF placement for the mapper
``read_dropped.change``    the change file that the mapper wrote (generated,
                           committed)
``read_dropped.tcl``       the ECO stage: checks every tap's driver and every
                           spare, joins the spares to their nets, moves the
                           read data loads, reports the change's slew and
                           slack from placement parasitics, and routes the
                           changed nets again
``eco.mk``                 mapping, synthesis of the patched RTL, ECO stage,
                           final layout, GDS and picture
``checks.mk``              the project's checks on the ECO layout and their
                           bad inputs
``new_paths.tcl``          worst setup or hold paths through a set of cells
                           at one corner
=========================  ====================================================

The mapping record is ``runs/read_dropped_mapping.txt``, and the ECO's
sign-off configuration ``signoff/csi_aggregator_eco.toml`` with its frozen
table in ``signoff/csi_aggregator_eco.frozen.toml``.

2. Running
==========

The mapper runs by hand on the release 1.3 layout (``make eco-map``), since
its outputs are committed. Every other step runs in ``make signoff``, and
each can be made alone, as below.

=========================  ====================================================
Target                     Result
=========================  ====================================================
``eco-source``             patched copy in build/read_dropped/source
``eco-bench``              read_dropped run of the patched bench on the RTL
``eco-bench-bad``          the same on three broken copies, each of which
                           must fail with its own message
``eco-synth``              synthesized patched RTL, for sign-off's equivalence
                           check
``read-dropped``           ECO stage in build/read_dropped/eco
``read-dropped-final``     final DEF, database, netlist, GDS and picture in
                           build/read_dropped/final
``eco-checks``             scan shift, reset check, floorplan check, clock
                           report, capture margin, restart on the netlist,
                           read_dropped run on the netlist and hand-off views
                           of the ECO layout
``eco-checks-bad``         each of those checks on a bad input
=========================  ====================================================

3. Generic and specific parts
=============================

``netlist.py`` and ``new_paths.tcl`` are generic. In ``map_change.py`` the
net queries (copies through buffers and inverters, functions by truth table,
ungated clock leaves, the read data head of a queue bit), the spare
assignment by moves and swaps, the estimates and the reach figures are
generic. The tap table of ``find_taps``, the gate table ``GATES``, the load
moves ``CUTS`` and the request-dropped case describe the release 1.4 change
alone. ``read_dropped.tcl`` reads any change file of the same form.
