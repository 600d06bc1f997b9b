// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Pseudo-random shift through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      PORTS  = 8;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE  = 16.0;
  localparam realtime SAMPLE = 36.0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        rx_clk0       = 1'b0;
  logic [7:0]  rx_data0      = '0;
  logic        rx_frame0     = 1'b0;
  logic        rx_rst0_n     = 1'b1;
  logic        rx_clk1       = 1'b0;
  logic [7:0]  rx_data1      = '0;
  logic        rx_frame1     = 1'b0;
  logic        rx_rst1_n     = 1'b1;
  logic        me_req_valid  = 1'b0;
  logic [7:0]  me_req_user   = '0;
  logic [6:0]  me_req_tag    = '0;
  logic        me_out_valid;
  logic        me_out_last;
  logic [7:0]  me_out_tag;
  logic [63:0] me_out_data;
  logic        tu_epoch      = 1'b0;
  logic [15:0] tu_superframe = '0;
  logic        scan_en       = 1'b1;
  logic        test_mode     = 1'b1;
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
  // Plan
  // --------------------------------------------------------------------------
  // Chain latencies, inversions and the place of every flop come from the
  // generated package scan_shift_plan, and the probes read each flop's Q.
  import scan_shift_plan::*;

  int margin;
  int seed;
  logic [FLOPS-1:0] flop_q;

  scan_shift_probes probes (.q(flop_q));

  initial begin
    if (!$value$plusargs("margin=%d", margin) || !$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "scan_shift: +margin and +seed are needed");
    end
    if (CHAINS < 1 || CHAINS > PORTS) begin
      $fatal(1, "scan_shift: the plan has %0d chains, the design %0d scan ports", CHAINS, PORTS);
    end
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // A 32-bit xorshift for each chain keeps the pattern the same in every
  // simulator.
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  bit   sent         [CHAINS][$];
  int   errors       [CHAINS];
  int   checked      [CHAINS];
  int   flop_checked [CHAINS];
  logic received;

  initial forever #(PERIOD / 2.0) core_clk = ~core_clk;

  // Each flop holds the bit driven FLOP_DELAY cycles before, read at the
  // same point of the cycle as scan_out.
  task automatic check_flops(int cycle);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int  chain;
      bit  expected;
      chain    = FLOP_CHAIN[flop];
      expected = sent[chain][cycle - FLOP_DELAY[flop]] ^ FLOP_INVERT[flop];
      flop_checked[chain]++;
      if (flop_q[flop] !== expected) begin
        if (errors[chain] < 5) begin
          $display("scan_shift: chain %0d position %0d cycle %0d: %s holds %b, expected %b", chain,
                   FLOP_POSITION[flop], cycle, FLOP_NAME[flop], flop_q[flop], expected);
        end
        errors[chain]++;
      end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int passed;
    int failed;

    #0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain * 32'h7F4A7C15);
      if (state[chain] == '0) begin
        state[chain] = 32'h1;
      end
      longest = (LATENCY[chain] > longest) ? LATENCY[chain] : longest;
    end
    cycles = 2 * longest + margin;

    // Bits are driven 40% into the cycle, before the falling edge, and read
    // near its end, after the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = (cycle < LATENCY[chain] + margin) ? next_bit(chain) : 1'b0;
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SAMPLE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain] && cycle < 2 * LATENCY[chain] + margin) begin
          received = scan_out[chain];
          checked[chain]++;
          if (received !== (sent[chain][cycle - LATENCY[chain]] ^ INVERT[chain])) begin
            if (errors[chain] < 5) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, received,
                       sent[chain][cycle - LATENCY[chain]] ^ INVERT[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle >= longest && cycle < longest + margin) begin
        check_flops(cycle);
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d latency %0d cycles, %0d bits at scan_out and %0d flop bits checked, %0d wrong: %s",
               chain, LATENCY[chain], checked[chain], flop_checked[chain], errors[chain],
               errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] == 0 && checked[chain] > 0 && flop_checked[chain] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains do not shift their pattern", failed);
    end
    $finish;
  end

endmodule
