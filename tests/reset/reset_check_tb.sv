// ----------------------------------------------------------------------------
// reset_check_tb.sv
// Known outputs after reset, idle and after one request
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime CORE_PERIOD    = 13.333;
  localparam realtime LANE_PERIOD    = 20.0;
  localparam realtime LANE0_PHASE    = 3.1;
  localparam realtime LANE1_PHASE    = 7.7;
  localparam realtime INPUT_DELAY    = 5.3;
  localparam realtime RESET_PROBE    = 1.0;
  localparam int      RESET_CYCLES   = 4;
  localparam int      IDLE_CYCLES    = 300;
  localparam int      REQUEST_CYCLES = 60;
  localparam int      BEATS          = 16;
  localparam int      FIRST_BEAT     = 12;
  localparam int      REQUEST_USER   = 8'h2A;
  localparam int      REQUEST_TAG    = 7'h35;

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
  logic        me_req_valid  = 1'b0;
  logic [7:0]  me_req_user   = '0;
  logic [6:0]  me_req_tag    = '0;
  logic        me_out_valid;
  logic        me_out_last;
  logic [7:0]  me_out_tag;
  logic [63:0] me_out_data;
  logic        tu_epoch      = 1'b0;
  logic [15:0] tu_superframe = '0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  csi_aggregator dut (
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
    .me_req_valid  (me_req_valid),
    .me_req_user   (me_req_user),
    .me_req_tag    (me_req_tag),
    .me_out_valid  (me_out_valid),
    .me_out_last   (me_out_last),
    .me_out_tag    (me_out_tag),
    .me_out_data   (me_out_data),
    .tu_epoch      (tu_epoch),
    .tu_superframe (tu_superframe),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LANE0_PHASE);
    forever #(LANE_PERIOD / 2.0) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #(LANE1_PHASE);
    forever #(LANE_PERIOD / 2.0) rx_clk1 = ~rx_clk1;
  end

  int edge_count = 0;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  int unknown_cycles;
  int idle_errors;
  int beat_count;
  int beat_errors;
  int first_beat_edge;
  bit checking;

  task automatic check_outputs();
    if ($isunknown({me_out_valid, me_out_last, me_out_tag, me_out_data, scan_out})) begin
      if (unknown_cycles < 10) begin
        $display("reset_check: unknown output at %t after edge %0d: valid %b last %b tag %b scan_out %b data %h",
                 $realtime, edge_count, me_out_valid, me_out_last, me_out_tag, scan_out, me_out_data);
      end
      unknown_cycles++;
    end

    if (me_out_valid !== 1'b1) begin
      if (me_out_last !== 1'b0 || me_out_tag !== '0 || me_out_data !== '0) begin
        if (idle_errors < 10) begin
          $display("reset_check: outputs not 0 without valid after edge %0d: last %b tag %h data %h",
                   edge_count, me_out_last, me_out_tag, me_out_data);
        end
        idle_errors++;
      end
    end else begin
      if (beat_count == 0) begin
        first_beat_edge = edge_count;
      end
      beat_count++;
      // No report has reached the user since reset, so each coefficient is 0
      if (me_out_tag !== {1'b0, 7'(REQUEST_TAG)} || me_out_data !== '0 || me_out_last !== (beat_count == BEATS)) begin
        $display("reset_check: beat %0d after edge %0d: last %b tag %h data %h",
                 beat_count, edge_count, me_out_last, me_out_tag, me_out_data);
        beat_errors++;
      end
    end
  endtask

  // Outputs are read at the falling edge, where the registers that drive
  // them have settled from the rising edge before.
  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Registers without a reset pin
  // --------------------------------------------------------------------------

  // Registers that clear on the synchronized reset rather than at a reset
  // pin reach no output during the reset, so a list of them is read by name.
`ifdef RESET_PROBES
  `include "reset_probes.svh"
`else
  function automatic int unknown_registers();
    return 0;
  endfunction
`endif

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int passed;
  int failed;
  int request_edge;
  int unknown_flops;

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic clear_counts();
    unknown_cycles  = 0;
    idle_errors     = 0;
    beat_count      = 0;
    beat_errors     = 0;
    first_beat_edge = -1;
  endtask

  task automatic report(string phase, bit ok);
    $display("reset_check: %s %s %0d unknown cycles, %0d idle errors, %0d beats, %0d beat errors",
             phase, ok ? "pass" : "FAIL", unknown_cycles, idle_errors, beat_count, beat_errors);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    clear_counts();

    // Reset
    // The resets assert asynchronously, so the outputs are checked once
    // before the first clock edge as well as at each falling edge.
    #(RESET_PROBE);
    checking = 1'b1;
    check_outputs();
    #(RESET_CYCLES * CORE_PERIOD);
    unknown_flops = unknown_registers();
    core_rst_n = 1'b1;
    rx_rst0_n  = 1'b1;
    rx_rst1_n  = 1'b1;
    report("reset", unknown_cycles == 0 && idle_errors == 0 && beat_count == 0 && unknown_flops == 0);
    clear_counts();

    // Idle after release
    wait_edges(IDLE_CYCLES);
    report("idle", unknown_cycles == 0 && idle_errors == 0 && beat_count == 0);
    clear_counts();

    // One request
    #(INPUT_DELAY);
    me_req_valid = 1'b1;
    me_req_user  = 8'(REQUEST_USER);
    me_req_tag   = 7'(REQUEST_TAG);
    @(posedge core_clk);
    request_edge = edge_count + 1;
    #(INPUT_DELAY);
    me_req_valid = 1'b0;
    me_req_user  = '0;
    me_req_tag   = '0;
    wait_edges(REQUEST_CYCLES);
    if (first_beat_edge != -1 && first_beat_edge - request_edge > FIRST_BEAT) begin
      $display("reset_check: first beat after edge %0d, request sampled at edge %0d", first_beat_edge, request_edge);
      beat_errors++;
    end
    report("request", unknown_cycles == 0 && idle_errors == 0 && beat_count == BEATS && beat_errors == 0);

    $display("reset_check: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_check: outputs unknown or wrong after reset");
    end
    $finish;
  end

endmodule
