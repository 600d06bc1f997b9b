// ----------------------------------------------------------------------------
// csi_aggregator_tb.sv
// Self-checking top-level testbench of the aggregator
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module csi_aggregator_tb;
  import csi_scoreboard_pkg::*;
  import csi_tests_pkg::*;

  csi_core_if core_pins ();
  csi_lane_if lane0_pins ();
  csi_lane_if lane1_pins ();

  // Class code writes the pins through the interfaces and then triggers
  // their event. The inputs of the design are copied here, in module
  // processes, because the simulator does not wake the design's delayed
  // paths on a write from class code.
  logic        core_rst_n;
  logic        rx_clk0;
  logic [7:0]  rx_data0;
  logic        rx_frame0;
  logic        rx_rst0_n;
  logic        rx_clk1;
  logic [7:0]  rx_data1;
  logic        rx_frame1;
  logic        rx_rst1_n;
  logic        me_req_valid;
  logic [7:0]  me_req_user;
  logic [6:0]  me_req_tag;
  logic        tu_epoch;
  logic [15:0] tu_superframe;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  always @(core_pins.changed) begin
    core_rst_n = core_pins.core_rst_n;
    me_req_valid = core_pins.me_req_valid;
    me_req_user = core_pins.me_req_user;
    me_req_tag = core_pins.me_req_tag;
    tu_epoch = core_pins.tu_epoch;
    tu_superframe = core_pins.tu_superframe;
    scan_en = core_pins.scan_en;
    test_mode = core_pins.test_mode;
    scan_in = core_pins.scan_in;
  end

  always @(lane0_pins.changed) begin
    rx_clk0 = lane0_pins.rx_clk;
    rx_data0 = lane0_pins.rx_data;
    rx_frame0 = lane0_pins.rx_frame;
    rx_rst0_n = lane0_pins.rx_rst_n;
  end

  always @(lane1_pins.changed) begin
    rx_clk1 = lane1_pins.rx_clk;
    rx_data1 = lane1_pins.rx_data;
    rx_frame1 = lane1_pins.rx_frame;
    rx_rst1_n = lane1_pins.rx_rst_n;
  end

  csi_aggregator dut (
    .core_clk      (core_pins.core_clk),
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
    .me_out_valid  (core_pins.me_out_valid),
    .me_out_last   (core_pins.me_out_last),
    .me_out_tag    (core_pins.me_out_tag),
    .me_out_data   (core_pins.me_out_data),
    .tu_epoch      (tu_epoch),
    .tu_superframe (tu_superframe),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (core_pins.scan_out)
  );

  output_monitor monitor (
    .core_clk     (core_pins.core_clk),
    .me_out_valid (core_pins.me_out_valid),
    .me_out_last  (core_pins.me_out_last),
    .me_out_tag   (core_pins.me_out_tag),
    .me_out_data  (core_pins.me_out_data),
    .scan_out     (core_pins.scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  real     core_period = 0.0;
  string   test_name   = "workload";
  int      seed        = 1;
  real     watchdog_us = 2000.0;
  int      scale       = 100;

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  initial begin
    core_pins.core_clk = 0;
    if ($value$plusargs("period_ns=%f", core_period) && core_period > 0.0) begin
      #(0.1);
      forever #(core_period / 2.0) core_pins.core_clk = ~core_pins.core_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    csi_tests tests;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core_clk period given, the bench needs +period_ns=N");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("scale=%d", scale));
    void'($urandom(seed));
    scoreboard = new(core_period);
    tests = new(core_pins, lane0_pins, lane1_pins, core_period, test_name, scale);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog expired after %0.1f us in test %s", watchdog_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    tests.run();
  end

endmodule
