// ----------------------------------------------------------------------------
// lane_driver.sv
// Forwarded DDR clock and frame bytes of one lane
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package lane_driver_pkg;
  import csi_frames_pkg::*;
  import csi_scoreboard_pkg::*;

  typedef struct {
    bit          frame;
    bit [7:0]    data;
    frame_record owner;
    bit          first;
    bit          last;
  } lane_byte_t;

  class lane_driver;
    virtual csi_lane_if vif;
    int          lane;
    real         period_ns;
    real         duty;
    real         hold_ns;
    bit          running;
    bit          stop_request;
    int          stop_edges;
    int          stop_level;
    int          idle_edges;
    int          rising_edges;
    int          edges;
    bit          overflow_marking;
    bit          hold_frames;
    bit          restarting;
    int          restarts;
    int          rising_first;
    int          quarters[4];
    int          fewest_idle_edges;
    int          frame_bytes;
    lane_byte_t  pending[$];
    lane_byte_t  current;
    event        edge_event;
    event        stop_event;

    function new(virtual csi_lane_if lane_pins, int index);
      vif = lane_pins;
      lane = index;
      period_ns = LANE_PERIOD;
      duty = 0.5;
      hold_ns = 3.0;
      stop_edges = 8;
      stop_level = -1;
      restarting = 0;
      frame_bytes = 0;
      clear_restart_figures();
    endfunction

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    function void configure(real period, real duty_cycle);
      period_ns = period;
      duty = duty_cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Byte queue
    // ------------------------------------------------------------------------
    function frame_record send(byte_queue_t bytes, string label, int gap = 2);
      frame_record frame;
      lane_byte_t  item;
      frame = new(bytes, label);
      frame.overflow_possible = overflow_marking;
      void'(scoreboard.frame_queued(frame, lane));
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

    function void idle(int count);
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

    function int queued();
      return pending.size();
    endfunction

    task drain();
      while (pending.size() != 0)
        @(edge_event);
    endtask

    task wait_edges(int count);
      repeat (count)
        @(edge_event);
    endtask

    task wait_rising(int count);
      int target;
      target = rising_edges + count;
      while (rising_edges < target)
        @(edge_event);
    endtask

    // ------------------------------------------------------------------------
    // Clock control
    // ------------------------------------------------------------------------
    // The clock stops on an edge after the queue has run dry and at least
    // idle_cycles cycles with frame low have passed, on either level.
    task stop(int idle_cycles);
      stop_edges = 2 * idle_cycles + $urandom_range(1, 0);
      stop_level = -1;
      stop_request = 1;
      @(stop_event);
    endtask

    task stop_exactly(int idle_cycles);
      stop_edges = 2 * idle_cycles;
      stop_level = -1;
      stop_request = 1;
      @(stop_event);
    endtask

    task stop_at_level(int idle_cycles, bit level);
      stop_edges = 2 * idle_cycles;
      stop_level = level;
      stop_request = 1;
      @(stop_event);
    endtask

    task start(real delay_ns);
      #(delay_ns);
      stop_request = 0;
      running = 1;
    endtask

    // ------------------------------------------------------------------------
    // Restart figures
    // ------------------------------------------------------------------------
    function void clear_restart_figures();
      restarts = 0;
      rising_first = 0;
      quarters = '{0, 0, 0, 0};
      fewest_idle_edges = 1 << 30;
    endfunction

    // The phase of the first edge is taken against the last rising edge of
    // core_clk.
    function void note_restart();
      real phase;
      int  quarter;
      restarts++;
      if (vif.rx_clk)
        rising_first++;
      phase = ($realtime - scoreboard.edge_time) / scoreboard.core_period;
      quarter = int'($floor(phase * 4.0));
      quarters[quarter < 0 ? 0 : (quarter > 3 ? 3 : quarter)]++;
    endfunction

    function int quarters_reached();
      int count;
      count = 0;
      foreach (quarters[i])
        if (quarters[i] != 0)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Drive
    // ------------------------------------------------------------------------
    function void drive_next();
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
      vif.rx_frame = item.frame;
      vif.rx_data = item.data;
      -> vif.changed;
      current = item;
    endfunction

    function void drive_invalid();
`ifdef VERILATOR
      vif.rx_data = $urandom;
      vif.rx_frame = $urandom;
`else
      vif.rx_data = 'x;
      vif.rx_frame = 'x;
`endif
      -> vif.changed;
    endfunction

    function real half_period(bit level);
      return level ? period_ns * duty : period_ns * (1.0 - duty);
    endfunction

    task run();
      real half;
      real hold;
      vif.rx_clk = 0;
      vif.rx_frame = 0;
      vif.rx_data = 0;
      -> vif.changed;
      forever begin
        wait (running);
        drive_next();
        #(half_period(vif.rx_clk) / 2.0);
        while (running) begin
          vif.rx_clk = ~vif.rx_clk;
          -> vif.changed;
          edges++;
          if (vif.rx_clk)
            rising_edges++;
          if (restarting) begin
            note_restart();
            restarting = 0;
          end
          if (current.frame)
            frame_bytes++;
          if (current.owner != null && current.first) begin
            current.owner.first_edge = edges;
            scoreboard.frame_started(current.owner);
          end
          if (current.owner != null && current.last) begin
            current.owner.last_rising = vif.rx_clk;
            scoreboard.frame_done(current.owner);
          end
          idle_edges = current.frame ? 0 : idle_edges + 1;
          -> edge_event;

          half = half_period(vif.rx_clk);
          hold = (hold_ns < half / 2.0 - 0.5) ? hold_ns : half / 2.0 - 0.5;
          if (stop_request && pending.size() == 0 && idle_edges >= stop_edges
              && (stop_level < 0 || vif.rx_clk == stop_level)) begin
            running = 0;
            restarting = 1;
            if (idle_edges < fewest_idle_edges)
              fewest_idle_edges = idle_edges;
            #(hold);
            drive_invalid();
            vif.rx_frame = 0;
            -> vif.changed;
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
    endtask
  endclass

endpackage
