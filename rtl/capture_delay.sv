// ----------------------------------------------------------------------------
// capture_delay.sv
// Delay stage matching the lane clock mux
// ----------------------------------------------------------------------------
module capture_delay (
  input  logic pin,
  input  logic test_mode,
  output logic out
);

  // Same cell as the clock mux, so that data and clock see equal delay
  sky130_fd_sc_hd__mux2_2 delay_cell (
    .A0 (pin),
    .A1 (1'b0),
    .S  (test_mode),
    .X  (out)
  );

endmodule
