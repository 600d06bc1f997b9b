// ----------------------------------------------------------------------------
// bank_controller.sv
// Port 0 schedule, valid bits and expiry sweep
// ----------------------------------------------------------------------------
module bank_controller #(
  parameter int ROTATORS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      now,
  input  logic [14:0]      age_limit,

  input  logic             request_sampled,
  input  logic [7:0]       request_user,
  output logic             request_state_valid,

  input  logic             state_read_request,
  input  logic [7:0]       state_read_user,
  output logic             state_read_done,
  output logic [31:0]      state_word_a,
  output logic [31:0]      state_word_b,
  output logic             state_valid,

  input  logic             commit_request,
  input  logic [7:0]       commit_user,
  input  logic [31:0]      commit_word_a,
  input  logic [31:0]      commit_word_b,
  input  logic [511:0]     commit_vector,
  output logic             commit_accept,
  output logic             commit_done,

  input  logic             bank_read_request,
  input  logic [3:0]       bank_read_bank,
  input  logic [8:0]       bank_read_address,
  output logic             bank_read_done,
  output logic [31:0]      bank_read_data,

  output logic [8:0]       port0_enable,
  output logic [8:0]       port0_write,
  output logic [8:0][8:0]  port0_address,
  output logic [8:0][31:0] port0_write_data,
  input  logic [8:0][31:0] port0_read_data
);

  localparam int GROUPS    = 8 / ROTATORS;
  localparam int LAST_STEP = 4 + 2 * GROUPS;

  logic [255:0]      valid;
  logic [255:0]      valid_next;

  logic              commit_active;
  logic [4:0]        commit_step;
  logic [7:0]        commit_user_held;
  logic [31:0]       commit_word_b_held;
  logic              commit_start;
  logic              request_conflict;
  logic              word_b_write;
  logic              valid_set;
  logic [7:0]        first_write;
  logic [7:0]        second_write;

  logic [2:0]        state_pipe;
  logic              state_busy;
  logic              state_issue;

  logic [2:0]        bank_pipe;
  logic              bank_busy;
  logic              bank_port_free;
  logic              bank_issue;
  logic              bank_absent;
  logic [3:0]        bank_selected;
  logic [15:0][31:0] port0_read_padded;
  logic              bank8_free;
  logic              bank8_read;

  logic              sweep_issue;
  logic [7:0]        sweep_user;
  logic [2:0]        sweep_pipe;
  logic [7:0]        sweep_user1;
  logic [7:0]        sweep_user2;
  logic              sweep_cancel2;
  logic [15:0]       sweep_now;
  logic [15:0]       sweep_low;
  logic              sweep_wrap;
  logic [15:0]       sweep_stamp;
  logic              sweep_fresh;
  logic              sweep_clear;

  logic              request_pending;
  logic [7:0]        request_user_held;

  logic [8:0]        enable_next;
  logic [8:0]        write_next;
  logic [8:0][8:0]   address_next;
  logic [8:0][31:0]  data_next;

  // --------------------------------------------------------------------------
  // Commit schedule
  // --------------------------------------------------------------------------

  // commit_start registers the word A write, which bank 8 captures one edge
  // later at the anchor C. A request for the same user sampled at the start
  // of this cycle reads word A at that edge too, so the commit waits a cycle.
  assign request_conflict = request_sampled & (request_user == commit_user);
  assign commit_start     = commit_request & ~commit_active & ~state_pipe[0] & ~request_conflict;
  assign word_b_write     = commit_active & (commit_step == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_active <= 1'b0;
      commit_step   <= '0;
      commit_accept <= 1'b0;
      commit_done   <= 1'b0;
      valid_set     <= 1'b0;
    end else begin
      commit_accept <= commit_start;
      valid_set     <= commit_start;
      commit_done   <= commit_active & (commit_step == 5'(LAST_STEP));
      if (commit_start) begin
        commit_active <= 1'b1;
        commit_step   <= 5'd1;
      end else if (commit_active) begin
        commit_active <= (commit_step != 5'(LAST_STEP));
        commit_step   <= commit_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      commit_user_held   <= commit_user;
      commit_word_b_held <= commit_word_b;
    end
  end

  // Vector writes, word 2u and then word 2u+1 of each group
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      first_write[bank]  = commit_active & (commit_step == 5'(5 + bank / ROTATORS));
      second_write[bank] = commit_active & (commit_step == 5'(5 + GROUPS + bank / ROTATORS));
    end
  end

  // --------------------------------------------------------------------------
  // Tracker state reads
  // --------------------------------------------------------------------------

  // A read waits while a commit is requested and until its word B write
  assign state_busy  = (|state_pipe) | state_read_done;
  assign state_issue = state_read_request & ~state_busy & ~commit_request & ~word_b_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pipe      <= '0;
      state_read_done <= 1'b0;
      state_valid     <= 1'b0;
    end else begin
      state_pipe      <= {state_pipe[1:0], state_issue};
      state_read_done <= state_pipe[2];
      if (state_pipe[2]) begin
        state_valid <= valid[state_read_user];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_pipe[2]) begin
      state_word_a <= port0_read_data[8];
    end
  end

  assign state_word_b = port0_read_data[8];

  // --------------------------------------------------------------------------
  // BANK_DATA reads
  // --------------------------------------------------------------------------

  assign bank8_free     = ~((commit_request & ~commit_active) | word_b_write | state_pipe[0] | state_issue);
  assign bank_busy      = (|bank_pipe) | bank_read_done;
  assign bank_port_free = (bank_read_bank == 4'd8) ? bank8_free : ~(first_write[bank_read_bank[2:0]] | second_write[bank_read_bank[2:0]]);
  // Padded to 16 words so that every index of bank_selected is defined
  assign port0_read_padded = {{7{32'h0}}, port0_read_data};

  assign bank_issue     = bank_read_request & ~bank_busy & (bank_read_bank <= 4'd8) & bank_port_free;
  assign bank_absent    = bank_read_request & ~bank_busy & (bank_read_bank > 4'd8);
  assign bank8_read     = bank_issue & (bank_read_bank == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pipe      <= '0;
      bank_read_done <= 1'b0;
      bank_read_data <= '0;
      bank_selected  <= '0;
    end else begin
      bank_pipe      <= {bank_pipe[1:0], bank_issue};
      bank_read_done <= bank_pipe[2] | bank_absent;
      if (bank_issue) begin
        bank_selected <= bank_read_bank;
      end
      if (bank_pipe[2]) begin
        bank_read_data <= port0_read_padded[bank_selected];
      end else if (bank_absent) begin
        bank_read_data <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expiry sweep
  // --------------------------------------------------------------------------

  // The sweep reads word A at S and clears at S+2. A commit that writes the
  // same user's word A at S+1 or S+2 cancels the clear.
  assign sweep_issue = bank8_free & ~bank8_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_user    <= '0;
      sweep_pipe    <= '0;
      sweep_cancel2 <= 1'b0;
    end else begin
      sweep_pipe    <= {sweep_pipe[1:0], sweep_issue};
      sweep_cancel2 <= valid_set & (commit_user_held == sweep_user1);
      if (sweep_issue) begin
        sweep_user <= sweep_user + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_user1 <= port0_address[8][8:1];
    sweep_user2 <= sweep_user1;
  end

  // Window of fresh timestamps, from NOW and AGE_LIMIT one edge earlier
  always_ff @(posedge clk) begin
    sweep_now  <= now;
    sweep_low  <= now - {1'b0, age_limit};
    sweep_wrap <= (now < {1'b0, age_limit});
  end

  assign sweep_stamp = port0_read_data[8][15:0];
  assign sweep_fresh = sweep_wrap ? ((sweep_stamp >= sweep_low) | (sweep_stamp <= sweep_now))
                                  : ((sweep_stamp >= sweep_low) & (sweep_stamp <= sweep_now));
  assign sweep_clear = sweep_pipe[2] & ~sweep_fresh & ~sweep_cancel2 & ~(valid_set & (commit_user_held == sweep_user2));

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  always_comb begin
    for (int user = 0; user < 256; user++) begin
      valid_next[user] = (valid_set & (commit_user_held == 8'(user)))
                       | (valid[user] & ~(sweep_clear & (sweep_user2 == 8'(user))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Valid bit of a request, sampled with its word A read at E+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending     <= 1'b0;
      request_state_valid <= 1'b0;
    end else begin
      request_pending <= request_sampled;
      if (request_pending) begin
        request_state_valid <= valid[request_user_held];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sampled) begin
      request_user_held <= request_user;
    end
  end

  // --------------------------------------------------------------------------
  // Port 0 commands
  // --------------------------------------------------------------------------

  always_comb begin
    enable_next[8]  = 1'b1;
    write_next[8]   = 1'b0;
    address_next[8] = {sweep_user, 1'b0};
    data_next[8]    = commit_word_a;
    if (commit_start) begin
      write_next[8]   = 1'b1;
      address_next[8] = {commit_user, 1'b0};
    end else if (word_b_write) begin
      write_next[8]   = 1'b1;
      address_next[8] = {commit_user_held, 1'b1};
      data_next[8]    = commit_word_b_held;
    end else if (state_pipe[0]) begin
      address_next[8] = {state_read_user, 1'b1};
    end else if (state_issue) begin
      address_next[8] = {state_read_user, 1'b0};
    end else if (bank8_read) begin
      address_next[8] = bank_read_address;
    end

    for (int bank = 0; bank < 8; bank++) begin
      enable_next[bank]  = first_write[bank] | second_write[bank] | (bank_issue & (bank_read_bank == 4'(bank)));
      write_next[bank]   = first_write[bank] | second_write[bank];
      address_next[bank] = bank_read_address;
      data_next[bank]    = commit_vector[32*bank +: 32];
      if (first_write[bank]) begin
        address_next[bank] = {commit_user_held, 1'b0};
      end else if (second_write[bank]) begin
        address_next[bank] = {commit_user_held, 1'b1};
        data_next[bank]    = commit_vector[32*(bank+8) +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= '0;
      port0_write  <= '0;
    end else begin
      port0_enable <= enable_next;
      port0_write  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    port0_address    <= address_next;
    port0_write_data <= data_next;
  end

endmodule
