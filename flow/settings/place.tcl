# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement settings
# ----------------------------------------------------------------------------

set place_density      0.60
set place_seed         1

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

# A cell belongs to the unit of the longest prefix that its name starts with.
set spare_units {
  registers u_registers.
  status    u_registers.queue.
  parser    u_parser.
}

set spare_unit_mix {
  sky130_fd_sc_hd__sdfxtp_1 3
  sky130_fd_sc_hd__mux2_1   2
  sky130_fd_sc_hd__nand2_1  2
  sky130_fd_sc_hd__nor2_1   2
  sky130_fd_sc_hd__xor2_1   1
  sky130_fd_sc_hd__inv_2    2
  sky130_fd_sc_hd__buf_2    1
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
}
