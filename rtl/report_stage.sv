// ----------------------------------------------------------------------------
// report_stage.sv
// Two staging buffers between the parser and the tracker
// ----------------------------------------------------------------------------
module report_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  k_phase,
  input  logic [15:0]  k_rate,
  input  logic [14:0]  age_limit,
  input  logic [15:0]  now,

  input  logic         fill_start,
  input  logic [7:0]   fill_user,
  input  logic [15:0]  fill_timestamp,
  input  logic         fill_beam_write,
  input  logic [3:0]   fill_beam,
  input  logic         fill_write,
  input  logic [3:0]   fill_word,
  input  logic [31:0]  fill_data,
  input  logic         fill_complete,
  input  logic         fill_cancel,
  output logic         fill_ready,

  output logic [1:0]   buffer_full,
  output logic [1:0]   buffer_busy,
  output logic [1:0]   serving_ready,
  input  logic         serving_select,
  output logic [31:0]  serving_coefficient,
  input  logic         header_select,
  output logic [7:0]   header_user,
  output logic [15:0]  header_timestamp,
  output logic [3:0]   header_beam,
  output logic [15:0]  header_k_phase,
  output logic [15:0]  header_k_rate,
  output logic [14:0]  header_age_limit,
  output logic [15:0]  header_now,
  input  logic         vector_select,
  output logic [511:0] stage_vector,
  input  logic [1:0]   buffer_release
);

  logic fill_buffer;

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  // A buffer is busy from the report's first word until the tracker
  // releases it, and full once its last word is in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      buffer_busy <= 2'b00;
      buffer_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_release[buffer]) begin
          buffer_busy[buffer] <= 1'b0;
          buffer_full[buffer] <= 1'b0;
        end
      end

      if (fill_start) begin
        buffer_busy[fill_buffer] <= 1'b1;
      end

      if (fill_cancel) begin
        buffer_busy[fill_buffer] <= 1'b0;
      end

      if (fill_complete) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer              <= !fill_buffer;
      end
    end
  end

  assign fill_ready = !buffer_busy[fill_buffer];

  // --------------------------------------------------------------------------
  // Headers
  // --------------------------------------------------------------------------

  logic [7:0]  user            [2];
  logic [15:0] timestamp       [2];
  logic [3:0]  beam            [2];
  logic [15:0] saved_k_phase   [2];
  logic [15:0] saved_k_rate    [2];
  logic [14:0] saved_age_limit [2];
  logic [15:0] saved_now       [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        user[buffer]            <= 8'd0;
        timestamp[buffer]       <= 16'd0;
        beam[buffer]            <= 4'd0;
        saved_k_phase[buffer]   <= 16'd0;
        saved_k_rate[buffer]    <= 16'd0;
        saved_age_limit[buffer] <= 15'd0;
        saved_now[buffer]       <= 16'd0;
      end
    end else begin
      if (fill_start) begin
        user[fill_buffer]            <= fill_user;
        timestamp[fill_buffer]       <= fill_timestamp;
        saved_k_phase[fill_buffer]   <= k_phase;
        saved_k_rate[fill_buffer]    <= k_rate;
        saved_age_limit[fill_buffer] <= age_limit;
        saved_now[fill_buffer]       <= now;
      end
      if (fill_beam_write) begin
        beam[fill_buffer] <= fill_beam;
      end
    end
  end

  assign header_user      = user[header_select];
  assign header_timestamp = timestamp[header_select];
  assign header_beam      = beam[header_select];
  assign header_k_phase   = saved_k_phase[header_select];
  assign header_k_rate    = saved_k_rate[header_select];
  assign header_age_limit = saved_age_limit[header_select];
  assign header_now       = saved_now[header_select];

  // --------------------------------------------------------------------------
  // Coefficient words
  // --------------------------------------------------------------------------

  logic [31:0] words [2][16];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    for (genvar word = 0; word < 16; word++) begin : words_of_buffer
      logic        word_enable;
      logic        word_clock;
      logic [31:0] stored_word;

      assign word_enable = fill_write && (fill_buffer == 1'(buffer)) && (fill_word == 4'(word));

      clock_gate word_gate (
        .clock       (clk),
        .enable      (word_enable),
        .scan_enable (scan_en),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored_word <= fill_data;
      end

      assign words[buffer][word] = stored_word;
    end
  end

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      stage_vector[32*word +: 32] = words[vector_select][word];
    end
  end

  // --------------------------------------------------------------------------
  // Serving coefficient
  // --------------------------------------------------------------------------

  // The serving beam's coefficient counts as ready in the cycle it is
  // written, and is then taken from the write data.
  logic [1:0] serving_written;
  logic [1:0] serving_writing;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      serving_writing[buffer] = fill_write && (fill_buffer == 1'(buffer)) && (fill_word == beam[buffer]);
      serving_ready[buffer]   = buffer_busy[buffer] && (serving_written[buffer] || serving_writing[buffer]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving_written <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (fill_start && (fill_buffer == 1'(buffer))) begin
          serving_written[buffer] <= 1'b0;
        end else if (serving_writing[buffer]) begin
          serving_written[buffer] <= 1'b1;
        end
      end
    end
  end

  assign serving_coefficient = serving_writing[serving_select] ? fill_data
                             : words[serving_select][beam[serving_select]];

endmodule
