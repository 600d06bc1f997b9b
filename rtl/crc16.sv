// ----------------------------------------------------------------------------
// crc16.sv
// CRC-16/CCITT-FALSE over two bytes per cycle
// ----------------------------------------------------------------------------
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // Bit-serial steps, most significant data bit first
  always_comb begin
    logic [15:0] crc;
    logic        feedback;

    crc = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ POLYNOMIAL;
      end
    end
    crc_out = crc;
  end

endmodule
