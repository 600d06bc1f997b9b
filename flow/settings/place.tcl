# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement settings
# ----------------------------------------------------------------------------

set place_density      0.60

# The channel between the first two bank columns and the notch corner
# carry the west arm's wires within a few percent of their capacity, so
# the placer's draw decides whether the block routes. Of 21 draws of the
# release netlist on the frozen outline, seeds 9, 13 and 18 routed globally
# without overflow, and seed 18 alone met setup there (+0.715 ns at ss).
set place_seed         18

# Global placement counts two free sites beside each cell, which keeps room
# for wires where the logic crowds the read channel and the inside corner.
set place_padding      2

set repair_slew_margin 10
set repair_cap_margin  10
set report_paths       20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_prefix          spare_
set spare_tie             sky130_fd_sc_hd__conb_1
set spare_row_width       24.0
set spare_cluster_spacing 150.0

# A cell belongs to the unit of the longest prefix that its name starts
# with. The last word names the unit's mix below.
set spare_units {
  registers u_registers.       register
  status    u_registers.queue. unit
  parser    u_parser.          unit
}

# The registers cluster carries a change of the size of release 1.2's
# DROP_FLAGS, 25 gates and two flops, on spares alone.
set spare_register_mix {
  sky130_fd_sc_hd__sdfxtp_1 3
  sky130_fd_sc_hd__mux2_1   7
  sky130_fd_sc_hd__nand2_1  6
  sky130_fd_sc_hd__nor2_1   8
  sky130_fd_sc_hd__xor2_1   1
  sky130_fd_sc_hd__inv_2    4
  sky130_fd_sc_hd__buf_2    2
  sky130_fd_sc_hd__buf_8    2
}

set spare_unit_mix {
  sky130_fd_sc_hd__sdfxtp_1 3
  sky130_fd_sc_hd__mux2_1   2
  sky130_fd_sc_hd__nand2_1  2
  sky130_fd_sc_hd__nor2_1   2
  sky130_fd_sc_hd__xor2_1   1
  sky130_fd_sc_hd__inv_2    2
  sky130_fd_sc_hd__buf_2    1
  sky130_fd_sc_hd__buf_8    2
}

# One smaller cluster stands in the read channel at each bank column.
set spare_channel_mix {
  sky130_fd_sc_hd__sdfxtp_1 1
  sky130_fd_sc_hd__mux2_1   1
  sky130_fd_sc_hd__nand2_1  2
  sky130_fd_sc_hd__nor2_1   1
  sky130_fd_sc_hd__xor2_1   1
  sky130_fd_sc_hd__inv_2    1
  sky130_fd_sc_hd__buf_2    1
  sky130_fd_sc_hd__buf_8    2
}

# ----------------------------------------------------------------------------
# Relays between spare clusters
# ----------------------------------------------------------------------------

# At ss a buf_8 with 0.42 ns at its input drives 665 um of met3 and met4
# wire (0.24 fF and 0.29 ohm per um) into the next buf_8 within 0.42 ns.
# Hops are planned on their Manhattan length times 1.2 for the router's
# detours, which leaves 554 um between relays.
set spare_hop_mix         {sky130_fd_sc_hd__buf_8 2}
set spare_hop_reach       665.0
set spare_hop_detour      1.2

# Relays keep this far from the channel of the core clock trunk, whose hub
# and branch drivers stand in the read channel at its foot.
set spare_trunk_port      core_clk
set spare_trunk_clearance 60.0
