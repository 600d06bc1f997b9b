.. ----------------------------------------------------------------------------
.. README.rst
.. ECO scripts kept from release 1.2
.. ----------------------------------------------------------------------------

===========
ECO scripts
===========

Release 1.2 added the DROP_FLAGS register and IDENT revision 2 to the
release 1.1 database as 16 new cells on fill sites, with no other cell moved
or resized (design specification, section 6.6). From release 1.3 on,
DROP_FLAGS is part of the RTL and the block is built as a new base. The
patch, the change file, the ECO stage, their make rules and the ECO's
sign-off configuration are therefore no longer in the tree. They remain at
commit d346b1b, which is release 1.2.

This folder keeps the scripts that a later change can start from. None of
them runs in make or CI.

1. Files
========

The kept files are listed below.

==================  ===========================================================
File                Function
==================  ===========================================================
``map_change.py``   Finds the nets that a change taps in a final netlist, tries
                    the change on the spare cells, places it as new cells on
                    fill sites, estimates wire, load, slew and delay at ss, and
                    writes the change file, the mapping report and the frozen
                    table of the sign-off
``netlist.py``      Reads Liberty functions and delay tables, a gate-level
                    Verilog netlist and a DEF placement, and computes truth
                    tables and random simulations of nets for the mapper
``new_paths.tcl``   Reports the worst setup or hold paths through the new
                    cells at one corner
==================  ===========================================================

2. Generic and specific parts
=============================

``netlist.py`` is generic. ``new_paths.tcl`` is generic except that it
selects the new cells by the prefix ``eco_``, which the change file gave
every cell it added. In ``map_change.py`` the net queries (copies through
buffers and inverters, functions by truth table, clock leaves without a
clock gate), the fill search, the spare assignment by moves and swaps, the
estimates and the writers of the change file and frozen table are generic.
The parts in the table below describe the release 1.2 change alone and must
be written again for a later one.

==============================  ===============================================
Part of ``map_change.py``       Holds
==============================  ===============================================
``ADDRESS``, ``CONTROL``,       the parser, register and lane nets that the
``EVENTS``, ``WRITE_DATA``      taps of DROP_FLAGS are found from
``DROP_ADDRESS``                the register address 0x0B
``find_taps``                   the tap list: address nibbles, write strobe,
                                IDENT select, drop events, write data bits 0
                                and 1, read data, clock leaf, reset
``read_data_head``,             the read data of bits 0 and 1 ahead of the
``check_read_polarity``         status queue, checked against IDENT 0x43534901
``GATES``, ``CUTS``             the 16 new cells and the repeater inputs moved
                                onto the new read data
``SPARE_GATES``,                the same function built from the spares' cell
``SPARE_CUTS``                  types
``main``                        the inverted read data that the gates assume,
                                the register block as anchor, and the start
                                layout and reason text of the frozen table
==============================  ===============================================

3. Running
==========

The mapper has no make target. Its tap and gate tables describe DROP_FLAGS,
which the release 1.3 RTL already contains, so it maps nothing on the new
base until a later change replaces them.

``new_paths.tcl`` runs in OpenROAD from the top of the checkout with the
variables of ``scripts/timing_setup.tcl`` and one more, as below. It is run
once at ss with ``max`` and once at ff with ``min``, on the parasitics of
the sign-off run of the changed layout.

==============  ==============================================================
Variable        Value
==============  ==============================================================
``LAYOUT``      final DEF of the changed layout
``CORNER``      ``ss_100C_1v60`` or ``ff_n40C_1v95``
``CELL_LIB``    standard cell Liberty of that corner
``SDC_FILES``   ``constraints/func.sdc constraints/func_scan.sdc``
``PARASITICS``  SPEF of that corner from the sign-off run
``REPORT_DIR``  folder for the report
``PATH_DELAY``  ``max`` for setup, ``min`` for hold
==============  ==============================================================

The LEF and Liberty views (``TECH_LEF``, ``SC_LEF``, ``SRAM_LEF``,
``LIB_SRAM``) are the ones that the Makefile exports.

4. Other parts kept for a later change
======================================

The spare cells and their check stay in the base flow. The placement
records every spare in ``spares.txt``, and the flow's ECO stage refuses a
layout in which a spare has moved or changed (``check_spares``), which
``make spares-bad`` shows on a layout copy. The release checks take the
files of another layout on the make command line, as the release 1.2 ECO
used them. Flip-flops added without scan or reset are named in
``UNCHAINED_FLOPS``, ``RESET_PROBED`` and ``ADDED_FLOPS``, the bench files
of the gate-level restart run in ``GATE_BENCH``, and the hand-off views of
another layout get their own ``HANDOFF_DIR`` and ``HANDOFF_STAMP``. Left
unset, each of them serves the base layout.
