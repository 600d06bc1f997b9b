// ----------------------------------------------------------------------------
// phase_tracker.sv
// Measured phase, Kalman update and commit hand-over
// ----------------------------------------------------------------------------
module phase_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   buffer_full,
  input  logic [1:0]   buffer_busy,
  input  logic [1:0]   serving_ready,
  output logic         serving_select,
  input  logic [31:0]  serving_coefficient,
  output logic         header_select,
  input  logic [7:0]   header_user,
  input  logic [15:0]  header_timestamp,
  input  logic [3:0]   header_beam,
  input  logic [15:0]  header_k_phase,
  input  logic [15:0]  header_k_rate,
  input  logic [14:0]  header_age_limit,
  input  logic [15:0]  header_now,
  output logic         vector_select,
  input  logic [511:0] stage_vector,
  output logic [1:0]   buffer_release,

  output logic         state_read_request,
  output logic [7:0]   state_read_user,
  input  logic         state_read_done,
  input  logic [31:0]  state_word_a,
  input  logic [31:0]  state_word_b,
  input  logic         state_valid,

  // commit_accept is a one-cycle pulse. The request, user and words hold
  // through the accept cycle and the request drops at its closing edge.
  // commit_vector holds until commit_done.
  output logic         commit_request,
  output logic [7:0]   commit_user,
  output logic [31:0]  commit_word_a,
  output logic [31:0]  commit_word_b,
  output logic [511:0] commit_vector,
  input  logic         commit_accept,
  input  logic         commit_done,

  output logic         report_committed,
  output logic         report_out_of_order
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_AGE,
    ENGINE_CHECK,
    ENGINE_PRODUCT,
    ENGINE_PREDICT,
    ENGINE_ERROR,
    ENGINE_GAIN,
    ENGINE_UPDATE,
    ENGINE_FORM,
    ENGINE_COMMIT
  } engine_state_t;

  engine_state_t engine_state;
  logic          engine_buffer;
  logic          commit_busy;
  logic          commit_buffer;
  logic          drop;

  // --------------------------------------------------------------------------
  // Measured phase
  // --------------------------------------------------------------------------

  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic        cordic_active;
  logic        cordic_buffer;
  logic        cordic_cancelled;
  logic [1:0]  angle_done;
  logic [15:0] measured_phase [2];
  logic [1:0]  angle_wanted;

  // The buffer under update goes first. A buffer being released is
  // skipped, so that no angle is started for a report that has left.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      angle_wanted[buffer] = serving_ready[buffer] && !angle_done[buffer] && !buffer_release[buffer];
    end
  end

  assign serving_select = angle_wanted[engine_buffer] ? engine_buffer : !engine_buffer;
  assign cordic_start   = !cordic_active && (angle_wanted != 2'b00);

  cordic_vectoring cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .in_i  (serving_coefficient[31:16]),
    .in_q  (serving_coefficient[15:0]),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // An angle whose buffer was freed while the CORDIC ran is discarded,
  // because the buffer may already hold the next report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active     <= 1'b0;
      cordic_buffer     <= 1'b0;
      cordic_cancelled  <= 1'b0;
      angle_done        <= 2'b00;
      measured_phase[0] <= 16'd0;
      measured_phase[1] <= 16'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (!buffer_busy[buffer]) begin
          angle_done[buffer] <= 1'b0;
        end
      end

      if (cordic_start) begin
        cordic_active    <= 1'b1;
        cordic_buffer    <= serving_select;
        cordic_cancelled <= 1'b0;
      end else if (cordic_active) begin
        if (!buffer_busy[cordic_buffer]) begin
          cordic_cancelled <= 1'b1;
        end
        if (cordic_done) begin
          cordic_active <= 1'b0;
          if (!cordic_cancelled && buffer_busy[cordic_buffer]) begin
            angle_done[cordic_buffer]     <= 1'b1;
            measured_phase[cordic_buffer] <= cordic_angle;
          end
        end
      end
    end
  end

  // Angle of the report under update, taken from the CORDIC in its last cycle
  logic        angle_ready;
  logic [15:0] angle;
  logic        angle_arriving;

  assign angle_arriving = cordic_done && cordic_active && !cordic_cancelled && (cordic_buffer == engine_buffer);
  assign angle_ready    = angle_done[engine_buffer] || angle_arriving;
  assign angle          = angle_done[engine_buffer] ? measured_phase[engine_buffer] : cordic_angle;

  // --------------------------------------------------------------------------
  // Update datapath
  // --------------------------------------------------------------------------

  logic               stored_valid;
  logic signed [15:0] rate;
  logic [15:0]        last_timestamp;
  logic [15:0]        phase;
  logic [3:0]         stored_beam;
  logic [15:0]        delta_time;
  logic [15:0]        age;
  logic               same_beam;
  logic               usable;
  logic               late;
  logic [15:0]        drift;
  logic [15:0]        phase_predicted;
  logic [15:0]        phase_measured;
  logic [15:0]        offset_base;
  logic signed [15:0] error;
  logic [15:0]        phase_updated;

  // Word B carries an offset that the update recomputes
  logic unused_offset;

  assign unused_offset = ^state_word_b[15:4];

  // Two 16 x 9 multipliers serve the three products in turn: rate times
  // elapsed time, then K_PHASE and K_RATE times the error. The second
  // factor enters as its low byte and its high byte, each widened to a
  // 9-bit signed operand.
  logic signed [15:0] multiplicand;
  logic signed [8:0]  multiplier_low;
  logic signed [8:0]  multiplier_high;
  logic [23:0]        product_low;
  logic [23:0]        product_high;

  always_comb begin
    case (engine_state)
      ENGINE_CHECK: begin
        multiplicand    = rate;
        multiplier_low  = {1'b0, delta_time[7:0]};
        multiplier_high = {delta_time[15], delta_time[15:8]};
      end
      ENGINE_GAIN: begin
        multiplicand    = error;
        multiplier_low  = {1'b0, header_k_phase[7:0]};
        multiplier_high = {1'b0, header_k_phase[15:8]};
      end
      default: begin
        multiplicand    = error;
        multiplier_low  = {1'b0, header_k_rate[7:0]};
        multiplier_high = {1'b0, header_k_rate[15:8]};
      end
    endcase
  end

  // The rounding constants ride in the bits below the kept fields
  logic [19:0] drift_total;
  logic [31:0] phase_total;
  logic [32:0] rate_total;

  assign drift_total = {product_high[11:0], 8'd0} + product_low[19:0] + 20'd8;
  assign phase_total = {phase_predicted, 16'h8000}
                     + {product_high, 8'd0}
                     + {{8{product_low[23]}}, product_low};
  assign rate_total  = {{5{rate[15]}}, rate, 12'h800}
                     + {product_high[23], product_high, 8'd0}
                     + {{9{product_low[23]}}, product_low};

  // Stored state within the age limit at parse
  logic state_usable;

  assign state_usable = stored_valid && !age[15] && (age[14:0] <= header_age_limit);

  // Saturation of the new rate
  logic [15:0] rate_saturated;

  always_comb begin
    if (rate_total[32:27] == 6'b000000 || rate_total[32:27] == 6'b111111) begin
      rate_saturated = 16'(rate_total >> 12);
    end else if (rate_total[32]) begin
      rate_saturated = 16'h8000;
    end else begin
      rate_saturated = 16'h7FFF;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // One commit at a time, because commit_vector serves one buffer
  logic commit_free;

  assign commit_free = !commit_busy || commit_done;

  // After an out-of-order drop the next buffer in turn may still hold the
  // report under commit, which is full but no longer waiting.
  logic report_waiting;

  assign report_waiting = buffer_full[engine_buffer] && !(commit_busy && (commit_buffer == engine_buffer));

  assign header_select       = engine_buffer;
  assign state_read_user     = header_user;
  assign drop                = (engine_state == ENGINE_PRODUCT) && late;
  assign report_out_of_order = drop;
  assign report_committed    = commit_request && commit_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state       <= ENGINE_IDLE;
      engine_buffer      <= 1'b0;
      state_read_request <= 1'b0;
      stored_valid       <= 1'b0;
      rate               <= 16'sd0;
      last_timestamp     <= 16'd0;
      phase              <= 16'd0;
      stored_beam        <= 4'd0;
      delta_time         <= 16'd0;
      age                <= 16'd0;
      same_beam          <= 1'b0;
      usable             <= 1'b0;
      late               <= 1'b0;
      product_low        <= 24'd0;
      product_high       <= 24'd0;
      drift              <= 16'd0;
      phase_predicted    <= 16'd0;
      phase_measured     <= 16'd0;
      offset_base        <= 16'd0;
      error              <= 16'sd0;
      phase_updated      <= 16'd0;
      commit_request     <= 1'b0;
      commit_user        <= 8'd0;
      commit_word_a      <= 32'd0;
      commit_word_b      <= 32'd0;
      commit_busy        <= 1'b0;
      commit_buffer      <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (report_waiting) begin
            state_read_request <= 1'b1;
            engine_state       <= ENGINE_READ;
          end
        end

        ENGINE_READ: begin
          if (state_read_done) begin
            state_read_request <= 1'b0;
            stored_valid       <= state_valid;
            rate               <= state_word_a[31:16];
            last_timestamp     <= state_word_a[15:0];
            phase              <= state_word_b[31:16];
            stored_beam        <= state_word_b[3:0];
            engine_state       <= ENGINE_AGE;
          end
        end

        ENGINE_AGE: begin
          delta_time   <= header_timestamp - last_timestamp;
          age          <= header_now - last_timestamp;
          same_beam    <= header_beam == stored_beam;
          engine_state <= ENGINE_CHECK;
        end

        ENGINE_CHECK: begin
          usable       <= state_usable;
          late         <= state_usable && delta_time[15];
          product_low  <= 24'(multiplicand * multiplier_low);
          product_high <= 24'(multiplicand * multiplier_high);
          engine_state <= ENGINE_PRODUCT;
        end

        ENGINE_PRODUCT: begin
          drift <= 16'(drift_total >> 4);
          if (late) begin
            engine_buffer <= !engine_buffer;
            engine_state  <= ENGINE_IDLE;
          end else begin
            engine_state <= ENGINE_PREDICT;
          end
        end

        ENGINE_PREDICT: begin
          phase_predicted <= phase + drift;
          engine_state    <= ENGINE_ERROR;
        end

        ENGINE_ERROR: begin
          if (angle_ready) begin
            phase_measured <= angle;
            offset_base    <= 16'd8 - angle;
            error          <= angle - phase_predicted;
            engine_state   <= ENGINE_GAIN;
          end
        end

        ENGINE_GAIN: begin
          product_low  <= 24'(multiplicand * multiplier_low);
          product_high <= 24'(multiplicand * multiplier_high);
          engine_state <= ENGINE_UPDATE;
        end

        ENGINE_UPDATE: begin
          phase_updated <= 16'(phase_total >> 16);
          product_low   <= 24'(multiplicand * multiplier_low);
          product_high  <= 24'(multiplicand * multiplier_high);
          engine_state  <= ENGINE_FORM;
        end

        ENGINE_FORM: begin
          commit_user <= header_user;
          if (!usable) begin
            commit_word_a <= {16'd0, header_timestamp};
            commit_word_b <= {phase_measured, 12'd0, header_beam};
          end else if (!same_beam) begin
            commit_word_a <= {rate, header_timestamp};
            commit_word_b <= {phase_measured, 12'd0, header_beam};
          end else begin
            commit_word_a <= {rate_saturated, header_timestamp};
            commit_word_b <= {phase_updated, 12'((phase_updated + offset_base) >> 4), header_beam};
          end
          if (commit_free) begin
            commit_request <= 1'b1;
            commit_buffer  <= engine_buffer;
          end
          engine_state <= ENGINE_COMMIT;
        end

        default: begin
          if (commit_request) begin
            if (commit_accept) begin
              commit_request <= 1'b0;
              commit_busy    <= 1'b1;
              engine_buffer  <= !engine_buffer;
              engine_state   <= ENGINE_IDLE;
            end
          end else if (commit_free) begin
            commit_request <= 1'b1;
            commit_buffer  <= engine_buffer;
          end
        end
      endcase

      if (commit_done) begin
        commit_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  assign vector_select = commit_buffer;
  assign commit_vector = stage_vector;

  always_comb begin
    buffer_release = 2'b00;
    if (commit_done) begin
      buffer_release[commit_buffer] = 1'b1;
    end
    if (drop) begin
      buffer_release[engine_buffer] = 1'b1;
    end
  end

endmodule
