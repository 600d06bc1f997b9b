// ----------------------------------------------------------------------------
// lane_driver.sv
// Forwarded DDR clock and frame bytes of one lane
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_driver #(
  parameter int LANE = 0
) (
  output logic       rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_frame
);
  import csi_frames_pkg::*;
  import csi_scoreboard_pkg::*;

  typedef struct {
    bit          frame;
    bit [7:0]    data;
    frame_record owner;
    bit          first;
    bit          last;
  } lane_byte_t;

  real         period_ns    = 20.0;
  real         duty         = 0.5;
  real         hold_ns      = 3.0;
  bit          running      = 0;
  bit          stop_request = 0;
  int          stop_edges   = 8;
  int          idle_edges   = 0;
  int          rising_edges = 0;
  int          edges        = 0;
  bit          overflow_marking = 0;
  bit          hold_frames  = 0;
  realtime     stopped_at   = 0;
  realtime     started_at   = 0;
  realtime     last_edge    = 0;
  lane_byte_t  pending[$];
  lane_byte_t  current;
  event        edge_event;
  event        stop_event;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  function automatic void configure(real period, real duty_cycle);
    period_ns = period;
    duty = duty_cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Byte queue
  // --------------------------------------------------------------------------
  function automatic frame_record send(byte_queue_t bytes, string label, int gap = 2);
    frame_record frame;
    lane_byte_t  item;
    frame = new(bytes, label);
    frame.overflow_possible = overflow_marking;
    void'(scoreboard.frame_queued(frame, LANE));
    foreach (bytes[i]) begin
      item.frame = 1;
      item.data = bytes[i];
      item.owner = frame;
      item.first = (i == 0);
      item.last = (i == bytes.size() - 1);
      pending.push_back(item);
    end
    idle(gap);
    return frame;
  endfunction

  function automatic void idle(int count);
    lane_byte_t item;
    item.frame = 0;
    item.owner = null;
    item.first = 0;
    item.last = 0;
    repeat (count) begin
      item.data = $urandom;
      pending.push_back(item);
    end
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  task automatic drain();
    while (pending.size() != 0)
      @(edge_event);
  endtask

  task automatic wait_edges(int count);
    repeat (count)
      @(edge_event);
  endtask

  task automatic wait_rising(int count);
    int target;
    target = rising_edges + count;
    while (rising_edges < target)
      @(edge_event);
  endtask

  // --------------------------------------------------------------------------
  // Clock control
  // --------------------------------------------------------------------------
  // The clock stops on an edge after the queue has run dry and at least
  // idle_cycles cycles with frame low have passed, on either level.
  task automatic stop(int idle_cycles);
    stop_edges = 2 * idle_cycles + $urandom_range(1, 0);
    stop_request = 1;
    @(stop_event);
  endtask

  task automatic stop_exactly(int idle_cycles);
    stop_edges = 2 * idle_cycles;
    stop_request = 1;
    @(stop_event);
  endtask

  task automatic start(real delay_ns);
    #(delay_ns);
    stop_request = 0;
    running = 1;
    started_at = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------
  task automatic drive_next();
    lane_byte_t item;
    if (pending.size() != 0 && !(hold_frames && pending[0].first)) begin
      item = pending.pop_front();
    end else begin
      item.frame = 0;
      item.data = $urandom;
      item.owner = null;
      item.first = 0;
      item.last = 0;
    end
    rx_frame = item.frame;
    rx_data = item.data;
    current = item;
  endtask

  task automatic drive_invalid();
`ifdef VERILATOR
    rx_data = $urandom;
    rx_frame = $urandom;
`else
    rx_data = 'x;
    rx_frame = 'x;
`endif
  endtask

  function automatic real half_period(bit level);
    return level ? period_ns * duty : period_ns * (1.0 - duty);
  endfunction

  initial begin
    real half;
    real hold;
    rx_clk = 0;
    rx_frame = 0;
    rx_data = 0;
    forever begin
      wait (running);
      drive_next();
      #(half_period(rx_clk) / 2.0);
      while (running) begin
        rx_clk = ~rx_clk;
        edges++;
        last_edge = $realtime;
        if (rx_clk)
          rising_edges++;
        if (current.owner != null && current.first)
          scoreboard.frame_started(current.owner);
        if (current.owner != null && current.last)
          scoreboard.frame_done(current.owner);
        idle_edges = current.frame ? 0 : idle_edges + 1;
        -> edge_event;

        half = half_period(rx_clk);
        hold = (hold_ns < half / 2.0 - 0.5) ? hold_ns : half / 2.0 - 0.5;
        if (stop_request && pending.size() == 0 && idle_edges >= stop_edges) begin
          running = 0;
          stopped_at = $realtime;
          #(hold);
          rx_frame = 0;
          drive_invalid();
          rx_frame = 0;
          -> stop_event;
        end else begin
          #(hold);
          drive_invalid();
          #(half / 2.0 - hold);
          drive_next();
          #(half / 2.0);
        end
      end
    end
  end

endmodule
