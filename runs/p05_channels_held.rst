Column channels kept free of cells
==================================

After detailed placement the floorplan check found ten cells in the soft
blockages over the column channels. Global placement honours soft
blockages, but legalization does not, and it moved cells from the crowded
rows along the top of the strip into the channels.

.. code-block:: text

   FAIL  keep-outs  10 standard cells in the notch, halos or blockages,
         first ['_44636_ in soft blockage', 'u_assembler.port1_address[20] in soft blockage', ...]

Moving those cells to the nearer end of their channel before legalization
left four, which the legalizer put back. The placement stage now puts a
hard copy of each channel blockage in place while the legalizer runs and
removes it before the placement check, since the taps in the channels are
fixed and may not lie under a hard blockage.

=====================  ========  ========
Figure                 p04       p05
=====================  ========  ========
Cells in channels      10        0
WNS (ns)               +0.11     +0.37
Largest move (um)      -         259
Floorplan check        6 of 7    7 of 7
=====================  ========  ========
