// ----------------------------------------------------------------------------
// gray_event_crossing.sv
// Event count on Gray code into another clock
// ----------------------------------------------------------------------------
module gray_event_crossing (
  input  logic source_clock,
  input  logic source_reset_n,
  input  logic source_event,
  input  logic destination_clock,
  input  logic destination_reset_n,
  output logic destination_pulse
);

  logic [1:0] source_gray;
  logic [1:0] synced_gray;
  logic [1:0] seen_gray;

  // Two-bit Gray count, 00 01 11 10
  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      source_gray <= 2'b00;
    end else if (source_event) begin
      source_gray <= {source_gray[0], !source_gray[1]};
    end
  end

  bit_synchronizer #(
    .WIDTH (2)
  ) gray_sync (
    .clock   (destination_clock),
    .clear_n (destination_reset_n),
    .d       (source_gray),
    .q       (synced_gray)
  );

  // One pulse per step
  always_ff @(posedge destination_clock or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      seen_gray         <= 2'b00;
      destination_pulse <= 1'b0;
    end else begin
      seen_gray         <= synced_gray;
      destination_pulse <= synced_gray != seen_gray;
    end
  end

endmodule
