// ----------------------------------------------------------------------------
// packet_fifo.sv
// Frame FIFO from a lane clock into the core
// ----------------------------------------------------------------------------
module packet_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [32:0] write_word,
  input  logic        frame_commit,
  input  logic        frame_discard,
  output logic        full,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_pop,
  output logic        frame_available,
  output logic [32:0] read_word
);

  localparam int DEPTH = 64;

  function automatic logic [6:0] pointer_to_gray(logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] count_to_gray(logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray_to_pointer(logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [32:0] even_words [DEPTH/2];
  logic [32:0] odd_words  [DEPTH/2];
  logic [6:0]  read_gray;
  logic [5:0]  published_gray;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [6:0]       read_gray_synced;
  logic [6:0]       returned_pointer;
  logic [6:0]       write_pointer;
  logic [6:0]       write_pointer_stepped;
  logic [6:0]       frame_base;
  logic [5:0]       published_count;
  logic             write_enable;
  logic [DEPTH-1:0] row_write;

  bit_synchronizer #(
    .WIDTH (7)
  ) read_pointer_sync (
    .clock   (write_clock),
    .clear_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  // Full check against the returned read pointer
  assign full = (write_pointer[5:0] == returned_pointer[5:0])
             && (write_pointer[6] != returned_pointer[6]);

  assign write_enable          = write_request && !full;
  assign write_pointer_stepped = write_pointer + {6'd0, write_enable};

  // A good frame moves the frame base and steps the published count by
  // one. A dropped frame returns the write pointer to the frame base.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      returned_pointer <= 7'd0;
      write_pointer    <= 7'd0;
      frame_base       <= 7'd0;
      published_count  <= 6'd0;
      published_gray   <= 6'd0;
    end else begin
      returned_pointer <= gray_to_pointer(read_gray_synced);
      if (frame_discard) begin
        write_pointer <= frame_base;
      end else begin
        write_pointer <= write_pointer_stepped;
      end
      if (frame_commit) begin
        frame_base      <= write_pointer_stepped;
        published_count <= published_count + 6'd1;
        published_gray  <= count_to_gray(published_count + 6'd1);
      end
    end
  end

  // Word rows, each behind its own clock gate
  always_comb begin
    row_write = '0;
    row_write[write_pointer[5:0]] = write_enable;
  end

  for (genvar row = 0; row < DEPTH; row++) begin : rows
    logic        row_clock;
    logic [32:0] row_word;

    clock_gate row_gate (
      .clock       (write_clock),
      .enable      (row_write[row]),
      .scan_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= write_word;
    end

    if (row % 2 == 0) begin : even_row
      assign even_words[row/2] = row_word;
    end else begin : odd_row
      assign odd_words[row/2] = row_word;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [5:0]  published_synced;
  logic [6:0]  read_pointer;
  logic [4:0]  even_address;
  logic [4:0]  odd_address;
  logic [5:0]  frames_read;
  logic [32:0] even_out;
  logic [32:0] odd_out;
  logic [32:0] head_word;
  logic [32:0] following_word;
  logic        head_odd;
  logic        pop;
  logic        frame_done;
  logic        available_kept;
  logic        available_stepped;

  bit_synchronizer #(
    .WIDTH (6)
  ) published_sync (
    .clock   (read_clock),
    .clear_n (read_reset_n),
    .d       (published_gray),
    .q       (published_synced)
  );

  // Even and odd rows are read separately, so that the head word and the
  // word behind it are both ready when a pop arrives late in the cycle.
  assign head_odd       = read_pointer[0];
  assign even_out       = even_words[even_address];
  assign odd_out        = odd_words[odd_address];
  assign head_word      = head_odd ? odd_out : even_out;
  assign following_word = head_odd ? even_out : odd_out;

  assign pop        = read_pop && frame_available;
  assign frame_done = pop && read_word[32];

  // Frame count seen by the reader
  assign available_kept    = published_synced != count_to_gray(frames_read);
  assign available_stepped = published_synced != count_to_gray(frames_read + 6'd1);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer    <= 7'd0;
      read_gray       <= 7'd0;
      even_address    <= 5'd0;
      odd_address     <= 5'd0;
      frames_read     <= 6'd0;
      frame_available <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
        read_gray    <= pointer_to_gray(read_pointer + 7'd1);
        if (head_odd) begin
          odd_address <= odd_address + 5'd1;
        end else begin
          even_address <= even_address + 5'd1;
        end
      end
      if (frame_done) begin
        frames_read     <= frames_read + 6'd1;
        frame_available <= available_stepped;
      end else begin
        frame_available <= available_kept;
      end
    end
  end

  // Head register, reloaded every cycle. Until a frame is published its
  // words may be changing, and the reader ignores the head until then.
  always_ff @(posedge read_clock) begin
    if (pop) begin
      read_word <= following_word;
    end else begin
      read_word <= head_word;
    end
  end

endmodule
