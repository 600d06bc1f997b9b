// ----------------------------------------------------------------------------
// buffer_free_tb.sv
// Staging buffer schedule of the report path at line rate
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module buffer_free_tb #(
  parameter int ROTATORS = 1
);
  import csi_reference::TYPE_REPORT;
  import csi_frames_pkg::*;

  localparam realtime LANE_PERIOD   = 20.0;
  localparam realtime LANE0_PHASE   = 3.1;
  localparam realtime LANE1_PHASE   = 7.7;
  localparam int      REPORT_BYTES  = 72;
  localparam int      GAP_BYTES     = 2;
  localparam int      START_BYTES   = 16;
  localparam int      RESET_CYCLES  = 8;
  localparam int      SETTLE_CYCLES = 40;
  localparam int      DRAIN_CYCLES  = 200;
  localparam int      VECTOR_WRITES = 16;
  localparam int      LAST_BEAM     = 15;
  localparam int      SHOWN_ERRORS  = 10;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  real core_period   = 13.333;
  int  lane_reports  = 200;
  int  offset_bytes  = (REPORT_BYTES + GAP_BYTES) / 2;
  int  expected_free = 55;
  real watchdog_us   = 1000.0;
  bit  trace;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reports=%d", lane_reports));
    void'($value$plusargs("offset_bytes=%d", offset_bytes));
    void'($value$plusargs("expected_free=%d", expected_free));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
  end

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        rx_clk0       = 1'b0;
  logic [7:0]  rx_data0      = '0;
  logic        rx_frame0     = 1'b0;
  logic        rx_rst0_n     = 1'b0;
  logic        rx_clk1       = 1'b0;
  logic [7:0]  rx_data1      = '0;
  logic        rx_frame1     = 1'b0;
  logic        rx_rst1_n     = 1'b0;
  logic        me_out_valid;
  logic        me_out_last;
  logic [7:0]  me_out_tag;
  logic [63:0] me_out_data;
  logic [7:0]  scan_out;

  csi_aggregator #(
    .ROTATORS (ROTATORS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk0),
    .rx_data0      (rx_data0),
    .rx_frame0     (rx_frame0),
    .rx_rst0_n     (rx_rst0_n),
    .rx_clk1       (rx_clk1),
    .rx_data1      (rx_data1),
    .rx_frame1     (rx_frame1),
    .rx_rst1_n     (rx_rst1_n),
    .me_req_valid  (1'b0),
    .me_req_user   (8'd0),
    .me_req_tag    (7'd0),
    .me_out_valid  (me_out_valid),
    .me_out_last   (me_out_last),
    .me_out_tag    (me_out_tag),
    .me_out_data   (me_out_data),
    .tu_epoch      (1'b0),
    .tu_superframe (16'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  int cycle = 0;

  initial begin
    #(0.1);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Each lane carries one byte per clock edge. Data and frame change
  // midway between edges, so they are centred on the edge that takes them.
  logic [8:0] lane_bytes [2][$];

  function automatic logic [8:0] next_byte(int lane);
    if (lane_bytes[lane].size() == 0) begin
      return 9'h000;
    end
    return lane_bytes[lane].pop_front();
  endfunction

  initial begin
    #(LANE0_PHASE);
    forever begin
      {rx_frame0, rx_data0} = next_byte(0);
      #(LANE_PERIOD / 4.0);
      rx_clk0 = ~rx_clk0;
      #(LANE_PERIOD / 4.0);
    end
  end

  initial begin
    #(LANE1_PHASE);
    forever begin
      {rx_frame1, rx_data1} = next_byte(1);
      #(LANE_PERIOD / 4.0);
      rx_clk1 = ~rx_clk1;
      #(LANE_PERIOD / 4.0);
    end
  end

  // --------------------------------------------------------------------------
  // Reports sent
  // --------------------------------------------------------------------------
  typedef struct {
    int lane;
    int index;
    int user;
    int beam;
    int start;
    int last_word;
    int state_request;
    int state_done;
    int angle;
    int commit_request;
    int anchor;
    int last_write;
    int writes;
  } report_t;

  report_t sent [2][$];
  int      sent_count;

  task automatic queue_report(int lane, int index);
    report_t     report;
    bit [31:0]   coefficient [16];
    byte_queue_t bytes;
    report.lane  = lane;
    report.index = index;
    report.user  = (2 * index + lane) % 256;
    report.beam  = LAST_BEAM - ((index + 8 * lane) % 16);
    foreach (coefficient[beam]) begin
      coefficient[beam] = random_coefficient();
    end
    bytes = report_bytes(report.user, 0, report.beam, coefficient);
    foreach (bytes[i]) begin
      lane_bytes[lane].push_back({1'b1, bytes[i]});
    end
    repeat (GAP_BYTES) begin
      lane_bytes[lane].push_back(9'h000);
    end
    sent[lane].push_back(report);
    sent_count++;
  endtask

  // --------------------------------------------------------------------------
  // Schedule of each report
  // --------------------------------------------------------------------------
  // Events are taken at the falling edge, and cycle n is the one that the
  // rising edge n opens. A bank write is counted in the cycle in which its
  // command stands at the macro pins, which capture it at the closing edge.
  report_t held [2];
  bit      holding [2];
  int      committing;
  int      measured;
  int      failures;
  int      first_start [2];
  int      last_start [2];
  int      fills [2];
  int      wait_cycles;
  int      longest_wait;
  int      wait_run;
  int      least [string];
  int      most [string];

  wire [8:0] bank_write = dut.port0_enable & dut.port0_write;
  wire       word_a     = bank_write[8] && !dut.port0_address[8][0];

  logic state_request_before;
  logic commit_request_before;

  function automatic void fail(string message, bit always_shown = 1'b0);
    if (failures < SHOWN_ERRORS || always_shown) begin
      $display("buffer_free: %s", message);
    end
    failures++;
  endfunction

  function automatic string name(report_t report);
    return $sformatf("report %0d of lane %0d (user %0d, serving beam %0d)",
                     report.index, report.lane, report.user, report.beam);
  endfunction

  function automatic void note(string figure, int value);
    if (!least.exists(figure) || value < least[figure]) begin
      least[figure] = value;
    end
    if (!most.exists(figure) || value > most[figure]) begin
      most[figure] = value;
    end
  endfunction

  function automatic string span(string figure);
    if (!least.exists(figure)) begin
      return "none";
    end
    if (least[figure] == most[figure]) begin
      return $sformatf("%0d", least[figure]);
    end
    return $sformatf("%0d to %0d", least[figure], most[figure]);
  endfunction

  function automatic void finish_report(int buffer);
    report_t report;
    int      free;
    report = held[buffer];
    free   = cycle - report.start;
    holding[buffer] = 1'b0;
    if (committing == buffer) begin
      committing = -1;
    end
    if (report.writes != VECTOR_WRITES) begin
      fail($sformatf("%s: %0d vector writes, expected %0d", name(report), report.writes, VECTOR_WRITES));
    end
    note("anchor", report.anchor - report.start);
    note("last vector write", report.last_write - report.start);
    note("free", free);
    if (report.beam == LAST_BEAM) begin
      note("last word read", report.last_word - report.start);
      note("state read requested", report.state_request - report.start);
      note("state read done", report.state_done - report.start);
      note("angle", report.angle - report.start);
      note("commit requested", report.commit_request - report.start);
    end
    if (trace) begin
      $display("buffer_free: %s in buffer %0d from cycle %0d, anchor %0d, last vector write %0d, free at %0d",
               name(report), buffer, report.start, report.anchor - report.start, report.last_write - report.start, free);
    end
    if (free != expected_free) begin
      fail($sformatf("%s: anchor %0d, last vector write %0d, free at %0d, expected %0d", name(report),
                     report.anchor - report.start, report.last_write - report.start, free, expected_free));
    end
    measured++;
  endfunction

  function automatic void drop_report(int buffer, string reason);
    if (holding[buffer]) begin
      fail($sformatf("%s dropped %s at cycle %0d", name(held[buffer]), reason, cycle));
      holding[buffer] = 1'b0;
    end else begin
      fail($sformatf("a report dropped %s at cycle %0d", reason, cycle));
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n) begin

      // Buffer free again after the commit
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (holding[buffer] && held[buffer].anchor >= 0 && !dut.u_stage.buffer_busy[buffer]) begin
          finish_report(buffer);
        end
      end

      // First word read
      if (dut.u_parser.pop && dut.u_parser.parse_state == dut.u_parser.HEAD
          && dut.u_parser.head_type == TYPE_REPORT) begin
        int      lane;
        int      buffer;
        report_t report;
        lane   = dut.u_parser.lane;
        buffer = dut.u_stage.fill_buffer;
        if (sent[lane].size() == 0) begin
          fail($sformatf("a report on lane %0d that was not sent, at cycle %0d", lane, cycle));
        end else begin
          report = sent[lane].pop_front();
          while (report.user != dut.u_parser.head_word[23:16] && sent[lane].size() != 0) begin
            fail($sformatf("%s lost", name(report)));
            report = sent[lane].pop_front();
          end
          if (holding[buffer]) begin
            fail($sformatf("%s taken into staging buffer %0d, which still holds %s", name(report), buffer,
                           name(held[buffer])));
          end
          report.start          = cycle;
          report.last_word      = -1;
          report.state_request  = -1;
          report.state_done     = -1;
          report.angle          = -1;
          report.commit_request = -1;
          report.anchor         = -1;
          report.last_write     = -1;
          report.writes         = 0;
          held[buffer]    = report;
          holding[buffer] = 1'b1;
          if (fills[buffer] == 0) begin
            first_start[buffer] = cycle;
          end
          last_start[buffer] = cycle;
          fills[buffer]++;
        end
      end

      // Parser waiting for a staging buffer
      if (dut.u_parser.parse_state == dut.u_parser.HEAD && dut.u_parser.head_type == TYPE_REPORT
          && !dut.u_parser.head_abort && !dut.u_stage.fill_ready) begin
        wait_cycles++;
        wait_run++;
        if (wait_run > longest_wait) begin
          longest_wait = wait_run;
        end
      end else begin
        wait_run = 0;
      end

      // Last word read
      if (dut.u_parser.pop && dut.u_parser.parse_state == dut.u_parser.BODY && dut.u_parser.is_report
          && dut.u_parser.head_word[32]) begin
        held[dut.u_stage.fill_buffer].last_word = cycle;
      end

      // Tracker state read
      if (dut.u_tracker.state_read_request && !state_request_before) begin
        held[dut.u_tracker.engine_buffer].state_request = cycle;
      end
      if (dut.u_tracker.state_read_done) begin
        held[dut.u_tracker.engine_buffer].state_done = cycle;
      end
      state_request_before = dut.u_tracker.state_read_request;

      // Measured phase
      if (dut.u_tracker.cordic_done && dut.u_tracker.cordic_active && !dut.u_tracker.cordic_cancelled) begin
        held[dut.u_tracker.cordic_buffer].angle = cycle;
      end

      // Commit request
      if (dut.u_tracker.commit_request && !commit_request_before) begin
        held[dut.u_tracker.commit_buffer].commit_request = cycle;
      end
      commit_request_before = dut.u_tracker.commit_request;

      // Commit anchor, the word A write of bank 8
      if (word_a) begin
        int buffer;
        buffer = dut.u_tracker.commit_buffer;
        if (!holding[buffer]) begin
          fail($sformatf("commit from staging buffer %0d, which holds no report, at cycle %0d", buffer, cycle));
        end else if (dut.port0_address[8][8:1] != 8'(held[buffer].user)) begin
          fail($sformatf("%s committed as user %0d", name(held[buffer]), dut.port0_address[8][8:1]));
        end else begin
          held[buffer].anchor = cycle;
          committing = buffer;
        end
      end

      // Vector writes of banks 0 to 7
      if (bank_write[7:0] != 8'd0) begin
        if (committing < 0) begin
          fail($sformatf("vector write outside a commit at cycle %0d", cycle));
        end else begin
          for (int bank = 0; bank < 8; bank++) begin
            if (bank_write[bank]) begin
              if (dut.port0_address[bank][8:1] != 8'(held[committing].user)) begin
                fail($sformatf("%s: bank %0d written for user %0d", name(held[committing]), bank,
                               dut.port0_address[bank][8:1]));
              end
              held[committing].writes++;
            end
          end
          held[committing].last_write = cycle;
        end
      end

      // Reports that leave without a commit
      if (dut.u_stage.fill_cancel) begin
        drop_report(dut.u_stage.fill_buffer, "by the parser");
      end
      if (dut.u_tracker.report_out_of_order) begin
        drop_report(dut.u_tracker.engine_buffer, "as out of order");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  real   line_rate;
  real   spacing;
  int    spacing_count;
  string schedule;

  initial begin
    committing = -1;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("buffer_free: watchdog expired after %0.1f us", watchdog_us);
        $error("buffer_free: the run did not finish");
        $finish;
      end
    join_none

    // Reset, with both lane clocks running and frame low
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst0_n  = 1'b1;
    rx_rst1_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Reports back to back on both lanes, the second lane half a report later
    repeat (START_BYTES) lane_bytes[0].push_back(9'h000);
    repeat (START_BYTES + offset_bytes) lane_bytes[1].push_back(9'h000);
    for (int index = 0; index < lane_reports; index++) begin
      queue_report(0, index);
      queue_report(1, index);
    end

    wait (lane_bytes[0].size() == 0 && lane_bytes[1].size() == 0);
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // Figures
    for (int lane = 0; lane < 2; lane++) begin
      foreach (sent[lane][i]) begin
        fail($sformatf("%s lost", name(sent[lane][i])));
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (holding[buffer]) begin
        fail($sformatf("%s still in staging buffer %0d", name(held[buffer]), buffer));
      end
    end
    if (measured != sent_count) begin
      fail($sformatf("%0d reports sent, %0d measured", sent_count, measured), 1'b1);
    end

    // A staging buffer takes every second report of the two lanes
    line_rate     = (REPORT_BYTES + GAP_BYTES) * (LANE_PERIOD / 2.0) / core_period;
    spacing       = 0.0;
    spacing_count = 0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (fills[buffer] > 1) begin
        spacing += real'(last_start[buffer] - first_start[buffer]);
        spacing_count += fills[buffer] - 1;
      end
    end
    spacing = spacing_count == 0 ? 0.0 : spacing / spacing_count;

    if (measured == 0) begin
      fail("no report measured", 1'b1);
    end else if (spacing < 0.99 * line_rate || spacing > 1.01 * line_rate) begin
      fail($sformatf("a buffer was filled every %0.2f cycles, not at the line rate of %0.2f", spacing, line_rate), 1'b1);
    end

    schedule = $sformatf("last word read %s, state read requested %s, state read done %s", span("last word read"),
                         span("state read requested"), span("state read done"));
    $display("buffer_free: serving beam 15, %s, angle %s, commit requested %s", schedule, span("angle"),
             span("commit requested"));
    $display("buffer_free: each buffer filled every %0.2f cycles, %0d cycles waited for a buffer, at most %0d at once",
             spacing, wait_cycles, longest_wait);
    $display("buffer_free: anchor %s, last vector write %s, free at %s, line rate %0.1f, %0d reports at %0.3f ns",
             span("anchor"), span("last vector write"), span("free"), line_rate, measured, core_period);
    if (failures != 0) begin
      $display("buffer_free: FAIL, %0d errors", failures);
      $error("buffer_free: the staging buffer schedule misses its figures");
    end else begin
      $display("buffer_free: PASS");
    end
    $finish;
  end

endmodule
