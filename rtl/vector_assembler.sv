// ----------------------------------------------------------------------------
// vector_assembler.sv
// Request sampling, vector reads, beats and status merge
// ----------------------------------------------------------------------------
module vector_assembler #(
  parameter int ROTATORS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      me_req_valid,
  input  logic [7:0]                me_req_user,
  input  logic [6:0]                me_req_tag,
  output logic                      me_out_valid,
  output logic                      me_out_last,
  output logic [7:0]                me_out_tag,
  output logic [63:0]               me_out_data,

  output logic                      request_sampled,
  output logic [7:0]                request_user,
  output logic                      request_served,
  output logic                      request_dropped,

  output logic [8:0]                port1_enable,
  output logic [8:0][8:0]           port1_address,
  input  logic [7:0][31:0]          vector_data,

  input  logic                      rotation_zero,
  output logic [ROTATORS-1:0][31:0] rotator_input,
  input  logic [ROTATORS-1:0][31:0] rotator_output,

  input  logic                      status_valid,
  input  logic [6:0]                status_tag,
  input  logic [7:0]                status_address,
  input  logic [31:0]               status_data,
  output logic                      status_pop
);

  localparam int BEATS      = 16 / ROTATORS;
  localparam int GROUPS     = 8 / ROTATORS;
  localparam int BEAT_BITS  = $clog2(BEATS);
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  sampled_valid;
  logic [7:0]            sampled_user;
  logic [6:0]            sampled_tag;
  logic [BEAT_BITS-1:0]  spacing_count;
  logic                  spacing_ready;
  logic [5:1]            request_stage;
  logic [7:0]            request_user_held;
  logic [6:0]            request_tag_held;
  logic [7:0]            read_user;
  logic [6:0]            read_tag;

  logic                  read_active;
  logic [BEAT_BITS-1:0]  read_beat;
  logic                  launch_valid;
  logic [BEAT_BITS-1:0]  launch_beat;
  logic [8:0]            enable_next;
  logic [5:1]            beat_active;
  logic [BEAT_BITS-1:0]  beat_index [5:1];
  logic [GROUP_BITS-1:0] data_group;

  logic [6:0]            output_tag;
  logic                  output_zero;
  logic                  beat_now;
  logic [63:0]           beat_data;

  // --------------------------------------------------------------------------
  // Request sampling and spacing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
    end else begin
      sampled_valid <= me_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    sampled_user <= me_req_user;
    sampled_tag  <= me_req_tag;
  end

  assign request_sampled = sampled_valid & spacing_ready;
  assign request_user    = sampled_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= '0;
      spacing_ready <= 1'b1;
    end else if (request_sampled) begin
      spacing_count <= BEAT_BITS'(BEATS - 1);
      spacing_ready <= 1'b0;
    end else if (spacing_count != '0) begin
      spacing_count <= spacing_count - 1'b1;
      spacing_ready <= (spacing_count == BEAT_BITS'(1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_served  <= 1'b0;
      request_dropped <= 1'b0;
      request_stage   <= '0;
    end else begin
      request_served  <= request_sampled;
      request_dropped <= sampled_valid & ~spacing_ready;
      request_stage   <= {request_stage[4:1], request_sampled};
    end
  end

  // Request context
  // The next request can be sampled while this one still reads its vector,
  // so the user and tag are copied once more before the vector reads.
  always_ff @(posedge clk) begin
    if (request_sampled) begin
      request_user_held <= sampled_user;
      request_tag_held  <= sampled_tag;
    end
    if (request_stage[4]) begin
      read_user <= request_user_held;
      read_tag  <= request_tag_held;
    end
  end

  // --------------------------------------------------------------------------
  // Port 1 reads
  // --------------------------------------------------------------------------

  // Bank 8 takes word A and then word B of the tracker state, and the vector
  // banks take one group per beat.
  assign launch_valid = request_stage[5] | (read_active & (read_beat != BEAT_BITS'(BEATS - 1)));
  assign launch_beat  = request_stage[5] ? '0 : read_beat + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat   <= '0;
    end else begin
      read_active <= launch_valid;
      read_beat   <= launch_beat;
    end
  end

  always_comb begin
    enable_next[8] = request_sampled | request_stage[1];
    for (int bank = 0; bank < 8; bank++) begin
      enable_next[bank] = launch_valid & (launch_beat[GROUP_BITS-1:0] == GROUP_BITS'(bank / ROTATORS));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_enable <= '0;
    end else begin
      port1_enable <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sampled) begin
      port1_address[8] <= {sampled_user, 1'b0};
    end else if (request_stage[1]) begin
      port1_address[8] <= {request_user_held, 1'b1};
    end
    for (int bank = 0; bank < 8; bank++) begin
      port1_address[bank] <= {read_user, launch_beat[BEAT_BITS-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  // Beat j is launched to port 1 at E+6+j, registered at the macro at E+8+j,
  // at the rotators at E+9+j, and leaves the output register at E+12+j.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active <= '0;
    end else begin
      beat_active <= {beat_active[4:1], read_active};
    end
  end

  always_ff @(posedge clk) begin
    beat_index[1] <= read_beat;
    for (int i = 2; i <= 5; i++) begin
      beat_index[i] <= beat_index[i-1];
    end
  end

  // Rotator inputs
  assign data_group = beat_index[2][GROUP_BITS-1:0];

  for (genvar rotator = 0; rotator < ROTATORS; rotator++) begin : rotator_inputs
    assign rotator_input[rotator] = vector_data[data_group * ROTATORS + rotator];
  end

  // Tag and zero flag for the whole vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_tag  <= '0;
      output_zero <= 1'b1;
    end else if (beat_active[4] && beat_index[4] == '0) begin
      output_tag  <= read_tag;
      output_zero <= rotation_zero;
    end
  end

  assign beat_now = beat_active[5];

  always_comb begin
    beat_data = '0;
    for (int rotator = 0; rotator < ROTATORS; rotator++) begin
      beat_data[32*rotator +: 32] = output_zero ? 32'h0 : rotator_output[rotator];
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Status words leave only in cycles without a beat
  assign status_pop = status_valid & ~beat_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_out_valid <= 1'b0;
      me_out_last  <= 1'b0;
      me_out_tag   <= '0;
      me_out_data  <= '0;
    end else if (beat_now) begin
      me_out_valid <= 1'b1;
      me_out_last  <= (beat_index[5] == BEAT_BITS'(BEATS - 1));
      me_out_tag   <= {1'b0, output_tag};
      me_out_data  <= beat_data;
    end else if (status_valid) begin
      me_out_valid <= 1'b1;
      me_out_last  <= 1'b1;
      me_out_tag   <= {1'b1, status_tag};
      me_out_data  <= {24'h0, status_address, status_data};
    end else begin
      me_out_valid <= 1'b0;
      me_out_last  <= 1'b0;
      me_out_tag   <= '0;
      me_out_data  <= '0;
    end
  end

endmodule
