# ----------------------------------------------------------------------------
# spares.tcl
# Spare buffer settings for the counter events
# ----------------------------------------------------------------------------

# The inputs of the register block's event counters, in address order from
# 0x10. Each event is found from bit 0 of its counter.
set spare_event_counter u_registers.counters
set spare_events {
  report_committed report_stale report_future report_out_of_order
  lane0_crc_error lane0_length_error lane0_type_error lane0_overflow
  lane1_crc_error lane1_length_error lane1_type_error lane1_overflow
  request_served request_dropped read_dropped frame_abandoned
}
set spare_event_depth   6

# A tap on an event is planned as a hop is, with 0.42 ns at the driver's
# inputs and at most 0.42 ns at its output over met3 and met4 wire. The
# driver's net as placed, the wire to the spare and the spare's input make
# its load. An event spare stands within the search distance of its driver.
# The plan keeps the margin of wire in hand for legalization, which moves
# the drivers after the spares are placed.
set spare_event_buffers {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_8}
set spare_planned_slew  0.42
set spare_wire_cap      0.24
set spare_event_search  40.0
set spare_event_margin  20.0
