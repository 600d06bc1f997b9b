// ----------------------------------------------------------------------------
// csi_reference.sv
// Transaction-level reference model of the aggregator
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package csi_reference;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  // Rotators of the delivered block, which set the beats of a vector
  localparam int ROTATORS          = 1;

  localparam int ADDR_IDENT        = 'h00;
  localparam int ADDR_K_PHASE      = 'h04;
  localparam int ADDR_K_RATE       = 'h05;
  localparam int ADDR_ROUND_TRIP   = 'h06;
  localparam int ADDR_AGE_LIMIT    = 'h07;
  localparam int ADDR_BANK_ADDRESS = 'h08;
  localparam int ADDR_BANK_DATA    = 'h09;
  localparam int ADDR_NOW          = 'h0A;
  localparam int ADDR_DROP_FLAGS   = 'h0B;
  localparam int ADDR_COUNTERS     = 'h10;

  localparam int COUNTER_REPORTS_COMMITTED    = 0;
  localparam int COUNTER_REPORTS_STALE        = 1;
  localparam int COUNTER_REPORTS_FUTURE       = 2;
  localparam int COUNTER_REPORTS_OUT_OF_ORDER = 3;
  localparam int COUNTER_LANE_CRC             = 4;
  localparam int COUNTER_LANE_LENGTH          = 5;
  localparam int COUNTER_LANE_TYPE            = 6;
  localparam int COUNTER_LANE_OVERFLOW        = 7;
  localparam int COUNTER_REQUESTS_SERVED      = 12;
  localparam int COUNTER_REQUESTS_DROPPED     = 13;
  localparam int COUNTER_READS_DROPPED        = 14;
  localparam int COUNTER_FRAMES_ABANDONED     = 15;
  localparam int COUNTERS                     = 16;

  localparam bit [31:0] IDENT_VALUE      = 32'h4353_4903;
  localparam int        RESET_K_PHASE    = 'h4000;
  localparam int        RESET_K_RATE     = 'h0CCD;
  localparam int        RESET_AGE_LIMIT  = 'h0400;

  // --------------------------------------------------------------------------
  // Frame formats
  // --------------------------------------------------------------------------
  localparam int TYPE_REPORT = 'h01;
  localparam int TYPE_WRITE  = 'h02;
  localparam int TYPE_READ   = 'h03;

  localparam int LENGTH_REPORT = 72;
  localparam int LENGTH_WRITE  = 8;
  localparam int LENGTH_READ   = 6;

  localparam int USERS = 256;
  localparam int BEAMS = 16;

  // The measured phase follows the specified CORDIC bit for bit, so the
  // model carries no tolerance. The error bounds below stay at zero unless
  // this is raised.
  localparam int MEASURED_PHASE_TOLERANCE = 0;

  localparam int CORDIC_ANGLE[16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                      652, 326, 163, 81, 41, 20, 10, 5};

  typedef enum int {
    FRAME_REPORT,
    FRAME_WRITE,
    FRAME_READ,
    FRAME_TYPE_ERROR,
    FRAME_LENGTH_ERROR,
    FRAME_CRC_ERROR
  } frame_kind_e;

  typedef struct {
    frame_kind_e kind;
    int          user;
    int          timestamp;
    int          beam;
    bit [31:0]   coefficient[BEAMS];
    int          address;
    bit [31:0]   data;
    int          tag;
  } frame_t;

  typedef enum int {
    REPORT_COMMIT,
    REPORT_STALE,
    REPORT_FUTURE,
    REPORT_OUT_OF_ORDER
  } report_outcome_e;

  typedef enum int {
    UPDATE_FIRST,
    UPDATE_BEAM_CHANGE,
    UPDATE_TRACK
  } update_case_e;

  // Tracker state of one user. The error fields bound the difference from
  // the design's state that the measured phase tolerance allows.
  typedef struct {
    bit        valid;
    int        rate;
    int        t_last;
    int        phase;
    int        offset;
    int        beam;
    bit [31:0] coefficient[BEAMS];
    int        phase_error;
    int        rate_error;
    int        offset_error;
  } user_state_t;

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------
  function automatic int unsigned16(longint value);
    return int'(value & 64'hFFFF);
  endfunction

  function automatic int signed16(longint value);
    int low;
    low = int'(value & 64'hFFFF);
    return (low >= 32768) ? low - 65536 : low;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int angle_distance(int a, int b, int modulus);
    int d;
    d = (a - b) % modulus;
    if (d < 0)
      d += modulus;
    if (d > modulus / 2)
      d = modulus - d;
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-16/CCITT-FALSE
  // --------------------------------------------------------------------------
  function automatic bit [15:0] crc16(const ref byte unsigned bytes[$], input int count);
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int k = 0; k < 8; k++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------
  function automatic frame_t decode_frame(const ref byte unsigned bytes[$]);
    frame_t    frame;
    int        length;
    int        expected;
    bit [15:0] crc;
    length = bytes.size();
    frame.kind = FRAME_TYPE_ERROR;
    frame.user = 0;
    frame.timestamp = 0;
    frame.beam = 0;
    frame.address = 0;
    frame.data = 0;
    frame.tag = 0;
    foreach (frame.coefficient[i])
      frame.coefficient[i] = 0;
    if (length == 0)
      return frame;

    // type
    case (bytes[0])
      TYPE_REPORT: expected = LENGTH_REPORT;
      TYPE_WRITE:  expected = LENGTH_WRITE;
      TYPE_READ:   expected = LENGTH_READ;
      default:     return frame;
    endcase
    if (bytes[0] == TYPE_READ && length >= 3 && bytes[2][7])
      return frame;

    // length
    if (length != expected) begin
      frame.kind = FRAME_LENGTH_ERROR;
      return frame;
    end

    // CRC
    crc = crc16(bytes, length - 2);
    if (crc != {bytes[length - 2], bytes[length - 1]}) begin
      frame.kind = FRAME_CRC_ERROR;
      return frame;
    end

    // fields
    case (bytes[0])
      TYPE_REPORT: begin
        frame.kind = FRAME_REPORT;
        frame.user = bytes[1];
        frame.timestamp = {bytes[2], bytes[3]};
        frame.beam = bytes[4] & 'hF;
        for (int b = 0; b < BEAMS; b++)
          frame.coefficient[b] = {bytes[6 + 4 * b], bytes[7 + 4 * b], bytes[8 + 4 * b], bytes[9 + 4 * b]};
      end
      TYPE_WRITE: begin
        frame.kind = FRAME_WRITE;
        frame.address = bytes[1];
        frame.data = {bytes[2], bytes[3], bytes[4], bytes[5]};
      end
      default: begin
        frame.kind = FRAME_READ;
        frame.address = bytes[1];
        frame.tag = bytes[2];
      end
    endcase
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Measured phase
  // --------------------------------------------------------------------------
  function automatic int redundant_sign_bits(int value);
    bit [15:0] pattern;
    int        count;
    pattern = value[15:0];
    count = 0;
    for (int b = 14; b >= 0; b--) begin
      if (pattern[b] != pattern[15])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic int wrap20(int value);
    int low;
    low = value & 'hFFFFF;
    return (low >= 'h80000) ? low - 'h100000 : low;
  endfunction

  // Vectoring CORDIC with normalization, pre-rotation into the right half
  // plane, two guard bits and a 20-bit angle accumulator
  function automatic int measured_phase(bit [31:0] coefficient);
    int i;
    int q;
    int shift;
    int x;
    int y;
    int z;
    int x_shifted;
    int y_shifted;
    i = signed16(coefficient[31:16]);
    q = signed16(coefficient[15:0]);
    if (i == 0 && q == 0)
      return 0;

    // normalization
    shift = redundant_sign_bits(i);
    if (redundant_sign_bits(q) < shift)
      shift = redundant_sign_bits(q);
    i = signed16(i <<< shift);
    q = signed16(q <<< shift);

    // pre-rotation
    if (i < 0) begin
      x = -4 * i;
      y = -4 * q;
      z = 1 << 19;
    end else begin
      x = 4 * i;
      y = 4 * q;
      z = 0;
    end
    z += 8;

    // iterations
    for (int k = 0; k < 16; k++) begin
      x_shifted = x >>> k;
      y_shifted = y >>> k;
      if (y >= 0) begin
        x = wrap20(x + y_shifted);
        y = wrap20(y - x_shifted);
        z = (z + CORDIC_ANGLE[k]) & 'hFFFFF;
      end else begin
        x = wrap20(x - y_shifted);
        y = wrap20(y + x_shifted);
        z = (z - CORDIC_ANGLE[k]) & 'hFFFFF;
      end
    end
    return (z >> 4) & 'hFFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Sine and cosine table
  // --------------------------------------------------------------------------
  int cosine_table[1024];
  int sine_table[1024];
  bit tables_ready = 0;

  function automatic int round_real(real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic void build_tables();
    real step;
    if (tables_ready)
      return;
    step = 2.0 * 3.14159265358979323846 / 1024.0;
    for (int i = 0; i < 1024; i++) begin
      cosine_table[i] = round_real(32767.0 * $cos(step * i));
      sine_table[i] = round_real(32767.0 * $sin(step * i));
    end
    tables_ready = 1;
  endfunction

  function automatic bit [31:0] rotate(bit [31:0] coefficient, int index);
    longint i;
    longint q;
    longint c;
    longint s;
    int     i_out;
    int     q_out;
    build_tables();
    i = signed16(coefficient[31:16]);
    q = signed16(coefficient[15:0]);
    c = cosine_table[index & 1023];
    s = sine_table[index & 1023];
    i_out = saturate16((i * c - q * s + (64'sd1 <<< 14)) >>> 15);
    q_out = saturate16((i * s + q * c + (64'sd1 <<< 14)) >>> 15);
    return {i_out[15:0], q_out[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Usability of a stored state at a given superframe count
  // --------------------------------------------------------------------------
  function automatic bit usable(input user_state_t state, input int now, input int age_limit);
    int age;
    if (!state.valid)
      return 0;
    age = signed16(now - state.t_last);
    return (age >= 0) && (age <= age_limit);
  endfunction

  // --------------------------------------------------------------------------
  // Tracker update of one report
  // --------------------------------------------------------------------------
  function automatic report_outcome_e update_tracker(
    input user_state_t state,
    input frame_t          report,
    input int              now,
    input int              age_limit,
    input int              k_phase,
    input int              k_rate,
    output user_state_t    next,
    output update_case_e   update
  );
    int     age;
    int     dt;
    int     phase_m;
    int     phase_p;
    int     error;
    int     phase_new;
    int     rate_new;
    int     tolerance;
    int     error_pp;
    int     error_e;
    longint product;
    next = state;
    update = UPDATE_FIRST;

    // age at parse
    age = signed16(now - report.timestamp);
    if (age < 0)
      return REPORT_FUTURE;
    if (age > age_limit)
      return REPORT_STALE;

    phase_m = measured_phase(report.coefficient[report.beam]);
    tolerance = MEASURED_PHASE_TOLERANCE;
    next.coefficient = report.coefficient;
    next.valid = 1;

    if (!usable(state, now, age_limit)) begin
      update = UPDATE_FIRST;
      next.phase = phase_m;
      next.rate = 0;
      next.offset = 0;
      next.t_last = report.timestamp;
      next.beam = report.beam;
      next.phase_error = tolerance;
      next.rate_error = 0;
      next.offset_error = 0;
      return REPORT_COMMIT;
    end

    dt = signed16(report.timestamp - state.t_last);
    if (dt < 0) begin
      next = state;
      return REPORT_OUT_OF_ORDER;
    end

    if (report.beam != state.beam) begin
      update = UPDATE_BEAM_CHANGE;
      next.phase = phase_m;
      next.offset = 0;
      next.t_last = report.timestamp;
      next.beam = report.beam;
      next.phase_error = tolerance;
      next.offset_error = 0;
      return REPORT_COMMIT;
    end

    // Kalman update
    update = UPDATE_TRACK;
    product = longint'(state.rate) * dt;
    phase_p = unsigned16(state.phase + ((product + 8) >>> 4));
    error = signed16(phase_m - phase_p);
    product = longint'(k_phase) * error;
    phase_new = unsigned16(phase_p + ((product + (64'sd1 <<< 15)) >>> 16));
    product = longint'(k_rate) * error;
    rate_new = saturate16(state.rate + ((product + (64'sd1 <<< 11)) >>> 12));
    next.phase = phase_new;
    next.rate = rate_new;
    next.offset = unsigned16(phase_new - phase_m + 8) >> 4;
    next.t_last = report.timestamp;
    next.beam = report.beam;

    // error bounds
    if (tolerance == 0 && state.phase_error == 0 && state.rate_error == 0 && state.offset_error == 0) begin
      next.phase_error = 0;
      next.rate_error = 0;
      next.offset_error = 0;
      return REPORT_COMMIT;
    end
    error_pp = state.phase_error + (state.rate_error * dt + 15) / 16 + 1;
    error_e = tolerance + error_pp;
    if (error + error_e > 32767 || error - error_e < -32768) begin
      next.phase_error = 32768;
      next.rate_error = 65536;
      next.offset_error = 2048;
    end else begin
      next.phase_error = (error_pp * (65536 - k_phase) + tolerance * k_phase + 65535) / 65536 + 1;
      next.rate_error = state.rate_error + (k_rate * error_e + 4095) / 4096 + 1;
      next.offset_error = (next.phase_error + tolerance + 15) / 16 + 1;
    end
    return REPORT_COMMIT;
  endfunction

  // --------------------------------------------------------------------------
  // Request evaluation
  // --------------------------------------------------------------------------
  // Returns 0 when the request is served with zero coefficients. Otherwise
  // index_low..index_high is the range of table indices that the design may
  // use, the nominal index in between.
  function automatic bit request_angle(
    input user_state_t state,
    input int              now,
    input int              round_trip,
    input int              age_limit,
    output int             index,
    output int             index_low,
    output int             index_high
  );
    int     dt;
    int     angle;
    int     spread;
    longint product;
    index = 0;
    index_low = 0;
    index_high = 0;
    if (!usable(state, now, age_limit))
      return 0;
    dt = signed16(now - state.t_last + round_trip);
    product = longint'(state.rate) * dt;
    angle = unsigned16((state.offset << 4) + ((product + 8) >>> 4));
    index = ((angle + 32) >> 6) & 1023;
    spread = 16 * state.offset_error + (state.rate_error * (dt < 0 ? -dt : dt) + 15) / 16;
    if (state.offset_error != 0 || state.rate_error != 0)
      spread += 1;
    if (spread >= 32768) begin
      index_low = index - 512;
      index_high = index + 511;
    end else begin
      index_low = (angle - spread + 32) >>> 6;
      index_high = (angle + spread + 32) >>> 6;
    end
    return 1;
  endfunction

  // Beat j of a vector rotated by table index. Zero coefficients when the
  // request is not served from a usable state.
  function automatic bit [63:0] beat_data(input user_state_t state, input bit served, input int index, input int beat);
    bit [31:0] low;
    bit [31:0] high;
    if (!served)
      return 64'h0;
    if (ROTATORS == 1)
      return {32'h0, rotate(state.coefficient[beat], index)};
    low = rotate(state.coefficient[2 * beat], index);
    high = rotate(state.coefficient[2 * beat + 1], index);
    return {high, low};
  endfunction

  // --------------------------------------------------------------------------
  // Model of the block at transaction level
  // --------------------------------------------------------------------------
  class csi_model;
    int          k_phase;
    int          k_rate;
    int          round_trip;
    int          age_limit;
    int          bank_address;
    int          now;
    int          counter[COUNTERS];
    bit [2:0]    drop_flags;
    user_state_t user[USERS];

    // Memory words that were written at least once since power-up
    bit [31:0]   memory[9][512];
    bit          memory_known[9][512];

    function new();
      build_tables();
      foreach (user[u]) begin
        user[u].valid = 0;
        user[u].rate = 0;
        user[u].t_last = 0;
        user[u].phase = 0;
        user[u].offset = 0;
        user[u].beam = 0;
        user[u].phase_error = 0;
        user[u].rate_error = 0;
        user[u].offset_error = 0;
        foreach (user[u].coefficient[b])
          user[u].coefficient[b] = 0;
      end
      foreach (memory_known[b, w])
        memory_known[b][w] = 0;
      reset_core();
    endfunction

    // Core reset clears registers, counters and valid bits, not the memories
    function void reset_core();
      k_phase = RESET_K_PHASE;
      k_rate = RESET_K_RATE;
      round_trip = 0;
      age_limit = RESET_AGE_LIMIT;
      bank_address = 0;
      now = 0;
      foreach (counter[i])
        counter[i] = 0;
      drop_flags = 0;
      foreach (user[u])
        user[u].valid = 0;
    endfunction

    // A lane's four drop counters also set its flag, READS_DROPPED sets bit 2
    function void count(int index);
      counter[index] = (counter[index] + 1) & 'hFFFF;
      if (index >= COUNTER_LANE_CRC && index < COUNTER_LANE_CRC + 8)
        drop_flags[(index - COUNTER_LANE_CRC) / 4] = 1;
      if (index == COUNTER_READS_DROPPED)
        drop_flags[2] = 1;
    endfunction

    function void commit(int u, input user_state_t next);
      user[u] = next;
      for (int b = 0; b < BEAMS; b++) begin
        memory[b % 8][2 * u + b / 8] = next.coefficient[b];
        memory_known[b % 8][2 * u + b / 8] = 1;
      end
      memory[8][2 * u] = {next.rate[15:0], next.t_last[15:0]};
      memory[8][2 * u + 1] = {next.phase[15:0], next.offset[11:0], next.beam[3:0]};
      memory_known[8][2 * u] = 1;
      memory_known[8][2 * u + 1] = 1;
    endfunction

    // Report of one lane. Returns the counter that it steps.
    function int apply_report(input frame_t frame, output user_state_t next, output update_case_e update);
      report_outcome_e outcome;
      outcome = update_tracker(user[frame.user], frame, now, age_limit, k_phase, k_rate, next, update);
      case (outcome)
        REPORT_COMMIT: begin
          commit(frame.user, next);
          count(COUNTER_REPORTS_COMMITTED);
          return COUNTER_REPORTS_COMMITTED;
        end
        REPORT_STALE: begin
          count(COUNTER_REPORTS_STALE);
          return COUNTER_REPORTS_STALE;
        end
        REPORT_FUTURE: begin
          count(COUNTER_REPORTS_FUTURE);
          return COUNTER_REPORTS_FUTURE;
        end
        default: begin
          count(COUNTER_REPORTS_OUT_OF_ORDER);
          return COUNTER_REPORTS_OUT_OF_ORDER;
        end
      endcase
    endfunction

    function void write_register(int address, bit [31:0] data);
      case (address)
        ADDR_K_PHASE:      k_phase = data[15:0];
        ADDR_K_RATE:       k_rate = data[15:0];
        ADDR_ROUND_TRIP:   round_trip = data[15:0];
        ADDR_AGE_LIMIT:    age_limit = data[14:0];
        ADDR_BANK_ADDRESS: bank_address = data[12:0];
        ADDR_DROP_FLAGS:   drop_flags = drop_flags & ~data[2:0];
        default: ;
      endcase
    endfunction

    function bit [31:0] read_register(int address);
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + COUNTERS)
        return counter[address - ADDR_COUNTERS];
      case (address)
        ADDR_IDENT:        return IDENT_VALUE;
        ADDR_K_PHASE:      return k_phase;
        ADDR_K_RATE:       return k_rate;
        ADDR_ROUND_TRIP:   return round_trip;
        ADDR_AGE_LIMIT:    return age_limit;
        ADDR_BANK_ADDRESS: return bank_address;
        ADDR_BANK_DATA:    return bank_word();
        ADDR_NOW:          return now;
        ADDR_DROP_FLAGS:   return drop_flags;
        default:           return 0;
      endcase
    endfunction

    function bit [31:0] bank_word();
      int bank;
      int word;
      bank = bank_address >> 9;
      word = bank_address & 511;
      if (bank > 8)
        return 0;
      return memory[bank][word];
    endfunction

    // Lane error counters sit at four per lane
    function int lane_counter(int lane, int kind);
      return COUNTER_LANE_CRC + 4 * lane + (kind - COUNTER_LANE_CRC);
    endfunction

    // Frame of one lane. Returns the counter that it steps, -1 for none.
    function int apply_frame(input frame_t frame, input int lane, output user_state_t next, output update_case_e update);
      next = user[frame.user];
      update = UPDATE_FIRST;
      case (frame.kind)
        FRAME_REPORT: return apply_report(frame, next, update);
        FRAME_WRITE: begin
          write_register(frame.address, frame.data);
          return -1;
        end
        FRAME_READ: return -1;
        FRAME_TYPE_ERROR: begin
          count(lane_counter(lane, COUNTER_LANE_TYPE));
          return lane_counter(lane, COUNTER_LANE_TYPE);
        end
        FRAME_LENGTH_ERROR: begin
          count(lane_counter(lane, COUNTER_LANE_LENGTH));
          return lane_counter(lane, COUNTER_LANE_LENGTH);
        end
        default: begin
          count(lane_counter(lane, COUNTER_LANE_CRC));
          return lane_counter(lane, COUNTER_LANE_CRC);
        end
      endcase
    endfunction

    function bit [63:0] status_word(int address, bit [31:0] data);
      return {24'h0, address[7:0], data};
    endfunction
  endclass

endpackage
