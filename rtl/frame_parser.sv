// ----------------------------------------------------------------------------
// frame_parser.sv
// Lane arbitration and frame decode
// ----------------------------------------------------------------------------
module frame_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane0_abort,
  input  logic        lane0_frame_available,
  input  logic [32:0] lane0_read_word,
  output logic        lane0_read_pop,
  input  logic        lane1_abort,
  input  logic        lane1_frame_available,
  input  logic [32:0] lane1_read_word,
  output logic        lane1_read_pop,

  input  logic        fill_ready,
  output logic        fill_start,
  output logic [7:0]  fill_user,
  output logic [15:0] fill_timestamp,
  output logic        fill_beam_write,
  output logic [3:0]  fill_beam,
  output logic        fill_write,
  output logic [3:0]  fill_word,
  output logic [31:0] fill_data,
  output logic        fill_complete,
  output logic        fill_cancel,

  input  logic        report_future,
  input  logic        report_stale,

  output logic        register_write,
  output logic        register_read,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  output logic [6:0]  register_read_tag,
  input  logic        register_read_busy,

  output logic        frame_abandoned
);

  localparam logic [7:0] TYPE_REPORT = 8'h01;
  localparam logic [7:0] TYPE_WRITE  = 8'h02;
  localparam logic [7:0] TYPE_READ   = 8'h03;

  typedef enum logic [1:0] {
    SELECT,
    HEAD,
    BODY
  } parse_state_t;

  parse_state_t parse_state;
  logic         lane;
  logic         last_lane;

  // --------------------------------------------------------------------------
  // Lane arbitration
  // --------------------------------------------------------------------------

  logic [1:0] candidate;
  logic       next_lane;

  assign candidate = {lane1_frame_available && !lane1_abort, lane0_frame_available && !lane0_abort};
  assign next_lane = (candidate == 2'b11) ? !last_lane : candidate[1];

  // --------------------------------------------------------------------------
  // Word pops
  // --------------------------------------------------------------------------

  logic [32:0] head_word;
  logic        head_abort;
  logic [7:0]  head_type;
  logic        head_go;
  logic        pop;

  assign head_word  = lane ? lane1_read_word : lane0_read_word;
  assign head_abort = lane ? lane1_abort : lane0_abort;
  assign head_type  = head_word[31:24];

  // A report waits for a free staging buffer. A read never waits for the
  // staging buffers, because reports at line rate would hold it for most of
  // a commit and stall its lane. Nothing starts while a bank read runs.
  assign head_go = (head_type == TYPE_REPORT) ? fill_ready : 1'b1;

  assign pop            = !head_abort && ((parse_state == HEAD && head_go && !register_read_busy) || parse_state == BODY);
  assign lane0_read_pop = pop && !lane;
  assign lane1_read_pop = pop && lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= SELECT;
      lane        <= 1'b0;
      last_lane   <= 1'b1;
    end else begin
      case (parse_state)
        SELECT: begin
          if (candidate != 2'b00) begin
            lane        <= next_lane;
            last_lane   <= next_lane;
            parse_state <= HEAD;
          end
        end

        HEAD: begin
          if (head_abort) begin
            parse_state <= SELECT;
          end else if (pop) begin
            parse_state <= head_word[32] ? SELECT : BODY;
          end
        end

        default: begin
          if (head_abort || head_word[32]) begin
            parse_state <= SELECT;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic [4:0]  word_index;
  logic        word_abandon;
  logic        is_report;
  logic        is_write;
  logic        is_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_data    <= 32'd0;
      word_last    <= 1'b0;
      word_index   <= 5'd0;
      word_abandon <= 1'b0;
      is_report    <= 1'b0;
      is_write     <= 1'b0;
      is_read      <= 1'b0;
    end else begin
      word_valid   <= pop;
      word_abandon <= (parse_state == BODY) && head_abort;
      if (pop) begin
        word_data <= head_word[31:0];
        word_last <= head_word[32];
        if (parse_state == HEAD) begin
          word_index <= 5'd0;
          is_report  <= head_type == TYPE_REPORT;
          is_write   <= head_type == TYPE_WRITE;
          is_read    <= head_type == TYPE_READ;
        end else begin
          word_index <= word_index + 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------

  // Word k + 2 completes coefficient k with the low half of word k + 1.
  // The age check of word 0 returns with word 1, and a dropped report is
  // read to its end without writes.
  logic        report_word;
  logic        aligner_drop;
  logic        discard;
  logic        discard_now;
  logic [15:0] low_half;

  assign report_word  = word_valid && is_report;
  assign aligner_drop = report_future || report_stale;
  assign discard_now  = discard || aligner_drop;

  assign fill_start      = report_word && (word_index == 5'd0);
  assign fill_user       = word_data[23:16];
  assign fill_timestamp  = word_data[15:0];
  assign fill_beam_write = report_word && (word_index == 5'd1) && !discard_now;
  assign fill_beam       = word_data[27:24];
  assign fill_write      = report_word && (word_index >= 5'd2) && !discard_now;
  assign fill_word       = 4'(word_index - 5'd2);
  assign fill_data       = {low_half, word_data[31:16]};
  assign fill_complete   = report_word && word_last && !discard_now;
  assign fill_cancel     = !discard && (aligner_drop || (word_abandon && is_report));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard  <= 1'b0;
      low_half <= 16'd0;
    end else begin
      if (fill_start) begin
        discard <= 1'b0;
      end else if (fill_cancel) begin
        discard <= 1'b1;
      end
      if (report_word) begin
        low_half <= word_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register frames
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_address  <= 8'd0;
      register_read_tag <= 7'd0;
    end else if (word_valid && (word_index == 5'd0) && (is_write || is_read)) begin
      register_address  <= word_data[23:16];
      register_read_tag <= word_data[14:8];
    end
  end

  assign register_write      = word_valid && is_write && word_last;
  assign register_read       = word_valid && is_read && word_last;
  assign register_write_data = word_data[31:16];
  assign frame_abandoned     = word_abandon;

endmodule
