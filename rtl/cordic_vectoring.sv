// ----------------------------------------------------------------------------
// cordic_vectoring.sv
// Vectoring CORDIC angle of one coefficient
// ----------------------------------------------------------------------------
module cordic_vectoring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        done,
  output logic [15:0] angle
);

  // x and y keep two guard bits, z four bits below the output angle
  localparam int WIDTH       = 20;
  localparam int ANGLE_WIDTH = 20;

  // Start angles, each with half an output step added for rounding
  localparam logic [ANGLE_WIDTH-1:0] HALF_TURN = 20'h80008;
  localparam logic [ANGLE_WIDTH-1:0] ROUNDING  = 20'h00008;

  // round(atan(2^-i) * 2^20 / (2 pi)), i = 0 to 15
  localparam logic [ANGLE_WIDTH-1:0] ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE,
    ITERATE
  } cordic_state_t;

  cordic_state_t state;
  logic [2:0]    step;

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        zero;
  logic        negative;
  logic [16:0] turned_i;
  logic [16:0] turned_q;
  logic [3:0]  shift;

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [ANGLE_WIDTH-1:0]  z;

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // Both components are shifted left by their common count of redundant
  // sign bits, so that small vectors keep their precision.
  logic [14:0] sign_changes;
  logic [3:0]  redundant_bits;

  assign sign_changes = (sample_i[15:1] ^ sample_i[14:0]) | (sample_q[15:1] ^ sample_q[14:0]);

  always_comb begin
    redundant_bits = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (sign_changes[bit_index]) begin
        redundant_bits = 4'(14 - bit_index);
      end
    end
  end

  // Half-turn pre-rotation into the right half plane
  logic [16:0] extended_i;
  logic [16:0] extended_q;

  assign extended_i = {sample_i[15], sample_i};
  assign extended_q = {sample_q[15], sample_q};

  // Negation can take one redundant bit away, which the 17-bit result
  // holds, so the shift count of the raw components stays safe.
  logic [16:0] shifted_i;
  logic [16:0] shifted_q;

  assign shifted_i = turned_i << shift;
  assign shifted_q = turned_q << shift;

  // --------------------------------------------------------------------------
  // Two iterations per cycle
  // --------------------------------------------------------------------------

  logic [3:0]             even_shift;
  logic [3:0]             odd_shift;
  logic [ANGLE_WIDTH-1:0] arctangent_even;
  logic [ANGLE_WIDTH-1:0] arctangent_odd;

  assign even_shift      = {step, 1'b0};
  assign odd_shift       = {step, 1'b1};
  assign arctangent_even = ARCTANGENT[even_shift];
  assign arctangent_odd  = ARCTANGENT[odd_shift];

  // First iteration of the pair, rotating toward y = 0
  logic                    clockwise_even;
  logic signed [WIDTH-1:0] x_even_term;
  logic signed [WIDTH-1:0] y_even_term;
  logic signed [WIDTH-1:0] x_middle;
  logic signed [WIDTH-1:0] y_middle;
  logic [ANGLE_WIDTH-1:0]  z_middle;

  assign clockwise_even = !y[WIDTH-1];
  assign x_even_term    = x >>> even_shift;
  assign y_even_term    = y >>> even_shift;
  assign x_middle       = clockwise_even ? x + y_even_term : x - y_even_term;
  assign y_middle       = clockwise_even ? y - x_even_term : y + x_even_term;
  assign z_middle       = clockwise_even ? z + arctangent_even : z - arctangent_even;

  // Second iteration of the pair
  logic                    clockwise_odd;
  logic signed [WIDTH-1:0] x_odd_term;
  logic signed [WIDTH-1:0] y_odd_term;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [ANGLE_WIDTH-1:0]  z_next;

  assign clockwise_odd = !y_middle[WIDTH-1];
  assign x_odd_term    = x_middle >>> odd_shift;
  assign y_odd_term    = y_middle >>> odd_shift;
  assign x_next        = clockwise_odd ? x_middle + y_odd_term : x_middle - y_odd_term;
  assign y_next        = clockwise_odd ? y_middle - x_odd_term : y_middle + x_odd_term;
  assign z_next        = clockwise_odd ? z_middle + arctangent_odd : z_middle - arctangent_odd;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      step     <= 3'd0;
      done     <= 1'b0;
      sample_i <= 16'd0;
      sample_q <= 16'd0;
      zero     <= 1'b0;
      negative <= 1'b0;
      turned_i <= 17'd0;
      turned_q <= 17'd0;
      shift    <= 4'd0;
      x        <= '0;
      y        <= '0;
      z        <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            sample_i <= in_i;
            sample_q <= in_q;
            state    <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          zero     <= (sample_i == 16'd0) && (sample_q == 16'd0);
          negative <= sample_i[15];
          shift    <= redundant_bits;
          if (sample_i[15]) begin
            turned_i <= -extended_i;
            turned_q <= -extended_q;
          end else begin
            turned_i <= extended_i;
            turned_q <= extended_q;
          end
          state <= ROTATE;
        end

        ROTATE: begin
          x     <= {shifted_i[16], shifted_i, 2'b00};
          y     <= {shifted_q[16], shifted_q, 2'b00};
          z     <= negative ? HALF_TURN : ROUNDING;
          step  <= 3'd0;
          state <= ITERATE;
        end

        default: begin
          x    <= x_next;
          y    <= y_next;
          z    <= z_next;
          step <= step + 3'd1;
          if (step == 3'd7) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign angle = zero ? 16'd0 : z[ANGLE_WIDTH-1:ANGLE_WIDTH-16];

endmodule
