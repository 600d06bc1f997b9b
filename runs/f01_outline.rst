Outline and macro places from the first synthesis
=================================================

The outline follows from the synthesized standard-cell area of
0.363 mm2, the taps that the rows of the L will hold, and the nine macros
of 2.561 mm2, at 46% of the L core. The die is a polygon in the shape of
the L, so the notch has no rows, no cells and no grid, and needs no
blockage. The die measures 3,621.12 x 2,415.36 um with the notch above
and to the right of (1,810.56, 1,207.68). The core is inset by 5.52 um in
x and 5.44 um in y, so that its edges lie on the site and row grid, and
its L covers 6.494 mm2.

The macros stand as listed below. Each top edge lies 0.8 um above a
multiple of 6.9 um, which moved each row by less than 3.5 um from its
nominal place. Banks 2c and 2c+1 share column c, with the even bank in
the south row.

=======  ========  ========  ========  ======  ===================================
Bank     x (um)    y (um)    Top (um)  Orient  Place
=======  ========  ========  ========  ======  ===================================
u_bank0  455.40    46.56     463.10    R0      south row, column 0
u_bank1  455.40    743.46    1,160.00  MX      north row, column 0
u_bank2  1,218.54  46.56     463.10    R0      south row, column 1
u_bank3  1,218.54  743.46    1,160.00  MX      north row, column 1
u_bank4  1,981.68  46.56     463.10    R0      south row, column 2
u_bank5  1,981.68  743.46    1,160.00  MX      north row, column 2
u_bank6  2,744.82  46.56     463.10    R0      south row, column 3
u_bank7  2,744.82  743.46    1,160.00  MX      north row, column 3
u_bank8  1,061.68  1,267.86  1,684.40  MX      west arm, 60 um from the notch edge
=======  ========  ========  ========  ======  ===================================

The read channel between the rows is 280.4 um high. The columns stand
80.04 um apart, the strip leaves 449.9 um free at its west end and
187.7 um at its east end, and the gaps along the south edge and below
the notch are 41.1 um and 42.2 um. Each macro has a 10 um halo without
rows.

The pins stand on the edges below, on met3 on the west, east and notch
edges and on met2 on the south edge.

=========================================  =====  ================================
Pins                                       Count  Place
=========================================  =====  ================================
``rx_*`` of both lanes                     22     west edge, y 1,078.8 to 1,320.2
``me_*``                                   90     east edge, y 482.5 to 724.5
``tu_*``                                   17     notch edge, y 1,227.7 to 1,358.3
``scan_*``, ``test_mode``, ``core_rst_n``  19     south edge, x 60.0 to 225.6
``core_clk``                               1      south edge, x 1,941.4
=========================================  =====  ================================

After scan cells, repair and detailed placement the cells, taps and
macros fill 48.9% of the L core, against 46.0% from the synthesized
netlist.
