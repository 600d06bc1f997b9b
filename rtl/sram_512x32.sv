// ----------------------------------------------------------------------------
// sram_512x32.sv
// One SRAM macro with registered read ports
// ----------------------------------------------------------------------------
module sram_512x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        enable0,
  input  logic        write_enable0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;

  // Chip selects are held inactive in test mode
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (~enable0 | test_mode),
    .web0   (~write_enable0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clock),
    .csb1   (~enable1 | test_mode),
    .addr1  (address1),
    .dout1  (macro_data1)
  );

  // Read registers
  // The read data leaves the macro after the falling edge, so these
  // registers take the macro pins directly and stand beside them.
  always_ff @(posedge clock) begin
    read_data0 <= macro_data0;
    read_data1 <= macro_data1;
  end

endmodule
