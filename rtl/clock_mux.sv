// ----------------------------------------------------------------------------
// clock_mux.sv
// Test clock selection at a lane clock pin
// ----------------------------------------------------------------------------
module clock_mux (
  input  logic clock_in,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  sky130_fd_sc_hd__mux2_2 select_cell (
    .A0 (clock_in),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock_out)
  );

endmodule
