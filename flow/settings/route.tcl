# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing, antenna and ECO settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# No capacity is held back. The channel between the first two bank
# columns, which carries the west arm's wires, and its mouths overflow at
# any share that leaves the detailed router spare tracks.
set layer_adjustments   {met1 0.00 met2 0.00 met3 0.00 met4 0.00}

# Timing-driven global routing pulls critical nets straight through the
# channel mouths and leaves an overflowing edge there, so the nets are
# routed by congestion alone and timing is repaired on the result.
set critical_net_share  0

# The fresh global route at the end of the stage leads nets round the
# channels, and its estimate read the worst setup path up to 0.5 ns below
# the same path after detailed routing and extraction. A draw within
# 0.2 ns of setup there is routed, and the ECO repairs the rest.
set route_setup_limit   -0.20
set route_hold_limit    0.0

# Sign-off's extraction read routed slews up to 25% above the estimates on
# global routes, so the repair there aims 20% under the limit.
set route_slew_margin   20

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Test pins held by case analysis in each mode, as the constraints set them
set test_constants {
  func  {scan_en 0 test_mode 0}
  shift {test_mode 1}
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

set bottom_layer        met1
set top_layer           met4
set filler_cells        {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO holds data slews to a tighter limit than the constraints' 0.5 ns,
# as sign-off's extraction read some routed nets up to 25% slower, clock
# nets too, and one net into an SRAM address pin 30% slower (0.43 against
# 0.56 ns). A clock gate cannot be split, so the leaf buffers behind one
# whose net is too slow are swapped for the cell given, whose input loads
# the gate less. A buf_16 becomes a clkbuf_16 of the same drive, since as a
# buf_8 it left 14 flops 3.5 ps over the typical clock slew limit. A leaf
# net over 0.22 ns at ss is split as well, since one of 25 flops read
# 150.3 ps at tt, over sign-off's 150 ps, at 0.231 ns at ss. The
# setup margin covers the 36 ps by which sign-off read the worst routed path
# slower than the flow.
set eco_max_slew        0.42
set eco_clock_slew      0.45
set eco_leaf_slew       0.22
set gate_leaf_sizes     {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set eco_setup_margin    0.06
set eco_hold_margin     0.05
set eco_rounds          6
set eco_route_retries    3
set eco_retry_violations 100
set antenna_rounds      3

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# Early branches, then early leaves, of the core tree get one delay cell
# each, chosen from these by their delay at the slow corner, until the core
# skew is within the aim: on global routes first, then on the routed wires.
# Arrivals are the late ones, with the derate, as the limits count them.
set route_balance_skew  0.45
set balance_skew        0.45

# No delay cell may take a group past the target insertion. It leaves
# 0.2 ns under the limit of 3.5 ns, for the ECO's changes and for sign-off's
# extraction, which read the r06 tree 0.04 ns later than the flow's.
set clock_insertion_target 3.30
set balance_cells {
  sky130_fd_sc_hd__clkbuf_2        0.16
  sky130_fd_sc_hd__clkbuf_1        0.20
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.36
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.49
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.54
}
