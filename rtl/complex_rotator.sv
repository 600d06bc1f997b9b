// ----------------------------------------------------------------------------
// complex_rotator.sv
// Complex multiply, round and saturate
// ----------------------------------------------------------------------------
module complex_rotator (
  input  logic        clk,
  input  logic [31:0] coefficient,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] rotated
);

  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic        [15:0] cosine_held;
  logic        [15:0] sine_held;

  logic signed [24:0] i_cos_low;
  logic signed [23:0] i_cos_high;
  logic signed [24:0] q_sin_low;
  logic signed [23:0] q_sin_high;
  logic signed [24:0] i_sin_low;
  logic signed [23:0] i_sin_high;
  logic signed [24:0] q_cos_low;
  logic signed [23:0] q_cos_high;

  logic        [16:0] i_sum;
  logic        [16:0] q_sum;
  logic        [16:0] i_scaled;
  logic        [16:0] q_scaled;
  logic        [15:0] i_rotated;
  logic        [15:0] q_rotated;

  // Operand registers
  always_ff @(posedge clk) begin
    in_phase    <= coefficient[31:16];
    quadrature  <= coefficient[15:0];
    cosine_held <= cosine;
    sine_held   <= sine;
  end

  // Partial products
  // Each 16 x 16 product is split on the low and high byte of the cosine or
  // sine, so that one 16 x 8 multiplier stands between two registers.
  always_ff @(posedge clk) begin
    i_cos_low  <= in_phase * $signed({1'b0, cosine_held[7:0]});
    i_cos_high <= in_phase * $signed(cosine_held[15:8]);
    q_sin_low  <= quadrature * $signed({1'b0, sine_held[7:0]});
    q_sin_high <= quadrature * $signed(sine_held[15:8]);
    i_sin_low  <= in_phase * $signed({1'b0, sine_held[7:0]});
    i_sin_high <= in_phase * $signed(sine_held[15:8]);
    q_cos_low  <= quadrature * $signed({1'b0, cosine_held[7:0]});
    q_cos_high <= quadrature * $signed(cosine_held[15:8]);
  end

  // Sums, rounded and scaled by 2^-15
  assign i_sum = 17'(((32'(i_cos_high) <<< 8) + 32'(i_cos_low) - (32'(q_sin_high) <<< 8) - 32'(q_sin_low) + 32'sd16384) >>> 15);
  assign q_sum = 17'(((32'(i_sin_high) <<< 8) + 32'(i_sin_low) + (32'(q_cos_high) <<< 8) + 32'(q_cos_low) + 32'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    i_scaled <= i_sum;
    q_scaled <= q_sum;
  end

  // Saturation
  assign i_rotated = (i_scaled[16] != i_scaled[15]) ? {i_scaled[16], {15{~i_scaled[16]}}} : i_scaled[15:0];
  assign q_rotated = (q_scaled[16] != q_scaled[15]) ? {q_scaled[16], {15{~q_scaled[16]}}} : q_scaled[15:0];

  assign rotated = {i_rotated, q_rotated};

endmodule
