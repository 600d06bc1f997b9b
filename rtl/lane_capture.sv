// ----------------------------------------------------------------------------
// lane_capture.sv
// DDR capture flops and byte pair stages
// ----------------------------------------------------------------------------
module lane_capture (
  input  logic       clock,
  input  logic [7:0] data,
  input  logic       frame,
  output logic [7:0] older_data,
  output logic       older_frame,
  output logic [7:0] newer_data,
  output logic       newer_frame,
  output logic       lookahead_frame
);

  // {frame, data} in every register below
  logic [8:0] rise_capture;
  logic [8:0] fall_capture;
  logic [8:0] stage1_older;
  logic [8:0] stage1_newer;
  logic [8:0] stage2_older;
  logic [8:0] stage2_newer;

  // Capture at the pins
  always_ff @(posedge clock) begin
    rise_capture <= {frame, data};
  end

  always_ff @(negedge clock) begin
    fall_capture <= {frame, data};
  end

  // None of these stages has a reset. They keep the idle level across a
  // clock stop, so that a lane leaving reset while its clock is stopped
  // still sees frame low ahead of the first byte after the restart.
  // The fall_capture to stage1_newer path is a half-cycle path.
  always_ff @(posedge clock) begin
    stage1_older <= rise_capture;
    stage1_newer <= fall_capture;
    stage2_older <= stage1_older;
    stage2_newer <= stage1_newer;
  end

  assign older_data      = stage2_older[7:0];
  assign older_frame     = stage2_older[8];
  assign newer_data      = stage2_newer[7:0];
  assign newer_frame     = stage2_newer[8];
  assign lookahead_frame = stage1_older[8];

endmodule
