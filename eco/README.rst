.. ----------------------------------------------------------------------------
.. README.rst
.. Scripts for a metal-only change on the spare cells
.. ----------------------------------------------------------------------------

===========
ECO scripts
===========

A change to the register map, the parser or the status queue after tape-out
is made in the metal layers alone, on the spare cells that the placement
stage leaves beside the logic and beside every counter event's driver
(design specification, section 6.5). The scripts below are kept for the
next such change on the release 1.5 base. Releases 1.2 and 1.4 were changes
of this kind. Their patches, change files, make stages and sign-off
configurations are kept in folders of their own (section 3), outside the
build and CI, and each runs only at its own commit (README, building
earlier releases).

1. Files
========

The kept files are listed below.

=======================  ======================================================
File                     Function
=======================  ======================================================
``change.tcl``           ECO stage on a copy of the final database: checks
                         every tap's driver and every spare against the
                         placement record, joins the spares to their nets as
                         a change file gives them, moves loads, reports the
                         change's slew and slack from placement parasitics,
                         and routes the changed nets again
``map_change.py``        finds the taps of a change in the final netlist by
                         query, assigns each gate a spare, estimates wire,
                         load and slew at ss of every new and tapped net, and
                         writes the change file and a mapping record
``netlist.py``           Liberty functions and delay tables, gate-level
                         Verilog and DEF placement for the mapper
``patched_design.py``    design description of a patched copy of the sources
``new_paths.tcl``        worst setup or hold paths and pin slews through a set
                         of cells at one corner
``clock_leaf.tcl``       sinks and slew of one clock leaf at one corner
=======================  ======================================================

2. Reuse
========

``change.tcl`` reads any change file with ``tap``, ``use``, ``pin`` and
``cut`` lines, so it serves a new change unchanged. It needs ``CHANGE_FILE``
and ``SPARE_RECORD`` (the place stage's ``spares.txt``) beside the usual
stage variables. ``netlist.py``, ``new_paths.tcl``, ``clock_leaf.tcl`` and
``patched_design.py`` are generic. In ``map_change.py`` the net queries
(copies through buffers and inverters, functions by truth table, ungated
clock leaves, the read data head of a queue bit), the spare assignment by
moves and swaps, the estimates and the reach figures are generic. Its tap
table ``find_taps``, gate table ``GATES``, load moves ``CUTS`` and the
request-dropped case describe the release 1.4 change and are rewritten for
the next one. The mapper estimates wire at 0.175 fF per um, below the
specification's planning figure of 0.24 fF per um, and its figures lay
within 0.04 ns of sign-off's on the release 1.4 change.

A new change also needs its patch and bench run in a copy of the sources,
its make stages, and a sign-off configuration of its own with the same
limits and a frozen table, as release 1.4 had at commit 12ca58d.

3. Earlier changes
==================

The folders below hold the change-specific files of the two metal-only
releases, as they stood at the commit that built each release. Their paths
inside the files are those of that commit, so each runs only there, with
``make signoff`` in a worktree of the commit. The current layout needs
none of them.

================  =======  =======  ===========================================
Folder            Release  Commit   Files
================  =======  =======  ===========================================
``release_1_4/``  1.4      12ca58d  READ_DROPPED on spares: read_dropped.patch,
                                    .change and .tcl, make stages eco.mk,
                                    checks.mk and source.mk, configuration
                                    csi_aggregator_eco.toml with its frozen
                                    table
``release_1_2/``  1.2      d346b1b  DROP_FLAGS on fill sites: drop_flags.patch,
                                    .change and .tcl, make stages eco.mk,
                                    checks.mk and source.mk, configuration
                                    csi_aggregator_eco.toml with its frozen
                                    table
================  =======  =======  ===========================================
