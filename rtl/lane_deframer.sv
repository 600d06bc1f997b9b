// ----------------------------------------------------------------------------
// lane_deframer.sv
// Frame alignment, word packing and CRC check
// ----------------------------------------------------------------------------
module lane_deframer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        newer_released,
  input  logic [7:0]  older_data,
  input  logic        older_frame,
  input  logic [7:0]  newer_data,
  input  logic        newer_frame,
  input  logic        lookahead_frame,
  input  logic        fifo_full,
  output logic        write_request,
  output logic [32:0] write_word,
  output logic        frame_commit,
  output logic        frame_discard,
  output logic        overflow_drop,
  output logic        type_drop,
  output logic        length_drop,
  output logic        crc_drop
);

  localparam logic [7:0]  TYPE_REPORT      = 8'h01;
  localparam logic [7:0]  TYPE_WRITE       = 8'h02;
  localparam logic [7:0]  TYPE_READ        = 8'h03;
  localparam logic [5:0]  REPORT_LAST_PAIR = 6'd35;
  localparam logic [5:0]  WRITE_LAST_PAIR  = 6'd3;
  localparam logic [5:0]  READ_LAST_PAIR   = 6'd2;
  localparam logic [5:0]  TAG_PAIR         = 6'd1;
  localparam logic [15:0] CRC_INIT         = 16'hFFFF;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic        previous_frame;
  logic        active;
  logic        odd_start;
  logic        tail_pending;
  logic [7:0]  held_byte;
  logic        first_pair;
  logic [5:0]  pair_count;
  logic [15:0] upper_half;
  logic [15:0] crc_state;
  logic        is_report;
  logic        is_write;
  logic        is_read;
  logic        type_invalid;
  logic        overflowed;

  // --------------------------------------------------------------------------
  // Frame boundaries
  // --------------------------------------------------------------------------

  logic start_older;
  logic start_newer;
  logic start_held;
  logic aligned_run;
  logic odd_run;
  logic odd_tail;

  // A frame starts on the newer byte only once newer_released shows that
  // this byte was sampled after the clear. Before, it may hold a value
  // loaded before the clear or before the clock first ran.
  assign start_older = !previous_frame && older_frame;
  assign start_newer = !older_frame && newer_frame && newer_released;
  assign start_held  = start_newer && lookahead_frame;
  assign aligned_run = active && !odd_start;
  assign odd_run     = active && odd_start;
  assign odd_tail    = odd_run && newer_frame && !lookahead_frame;

  // --------------------------------------------------------------------------
  // Aligned byte pair
  // --------------------------------------------------------------------------

  // A frame that starts on the newer byte runs one byte behind, through
  // held_byte. When such a frame has odd length, its last byte leaves
  // alone in the following cycle, which is always idle.
  logic       emit;
  logic       emit_last;
  logic       emit_two;
  logic [7:0] emit_high;
  logic [7:0] emit_low;
  logic [7:0] emit_low_kept;

  always_comb begin
    emit      = 1'b0;
    emit_last = 1'b0;
    emit_two  = 1'b0;
    emit_high = older_data;
    emit_low  = newer_data;
    if (tail_pending) begin
      emit      = 1'b1;
      emit_last = 1'b1;
      emit_high = held_byte;
    end else if (odd_run) begin
      emit      = 1'b1;
      emit_two  = 1'b1;
      emit_last = !newer_frame;
      emit_high = held_byte;
      emit_low  = older_data;
    end else if (aligned_run || start_older) begin
      emit      = 1'b1;
      emit_two  = newer_frame;
      emit_last = !newer_frame || !lookahead_frame;
    end else if (start_newer && !lookahead_frame) begin
      emit      = 1'b1;
      emit_last = 1'b1;
      emit_high = newer_data;
    end
  end

  assign emit_low_kept = emit_two ? emit_low : 8'h00;

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  // Pair 36 and later lie beyond the longest frame and are not stored
  logic past_limit;
  logic lower_half;

  assign past_limit = pair_count[5] && pair_count[2];
  assign lower_half = pair_count[0];

  assign write_request = emit && !past_limit && !overflowed && (lower_half || emit_last);

  assign write_word[32]    = emit_last;
  assign write_word[31:16] = lower_half ? upper_half : {emit_high, emit_low_kept};
  assign write_word[15:0]  = lower_half ? {emit_high, emit_low_kept} : 16'h0000;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [15:0] crc_next;
  logic        crc_good;
  logic        high_is_report;
  logic        high_is_write;
  logic        high_is_read;
  logic        type_bad;
  logic        length_good;
  logic        overflow_any;
  logic        frame_end;

  crc16 frame_crc (
    .crc_in  (crc_state),
    .data    ({emit_high, emit_low}),
    .crc_out (crc_next)
  );

  assign crc_good = crc_next == 16'h0000;

  // Type byte and read tag
  assign high_is_report = emit_high == TYPE_REPORT;
  assign high_is_write  = emit_high == TYPE_WRITE;
  assign high_is_read   = emit_high == TYPE_READ;

  always_comb begin
    if (first_pair) begin
      type_bad = !(high_is_report || high_is_write || high_is_read);
    end else if (pair_count == TAG_PAIR) begin
      type_bad = type_invalid || (is_read && emit_high[7]);
    end else begin
      type_bad = type_invalid;
    end
  end

  // Length, counted in whole pairs
  always_comb begin
    length_good = 1'b0;
    if (emit_two && !first_pair) begin
      length_good = (is_report && pair_count == REPORT_LAST_PAIR)
                 || (is_write  && pair_count == WRITE_LAST_PAIR)
                 || (is_read   && pair_count == READ_LAST_PAIR);
    end
  end

  // Drop class, first that applies
  assign overflow_any = overflowed || (write_request && fifo_full);
  assign frame_end    = emit && emit_last;

  assign overflow_drop = frame_end && overflow_any;
  assign type_drop     = frame_end && !overflow_any && type_bad;
  assign length_drop   = frame_end && !overflow_any && !type_bad && !length_good;
  assign crc_drop      = frame_end && !overflow_any && !type_bad && length_good && !crc_good;
  assign frame_commit  = frame_end && !overflow_any && !type_bad && length_good && crc_good;
  assign frame_discard = frame_end && !frame_commit;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // After reset the previous frame bit reads high, so a frame already
  // under way is ignored up to its end.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_frame <= 1'b1;
      active         <= 1'b0;
      odd_start      <= 1'b0;
      tail_pending   <= 1'b0;
    end else begin
      previous_frame <= newer_frame;
      active         <= start_held || ((active || start_older) && !emit_last && !odd_tail);
      odd_start      <= start_held || (odd_start && !start_older);
      tail_pending   <= odd_tail;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_pair   <= 1'b1;
      pair_count   <= 6'd0;
      crc_state    <= CRC_INIT;
      is_report    <= 1'b0;
      is_write     <= 1'b0;
      is_read      <= 1'b0;
      type_invalid <= 1'b0;
      overflowed   <= 1'b0;
    end else if (emit) begin
      first_pair   <= emit_last;
      type_invalid <= type_bad;
      overflowed   <= overflow_any && !emit_last;
      if (emit_last) begin
        pair_count <= 6'd0;
        crc_state  <= CRC_INIT;
      end else begin
        crc_state <= crc_next;
        if (!past_limit) begin
          pair_count <= pair_count + 6'd1;
        end
      end
      if (first_pair) begin
        is_report <= high_is_report;
        is_write  <= high_is_write;
        is_read   <= high_is_read;
      end
    end
  end

  // Data registers, written before use
  always_ff @(posedge clock) begin
    held_byte <= newer_data;
    if (emit && !lower_half) begin
      upper_half <= {emit_high, emit_low_kept};
    end
  end

endmodule
