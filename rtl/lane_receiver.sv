// ----------------------------------------------------------------------------
// lane_receiver.sv
// One receive lane from the pins to the core
// ----------------------------------------------------------------------------
module lane_receiver (
  input  logic        rx_clk,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        lane_abort,
  output logic        frame_available,
  output logic [32:0] read_word,
  input  logic        read_pop,
  output logic        crc_error,
  output logic        length_error,
  output logic        type_error,
  output logic        overflow
);

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic       lane_clock;
  logic [7:0] delayed_data;
  logic       delayed_frame;

  clock_mux lane_clock_mux (
    .clock_in   (rx_clk),
    .test_clock (core_clk),
    .test_mode  (test_mode),
    .clock_out  (lane_clock)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data_delays
    capture_delay data_delay (
      .pin       (rx_data[bit_index]),
      .test_mode (test_mode),
      .out       (delayed_data[bit_index])
    );
  end

  capture_delay frame_delay (
    .pin       (rx_frame),
    .test_mode (test_mode),
    .out       (delayed_frame)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic lane_clear_n;
  logic read_clear_n;
  logic lane_reset_n;

  lane_reset_control reset_control (
    .core_clock       (core_clk),
    .core_reset_n     (core_rst_n),
    .core_reset_pin_n (core_rst_pin_n),
    .test_mode        (test_mode),
    .lane_reset_pin_n (rx_rst_n),
    .lane_abort       (lane_abort),
    .lane_clear_n     (lane_clear_n),
    .read_clear_n     (read_clear_n)
  );

  // Release on the second rising lane edge, so only once the clock runs
  reset_synchronizer lane_reset_sync (
    .clock         (lane_clock),
    .async_reset_n (lane_clear_n),
    .test_mode     (test_mode),
    .test_reset_n  (core_rst_pin_n),
    .reset_n       (lane_reset_n)
  );

  // Rises at the second rising edge after the first falling edge that
  // follows the clear, so that the deframer first sees it high together
  // with that falling-edge sample. Until then the newer byte may hold a
  // value loaded before the clear or before the clock first ran, and it
  // starts no frame.
  logic newer_released;

  falling_reset_synchronizer newer_reset_sync (
    .clock         (lane_clock),
    .async_reset_n (lane_clear_n),
    .test_mode     (test_mode),
    .test_reset_n  (core_rst_pin_n),
    .reset_n       (newer_released)
  );

  // --------------------------------------------------------------------------
  // Capture and deframer
  // --------------------------------------------------------------------------

  logic [7:0]  older_data;
  logic        older_frame;
  logic [7:0]  newer_data;
  logic        newer_frame;
  logic        lookahead_frame;
  logic        fifo_full;
  logic        write_request;
  logic [32:0] write_word;
  logic        frame_commit;
  logic        frame_discard;
  logic        overflow_drop;
  logic        type_drop;
  logic        length_drop;
  logic        crc_drop;

  lane_capture capture (
    .clock           (lane_clock),
    .data            (delayed_data),
    .frame           (delayed_frame),
    .older_data      (older_data),
    .older_frame     (older_frame),
    .newer_data      (newer_data),
    .newer_frame     (newer_frame),
    .lookahead_frame (lookahead_frame)
  );

  lane_deframer deframer (
    .clock           (lane_clock),
    .reset_n         (lane_reset_n),
    .newer_released  (newer_released),
    .older_data      (older_data),
    .older_frame     (older_frame),
    .newer_data      (newer_data),
    .newer_frame     (newer_frame),
    .lookahead_frame (lookahead_frame),
    .fifo_full       (fifo_full),
    .write_request   (write_request),
    .write_word      (write_word),
    .frame_commit    (frame_commit),
    .frame_discard   (frame_discard),
    .overflow_drop   (overflow_drop),
    .type_drop       (type_drop),
    .length_drop     (length_drop),
    .crc_drop        (crc_drop)
  );

  // --------------------------------------------------------------------------
  // Packet FIFO
  // --------------------------------------------------------------------------

  packet_fifo fifo (
    .write_clock     (lane_clock),
    .write_reset_n   (lane_reset_n),
    .scan_en         (scan_en),
    .write_request   (write_request),
    .write_word      (write_word),
    .frame_commit    (frame_commit),
    .frame_discard   (frame_discard),
    .full            (fifo_full),
    .read_clock      (core_clk),
    .read_reset_n    (read_clear_n),
    .read_pop        (read_pop),
    .frame_available (frame_available),
    .read_word       (read_word)
  );

  // --------------------------------------------------------------------------
  // Drop events
  // --------------------------------------------------------------------------

  gray_event_crossing overflow_crossing (
    .source_clock        (lane_clock),
    .source_reset_n      (lane_reset_n),
    .source_event        (overflow_drop),
    .destination_clock   (core_clk),
    .destination_reset_n (read_clear_n),
    .destination_pulse   (overflow)
  );

  gray_event_crossing type_crossing (
    .source_clock        (lane_clock),
    .source_reset_n      (lane_reset_n),
    .source_event        (type_drop),
    .destination_clock   (core_clk),
    .destination_reset_n (read_clear_n),
    .destination_pulse   (type_error)
  );

  gray_event_crossing length_crossing (
    .source_clock        (lane_clock),
    .source_reset_n      (lane_reset_n),
    .source_event        (length_drop),
    .destination_clock   (core_clk),
    .destination_reset_n (read_clear_n),
    .destination_pulse   (length_error)
  );

  gray_event_crossing crc_crossing (
    .source_clock        (lane_clock),
    .source_reset_n      (lane_reset_n),
    .source_event        (crc_drop),
    .destination_clock   (core_clk),
    .destination_reset_n (read_clear_n),
    .destination_pulse   (crc_error)
  );

endmodule
