// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v
// Simulation model of the 512 x 32 two-port SRAM
// ----------------------------------------------------------------------------
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer    lane;

  // Inputs registered at the rising edge
  always @(posedge clk0) begin
    select0  <= ~csb0;
    write0   <= ~web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= ~csb1;
    address1 <= addr1;
  end

  // Write, and read data after the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (mask0[lane]) begin
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // A read of the word that port 0 writes in the same cycle is undefined
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        $error("%m: port 1 reads address %0d while port 0 writes it", address1);
        dout1 <= 32'bx;
      end else begin
        dout1 <= memory[address1];
      end
    end
  end

endmodule
