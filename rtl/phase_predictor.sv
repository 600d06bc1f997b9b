// ----------------------------------------------------------------------------
// phase_predictor.sv
// Rotation angle, sine and cosine for a request
// ----------------------------------------------------------------------------
module phase_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] now,
  input  logic [15:0] round_trip,
  input  logic [14:0] age_limit,
  input  logic        request_sampled,
  input  logic        request_state_valid,
  input  logic [31:0] state_data,
  output logic [15:0] cosine,
  output logic [15:0] sine,
  output logic        rotation_zero
);

  logic [7:1]         stage;

  logic [15:0]        now_sample;
  logic [15:0]        round_trip_sample;
  logic [14:0]        age_limit_sample;
  logic [15:0]        request_now;
  logic [15:0]        request_base;
  logic [14:0]        request_age_limit;

  logic [15:0]        elapsed;
  logic [15:0]        delta;
  logic signed [15:0] rate;
  logic [19:0]        product_low;
  logic [11:0]        product_high;
  logic [11:0]        offset;
  logic               expired;
  logic [9:0]         index_next;
  logic [9:0]         index;
  logic               zero;
  logic               zero_delayed;
  logic [15:0]        table_cosine;
  logic [15:0]        table_sine;

  // Request timing
  // stage[k] is high in the cycle that starts k edges after the request edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], request_sampled};
    end
  end

  // Register values at the request edge
  always_ff @(posedge clk) begin
    now_sample        <= now;
    round_trip_sample <= round_trip;
    age_limit_sample  <= age_limit;
  end

  always_ff @(posedge clk) begin
    if (request_sampled) begin
      request_now       <= now_sample;
      request_base      <= now_sample + round_trip_sample;
      request_age_limit <= age_limit_sample;
    end
  end

  // Elapsed time, word A on the read port
  always_ff @(posedge clk) begin
    elapsed <= request_now - state_data[15:0];
    delta   <= request_base - state_data[15:0];
    rate    <= state_data[31:16];
  end

  // Rate times dt, word B on the read port
  // The product is split on the low and high byte of dt, one 16 x 8
  // multiplier per half, and the halves are added in the angle sum. Only
  // the low 20 bits reach the index.
  always_ff @(posedge clk) begin
    product_low  <= 20'(rate * $signed({1'b0, delta[7:0]}));
    product_high <= 12'(rate * $signed(delta[15:8]));
    offset       <= state_data[15:4];
    expired      <= elapsed[15] | (elapsed[14:0] > request_age_limit);
  end

  // Angle and table index
  // index = ((offset * 16 + ((rate * dt + 8) >>> 4) + 32) >> 6) mod 1024, taken
  // as bits 19:10 of rate * dt + offset * 256 + 8 + 512 in 20 bits.
  assign index_next = 10'((product_low + {product_high, 8'h00} + {offset, 8'h00} + 20'd520) >> 10);

  always_ff @(posedge clk) begin
    index        <= index_next;
    zero         <= ~request_state_valid | expired;
    zero_delayed <= zero;
  end

  // Sine and cosine
  sincos_table u_table (
    .clk    (clk),
    .index  (index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Transport to the rotators, held for the whole request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine        <= '0;
      sine          <= '0;
      rotation_zero <= 1'b1;
    end else if (stage[7]) begin
      cosine        <= table_cosine;
      sine          <= table_sine;
      rotation_zero <= zero_delayed;
    end
  end

endmodule
