// ----------------------------------------------------------------------------
// falling_reset_synchronizer.sv
// Asynchronous assertion, release on a falling edge and two rising edges
// ----------------------------------------------------------------------------
module falling_reset_synchronizer (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_n
);

  logic       clear_n;
  logic       falling_stage;
  logic [1:0] stage;

  // The pin also clears the stages in test mode, so that shift never
  // sees a clear driven by other scanned flops.
  assign clear_n = test_mode ? test_reset_n : async_reset_n;

  always_ff @(negedge clock or negedge clear_n) begin
    if (!clear_n) begin
      falling_stage <= 1'b0;
    end else begin
      falling_stage <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], falling_stage};
    end
  end

  assign reset_n = test_mode ? test_reset_n : stage[1];

endmodule
