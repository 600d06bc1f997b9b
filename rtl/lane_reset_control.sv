// ----------------------------------------------------------------------------
// lane_reset_control.sv
// Lane reset sequence in the core clock
// ----------------------------------------------------------------------------
module lane_reset_control (
  input  logic core_clock,
  input  logic core_reset_n,
  input  logic core_reset_pin_n,
  input  logic test_mode,
  input  logic lane_reset_pin_n,
  output logic lane_abort,
  output logic lane_clear_n,
  output logic read_clear_n
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic       lane_reset_seen_n;
  logic [1:0] hold_count;

  // The pin is synchronized for assertion as well as release, and reads
  // as in reset while the core is in reset.
  bit_synchronizer #(
    .WIDTH (1)
  ) lane_reset_sync (
    .clock   (core_clock),
    .clear_n (core_reset_n),
    .d       (lane_reset_pin_n),
    .q       (lane_reset_seen_n)
  );

  // Sequence states, by {lane_abort, lane_clear_n, hold_count}:
  //   idle   0 1 0   abort on a lane reset
  //   abort  1 1 0   clear in the next cycle, whatever the pin does
  //   clear  1 0 0   until the lane reset is released
  //   hold   1 1 n   abort held n more cycles after the clear ends
  // The parser leaves the lane one cycle before the clear, so that no
  // head word or frame count changes inside its setup window.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_abort   <= 1'b1;
      lane_clear_n <= 1'b0;
      hold_count   <= 2'd0;
    end else if (!lane_abort) begin
      if (!lane_reset_seen_n) begin
        lane_abort <= 1'b1;
      end
    end else if (!lane_clear_n) begin
      if (lane_reset_seen_n) begin
        lane_clear_n <= 1'b1;
        hold_count   <= HOLD_CYCLES;
      end
    end else if (hold_count == 2'd0) begin
      lane_clear_n <= 1'b0;
    end else if (!lane_reset_seen_n) begin
      lane_clear_n <= 1'b0;
      hold_count   <= 2'd0;
    end else begin
      hold_count <= hold_count - 2'd1;
      lane_abort <= hold_count != 2'd1;
    end
  end

  // The read side takes the pin in test mode, like every other clear
  assign read_clear_n = test_mode ? core_reset_pin_n : lane_clear_n;

endmodule
