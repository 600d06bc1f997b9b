// ----------------------------------------------------------------------------
// config_registers.sv
// Configuration registers, event counters and register reads
// ----------------------------------------------------------------------------
module config_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        register_write,
  input  logic        register_read,
  input  logic [7:0]  register_address,
  input  logic [15:0] register_write_data,
  input  logic [6:0]  register_read_tag,
  output logic        register_read_busy,

  input  logic [15:0] now,
  output logic [15:0] k_phase,
  output logic [15:0] k_rate,
  output logic [15:0] round_trip,
  output logic [14:0] age_limit,

  output logic        status_valid,
  output logic [6:0]  status_tag,
  output logic [7:0]  status_address,
  output logic [31:0] status_data,
  input  logic        status_pop,

  output logic        bank_read_request,
  output logic [3:0]  bank_read_bank,
  output logic [8:0]  bank_read_address,
  input  logic        bank_read_done,
  input  logic [31:0] bank_read_data,

  input  logic        report_committed,
  input  logic        report_stale,
  input  logic        report_future,
  input  logic        report_out_of_order,
  input  logic        lane0_crc_error,
  input  logic        lane0_length_error,
  input  logic        lane0_type_error,
  input  logic        lane0_overflow,
  input  logic        lane1_crc_error,
  input  logic        lane1_length_error,
  input  logic        lane1_type_error,
  input  logic        lane1_overflow,
  input  logic        request_served,
  input  logic        request_dropped,
  input  logic        frame_abandoned
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_IDENT        = 8'h00;
  localparam logic [7:0]  ADDRESS_K_PHASE      = 8'h04;
  localparam logic [7:0]  ADDRESS_K_RATE       = 8'h05;
  localparam logic [7:0]  ADDRESS_ROUND_TRIP   = 8'h06;
  localparam logic [7:0]  ADDRESS_AGE_LIMIT    = 8'h07;
  localparam logic [7:0]  ADDRESS_BANK_ADDRESS = 8'h08;
  localparam logic [7:0]  ADDRESS_BANK_DATA    = 8'h09;
  localparam logic [7:0]  ADDRESS_NOW          = 8'h0A;
  localparam logic [7:0]  ADDRESS_DROP_FLAGS   = 8'h0B;

  localparam logic [31:0] IDENT                = 32'h43534903;
  localparam logic [15:0] K_PHASE_RESET        = 16'h4000;
  localparam logic [15:0] K_RATE_RESET         = 16'h0CCD;
  localparam logic [14:0] AGE_LIMIT_RESET      = 15'h0400;

  logic [12:0] bank_address;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_phase      <= K_PHASE_RESET;
      k_rate       <= K_RATE_RESET;
      round_trip   <= 16'd0;
      age_limit    <= AGE_LIMIT_RESET;
      bank_address <= 13'd0;
    end else if (register_write) begin
      case (register_address)
        ADDRESS_K_PHASE:      k_phase      <= register_write_data[15:0];
        ADDRESS_K_RATE:       k_rate       <= register_write_data[15:0];
        ADDRESS_ROUND_TRIP:   round_trip   <= register_write_data[15:0];
        ADDRESS_AGE_LIMIT:    age_limit    <= register_write_data[14:0];
        ADDRESS_BANK_ADDRESS: bank_address <= register_write_data[12:0];
        default:              ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic        read_dropped;
  logic [15:0] events;
  logic [15:0] counters [16];

  // In address order from 0x10
  assign events = {
    frame_abandoned,
    read_dropped,
    request_dropped,
    request_served,
    lane1_overflow,
    lane1_type_error,
    lane1_length_error,
    lane1_crc_error,
    lane0_overflow,
    lane0_type_error,
    lane0_length_error,
    lane0_crc_error,
    report_out_of_order,
    report_future,
    report_stale,
    report_committed
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int counter = 0; counter < 16; counter++) begin
        counters[counter] <= 16'd0;
      end
    end else begin
      for (int counter = 0; counter < 16; counter++) begin
        if (events[counter]) begin
          counters[counter] <= counters[counter] + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop flags
  // --------------------------------------------------------------------------

  // Bits 0 and 1 follow the four drop counters of their lane, bit 2
  // (READ_DROPPED) follows READS_DROPPED.
  logic [2:0] drop_set;
  logic [2:0] drop_clear;
  logic [2:0] drop_flags;

  assign drop_set[0]   = lane0_crc_error || lane0_length_error || lane0_type_error || lane0_overflow;
  assign drop_set[1]   = lane1_crc_error || lane1_length_error || lane1_type_error || lane1_overflow;
  assign drop_set[2]   = read_dropped;
  assign drop_clear[0] = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[0];
  assign drop_clear[1] = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[1];
  assign drop_clear[2] = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[2];

  // A step in the same cycle as a clearing write leaves the flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_flags <= 3'b000;
    end else begin
      drop_flags <= drop_set | (drop_flags & ~drop_clear);
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (register_address[7:4] == 4'h1) begin
      read_value = {16'd0, counters[register_address[3:0]]};
    end else begin
      case (register_address)
        ADDRESS_IDENT:        read_value = IDENT;
        ADDRESS_K_PHASE:      read_value = {16'd0, k_phase};
        ADDRESS_K_RATE:       read_value = {16'd0, k_rate};
        ADDRESS_ROUND_TRIP:   read_value = {16'd0, round_trip};
        ADDRESS_AGE_LIMIT:    read_value = {17'd0, age_limit};
        ADDRESS_BANK_ADDRESS: read_value = {19'd0, bank_address};
        ADDRESS_NOW:          read_value = {16'd0, now};
        ADDRESS_DROP_FLAGS:   read_value = {29'd0, drop_flags};
        default:              read_value = 32'd0;
      endcase
    end
  end

  // BANK_DATA goes through port 0 of the bank. The queue only drains while
  // the bank read runs, so the room found at the read is still there when
  // the data returns. Banks above 8 read 0 without a bank access.
  logic        queue_full;
  logic        bank_read;
  logic        push;
  logic [6:0]  push_tag;
  logic [7:0]  push_address;
  logic [31:0] push_data;
  logic [6:0]  bank_read_tag;

  assign bank_read    = register_read && (register_address == ADDRESS_BANK_DATA) && (bank_address[12:9] <= 4'd8);
  assign read_dropped = register_read && queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_request <= 1'b0;
      bank_read_tag     <= 7'd0;
    end else if (bank_read_request) begin
      if (bank_read_done) begin
        bank_read_request <= 1'b0;
      end
    end else if (bank_read && !queue_full) begin
      bank_read_request <= 1'b1;
      bank_read_tag     <= register_read_tag;
    end
  end

  always_comb begin
    if (bank_read_request) begin
      push         = bank_read_done;
      push_tag     = bank_read_tag;
      push_address = ADDRESS_BANK_DATA;
      push_data    = bank_read_data;
    end else begin
      push         = register_read && !queue_full && !bank_read;
      push_tag     = register_read_tag;
      push_address = register_address;
      push_data    = read_value;
    end
  end

  assign bank_read_bank     = bank_address[12:9];
  assign bank_read_address  = bank_address[8:0];
  assign register_read_busy = bank_read_request;

  status_queue queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_tag       (push_tag),
    .push_address   (push_address),
    .push_data      (push_data),
    .full           (queue_full),
    .status_valid   (status_valid),
    .status_tag     (status_tag),
    .status_address (status_address),
    .status_data    (status_data),
    .status_pop     (status_pop)
  );

endmodule
