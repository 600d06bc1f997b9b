// ----------------------------------------------------------------------------
// csi_tests_pkg.sv
// Test sequences of the aggregator testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package csi_tests_pkg;
  import csi_reference::*;
  import csi_frames_pkg::*;
  import csi_scoreboard_pkg::*;
  import lane_driver_pkg::*;
  import core_port_driver_pkg::*;

  class csi_tests;
    virtual csi_core_if vif;
    virtual csi_lane_if lane_pins[2];
    lane_driver         lanes[2];
    core_port_driver    ports;
    real                core_period;
    string              test_name;
    int                 seed;
    int                 scale;

    function new(virtual csi_core_if core_pins, virtual csi_lane_if lane0_pins, virtual csi_lane_if lane1_pins,
                 real period, string name, int run_scale);
      vif = core_pins;
      lane_pins[0] = lane0_pins;
      lane_pins[1] = lane1_pins;
      lanes[0] = new(lane0_pins, 0);
      lanes[1] = new(lane1_pins, 1);
      ports = new(core_pins);
      core_period = period;
      test_name = name;
      scale = run_scale;
    endfunction

    function void set_core_reset_pin(bit value);
      vif.core_rst_n = value;
      -> vif.changed;
    endfunction

    function void set_lane_reset_pin(int lane, bit value);
      lane_pins[lane].rx_rst_n = value;
      -> lane_pins[lane].changed;
    endfunction

    task run();
      fork
        lanes[0].run();
        lanes[1].run();
      join_none
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = 0;
      -> vif.changed;
      set_core_reset_pin(1);
      set_lane_reset_pin(0, 1);
      set_lane_reset_pin(1, 1);
      init_channels();
      now_unwrapped = 0;
      $display("test %s, core period %0.3f ns", test_name, core_period);
      case (test_name)
        "workload": test_workload();
        "restart":  test_restart();
        "resets":   test_resets();
        "errors":   test_errors();
        "findings": test_findings();
        "cases":    test_cases();
        "drop_flags": test_drop_flags();
        "read_dropped": test_read_dropped();
        "lane_start": test_lane_start();
        default: scoreboard.error($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask

    // ------------------------------------------------------------------------
    // Lane access
    // ------------------------------------------------------------------------
    int          read_tag[2] = '{0, 64};
    frame_record sent[2][$];

    function frame_record send(int lane, byte_queue_t bytes, string label, int gap = 2);
      frame_record frame;
      frame = lanes[lane].send(bytes, label, gap);
      sent[lane].push_back(frame);
      return frame;
    endfunction

    function int queued(int lane);
      return lanes[lane].queued();
    endfunction

    function int next_tag(int lane);
      int tag;
      tag = read_tag[lane];
      read_tag[lane] = (lane == 0) ? (tag + 1) % 60 : 64 + (tag - 63) % 60;
      return tag;
    endfunction

    function frame_record read(int lane, int address, string label = "");
      if (label == "")
        label = $sformatf("read 0x%02x on lane %0d", address, lane);
      return send(lane, read_bytes(address, next_tag(lane)), label);
    endfunction

    function frame_record write(int lane, int address, bit [31:0] data, string label = "");
      if (label == "")
        label = $sformatf("write 0x%02x=%08x on lane %0d", address, data, lane);
      return send(lane, write_bytes(address, data), label);
    endfunction

    task drain(int lane);
      lanes[lane].drain();
    endtask

    task lane_edges(int lane, int count);
      lanes[lane].wait_edges(count);
    endtask

    task lane_rising(int lane, int count);
      lanes[lane].wait_rising(count);
    endtask

    task stop_lane(int lane, int idle_cycles);
      lanes[lane].stop(idle_cycles);
    endtask

    task start_lane(int lane, real delay_ns);
      lanes[lane].start(delay_ns);
    endtask

    function bit lane_running(int lane);
      return lanes[lane].running;
    endfunction

    // A good frame is published by the third rising lane edge after its last
    // byte
    task wait_published(frame_record frame);
      while (frame.t_done < 0)
        lane_edges(frame.lane, 1);
      lane_rising(frame.lane, 3);
    endtask

    task wait_low_queue(int lane, int bytes);
      while (queued(lane) > bytes)
        lane_edges(lane, 1);
    endtask

    // A lane takes a frame once its reset sequence is over and its clock ran
    task wait_lane_ready(int lane);
      while ($realtime < scoreboard.lane_ready_time[lane])
        @(negedge vif.core_clk);
      lane_rising(lane, 2);
    endtask

    // ------------------------------------------------------------------------
    // Timing taken from the core period
    // ------------------------------------------------------------------------
    localparam real OVERFLOW_LANE_CYCLES = 0.3;
    localparam int  RESTART_STEPS        = 96;
    localparam int  RESTART_EDGES        = 160;

    // Random delay of up to the given number of core periods, in steps
    function real random_cycles(real cycles_max, int steps);
      return cycles_max * core_period * real'($urandom_range(steps, 0)) / real'(steps);
    endfunction

    // A report and its two idle bytes take 37 cycles of this lane clock, or
    // 11.1 core cycles, and the parser reads at most one word per cycle.
    // Sixteen reports of 18 words sent back to back therefore leave more
    // than the FIFO's 64 words unread at any core period, so at least one
    // of them overflows.
    function real overflow_lane_period();
      return OVERFLOW_LANE_CYCLES * core_period;
    endfunction

    // Delay after a falling core edge for a lane clock that restarts low with
    // a 50% duty cycle, chosen so that its edges keep farthest from the
    // rising core edges. The search starts a quarter period in and takes the
    // first best delay.
    function real clear_restart_delay(real lane_period);
      real best_delay;
      real best_clearance;
      best_delay = 0.0;
      best_clearance = -1.0;
      for (int step = 0; step < RESTART_STEPS; step++) begin
        real delay;
        real clearance;
        delay = core_period * (0.25 + real'(step) / real'(RESTART_STEPS));
        if (delay >= core_period)
          delay -= core_period;
        clearance = core_period;
        for (int n = 0; n < RESTART_EDGES; n++) begin
          real offset;
          offset = core_period / 2.0 + delay + lane_period / 4.0 + n * lane_period / 2.0;
          offset -= core_period * $floor(offset / core_period);
          if (offset < clearance)
            clearance = offset;
          if (core_period - offset < clearance)
            clearance = core_period - offset;
        end
        if (clearance > best_clearance + 0.001) begin
          best_clearance = clearance;
          best_delay = delay;
        end
      end
      return best_delay;
    endfunction

    // ------------------------------------------------------------------------
    // Answers and barriers
    // ------------------------------------------------------------------------
    task wait_answer(frame_record frame, int cycles = 3000);
      repeat (cycles) begin
        if (frame.emitted || frame.dropped || frame.fate == FATE_LOST || frame.fate == FATE_IGNORED)
          return;
        @(negedge vif.core_clk);
      end
      scoreboard.error($sformatf("no status word for %s", frame.label));
    endtask

    task read_wait(int lane, int address, output bit [31:0] value);
      frame_record frame;
      frame = read(lane, address);
      wait_answer(frame);
      value = frame.observed;
    endtask

    // Every frame sent on the lane before the barrier has taken effect
    // Waits for the bus to fall idle first, since a read that finds the
    // status queue full is dropped
    task barrier(int lane);
      frame_record frame;
      while (scoreboard.expected.size() != 0)
        @(negedge vif.core_clk);
      cycles(6);
      frame = read(lane, ADDR_IDENT, $sformatf("barrier on lane %0d", lane));
      wait_answer(frame);
    endtask

    task settle();
      fork
        barrier(0);
        barrier(1);
      join
      repeat (20)
        @(posedge vif.core_clk);
    endtask

    task cycles(int count);
      repeat (count)
        @(posedge vif.core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task release_core_reset(realtime asserted, int length);
      while ($realtime < asserted + length * core_period)
        @(negedge vif.core_clk);
      set_core_reset_pin(1);
      scoreboard.core_reset_release(scoreboard.edge_index);
    endtask

    task core_reset(int length = 4);
      realtime asserted;
      set_core_reset_pin(0);
      asserted = $realtime;
      scoreboard.core_reset_assert();
      @(negedge vif.core_clk);
      release_core_reset(asserted, length);
    endtask

    task lane_reset(int lane, int length = 4);
      realtime asserted;
      set_lane_reset(lane, 0);
      asserted = $realtime;
      @(negedge vif.core_clk);
      while ($realtime < asserted + length * core_period)
        @(negedge vif.core_clk);
      set_lane_reset(lane, 1);
    endtask

    function void set_lane_reset(int lane, bit value);
      set_lane_reset_pin(lane, value);
      if (!value)
        scoreboard.lane_reset_assert(lane);
      else
        scoreboard.lane_reset_release(lane);
    endfunction

    task all_resets(int length = 4);
      realtime asserted;
      set_core_reset_pin(0);
      set_lane_reset_pin(0, 0);
      set_lane_reset_pin(1, 0);
      asserted = $realtime;
      scoreboard.core_reset_assert();
      scoreboard.lane_reset_assert(0);
      scoreboard.lane_reset_assert(1);
      @(negedge vif.core_clk);
      while ($realtime < asserted + length * core_period)
        @(negedge vif.core_clk);
      set_core_reset_pin(1);
      set_lane_reset_pin(0, 1);
      set_lane_reset_pin(1, 1);
      scoreboard.lane_reset_release(0);
      scoreboard.lane_reset_release(1);
      scoreboard.core_reset_release(scoreboard.edge_index);
    endtask

    // Request at the third edge after the release, the first that must serve
    task first_request(int user);
      cycles(2);
      ports.request(user, $urandom_range(127, 0));
    endtask

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------
    real phase_start[USERS];
    real phase_speed[USERS];
    real magnitude[USERS];
    int  serving_beam[USERS];
    int  now_unwrapped;
    bit  traffic_running;
    bit  engine_paused;
    bit  independent_reports;
    int  recent_beams[USERS][$];
    frame_record first_report[2];
    frame_record last_report[2];
    int  engine_users[$];
    int  no_users[$];
    int  requests_issued;

    function void init_channels();
      foreach (phase_start[u]) begin
        phase_start[u] = real'($urandom_range(65535, 0)) / 65536.0;
        phase_speed[u] = (real'($urandom_range(600, 0)) - 300.0) / 65536.0;
        magnitude[u] = 4000.0 + real'($urandom_range(26000, 0));
        serving_beam[u] = $urandom_range(15, 0);
      end
    endfunction

    function bit [31:0] channel_coefficient(int user, int timestamp);
      real turns;
      turns = phase_start[user] + phase_speed[user] * real'(timestamp)
            + (real'($urandom_range(100, 0)) - 50.0) / 65536.0;
      return polar(magnitude[user], turns);
    endfunction

    function byte_queue_t channel_report(int user, int timestamp, int beam);
      bit [31:0] coefficient[BEAMS];
      foreach (coefficient[b])
        coefficient[b] = random_coefficient();
      coefficient[beam] = channel_coefficient(user, timestamp);
      return report_bytes(user, timestamp & 'hFFFF, beam, coefficient, $urandom_range(255, 0));
    endfunction

    function void set_independent(bit value);
      independent_reports = value;
      scoreboard.reports_ignore_gains = value;
    endfunction

    // A serving beam unlike the user's last four, so that the report's result
    // does not depend on which of the reports before it were committed
    function int fresh_beam(int user);
      int  beam;
      bit  used;
      do begin
        beam = $urandom_range(15, 0);
        used = (beam == serving_beam[user]);
        for (int i = 0; i < recent_beams[user].size(); i++)
          if (recent_beams[user][i] == beam)
            used = 1;
      end while (used);
      recent_beams[user].push_back(serving_beam[user]);
      if (recent_beams[user].size() > 4)
        void'(recent_beams[user].pop_front());
      serving_beam[user] = beam;
      return beam;
    endfunction

    function frame_record report(int lane, int user, int timestamp, int beam = -1);
      if (beam < 0)
        beam = serving_beam[user];
      return send(lane, channel_report(user, timestamp, beam), $sformatf("report user %0d t %0d on lane %0d", user, timestamp & 'hFFFF, lane));
    endfunction

    task set_now(int value);
      now_unwrapped = value;
      ports.epoch(value & 'hFFFF);
      cycles(2);
    endtask

    task request(int user, int tag = -1);
      if (tag < 0)
        tag = $urandom_range(127, 0);
      ports.request(user, tag);
      requests_issued++;
    endtask

    // Requests spaced by the minimum, then the last vector's beats
    task request_users(int users[$]);
      foreach (users[i]) begin
        request(users[i]);
        cycles(SPACING - 1);
      end
      cycles(LATENCY + BEATS + 2);
    endtask

    // ------------------------------------------------------------------------
    // Matrix engine and timing unit traffic
    // ------------------------------------------------------------------------
    // Requests go out in bursts on every eighth edge, epochs halfway between
    task engine_traffic(int burst, int pause_slots, int epoch_cycles);
      int slot;
      int position;
      int paused;
      int since_epoch;
      slot = 0;
      position = 0;
      paused = 0;
      since_epoch = 0;
      while (traffic_running) begin
        if (engine_paused) begin
          cycles(1);
        end else if (slot % SPACING == 0 && burst > 0 && engine_users.size() != 0) begin
          if (paused > 0) begin
            paused--;
            cycles(1);
          end else begin
            request(engine_users[$urandom_range(engine_users.size() - 1, 0)]);
            position++;
            if (position == burst) begin
              position = 0;
              paused = pause_slots;
            end
          end
        end else if (slot % SPACING == SPACING / 2 && epoch_cycles > 0 && since_epoch >= epoch_cycles) begin
          now_unwrapped++;
          ports.epoch(now_unwrapped & 'hFFFF);
          since_epoch = 0;
        end else begin
          cycles(1);
        end
        slot++;
        since_epoch++;
      end
    endtask

    // Reports at line rate for the given users, with an occasional read
    int reads_on_lane[2];
    realtime first_report_time;
    realtime last_report_time;

    // With safe_reads the reads leave out every register that the other
    // lane may write meanwhile
    task lane_reports(int lane, int count, int read_every, int users[$], int beam_change_percent = 0, bit safe_reads = 0);
      int addresses[$] = '{ADDR_IDENT, ADDR_K_PHASE, ADDR_K_RATE, ADDR_ROUND_TRIP, ADDR_AGE_LIMIT, ADDR_NOW,
                           ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED, ADDR_COUNTERS + COUNTER_REQUESTS_SERVED,
                           ADDR_BANK_ADDRESS, ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * lane};
      if (safe_reads)
        addresses = '{ADDR_IDENT, ADDR_AGE_LIMIT, ADDR_NOW, ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED,
                      ADDR_COUNTERS + COUNTER_REQUESTS_SERVED, ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * lane};
      for (int n = 0; n < count; n++) begin
        frame_record frame;
        int user;
        wait_low_queue(lane, 12);
        user = users[$urandom_range(users.size() - 1, 0)];
        if (independent_reports)
          void'(fresh_beam(user));
        else if ($urandom_range(99, 0) < beam_change_percent)
          serving_beam[user] = $urandom_range(15, 0);
        frame = report(lane, user, now_unwrapped);
        if (n == 0)
          first_report[lane] = frame;
        last_report[lane] = frame;
          if (read_every > 0 && n % read_every == read_every - 1) begin
          void'(read(lane, addresses[$urandom_range(addresses.size() - 1, 0)]));
          reads_on_lane[lane]++;
        end
      end
      drain(lane);
    endtask

    // ------------------------------------------------------------------------
    // Counter checks
    // ------------------------------------------------------------------------
    // After settle() every counter read is exact
    task read_all_counters(int lane);
      frame_record frames[$];
      for (int c = 0; c < COUNTERS; c++)
        frames.push_back(read(lane, ADDR_COUNTERS + c, $sformatf("counter 0x%02x", ADDR_COUNTERS + c)));
      foreach (frames[i])
        wait_answer(frames[i]);
    endtask

    task expect_register(int lane, int address, bit [31:0] value, string what);
      bit [31:0] seen;
      read_wait(lane, address, seen);
      if (seen != value)
        scoreboard.error($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, seen, value));
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================
    function real random_duty();
      return 0.45 + real'($urandom_range(100, 0)) / 1000.0;
    endfunction

    task start_lanes();
      fork
        start_lane(0, real'($urandom_range(200, 0)) / 10.0);
        start_lane(1, real'($urandom_range(200, 0)) / 10.0);
      join
    endtask

    // Lanes run idle with frame low while every reset is held
    task power_up(bit random_start = 0);
      if (!random_start) begin
        set_core_reset_pin(0);
        set_lane_reset_pin(0, 0);
        set_lane_reset_pin(1, 0);
        scoreboard.core_reset_assert();
        scoreboard.lane_reset_assert(0);
        scoreboard.lane_reset_assert(1);
      end
      start_lanes();
      if (random_start) begin
        cycles(20);
        all_resets(4);
        first_request($urandom_range(255, 0));
      end else begin
        cycles(10);
        @(negedge vif.core_clk);
        set_lane_reset_pin(0, 1);
        set_lane_reset_pin(1, 1);
        set_core_reset_pin(1);
        scoreboard.lane_reset_release(0);
        scoreboard.lane_reset_release(1);
        scoreboard.core_reset_release(scoreboard.edge_index);
      end
      fork
        wait_lane_ready(0);
        wait_lane_ready(1);
      join
    endtask

    function void pick_users(ref int users[$], input int count, input int parity, input int exclude[$]);
      users.delete();
      while (users.size() < count) begin
        int u;
        bit taken;
        u = 2 * $urandom_range(127, 0) + parity;
        taken = 0;
        foreach (users[i])
          if (users[i] == u)
            taken = 1;
        foreach (exclude[i])
          if (exclude[i] == u)
            taken = 1;
        if (!taken)
          users.push_back(u);
      end
    endfunction

    // ========================================================================
    // Workload
    // ========================================================================
    task line_rate_run(int reports_per_lane, int read_every_0, int read_every_1, int burst, int pause_slots,
                                 int users_0[$], int users_1[$], output int committed, output real kps);
      realtime   window_start;
      realtime   window_end;
      bit [31:0] count_before;
      bit [31:0] count_after;
      read_wait(0, ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED, count_before);
      first_report[0] = null;
      first_report[1] = null;
      traffic_running = 1;
      fork
        engine_traffic(burst, pause_slots, 75);
        begin
          fork
            lane_reports(0, reports_per_lane, read_every_0, users_0, 3);
            lane_reports(1, reports_per_lane, read_every_1, users_1, 3);
          join
          traffic_running = 0;
        end
      join
      window_start = (first_report[0].t_first < first_report[1].t_first) ? first_report[0].t_first : first_report[1].t_first;
      window_end = (last_report[0].t_done > last_report[1].t_done) ? last_report[0].t_done : last_report[1].t_done;
      settle();
      read_wait(0, ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED, count_after);
      committed = (count_after - count_before) & 'hFFFF;
      kps = real'(committed) / (window_end - window_start) * 1.0e6;
    endtask

    task test_workload();
      int  users_0[$];
      int  users_1[$];
      int  others[$];
      int  committed;
      real kps;
      int  reports;
      lanes[0].configure(LANE_PERIOD * (1.0 + 80.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 60.0e-6), random_duty());
      power_up();
      set_now(65470);
      void'(write(0, ADDR_ROUND_TRIP, 3));
      void'(write(0, ADDR_K_PHASE, $urandom_range('hE000, 'h1000)));
      void'(write(0, ADDR_K_RATE, $urandom_range('h3FFF, 'h0400) | ('h1 << $urandom_range(13, 10))));
      barrier(0);

      pick_users(users_0, 24, 0, no_users);
      pick_users(users_1, 24, 1, no_users);
      pick_users(others, 8, 0, users_0);
      engine_users = {users_0, users_1, others};
      reports = 150 * scale / 100;
      line_rate_run(reports, 16, 16, 40, 2, users_0, users_1, committed, kps);

      request_users(users_0);
      request_users(users_1);
      read_all_counters(0);
      read_all_counters(1);
      if (committed != 2 * reports)
        scoreboard.error($sformatf("%0d reports committed of %0d sent", committed, 2 * reports));
      $display("FIGURE report_kps %0d", int'(kps));
      $display("FIGURE vector_cycles %0d", scoreboard.back_to_back_pairs == 0 ? 0 :
               (scoreboard.back_to_back_cycles + scoreboard.back_to_back_pairs / 2) / scoreboard.back_to_back_pairs);
      $display("FIGURE request_latency %0d", scoreboard.latency_max);
      $display("FIGURE cycles %0d", scoreboard.edge_index);
      if (scoreboard.latency_min != LATENCY || scoreboard.latency_max != LATENCY)
        scoreboard.error($sformatf("request latency %0d to %0d edges, expected %0d", scoreboard.latency_min, scoreboard.latency_max, LATENCY));
      if (kps < 2650.0)
        scoreboard.error($sformatf("report rate %0.1f k/s is below the goal of 2650", kps));
    endtask

    // ========================================================================
    // Lane clock stop and restart
    // ========================================================================
    localparam int RESTARTS = 100;

    int restart_misses;

    task restart_lane(int lane, int count, int users[$]);
      int register_address;
      register_address = (lane == 0) ? ADDR_BANK_ADDRESS : ADDR_ROUND_TRIP;
      for (int n = 0; n < count; n++) begin
        frame_record last;
        realtime     stopped;
        int          frames;
        frames = $urandom_range(3, 1);
        for (int f = 0; f < frames; f++)
          case ($urandom_range(2, 0))
            0: void'(report(lane, users[$urandom_range(users.size() - 1, 0)], now_unwrapped));
            1: begin
              void'(write(lane, register_address, $urandom & ((lane == 0) ? 'h1FFF : 'hFFFF)));
              void'(read(lane, register_address));
            end
            default: void'(read(lane, register_address));
          endcase
        if ($urandom_range(1, 0))
          void'(write(lane, register_address, $urandom));
        last = read(lane, register_address, $sformatf("read before stop %0d on lane %0d", n, lane));
        stop_lane(lane, 4);
        stopped = $realtime;
        #(400.0 + real'($urandom_range(600, 0)));
        while (!last.emitted && $realtime < stopped + 3000.0)
          @(negedge vif.core_clk);
        if (!last.emitted) begin
          restart_misses++;
          scoreboard.error($sformatf("%s (last byte at %0.1f ns) did not reach the core in %0.1f ns with the lane clock stopped", last.label, last.t_done, $realtime - stopped));
        end
        if ($urandom_range(3, 0) == 0)
          lanes[lane].configure(lanes[lane].period_ns, random_duty());
        start_lane(lane, real'($urandom_range(100, 0)) / 10.0);
      end
    endtask

    // The first stage takes a pair of bytes at each rising edge, the falling
    // edge's byte half a period after it arrived and the rising edge's byte a
    // whole period later. A frame that ends on a falling edge is therefore
    // published half a lane period sooner after its last byte than one that
    // ends on a rising edge. Restarts at random delays spread the lane phase
    // over the core clock.
    task capture_phase(int lane, int samples);
      real total[2];
      int  count[2];
      real difference;
      total = '{0.0, 0.0};
      count = '{0, 0};
      for (int n = 0; n < samples; n++) begin
        frame_record frame;
        bit          first_rising;
        bit          want_rising;
        stop_lane(lane, 4);
        #(random_cycles(3.0, 400));
        first_rising = !lane_pins[lane].rx_clk;
        want_rising = n % 2;
        if (want_rising == first_rising)
          lanes[lane].idle(1);
        frame = read(lane, ADDR_IDENT, $sformatf("phase read %0d on lane %0d", n, lane));
        start_lane(lane, 0.0);
        wait_answer(frame);
        if (!frame.emitted)
          continue;
        total[frame.last_rising] += frame.t_status - frame.t_done;
        count[frame.last_rising]++;
      end
      if (count[0] < samples / 4 || count[1] < samples / 4) begin
        scoreboard.error($sformatf("lane %0d phase check: %0d reads ending on a falling edge and %0d on a rising edge", lane, count[0], count[1]));
        return;
      end
      difference = total[1] / count[1] - total[0] / count[0];
      $display("lane %0d: status word %0.2f ns later after a last byte on a rising edge than on a falling edge (%0d and %0d reads)",
               lane, difference, count[1], count[0]);
      if (difference < 0.125 * lanes[lane].period_ns)
        scoreboard.error($sformatf("lane %0d: frames ending on a rising edge are not published later than frames ending on a falling edge (%0.2f ns)", lane, difference));
    endtask

    // Every stop follows at least four idle cycles, and the restarts must
    // begin with either edge and spread over the core clock period.
    function void check_restarts(int lane, output int restarts);
      lane_driver driver;
      driver = lanes[lane];
      restarts = driver.restarts;
      $display("lane %0d: %0d restarts, %0d with a rising and %0d with a falling edge first, at least %0d idle edges before each stop, first edges in %0d of 4 quarters of the core period",
               lane, restarts, driver.rising_first, restarts - driver.rising_first, driver.fewest_idle_edges,
               driver.quarters_reached());
      if (restarts < RESTARTS)
        scoreboard.error($sformatf("lane %0d: %0d restarts, fewer than %0d", lane, restarts, RESTARTS));
      if (restarts > 0 && driver.fewest_idle_edges < 8)
        scoreboard.error($sformatf("lane %0d: clock stopped after %0d idle edges", lane, driver.fewest_idle_edges));
      if (driver.rising_first == 0 || driver.rising_first == restarts)
        scoreboard.error($sformatf("lane %0d: every restart began with the same edge", lane));
      if (driver.quarters_reached() < 4)
        scoreboard.error($sformatf("lane %0d: first edges after a restart in %0d of 4 quarters of the core period", lane, driver.quarters_reached()));
    endfunction

    function bit [31:0] register_mask(int address);
      case (address)
        ADDR_BANK_ADDRESS: return 'h1FFF;
        ADDR_AGE_LIMIT:    return 'h7FFF;
        default:           return 'hFFFF;
      endcase
    endfunction

    // Every frame of the run is accounted for at the pins: a read by its
    // status word, a write by the read-back that follows it on its lane, and
    // the reports and dropped reads together by their counters. Lost or
    // repeated bytes would also step a lane's CRC or length counter.
    task account_frames(output int bytes_checked);
      bit [31:0] counter[COUNTERS];
      int        reports;
      int        report_bytes;
      int        dropped;
      int        dropped_bytes;
      int        missing;
      int        missing_bytes;
      int        counted;
      settle();
      foreach (counter[c])
        read_wait(0, ADDR_COUNTERS + c, counter[c]);

      bytes_checked = 0;
      reports = 0;
      report_bytes = 0;
      dropped = 0;
      dropped_bytes = 0;
      missing = 0;
      missing_bytes = 0;
      for (int lane = 0; lane < 2; lane++) begin
        int driven;
        driven = 0;
        for (int i = 0; i < sent[lane].size(); i++) begin
          frame_record frame;
          bit          checked;
          frame = sent[lane][i];
          driven += frame.bytes.size();
          checked = 0;
          case (frame.decoded.kind)
            FRAME_REPORT: begin
              reports++;
              report_bytes += frame.bytes.size();
              continue;
            end
            FRAME_READ: begin
              if (frame.dropped && frame.fate == FATE_APPLIED) begin
                dropped++;
                dropped_bytes += frame.bytes.size();
                continue;
              end
              checked = frame.emitted;
            end
            FRAME_WRITE: begin
              for (int j = i + 1; j < sent[lane].size(); j++) begin
                frame_record next;
                next = sent[lane][j];
                if (next.decoded.address != frame.decoded.address
                    || (next.decoded.kind != FRAME_READ && next.decoded.kind != FRAME_WRITE))
                  continue;
                checked = next.decoded.kind == FRAME_READ && next.emitted
                       && next.observed == (frame.decoded.data & register_mask(frame.decoded.address));
                break;
              end
            end
            default: ;
          endcase
          if (checked) begin
            bytes_checked += frame.bytes.size();
          end else begin
            missing++;
            missing_bytes += frame.bytes.size();
            scoreboard.error($sformatf("%s (%0d bytes) is not accounted for at the pins", frame.label, frame.bytes.size()));
          end
        end
        if (lanes[lane].frame_bytes != driven)
          scoreboard.error($sformatf("bench: lane %0d drove %0d frame bytes for %0d queued", lane, lanes[lane].frame_bytes, driven));
      end

      counted = 0;
      for (int c = COUNTER_REPORTS_COMMITTED; c <= COUNTER_REPORTS_OUT_OF_ORDER; c++)
        counted += counter[c];
      if (counted == reports) begin
        bytes_checked += report_bytes;
      end else begin
        missing += reports;
        missing_bytes += report_bytes;
        scoreboard.error($sformatf("%0d reports sent, %0d counted as committed, stale, future or out of order", reports, counted));
      end
      for (int c = COUNTER_LANE_CRC; c < COUNTER_LANE_CRC + 8; c++)
        if (counter[c] != 0)
          scoreboard.error($sformatf("lane error counter 0x%02x reads %0d", ADDR_COUNTERS + c, counter[c]));
      if (counter[COUNTER_READS_DROPPED] == dropped) begin
        bytes_checked += dropped_bytes;
      end else begin
        missing += dropped;
        missing_bytes += dropped_bytes;
        scoreboard.error($sformatf("%0d reads skipped by the status words, %0d counted as dropped", dropped, counter[COUNTER_READS_DROPPED]));
      end
      if (counter[COUNTER_FRAMES_ABANDONED] != 0)
        scoreboard.error($sformatf("%0d frames abandoned", counter[COUNTER_FRAMES_ABANDONED]));
      if (missing != 0)
        $display("restart: %0d frames (%0d bytes) not accounted for", missing, missing_bytes);
    endtask

    task test_restart();
      int users_0[$];
      int users_1[$];
      int restarts[2];
      int bytes_checked;
      lanes[0].configure(LANE_PERIOD * (1.0 - 100.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 + 100.0e-6), random_duty());
      power_up();
      set_now(100);
      pick_users(users_0, 16, 0, no_users);
      pick_users(users_1, 16, 1, no_users);
      lanes[0].clear_restart_figures();
      lanes[1].clear_restart_figures();
      fork
        restart_lane(0, RESTARTS * scale / 100, users_0);
        restart_lane(1, RESTARTS * scale / 100, users_1);
      join
      for (int lane = 0; lane < 2; lane++)
        while (lanes[lane].restarting)
          lane_edges(lane, 1);
      check_restarts(0, restarts[0]);
      check_restarts(1, restarts[1]);
      settle();
      request_users(users_0);
      request_users(users_1);
      read_all_counters(0);
      $display("restarts: %0d per lane, %0d frames not through while stopped", RESTARTS * scale / 100, restart_misses);

      $display("byte pair order of the capture stage");
      capture_phase(0, 40);
      capture_phase(1, 40);

      account_frames(bytes_checked);
      $display("restart: lane0 %0d restarts, lane1 %0d restarts, %0d bytes checked", restarts[0], restarts[1], bytes_checked);
    endtask
    // ========================================================================
    // Resets
    // ========================================================================
    // Frames that would start between a reset and the lane's ready time are
    // held back, since the lane may take or ignore them.
    function void hold_lane(int lane, bit value);
      lanes[lane].hold_frames = value;
    endfunction

    task resume_lane(int lane);
      if (lane_running(lane))
        wait_lane_ready(lane);
      hold_lane(lane, 0);
    endtask

    task core_reset_in_traffic(int length = 4);
      engine_paused = 1;
      hold_lane(0, 1);
      hold_lane(1, 1);
      fork
        core_reset(length);
        begin
          cycles(1);
          request($urandom_range(255, 0));
        end
      join
      now_unwrapped = 0;
      fork
        first_request($urandom_range(255, 0));
        resume_lane(0);
        resume_lane(1);
      join
      cycles(SPACING);
      engine_paused = 0;
    endtask

    task lane_reset_in_traffic(int lane, int length = 4);
      hold_lane(lane, 1);
      lane_reset(lane, length);
      resume_lane(lane);
    endtask

    task all_resets_in_traffic(int length = 4);
      engine_paused = 1;
      hold_lane(0, 1);
      hold_lane(1, 1);
      all_resets(length);
      now_unwrapped = 0;
      fork
        first_request($urandom_range(255, 0));
        resume_lane(0);
        resume_lane(1);
      join
      cycles(SPACING);
      engine_paused = 0;
    endtask

    // Register write that must take effect right after a reset
    task access_after_reset(int lane);
      bit [31:0] value;
      value = $urandom & 'hFFFF;
      void'(write(lane, lane == 0 ? ADDR_K_PHASE : ADDR_K_RATE, value, $sformatf("first write after reset on lane %0d", lane)));
      expect_register(lane, lane == 0 ? ADDR_K_PHASE : ADDR_K_RATE, value, "first write after reset");
    endtask

    task traffic_then_reset(int which, int users_0[$], int users_1[$]);
      set_independent(1);
      traffic_running = 1;
      fork
        engine_traffic(12, 3, 0);
        begin
          fork
            lane_reports(0, 12, 4, users_0);
            lane_reports(1, 12, 4, users_1);
            begin
              #(2000.0 + real'($urandom_range(3000, 0)));
              case (which)
                0: core_reset_in_traffic();
                1: lane_reset_in_traffic(0);
                2: lane_reset_in_traffic(1);
                default: all_resets_in_traffic();
              endcase
            end
          join
          traffic_running = 0;
        end
      join
      settle();
      if (which == 1 || which == 2)
        access_after_reset(which - 1);
      else begin
        access_after_reset(0);
        access_after_reset(1);
      end
      request_users(users_0);
      request_users(users_1);
      read_all_counters(0);
    endtask

    // Core reset at every byte of a report on each lane. The report hides a
    // complete frame in its tail, which a deframer that starts inside the
    // report would publish.
    bit position_done[2][LENGTH_REPORT];

    function byte_queue_t tail_report(int lane, int user, int position);
      byte_queue_t bytes;
      byte_queue_t tail;
      bytes = channel_report(user, now_unwrapped, serving_beam[user]);
      if (position % 2 == 0)
        tail = read_bytes(ADDR_IDENT, lane == 0 ? 62 : 126);
      else
        tail = write_bytes(lane == 0 ? ADDR_K_PHASE : ADDR_K_RATE, 32'h0000_DEAD);
      hide_tail_frame(bytes, tail);
      return bytes;
    endfunction

    task core_reset_byte_sweep();
      int position;
      int keyed;
      int iterations;
      int missing;
      foreach (position_done[l, p])
        position_done[l][p] = 0;
      iterations = 0;
      missing = 2 * LENGTH_REPORT;
      while (missing > 0 && iterations < 4 * LENGTH_REPORT) begin
        frame_record frame[2];
        int          target;
        keyed = iterations % 2;
        target = -1;
        for (int p = 0; p < LENGTH_REPORT && target < 0; p++)
          if (!position_done[keyed][(p + 5 * iterations) % LENGTH_REPORT])
            target = (p + 5 * iterations) % LENGTH_REPORT;
        if (target < 0) begin
          keyed = 1 - keyed;
          for (int p = 0; p < LENGTH_REPORT && target < 0; p++)
            if (!position_done[keyed][p])
              target = p;
        end

        frame[keyed] = send(keyed, tail_report(keyed, 2 * iterations % 256 + keyed, target), $sformatf("tail report %0d on lane %0d", iterations, keyed));
        frame[1 - keyed] = send(1 - keyed, tail_report(1 - keyed, (2 * iterations + 1) % 256 - keyed, target + 1),
                                $sformatf("tail report %0d on lane %0d", iterations, 1 - keyed));
        while (!frame[keyed].started)
          lane_edges(keyed, 1);
        lane_edges(keyed, target);
        #(real'($urandom_range(90, 0)) / 10.0);
        for (int lane = 0; lane < 2; lane++)
          if (frame[lane].started) begin
            int p;
            p = lanes[lane].edges - frame[lane].first_edge;
            if (p >= 0 && p < LENGTH_REPORT)
              position_done[lane][p] = 1;
          end
        core_reset_in_traffic();
        if (target % 2 == 1) begin
          expect_register(0, ADDR_K_PHASE, RESET_K_PHASE, "after core reset inside a report");
          expect_register(1, ADDR_K_RATE, RESET_K_RATE, "after core reset inside a report");
        end
        if (iterations % 8 == 7) begin
          void'(read(0, ADDR_COUNTERS + COUNTER_LANE_LENGTH));
          void'(read(0, ADDR_COUNTERS + COUNTER_LANE_CRC + 4));
          void'(read(1, ADDR_COUNTERS + COUNTER_LANE_TYPE));
          void'(read(1, ADDR_COUNTERS + COUNTER_LANE_LENGTH + 4));
          void'(read(1, ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED));
        end
        iterations++;
        missing = 0;
        foreach (position_done[l, p])
          if (!position_done[l][p])
            missing++;
      end
      settle();
      if (missing > 0)
        scoreboard.error($sformatf("core reset sweep left %0d byte positions out", missing));
      $display("core reset byte sweep: %0d resets", iterations);
    endtask

    // Lane or core reset in each cycle after a report's last byte, while the
    // report crosses into the core and is committed. The other lane carries
    // traffic throughout.
    task transfer_sweep(int which, int first_cycle, int last_cycle);
      int users_0[$];
      int users_1[$];
      int lane;
      pick_users(users_0, 8, 0, no_users);
      pick_users(users_1, 8, 1, no_users);
      set_independent(1);
      for (int k = first_cycle; k <= last_cycle; k++) begin
        frame_record frame;
        int          user;
        lane = (which == 2) ? k % 2 : 0;
        user = (lane == 0) ? users_0[k % 8] : users_1[k % 8];
        frame = report(lane, user, now_unwrapped, fresh_beam(user));
        if (which == 2)
          void'(report(1 - lane, (lane == 0) ? users_1[(k + 3) % 8] : users_0[(k + 3) % 8], now_unwrapped,
                       fresh_beam((lane == 0) ? users_1[(k + 3) % 8] : users_0[(k + 3) % 8])));
        while (frame.t_done < 0)
          lane_edges(lane, 1);
        #(k * core_period + random_cycles(0.975, 130));
        if (which == 2) begin
          if ($urandom_range(1, 0))
            void'(read(1 - lane, ADDR_IDENT));
          lane_reset_in_traffic(lane);
          access_after_reset(lane);
          request_users('{user});
        end else begin
          core_reset_in_traffic();
          void'(report(0, user, now_unwrapped, fresh_beam(user)));
          barrier(0);
          cycles(20);
          request_users('{user});
        end
      end
      settle();
      read_all_counters(0);
      set_independent(0);
    endtask

    // Lane reset while the lane clock is stopped, then a frame on the first
    // edges after the restart
    task reset_while_stopped(int lane, bit core);
      bit [31:0] value;
      stop_lane(lane, 4 + $urandom_range(3, 0));
      #(100.0 + real'($urandom_range(200, 0)));
      if (core) begin
        core_reset();
        now_unwrapped = 0;
        first_request($urandom_range(255, 0));
      end else
        lane_reset(lane);
      cycles(RESET_READY + 2);
      value = $urandom & 'hFFFF;
      void'(write(lane, lane == 0 ? ADDR_K_PHASE : ADDR_K_RATE, value, $sformatf("write on the first edges after restart on lane %0d", lane)));
      start_lane(lane, real'($urandom_range(100, 0)) / 10.0);
      expect_register(lane, lane == 0 ? ADDR_K_PHASE : ADDR_K_RATE, value, "write on the first edges after restart");
    endtask

    // ------------------------------------------------------------------------
    // Core reset at the tracker's state read
    // ------------------------------------------------------------------------
    // A core reset clears all core logic, so the block must take the first
    // report after it at the same edges whatever the reset interrupted. Each
    // trial resets the core, restarts lane 0 at a fixed phase of core_clk
    // with a probe report, and samples one request for the probe's user at a
    // fixed edge. It returns whether that request saw the probe's commit.
    localparam int PROBE_USER    = 42;
    localparam int PROBE_RESTART = 60;

    byte_queue_t probe_bytes;

    task probe_after_reset(int reset_delay, int shift, int request_delay, output bit seen);
      frame_record probe;
      int          released;
      if (reset_delay >= 0) begin
        frame_record earlier;
        earlier = report(0, PROBE_USER - 2, now_unwrapped, 0);
        while (earlier.t_done < 0)
          lane_edges(0, 1);
        repeat (reset_delay + 1)
          @(negedge vif.core_clk);
      end
      core_reset();
      released = scoreboard.core_release_edge;
      now_unwrapped = 0;
      wait_lane_ready(0);
      lanes[0].stop_at_level(4, 0);

      while (scoreboard.edge_index < released + PROBE_RESTART + shift)
        @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      probe = send(0, probe_bytes, "probe report after a core reset");

      start_lane(0, clear_restart_delay(lanes[0].period_ns));

      while (scoreboard.edge_index < released + request_delay + shift - 1)
        @(posedge vif.core_clk);
      ports.request(PROBE_USER, $urandom_range(127, 0));
      cycles(LATENCY + BEATS + 2);
      seen = ports.last_request != null && ports.last_request.candidate_version.size() != 0
          && ports.last_request.candidate_version[0].frame == probe;
    endtask

    // A reset while the tracker waits for a state read must not leave the
    // read pending, which would hand the next report a state word early.
    // The resets sweep the cycles around the state read of a report whose
    // serving beam comes first, and the shifts move the probe over five
    // phases, one more than a state read takes.
    task reset_at_state_read(int first_delay, int last_delay);
      bit [31:0] coefficient[BEAMS];
      int        transfer;
      int        first_seen;
      bit        seen;
      foreach (coefficient[b])
        coefficient[b] = random_coefficient();
      coefficient[0] = polar(20000.0, 0.3);
      probe_bytes = report_bytes(PROBE_USER, 0, 0, coefficient);
      lanes[0].configure(LANE_PERIOD, 0.5);

      // Edge of the first request that sees the probe after a reset at idle,
      // searched from 26 cycles after the probe's bytes have passed
      transfer = int'(LENGTH_REPORT * lanes[0].period_ns / 2.0 / core_period);
      first_seen = -1;
      for (int delay = PROBE_RESTART + transfer + 26; delay < PROBE_RESTART + transfer + 106 && first_seen < 0; delay++) begin
        probe_after_reset(-1, 0, delay, seen);
        if (seen)
          first_seen = delay;
      end
      if (first_seen < 0) begin
        scoreboard.error("no request saw the probe report after a core reset at idle");
        return;
      end
      $display("probe report seen from %0d edges after the core reset", first_seen);

      for (int delay = first_delay; delay <= last_delay; delay++) begin
        probe_after_reset(delay, delay % 5, first_seen - 1, seen);
        if (seen)
          scoreboard.error($sformatf("request %0d edges after a core reset saw the probe report, which a reset at idle commits later (reset %0d cycles after a report's last byte)",
                                     first_seen - 1 + delay % 5, delay));
      end
      lanes[0].configure(LANE_PERIOD * (1.0 + 50.0e-6), random_duty());
    endtask

    // ------------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------------
    function void set_test_mode(bit value);
      vif.test_mode = value;
      -> vif.changed;
    endfunction

    task read_bank_words(int user);
      for (int bank = 0; bank <= 8; bank++)
        for (int word = 2 * user; word <= 2 * user + 1; word++) begin
          void'(write(0, ADDR_BANK_ADDRESS, bank << 9 | word));
          void'(read(0, ADDR_BANK_DATA));
        end
      barrier(0);
    endtask

    // A commit that runs in test mode with scan_en low writes no memory word,
    // since the SRAM chip selects are held inactive in test mode. A core
    // reset then clears the valid bits but not the memory, so BANK_DATA must
    // still show the version committed before. The user is invalid when the
    // report arrives, so the state read that test mode spoils is not used.
    task commit_in_test_mode();
      int          user;
      frame_record blocked;
      user = 250;
      void'(report(0, user, now_unwrapped));
      barrier(0);
      cycles(100);
      request_users('{user});
      core_reset();
      now_unwrapped = 0;
      fork
        wait_lane_ready(0);
        wait_lane_ready(1);
      join

      // Published within three rising lane edges, committed about 40 cycles later
      blocked = report(0, user, now_unwrapped);
      while (blocked.t_done < 0)
        lane_edges(0, 1);
      lane_rising(0, 4);
      @(negedge vif.core_clk);
      scoreboard.in_test_mode = 1;
      set_test_mode(1);
      cycles(150);
      @(negedge vif.core_clk);
      set_test_mode(0);
      fork
        all_resets(4);
        begin
          cycles(2);
          scoreboard.in_test_mode = 0;
        end
      join
      blocked.fate = FATE_LOST;
      now_unwrapped = 0;
      fork
        wait_lane_ready(0);
        wait_lane_ready(1);
      join
      read_bank_words(user);
    endtask

    task test_resets();
      int users_0[$];
      int users_1[$];
      lanes[0].configure(LANE_PERIOD * (1.0 + 50.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 30.0e-6), random_duty());
      power_up(1);
      access_after_reset(0);
      access_after_reset(1);
      pick_users(users_0, 10, 0, no_users);
      pick_users(users_1, 10, 1, no_users);

      $display("resets alone and together in traffic");
      traffic_then_reset(0, users_0, users_1);
      traffic_then_reset(1, users_0, users_1);
      traffic_then_reset(2, users_0, users_1);
      traffic_then_reset(3, users_0, users_1);

      $display("core reset at every byte of a report");
      core_reset_byte_sweep();

      $display("resets across a report's transfer into the core");
      transfer_sweep(2, 0, 35 * scale / 100);
      transfer_sweep(0, 0, 45 * scale / 100);

      $display("resets while a lane clock is stopped");
      reset_while_stopped(0, 0);
      reset_while_stopped(1, 0);
      reset_while_stopped(1, 1);

      $display("core reset at the tracker's state read");
      reset_at_state_read(0, 47);

      $display("commit in test mode");
      commit_in_test_mode();
      settle();
      read_all_counters(1);
    endtask
    // ========================================================================
    // Error paths
    // ========================================================================
    function byte_queue_t with_bad_crc(byte_queue_t bytes);
      int last;
      last = bytes.size() - 1;
      bytes[last] = bytes[last] ^ (8'h01 << $urandom_range(7, 0));
      return bytes;
    endfunction

    function byte_queue_t resized(byte_queue_t bytes, int length, bit good_crc);
      while (bytes.size() > length)
        void'(bytes.pop_back());
      while (bytes.size() < length)
        bytes.push_back($urandom);
      if (good_crc) begin
        void'(bytes.pop_back());
        void'(bytes.pop_back());
        append_crc(bytes);
      end
      return bytes;
    endfunction

    function byte_queue_t retyped(byte_queue_t bytes, int frame_type);
      bytes[0] = frame_type;
      void'(bytes.pop_back());
      void'(bytes.pop_back());
      append_crc(bytes);
      return bytes;
    endfunction

    task bad_frames(int lane);
      byte_queue_t report_frame;
      report_frame = channel_report(40 + lane, now_unwrapped, 3);

      // CRC
      void'(send(lane, with_bad_crc(write_bytes(ADDR_K_PHASE, 32'h1234)), "write with bad CRC"));
      void'(send(lane, with_bad_crc(report_frame), "report with bad CRC"));
      void'(send(lane, with_bad_crc(read_bytes(ADDR_IDENT, 61)), "read with bad CRC"));

      // length
      void'(send(lane, resized(write_bytes(ADDR_K_PHASE, 32'h2345), 7, 0), "write of 7 bytes"));
      void'(send(lane, resized(write_bytes(ADDR_K_PHASE, 32'h2345), 7, 1), "write of 7 bytes with its CRC"));
      void'(send(lane, resized(write_bytes(ADDR_K_PHASE, 32'h3456), 10, 1), "write of 10 bytes"));
      void'(send(lane, resized(read_bytes(ADDR_IDENT, 60), 8, 1), "read of 8 bytes"));
      void'(send(lane, resized(read_bytes(ADDR_IDENT, 60), 5, 1), "read of 5 bytes"));
      void'(send(lane, resized(report_frame, 70, 1), "report of 70 bytes"));
      void'(send(lane, resized(report_frame, 74, 1), "report of 74 bytes"));
      void'(send(lane, resized(report_frame, 73, 0), "report of 73 bytes"));
      void'(send(lane, resized(report_frame, 80, 1), "report of 80 bytes"));
      void'(send(lane, with_bad_crc(resized(write_bytes(ADDR_K_PHASE, 32'h4567), 12, 1)), "write of 12 bytes with bad CRC"));

      // type
      void'(send(lane, retyped(write_bytes(ADDR_K_PHASE, 32'h5678), 8'h00), "frame of type 0x00"));
      void'(send(lane, retyped(write_bytes(ADDR_K_PHASE, 32'h5678), 8'h04), "frame of type 0x04"));
      void'(send(lane, retyped(report_frame, 8'hFF), "frame of type 0xFF"));
      void'(send(lane, with_bad_crc(retyped(write_bytes(ADDR_K_PHASE, 32'h5678), 8'h81)), "frame of type 0x81 with bad CRC"));
      void'(send(lane, resized(retyped(write_bytes(ADDR_K_PHASE, 32'h5678), 8'h07), 9, 0), "frame of type 0x07, 9 bytes"));
      void'(send(lane, read_bytes(ADDR_IDENT, 8'h85), "read with tag 0x85"));
      void'(send(lane, read_bytes(ADDR_IDENT, 8'hFF), "read with tag 0xFF"));
      void'(send(lane, resized(read_bytes(ADDR_IDENT, 8'h80), 8, 1), "read of 8 bytes with tag 0x80"));
      void'(send(lane, with_bad_crc(read_bytes(ADDR_IDENT, 8'h90)), "read with tag 0x90 and bad CRC"));
    endtask

    task register_checks();
      bit [31:0] value;
      void'(write(0, ADDR_IDENT, 32'h0));
      void'(write(0, ADDR_BANK_DATA, 32'hFFFF_FFFF));
      void'(write(0, ADDR_NOW, 32'h1234));
      void'(write(0, ADDR_COUNTERS + COUNTER_LANE_CRC, 32'h55));
      void'(write(0, ADDR_COUNTERS + COUNTER_REQUESTS_SERVED, 32'h55));
      void'(write(0, 'h01, 32'hFFFF_FFFF));
      void'(write(0, 'h3F, 32'hFFFF_FFFF));
      void'(write(0, ADDR_K_PHASE, 32'hABCD_1234));
      void'(write(0, ADDR_K_RATE, 32'hFFFF_0C00));
      void'(write(0, ADDR_AGE_LIMIT, 32'hFFFF_FFFF));
      void'(write(0, ADDR_BANK_ADDRESS, 32'hFFFF_FFFF));
      for (int address = 0; address < 'h22; address++)
        void'(read(0, address));
      void'(read(0, 'h80));
      void'(read(0, 'hFF));
      void'(write(0, ADDR_AGE_LIMIT, RESET_AGE_LIMIT));
      void'(write(0, ADDR_K_PHASE, RESET_K_PHASE));
      void'(write(0, ADDR_K_RATE, RESET_K_RATE));
      void'(write(0, ADDR_BANK_ADDRESS, 9 << 9));
      void'(read(0, ADDR_BANK_DATA));
      void'(write(0, ADDR_BANK_ADDRESS, 15 << 9 | 3));
      void'(read(0, ADDR_BANK_DATA));
      barrier(0);
    endtask

    // Every bit of the tracker gains reaches the update from both staging
    // buffers. Two users' second reports lie 2000 LSB from their first on the
    // same beam, and the four reports alternate between the users, so that
    // the two updates fill different buffers. This runs once with both gains
    // at 0xFFFF and once with both at 0. The bank words then hold the phase
    // and rate of each update, which the bench compares exactly.
    task gain_checks();
      bit [15:0] gains[2] = '{16'hFFFF, 16'h0000};
      bit [31:0] coefficient[BEAMS];
      foreach (gains[g]) begin
        int users[2];
        users = '{70 + 2 * g, 71 + 2 * g};
        void'(write(0, ADDR_K_PHASE, gains[g]));
        void'(write(0, ADDR_K_RATE, gains[g]));
        barrier(0);
        foreach (coefficient[b])
          coefficient[b] = random_coefficient();
        for (int n = 0; n < 4; n++) begin
          set_now(now_unwrapped + 3);
          coefficient[6] = polar(20000.0, 0.2 + (n / 2) * 2000.0 / 65536.0);
          void'(send(0, report_bytes(users[n % 2], now_unwrapped, 6, coefficient),
                     $sformatf("report %0d of user %0d with gains 0x%04x", n / 2, users[n % 2], gains[g])));
          barrier(0);
          cycles(20);
        end
        request_users('{users[0], users[1]});
        read_bank_state(users[0]);
        read_bank_state(users[1]);
      end
      void'(write(0, ADDR_K_PHASE, RESET_K_PHASE));
      void'(write(0, ADDR_K_RATE, RESET_K_RATE));
      barrier(0);
    endtask

    task report_age_checks();
      bit [31:0] coefficient[BEAMS];
      void'(write(0, ADDR_AGE_LIMIT, 100));
      barrier(0);
      set_now(2000);
      void'(report(0, 50, 1899));
      void'(report(0, 51, 1900));
      void'(report(0, 52, 2001));
      void'(report(0, 53, 65000));
      void'(report(0, 54, 1950));
      barrier(0);
      void'(report(0, 54, 1940));
      void'(report(0, 54, 1950));
      void'(report(0, 54, 1949));
      barrier(0);
      set_now(2030);
      void'(report(1, 54, 1951));
      void'(report(1, 55, 1930));
      void'(report(1, 55, 1929));
      void'(report(1, 51, 1930));
      barrier(1);
      void'(write(0, ADDR_ROUND_TRIP, 40));
      barrier(0);
      cycles(20);
      request_users('{50, 51, 52, 53, 54, 55});
      void'(write(0, ADDR_AGE_LIMIT, RESET_AGE_LIMIT));
      void'(write(0, ADDR_ROUND_TRIP, 0));
      barrier(0);
    endtask

    // Requests closer than the minimum spacing are dropped
    task spacing_checks();
      for (int gap = 1; gap < SPACING; gap++) begin
        request(60 + gap);
        cycles(gap - 1);
        request(61 + gap);
        cycles(SPACING - gap - 1);
        request(62 + gap);
        cycles(SPACING - 1);
      end
      request(1);
      request(2);
      request(3);
      cycles(SPACING - 3);
      request(4);
      cycles(LATENCY + BEATS + 4);
    endtask

    // With a beat in every cycle no status word leaves, so the fifth read
    // onwards is dropped
    task full_queue_checks();
      frame_record reads[$];
      int          users[$] = '{50, 51, 54, 55};
      int          dropped_before;
      dropped_before = scoreboard.dropped_reads;
      traffic_running = 1;
      engine_users = users;
      fork
        engine_traffic(1000000, 0, 0);
        begin
          cycles(40);
          for (int i = 0; i < 7; i++)
            reads.push_back(read(0, i == 3 ? ADDR_COUNTERS + COUNTER_READS_DROPPED : ADDR_K_RATE));
          drain(0);
          cycles(200);
          traffic_running = 0;
        end
      join
      barrier(0);
      if (scoreboard.dropped_reads - dropped_before != 3)
        scoreboard.error($sformatf("%0d reads dropped with the bus busy, expected 3", scoreboard.dropped_reads - dropped_before));
    endtask

    // Both lanes run far above their rate, so that the packet FIFOs overflow.
    // Every report names a user of its own, and a request for each user after
    // the burst settles which reports went through.
    task overflow_checks();
      int users[$];
      for (int lane = 0; lane < 2; lane++)
        stop_lane(lane, 4);
      lanes[0].configure(overflow_lane_period(), 0.5);
      lanes[1].configure(overflow_lane_period(), 0.5);
      lanes[0].overflow_marking = 1;
      lanes[1].overflow_marking = 1;
      for (int i = 0; i < 16; i++) begin
        void'(report(0, 100 + 2 * i, now_unwrapped, 2));
        void'(report(1, 101 + 2 * i, now_unwrapped, 2));
        users.push_back(100 + 2 * i);
        users.push_back(101 + 2 * i);
      end
      fork
        start_lane(0, 1.0);
        start_lane(1, 3.0);
      join
      drain(0);
      drain(1);
      for (int lane = 0; lane < 2; lane++)
        stop_lane(lane, 4);
      lanes[0].overflow_marking = 0;
      lanes[1].overflow_marking = 0;
      lanes[0].configure(LANE_PERIOD, random_duty());
      lanes[1].configure(LANE_PERIOD, random_duty());
      fork
        start_lane(0, 2.0);
        start_lane(1, 7.0);
      join
      settle();
      cycles(300);
      request_users(users);
    endtask

    task test_errors();
      lanes[0].configure(LANE_PERIOD, random_duty());
      lanes[1].configure(LANE_PERIOD, random_duty());
      power_up();
      set_now(500);
      $display("bad frames");
      bad_frames(0);
      bad_frames(1);
      settle();
      read_all_counters(0);
      $display("registers");
      register_checks();
      $display("tracker gains");
      gain_checks();
      $display("stale, future and out-of-order reports");
      report_age_checks();
      settle();
      read_all_counters(1);
      $display("request spacing");
      spacing_checks();
      $display("full status queue");
      full_queue_checks();
      $display("FIFO overflow");
      overflow_checks();
      settle();
      read_all_counters(0);
      for (int lane = 0; lane < 2; lane++) begin
        bit [31:0] overflows;
        read_wait(lane, ADDR_COUNTERS + COUNTER_LANE_OVERFLOW + 4 * lane, overflows);
        $display("lane %0d: %0d frames lost to FIFO overflow", lane, overflows);
        if (overflows == 0)
          scoreboard.error($sformatf("no FIFO overflow on lane %0d, so the overflow path went untested", lane));
      end
    endtask
    // ========================================================================
    // Review findings
    // ========================================================================
    // A frame followed by exactly four idle cycles and a clock stop must reach
    // the core while the clock is stopped
    task stop_after_frame(int lane);
      frame_record reported;
      frame_record answered;
      realtime     stopped;
      int          user;
      user = 20 + lane;
      reported = report(lane, user, now_unwrapped);
      answered = read(lane, ADDR_K_PHASE, $sformatf("read before a stop on lane %0d", lane));
      lanes[lane].stop_exactly(4);
      stopped = $realtime;
      scoreboard.require_by(reported, stopped + 60 * core_period);
      scoreboard.require_by(answered, stopped + 60 * core_period);
      #(90 * core_period);
      if (!answered.emitted)
        scoreboard.error($sformatf("%s did not reach the core while the lane clock was stopped", answered.label));
      request_users('{user});
      start_lane(lane, real'($urandom_range(100, 0)) / 10.0);
    endtask

    // Back-to-back requests, reports at line rate on both lanes and register
    // reads on lane 0 that mostly find the status queue full
    task busy_bus_reads();
      int  users_0[$];
      int  users_1[$];
      int  committed;
      real kps;
      int  reports;
      bit [31:0] dropped;
      pick_users(users_0, 16, 0, no_users);
      pick_users(users_1, 16, 1, no_users);
      engine_users = {users_0, users_1};
      reports = 60 * scale / 100;
      line_rate_run(reports, 8, 0, 1000000, 0, users_0, users_1, committed, kps);
      read_wait(1, ADDR_COUNTERS + COUNTER_READS_DROPPED, dropped);
      $display("busy bus: %0.1f k reports/s, %0d reads dropped of %0d", kps, dropped, reads_on_lane[0]);
      if (kps < 2650.0)
        scoreboard.error($sformatf("report rate %0.1f k/s with reads on a busy bus is below the goal of 2650", kps));
      if (dropped == 0)
        scoreboard.error("no read was dropped although the bus carried a beat in every cycle");
    endtask

    // One user requested every eighth edge while both lanes report it at line
    // rate, half a frame apart so that the parser order is known
    task one_user_both_lanes();
      int          user;
      int          reports;
      int          first_version;
      int          unseen;
      realtime     started;
      realtime     ended;
      frame_record last[2];
      user = 77;
      reports = 40 * scale / 100;
      for (int lane = 0; lane < 2; lane++)
        stop_lane(lane, 4);
      lanes[0].configure(LANE_PERIOD, random_duty());
      lanes[1].configure(LANE_PERIOD, random_duty());
      start_lane(0, 1.0);
      first_version = scoreboard.versions[user].size();
      engine_users = '{user};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 300);
        begin
          fork
            begin
              started = $realtime;
              for (int n = 0; n < reports; n++) begin
                wait_low_queue(0, 12);
                last[0] = report(0, user, now_unwrapped);
              end
            end
            begin
              #((LENGTH_REPORT + 2) / 2 * lanes[0].period_ns / 2.0);
              start_lane(1, 0.0);
              for (int n = 0; n < reports; n++) begin
                wait_low_queue(1, 12);
                last[1] = report(1, user, now_unwrapped);
              end
            end
          join
          drain(0);
          drain(1);
          ended = (last[0].t_done > last[1].t_done) ? last[0].t_done : last[1].t_done;
          cycles(200);
          traffic_running = 0;
        end
      join
      settle();
      request_users('{user});
      unseen = 0;
      for (int i = first_version; i < scoreboard.versions[user].size(); i++)
        if (!scoreboard.versions[user][i].seen)
          unseen++;
      $display("one user on both lanes: %0d reports committed, %0d versions never returned, %0.1f k reports/s",
               scoreboard.versions[user].size() - first_version, unseen, real'(2 * reports) / (ended - started) * 1.0e6);
      if (scoreboard.versions[user].size() - first_version != 2 * reports)
        scoreboard.error($sformatf("%0d of %0d reports for user %0d committed in the model", scoreboard.versions[user].size() - first_version, 2 * reports, user));
      if (unseen > 1)
        scoreboard.error($sformatf("%0d versions of user %0d were never returned to a request", unseen, user));
      if (real'(2 * reports) / (ended - started) * 1.0e6 < 2650.0)
        scoreboard.error("report rate for one user on both lanes is below the goal");
    endtask

    // Expiry and the 16-bit wrap of timestamps
    task expiry_and_wrap();
      int user;
      user = 5;
      void'(write(0, ADDR_AGE_LIMIT, 40));
      void'(write(0, ADDR_ROUND_TRIP, 7));
      barrier(0);
      cycles(20);
      set_now(65500);
      void'(report(0, user, 65500));
      void'(report(0, user + 2, 65500));
      barrier(0);
      cycles(20);
      request_users('{user, user + 2});
      set_now(65520);
      void'(report(0, user, 65520));
      barrier(0);
      cycles(20);
      request_users('{user});

      // across the wrap: dt of 20
      set_now(65540);
      void'(report(0, user, 65540));
      barrier(0);
      cycles(20);
      request_users('{user, user + 2});
      read_bank_state(user);

      // age 40 is served, 41 expired
      set_now(65580);
      request_users('{user});
      set_now(65581);
      request_users('{user});
      read_bank_state(user);
      cycles(600);

      // reload as a first report
      void'(report(0, user, 65581));
      barrier(0);
      cycles(20);
      request_users('{user});
      read_bank_state(user);

      // age limit itself at parse: 40 accepted, 41 stale
      void'(report(1, user + 4, 65541));
      void'(report(1, user + 6, 65540));
      barrier(1);
      cycles(20);
      request_users('{user + 4, user + 6});
      void'(write(0, ADDR_AGE_LIMIT, RESET_AGE_LIMIT));
      void'(write(0, ADDR_ROUND_TRIP, 0));
      barrier(0);
      cycles(20);
    endtask

    task read_bank_state(int user);
      void'(write(0, ADDR_BANK_ADDRESS, 8 << 9 | 2 * user));
      void'(read(0, ADDR_BANK_DATA));
      void'(write(0, ADDR_BANK_ADDRESS, 8 << 9 | 2 * user + 1));
      void'(read(0, ADDR_BANK_DATA));
      for (int bank = 0; bank < 8; bank += 3) begin
        void'(write(0, ADDR_BANK_ADDRESS, bank << 9 | 2 * user + bank % 2));
        void'(read(0, ADDR_BANK_DATA));
      end
      barrier(0);
    endtask

    // Status tags carry bit 7; a read tag of 0x05 and a request tag of 0x05
    // stay apart
    task status_tags();
      frame_record answer;
      void'(report(0, 30, now_unwrapped));
      barrier(0);
      cycles(20);
      answer = send(0, read_bytes(ADDR_K_RATE, 8'h05), "read with tag 0x05");
      void'(send(0, read_bytes(ADDR_K_RATE, 8'h85), "read with tag 0x85"));
      drain(0);
      request(30, 8'h05);
      cycles(3);
      request(30, 8'h05);
      cycles(SPACING - 4);
      request(30, 8'h05);
      cycles(LATENCY + BEATS + 2);
      wait_answer(answer);
      for (int i = 0; i < 4; i++)
        void'(send(0, read_bytes(ADDR_IDENT, 8'h05), "read with tag 0x05"));
      request(31, 8'h05);
      cycles(LATENCY + BEATS + 2);
      barrier(0);
    endtask

    task test_findings();
      lanes[0].configure(LANE_PERIOD * (1.0 + 100.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 100.0e-6), random_duty());
      power_up();
      set_now(1000);
      $display("finding 1: frame published while the clock stops");
      stop_after_frame(0);
      stop_after_frame(1);
      $display("finding 8: status tags");
      status_tags();
      $display("finding 5: expiry and timestamp wrap");
      expiry_and_wrap();
      set_now(3000);
      $display("finding 3: reads on a busy bus");
      busy_bus_reads();
      settle();
      read_all_counters(0);
      $display("finding 4: one user on both lanes");
      one_user_both_lanes();
      settle();
      read_all_counters(1);
    endtask

    // ========================================================================
    // Second review cases
    // ========================================================================
    // Static channel, beam 3 at 0 degrees and beam 4 at 120 degrees
    task beam_change();
      bit [31:0] coefficient[BEAMS];
      int        user;
      user = 11;
      foreach (coefficient[b])
        coefficient[b] = random_coefficient();
      coefficient[3] = polar(20000.0, 0.0);
      coefficient[4] = polar(20000.0, 1.0 / 3.0);
      void'(write(0, ADDR_ROUND_TRIP, 25));
      barrier(0);
      cycles(20);
      void'(send(0, report_bytes(user, now_unwrapped, 3, coefficient), "static report on beam 3"));
      barrier(0);
      set_now(now_unwrapped + 4);
      void'(send(0, report_bytes(user, now_unwrapped, 3, coefficient), "static report on beam 3"));
      barrier(0);
      set_now(now_unwrapped + 4);
      void'(send(0, report_bytes(user, now_unwrapped, 4, coefficient), "static report naming beam 4"));
      barrier(0);
      cycles(20);
      request_users('{user});
      set_now(now_unwrapped + 9);
      request_users('{user});
      read_bank_state(user);
      void'(write(0, ADDR_ROUND_TRIP, 0));
      barrier(0);
      cycles(20);
    endtask

    // Lane 0 reset while the parser reads a register write from lane 0
    task reset_during_write(int first_cycle, int last_cycle);
      int users_1[$];
      pick_users(users_1, 8, 1, no_users);
      set_independent(1);
      traffic_running = 1;
      fork
        lane_reports(1, 6 * (last_cycle - first_cycle + 1), 3, users_1, 0, 1);
        for (int k = first_cycle; k <= last_cycle; k++) begin
          frame_record written;
          written = write(0, ADDR_K_PHASE, 32'h1000 + k, $sformatf("write %0d before a lane reset", k));
          while (written.t_done < 0)
            lane_edges(0, 1);
          #(k * core_period / 2.0 + random_cycles(0.45, 60));
          lane_reset_in_traffic(0);
          void'(read(0, ADDR_K_PHASE, "read after a reset during a write"));
          barrier(0);
        end
      join
      traffic_running = 0;
      set_independent(0);
      settle();
    endtask

    // A report from the future is dropped, the next ones are taken
    task future_report();
      set_now(1000);
      void'(report(0, 12, 21000));
      barrier(0);
      set_now(1001);
      void'(report(0, 12, 1001));
      barrier(0);
      set_now(1002);
      void'(report(0, 12, 1002));
      barrier(0);
      cycles(20);
      request_users('{12});
      void'(read(0, ADDR_COUNTERS + COUNTER_REPORTS_FUTURE));
      void'(read(0, ADDR_COUNTERS + COUNTER_REPORTS_COMMITTED));
      barrier(0);
    endtask

    // Commits for user 9 placed at many delays after the epoch that expires
    // it, so that some land just after the expiry sweep has read its state.
    // The user must stay valid.
    task sweep_against_commit(int rounds);
      int many[$];
      void'(write(0, ADDR_AGE_LIMIT, 3));
      barrier(0);
      cycles(20);
      for (int u = 100; u < 160; u++)
        many.push_back(u);
      for (int i = 0; i < many.size(); i += 2) begin
        wait_low_queue(0, 12);
        void'(report(0, many[i], now_unwrapped));
        wait_low_queue(1, 12);
        void'(report(1, many[i + 1], now_unwrapped));
      end
      void'(report(0, 9, now_unwrapped));
      settle();
      for (int round = 0; round < rounds; round++) begin
        frame_record frame;
        set_now(now_unwrapped + 4);
        cycles((round * 7) % 320);
        frame = report(0, 9, now_unwrapped);
        if (round % 4 == 0)
          void'(report(1, many[(round / 4) % many.size() | 1], now_unwrapped));
        barrier(0);
        cycles(20);
        request(9);
        cycles(SPACING - 1);
      end
      cycles(LATENCY + BEATS + 2);
      void'(write(0, ADDR_AGE_LIMIT, RESET_AGE_LIMIT));
      barrier(0);
      cycles(20);
    endtask

    // ========================================================================
    // Model-checking counterexamples
    // ========================================================================
    // Requests at every edge around a commit: each returns the old or the new
    // report whole, and a request well after the report returns the new one
    task anchor_sweep(int first_delay, int last_delay);
      int user;
      user = 13;
      void'(report(0, user, now_unwrapped));
      barrier(0);
      cycles(20);
      for (int d = first_delay; d <= last_delay; d++) begin
        frame_record frame;
        frame = report(0, user, now_unwrapped);
        while (frame.t_done < 0)
          lane_edges(0, 1);
        scoreboard.require_by(frame, frame.t_done + 80 * core_period);
        cycles(d);
        request(user);
        cycles(SPACING - 1);
        request(user);
        cycles(96);
        request(user);
        cycles(LATENCY + BEATS + 2);
      end
    endtask

    // The same report on both lanes at once, so that the second update of
    // the user follows the first one as closely as the parser allows
    task twin_reports(int count);
      int user;
      user = 14;
      void'(report(0, user, now_unwrapped));
      barrier(0);
      for (int n = 0; n < count; n++) begin
        byte_queue_t bytes;
        set_now(now_unwrapped + 1 + n % 3);
        bytes = channel_report(user, now_unwrapped, serving_beam[user]);
        void'(send(0, bytes, "twin report on lane 0"));
        void'(send(1, bytes, "twin report on lane 1"));
        settle();
        request_users('{user});
      end
    endtask

    // A report whose serving beam comes last, and so has the longest tracker
    // time, followed one parser slot later by one whose beam comes first.
    // The second report starts on lane 1 once the first has carried the
    // bytes of PAIR_CYCLES core cycles, and so ends that much later.
    localparam int PAIR_CYCLES = 24;

    task tracker_time_pair(int count);
      int user;
      int lead_edges;
      user = 15;
      lead_edges = int'(PAIR_CYCLES * core_period / (lanes[0].period_ns / 2.0));
      for (int n = 0; n < count; n++) begin
        frame_record long_report;
        set_now(now_unwrapped + 2);
        long_report = report(0, user, now_unwrapped, 15);
        while (!long_report.started)
          lane_edges(0, 1);
        lane_edges(0, lead_edges);
        void'(report(1, user, now_unwrapped, (n % 2 == 0) ? 15 : 0));
        settle();
        request_users('{user});
      end
    endtask

    // An epoch just after a report's first word makes the user's old state
    // expired for the sweep while the report was taken against it as usable.
    // The commit must leave the user valid.
    task expiry_at_state_read(int rounds);
      int user;
      frame_record frame;
      user = 16;
      void'(write(0, ADDR_AGE_LIMIT, 5));
      barrier(0);
      cycles(20);
      for (int round = 0; round < rounds; round++) begin
        set_now(now_unwrapped + 20);
        void'(report(0, user, now_unwrapped));
        barrier(0);
        set_now(now_unwrapped + 5);
        frame = report(0, user, now_unwrapped);

        // Epoch counted from the edge that publishes the report
        wait_published(frame);
        cycles(8 + round % 16);
        now_unwrapped++;
        ports.epoch(now_unwrapped & 'hFFFF);
        cycles(2);
        barrier(0);
        cycles(20);
        request_users('{user});
      end
      void'(write(0, ADDR_AGE_LIMIT, RESET_AGE_LIMIT));
      barrier(0);
      cycles(20);
    endtask

    // An all-zero serving coefficient gives the measured phase 0
    task zero_coefficient();
      bit [31:0] coefficient[BEAMS];
      int        user;
      user = 17;
      foreach (coefficient[b])
        coefficient[b] = random_coefficient();
      coefficient[5] = 32'h0;
      void'(send(0, report_bytes(user, now_unwrapped, 5, coefficient), "report with a zero serving coefficient"));
      barrier(0);
      cycles(20);
      request_users('{user});
      set_now(now_unwrapped + 3);
      void'(report(0, user, now_unwrapped, 5));
      barrier(0);
      cycles(20);
      request_users('{user});
      read_bank_state(user);
    endtask

    task test_cases();
      lanes[0].configure(LANE_PERIOD * (1.0 - 70.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      power_up();
      set_now(200);
      $display("case 1: change of serving beam");
      beam_change();
      $display("case 2: lane reset during a register write");
      reset_during_write(0, 24);
      $display("case 3: core reset while lane 0 is stopped");
      reset_while_stopped(0, 1);
      set_now(300);
      $display("case 4: report from the future");
      future_report();
      $display("case 5: expiry sweep against a commit");
      sweep_against_commit(80 * scale / 100);
      $display("model counterexamples: requests around a commit");
      anchor_sweep(0, 47);
      $display("model counterexamples: back-to-back updates of one user");
      twin_reports(6);
      tracker_time_pair(6);
      $display("model counterexamples: expiry at the state read");
      expiry_at_state_read(16);
      $display("zero serving coefficient");
      zero_coefficient();
      settle();
      read_all_counters(0);
    endtask

    // ========================================================================
    // Drop flags
    // ========================================================================
    function byte_queue_t drop_frame(int kind);
      byte_queue_t bytes;
      bytes = write_bytes(ADDR_K_PHASE, $urandom);
      case (kind)
        COUNTER_LANE_CRC:    return with_bad_crc(bytes);
        COUNTER_LANE_LENGTH: return resized(bytes, 10, 1);
        default:             return retyped(bytes, 8'h04);
      endcase
    endfunction

    function string drop_name(int kind);
      case (kind)
        COUNTER_LANE_CRC:    return "CRC error";
        COUNTER_LANE_LENGTH: return "length error";
        COUNTER_LANE_TYPE:   return "type error";
        default:             return "FIFO overflow";
      endcase
    endfunction

    task expect_flags(int lane, bit [31:0] value, string what);
      expect_register(lane, ADDR_DROP_FLAGS, value, what);
    endtask

    task clear_flags(int lane);
      void'(write(lane, ADDR_DROP_FLAGS, 32'h7, "clear DROP_FLAGS"));
      barrier(lane);
    endtask

    task set_both_flags();
      void'(send(0, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 0"));
      void'(send(1, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 1"));
      settle();
      expect_flags(0, 32'h3, "both lanes after a CRC error");
    endtask

    // One error frame at a time, and a FIFO overflow on each lane
    task drop_flag_events();
      int kinds[3] = '{COUNTER_LANE_CRC, COUNTER_LANE_LENGTH, COUNTER_LANE_TYPE};
      for (int lane = 0; lane < 2; lane++) begin
        foreach (kinds[k]) begin
          clear_flags(0);
          void'(send(lane, drop_frame(kinds[k]), $sformatf("%s on lane %0d", drop_name(kinds[k]), lane)));
          settle();
          void'(read(1 - lane, ADDR_COUNTERS + kinds[k] + 4 * lane));
          expect_flags(1 - lane, 1 << lane, $sformatf("after a %s on lane %0d", drop_name(kinds[k]), lane));
        end
        drop_flag_overflow(lane);
      end
    endtask

    task drop_flag_overflow(int lane);
      int        users[$];
      bit [31:0] old_count;
      bit [31:0] new_count;
      clear_flags(lane);
      read_wait(lane, ADDR_COUNTERS + COUNTER_LANE_OVERFLOW + 4 * lane, old_count);
      stop_lane(lane, 4);
      lanes[lane].configure(overflow_lane_period(), 0.5);
      lanes[lane].overflow_marking = 1;
      for (int i = 0; i < 16; i++) begin
        users.push_back(160 + 2 * i + lane);
        void'(report(lane, users[i], now_unwrapped, 2));
      end
      start_lane(lane, 1.0);
      drain(lane);
      stop_lane(lane, 4);
      lanes[lane].overflow_marking = 0;
      lanes[lane].configure(LANE_PERIOD, random_duty());
      start_lane(lane, 2.0);
      settle();
      cycles(300);
      request_users(users);
      read_wait(lane, ADDR_COUNTERS + COUNTER_LANE_OVERFLOW + 4 * lane, new_count);
      $display("drop flags: %0d of 16 reports lost to FIFO overflow on lane %0d with its clock at %0.2f ns",
               (new_count - old_count) & 'hFFFF, lane, overflow_lane_period());
      if (new_count == old_count)
        scoreboard.error($sformatf("no FIFO overflow on lane %0d, so its flag went untested", lane));
      expect_flags(lane, 1 << lane, $sformatf("after a FIFO overflow on lane %0d", lane));
    endtask

    // Lane resets at many delays into the parsing of a report, with no
    // dropped frame anywhere
    task drop_flag_abandon();
      int        users[$];
      bit [31:0] old_count;
      bit [31:0] new_count;
      clear_flags(0);
      read_wait(0, ADDR_COUNTERS + COUNTER_FRAMES_ABANDONED, old_count);
      pick_users(users, 8, 0, no_users);
      set_independent(1);
      foreach (users[k]) begin
        frame_record frame;
        frame = report(0, users[k], now_unwrapped, fresh_beam(users[k]));
        while (frame.t_done < 0)
          lane_edges(0, 1);
        #((4 + 2 * k) * core_period + random_cycles(0.45, 60));
        lane_reset_in_traffic(0);
      end
      set_independent(0);
      settle();
      read_wait(0, ADDR_COUNTERS + COUNTER_FRAMES_ABANDONED, new_count);
      $display("drop flags: %0d frames abandoned", (new_count - old_count) & 'hFFFF);
      if (new_count == old_count)
        scoreboard.error("no frame abandoned by a lane reset, so FRAMES_ABANDONED went untested");
      expect_flags(0, 32'h0, "after frames abandoned by lane resets");
    endtask

    task drop_flag_clears();
      set_both_flags();
      void'(write(0, ADDR_DROP_FLAGS, 32'h0));
      expect_flags(0, 32'h3, "after writing 0");
      void'(write(0, ADDR_DROP_FLAGS, 32'hFFFF_FFFC));
      expect_flags(0, 32'h3, "after writing 0xFFFFFFFC");
      void'(write(0, ADDR_DROP_FLAGS, 32'h1));
      expect_flags(0, 32'h2, "after writing 1");
      void'(write(0, ADDR_DROP_FLAGS, 32'h1));
      expect_flags(0, 32'h2, "after writing 1 again");
      void'(write(0, ADDR_DROP_FLAGS, 32'h2));
      expect_flags(0, 32'h0, "after writing 2");
      set_both_flags();
      void'(write(1, ADDR_DROP_FLAGS, 32'h2));
      expect_flags(1, 32'h1, "after writing 2 on lane 1");
      void'(write(1, ADDR_DROP_FLAGS, 32'h1));
      expect_flags(1, 32'h0, "after writing 1 on lane 1");
      set_both_flags();
      void'(write(1, ADDR_DROP_FLAGS, 32'hFFFF_FFFF));
      expect_flags(1, 32'h0, "after writing 0xFFFFFFFF");
    endtask

    // Reads in lane order on an idle bus, then four reads held in the status
    // queue by beats while a clearing write and the next read execute. A
    // fifth read finds the queue full and is dropped.
    task drop_flag_order();
      frame_record reads[$];
      int          addresses[4] = '{ADDR_IDENT, ADDR_DROP_FLAGS, ADDR_K_RATE, ADDR_DROP_FLAGS};
      set_both_flags();
      foreach (addresses[i])
        reads.push_back(read(0, addresses[i], $sformatf("read %0d of 0x%02x in a burst", i, addresses[i])));
      foreach (reads[i])
        wait_answer(reads[i]);
      for (int i = 0; i < reads.size(); i++)
        if (!reads[i].emitted || (i > 0 && reads[i].t_status <= reads[i - 1].t_status))
          scoreboard.error($sformatf("%s: no status word in lane order", reads[i].label));

      reads.delete();
      engine_users = '{160, 161};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 0);
        begin
          cycles(40);
          reads.push_back(read(0, ADDR_K_PHASE, "read of K_PHASE behind beats"));
          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS behind beats"));
          void'(write(0, ADDR_DROP_FLAGS, 32'h3, "clear DROP_FLAGS behind beats"));
          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS after the clear"));
          reads.push_back(read(0, ADDR_IDENT, "read of IDENT behind beats"));
          reads.push_back(read(0, ADDR_K_RATE, "read of K_RATE with the queue full"));
          drain(0);
          cycles(200);
          traffic_running = 0;
        end
      join
      barrier(0);
      for (int i = 0; i < 4; i++)
        if (!reads[i].emitted)
          scoreboard.error($sformatf("%s: no status word", reads[i].label));
      if (!reads[4].dropped)
        scoreboard.error($sformatf("%s: not dropped", reads[4].label));
      expect_flags(0, 32'h4, "after a dropped read");
      if (reads[1].observed != 32'h3 || reads[2].observed != 32'h0)
        scoreboard.error($sformatf("DROP_FLAGS reads around a clear: 0x%08x and 0x%08x, expected 0x3 and 0x0",
                                   reads[1].observed, reads[2].observed));
      if (reads[1].t_status <= reads[2].t_done)
        scoreboard.error("bench: the first DROP_FLAGS read left the status queue before the clear");
    endtask

    // ------------------------------------------------------------------------
    // Step against a read and a clearing write in one cycle
    // ------------------------------------------------------------------------
    // Both lanes restart at the same phase of core_clk, the event lane a whole
    // number of cycles from the access lane, so that the pipelines repeat
    // their timing and only the cycle of the step moves against the access.
    // The access is a read or a write, both of two words and ending on the
    // same lane edge, so that the parser executes them in the same cycle.
    localparam int DROP_COUNTER_READ  = 0;
    localparam int DROP_FLAGS_READ    = 1;
    localparam int DROP_FLAGS_WRITE   = 2;
    localparam int DROP_FIRST_DELAY   = -4;
    localparam int DROP_LAST_DELAY    = 10;

    task drop_timing_trial(int event_lane, int kind, int delay, output bit [31:0] value);
      int          access_lane;
      frame_record access;
      real         restart_delay;
      access_lane = 1 - event_lane;
      restart_delay = clear_restart_delay(lanes[event_lane].period_ns);
      fork
        lanes[0].stop_at_level(4, 0);
        lanes[1].stop_at_level(4, 0);
      join
      void'(send(event_lane, drop_frame(COUNTER_LANE_CRC), $sformatf("CRC error on lane %0d at delay %0d", event_lane, delay)));
      if (kind == DROP_FLAGS_WRITE) begin
        access = write(access_lane, ADDR_DROP_FLAGS, 1 << event_lane, $sformatf("clear at delay %0d", delay));
      end else begin
        lanes[access_lane].idle(2);
        access = read(access_lane, kind == DROP_FLAGS_READ ? ADDR_DROP_FLAGS : ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * event_lane,
                      $sformatf("read at delay %0d", delay));
      end
      @(negedge vif.core_clk);
      fork
        begin
          repeat (delay < 0 ? -delay : 0)
            @(negedge vif.core_clk);
          start_lane(access_lane, restart_delay);
        end
        begin
          repeat (delay > 0 ? delay : 0)
            @(negedge vif.core_clk);
          start_lane(event_lane, restart_delay);
        end
      join
      if (kind == DROP_FLAGS_WRITE) begin
        barrier(access_lane);
        read_wait(access_lane, ADDR_DROP_FLAGS, value);
      end else begin
        wait_answer(access);
        value = access.observed;
      end
      settle();
    endtask

    function string step_place(int offset);
      if (offset == 0)
        return "in the same cycle";
      return $sformatf("%0d cycles %s", offset < 0 ? -offset : offset, offset < 0 ? "earlier" : "later");
    endfunction

    // The counter read that first misses the step reads in its cycle. A flag
    // read there must miss it too, and a clearing write there must leave the
    // flag set.
    task drop_timing(int event_lane);
      int        access_lane;
      bit [31:0] count;
      bit [31:0] value;
      int        flip;
      access_lane = 1 - event_lane;
      lanes[0].configure(LANE_PERIOD, 0.5);
      lanes[1].configure(LANE_PERIOD, 0.5);
      settle();
      read_wait(access_lane, ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * event_lane, count);

      flip = DROP_LAST_DELAY + 1;
      for (int delay = DROP_FIRST_DELAY; delay <= DROP_LAST_DELAY; delay++) begin
        bit seen;
        drop_timing_trial(event_lane, DROP_COUNTER_READ, delay, value);
        seen = (value == ((count + 1) & 'hFFFF));
        count = (count + 1) & 'hFFFF;
        if (!seen && flip > DROP_LAST_DELAY)
          flip = delay;
        else if (seen && flip <= DROP_LAST_DELAY)
          scoreboard.error($sformatf("lane %0d counter read at delay %0d saw a step that the read at delay %0d missed", event_lane, delay, flip));
      end
      if (flip == DROP_FIRST_DELAY || flip > DROP_LAST_DELAY) begin
        scoreboard.error($sformatf("lane %0d: the counter reads did not bracket the step (first miss at delay %0d)", event_lane, flip));
        return;
      end
      $display("drop flags: reads on lane %0d miss the step of lane %0d from delay %0d", access_lane, event_lane, flip);

      for (int delay = flip - 2; delay <= flip + 1; delay++) begin
        bit [31:0] expected;
        clear_flags(access_lane);
        drop_timing_trial(event_lane, DROP_FLAGS_READ, delay, value);
        expected = 32'(delay < flip) << event_lane;
        if (value != expected)
          scoreboard.error($sformatf("DROP_FLAGS read with the step of lane %0d %s: 0x%08x, expected 0x%08x",
                                     event_lane, step_place(delay - flip), value, expected));
        clear_flags(access_lane);
        drop_timing_trial(event_lane, DROP_FLAGS_WRITE, delay, value);
        expected = 32'(delay >= flip) << event_lane;
        if (value != expected)
          scoreboard.error($sformatf("DROP_FLAGS clear with the step of lane %0d %s: 0x%08x, expected 0x%08x",
                                     event_lane, step_place(delay - flip), value, expected));
      end
      lanes[0].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 60.0e-6), random_duty());
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The pin is low for exactly the minimum length, from a falling edge or
    // from just behind a rising edge. The first frame on each lane follows
    // at the lanes' ready time.
    task drop_core_reset(bit behind_rising);
      set_both_flags();
      if (behind_rising) begin
        @(posedge vif.core_clk);
        #(0.5);
      end else begin
        @(negedge vif.core_clk);
      end
      set_core_reset_pin(0);
      scoreboard.core_reset_assert();
      repeat (4)
        if (behind_rising)
          @(posedge vif.core_clk);
        else
          @(negedge vif.core_clk);
      if (behind_rising)
        #(0.5);
      set_core_reset_pin(1);
      scoreboard.core_reset_release(scoreboard.edge_index);
      now_unwrapped = 0;
      fork
        first_request($urandom_range(255, 0));
        wait_lane_ready(0);
        wait_lane_ready(1);
      join
      begin
        frame_record first;
        first = read(0, ADDR_DROP_FLAGS, "first read after a core reset of four cycles");
        void'(send(1, drop_frame(COUNTER_LANE_TYPE), "type error first after a core reset"));
        wait_answer(first);
      end
      settle();
      expect_flags(0, 32'h2, "after a type error behind a core reset");
    endtask

    task drop_lane_reset(int lane);
      set_both_flags();
      lane_reset(lane);
      wait_lane_ready(lane);
      expect_flags(lane, 32'h3, $sformatf("first read after a reset of lane %0d", lane));
      void'(write(lane, ADDR_DROP_FLAGS, 1 << lane, $sformatf("clear behind a reset of lane %0d", lane)));
      expect_flags(lane, 2 >> lane, $sformatf("after a clear behind a reset of lane %0d", lane));
      lane_reset(lane);
      wait_lane_ready(lane);
      expect_flags(lane, 2 >> lane, $sformatf("first read after a reset of lane %0d with its flag clear", lane));
    endtask

    task drop_lane_resets_together();
      set_both_flags();
      fork
        lane_reset(0);
        lane_reset(1);
      join
      fork
        wait_lane_ready(0);
        wait_lane_ready(1);
      join
      expect_flags(1, 32'h3, "first read after both lane resets");
    endtask

    // Lane 0 carries every access of DROP_FLAGS, so that no write and read
    // of it on different lanes can reach the parser in either order.
    task drop_lane_traffic(int lane, int count, int users[$]);
      int kinds[3] = '{COUNTER_LANE_CRC, COUNTER_LANE_LENGTH, COUNTER_LANE_TYPE};
      for (int n = 0; n < count; n++) begin
        int user;
        int kind;
        wait_low_queue(lane, 12);
        case ($urandom_range(lane == 0 ? 4 : 2, 0))
          0: begin
            kind = kinds[$urandom_range(2, 0)];
            void'(send(lane, drop_frame(kind), $sformatf("%s on lane %0d in traffic", drop_name(kind), lane)));
          end
          1: begin
            user = users[$urandom_range(users.size() - 1, 0)];
            void'(report(lane, user, now_unwrapped, fresh_beam(user)));
          end
          2: void'(read(lane, lane == 0 ? ADDR_DROP_FLAGS : ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * $urandom_range(1, 0)));
          3: void'(write(lane, ADDR_DROP_FLAGS, $urandom_range(7, 0)));
          default: void'(read(lane, ADDR_DROP_FLAGS));
        endcase
      end
      drain(lane);
    endtask

    task drop_reset_in_traffic(int which);
      int users_0[$];
      int users_1[$];
      pick_users(users_0, 8, 0, no_users);
      pick_users(users_1, 8, 1, no_users);
      set_independent(1);
      engine_users = {users_0, users_1};
      traffic_running = 1;
      fork
        engine_traffic(12, 3, 0);
        begin
          fork
            drop_lane_traffic(0, 30, users_0);
            drop_lane_traffic(1, 30, users_1);
            begin
              #(1500.0 + real'($urandom_range(2000, 0)));
              case (which)
                0: core_reset_in_traffic(4);
                1: lane_reset_in_traffic(0);
                default: lane_reset_in_traffic(1);
              endcase
            end
          join
          traffic_running = 0;
        end
      join
      set_independent(0);
      settle();
      void'(read(0, ADDR_DROP_FLAGS, "read after traffic"));
      clear_flags(0);
      set_both_flags();
      clear_flags(0);
      expect_flags(1, 32'h0, "clear after traffic");
    endtask

    task test_drop_flags();
      lanes[0].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 60.0e-6), random_duty());
      power_up(1);
      $display("drop flags: first reads after the resets from an unknown start state");
      fork
        expect_flags(0, 32'h0, "first read after power-up");
        expect_register(1, ADDR_IDENT, IDENT_VALUE, "identifier");
      join
      set_now(400);
      $display("drop flags: every drop counter of each lane");
      drop_flag_events();
      $display("drop flags: frames abandoned by lane resets");
      drop_flag_abandon();
      $display("drop flags: clearing writes");
      drop_flag_clears();
      $display("drop flags: order in the status queue");
      drop_flag_order();
      $display("drop flags: a step against a read and a clearing write");
      drop_timing(0);
      drop_timing(1);
      $display("drop flags: resets");
      drop_core_reset(0);
      drop_core_reset(1);
      drop_lane_reset(0);
      drop_lane_reset(1);
      drop_lane_resets_together();
      $display("drop flags: each reset in traffic");
      set_now(500);
      drop_reset_in_traffic(0);
      drop_reset_in_traffic(1);
      drop_reset_in_traffic(2);
      settle();
      read_all_counters(0);
    endtask

    // ========================================================================
    // Read dropped flag
    // ========================================================================
    // Back-to-back requests put a beat on the bus in every cycle, so no
    // status word leaves. The first four reads fill the status queue and the
    // fifth finds it full.
    localparam int QUEUE_DEPTH = 4;

    task drop_read(int lane, int address = ADDR_K_PHASE);
      frame_record reads[$];
      engine_users = '{160, 161};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 0);
        begin
          cycles(40);
          for (int i = 0; i < QUEUE_DEPTH; i++)
            reads.push_back(read(lane, ADDR_K_RATE, $sformatf("read %0d filling the queue on lane %0d", i, lane)));
          reads.push_back(read(lane, address, $sformatf("read of 0x%02x with the queue full on lane %0d", address, lane)));
          drain(lane);
          cycles(200);
          traffic_running = 0;
        end
      join
      barrier(lane);
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (!reads[i].emitted)
          scoreboard.error($sformatf("%s: no status word", reads[i].label));
      if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
        scoreboard.error($sformatf("%s: not dropped", reads[QUEUE_DEPTH].label));
    endtask

    task set_all_flags();
      void'(send(0, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 0"));
      void'(send(1, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 1"));
      drop_read(0);
      settle();
      expect_flags(1, 32'h7, "both lanes after a CRC error and a dropped read");
    endtask

    // The dropped read steps READS_DROPPED once and sets bit 2, seen from
    // both lanes
    task read_dropped_set(int lane);
      bit [31:0] count_before;
      bit [31:0] count_after;
      clear_flags(lane);
      read_wait(lane, ADDR_COUNTERS + COUNTER_READS_DROPPED, count_before);
      drop_read(lane);
      read_wait(lane, ADDR_COUNTERS + COUNTER_READS_DROPPED, count_after);
      if (count_after != ((count_before + 1) & 'hFFFF))
        scoreboard.error($sformatf("READS_DROPPED %0d after one dropped read on lane %0d, expected %0d", count_after, lane, (count_before + 1) & 'hFFFF));
      expect_flags(lane, 32'h4, $sformatf("after a read dropped on lane %0d", lane));
      expect_flags(1 - lane, 32'h4, $sformatf("on lane %0d after a read dropped on lane %0d", 1 - lane, lane));
    endtask

    task read_dropped_clears();
      drop_read(0);
      void'(write(0, ADDR_DROP_FLAGS, 32'h0));
      expect_flags(0, 32'h4, "after writing 0");
      void'(write(0, ADDR_DROP_FLAGS, 32'h3));
      expect_flags(0, 32'h4, "after writing 3");
      void'(write(0, ADDR_DROP_FLAGS, 32'hFFFF_FFFB));
      expect_flags(0, 32'h4, "after writing 0xFFFFFFFB");
      void'(write(0, ADDR_DROP_FLAGS, 32'h4));
      expect_flags(0, 32'h0, "after writing 4");
      set_all_flags();
      void'(write(1, ADDR_DROP_FLAGS, 32'h4));
      expect_flags(1, 32'h3, "after writing 4 on lane 1");
      void'(write(1, ADDR_DROP_FLAGS, 32'h3));
      expect_flags(1, 32'h0, "after writing 3 on lane 1");
      set_all_flags();
      void'(write(0, ADDR_DROP_FLAGS, 32'h5));
      expect_flags(0, 32'h2, "after writing 5");
      void'(write(1, ADDR_DROP_FLAGS, 32'hFFFF_FFFF));
      expect_flags(1, 32'h0, "after writing 0xFFFFFFFF");
    endtask

    // Reads held in the status queue by beats keep the flags of their own
    // cycle: the first sees bit 2 before a clear, the second sees it clear
    // although a dropped read of DROP_FLAGS sets it again while the word
    // waits. The dropped read gives no status word.
    task read_dropped_status_values();
      frame_record reads[$];
      frame_record clear;
      drop_read(0);
      expect_flags(0, 32'h4, "before the reads behind beats");
      engine_users = '{160, 161};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 0);
        begin
          cycles(40);
          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS before the clear"));
          clear = write(0, ADDR_DROP_FLAGS, 32'h4, "clear of bit 2 behind beats");
          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS after the clear"));
          reads.push_back(read(0, ADDR_IDENT, "read of IDENT behind beats"));
          reads.push_back(read(0, ADDR_K_RATE, "read of K_RATE filling the queue"));
          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS with the queue full"));
          drain(0);
          cycles(200);
          traffic_running = 0;
        end
      join
      barrier(0);
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (!reads[i].emitted)
          scoreboard.error($sformatf("%s: no status word", reads[i].label));
      if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
        scoreboard.error($sformatf("%s: gave a status word, expected none", reads[QUEUE_DEPTH].label));
      if (reads[0].observed != 32'h4 || reads[1].observed != 32'h0)
        scoreboard.error($sformatf("DROP_FLAGS reads around a clear of bit 2: 0x%08x and 0x%08x, expected 0x4 and 0x0",
                                   reads[0].observed, reads[1].observed));
      if (reads[0].t_status <= clear.t_done || reads[1].t_status <= reads[QUEUE_DEPTH].t_done)
        scoreboard.error("bench: a DROP_FLAGS read left the status queue before the access behind it");
      expect_flags(1, 32'h4, "after a dropped read of DROP_FLAGS");
    endtask

    // ------------------------------------------------------------------------
    // Dropped read against a clearing write
    // ------------------------------------------------------------------------
    // Bit 2 steps on a register read and clears on a register write. The
    // register block lets a step win over a clear in its cycle, as for bits
    // 0 and 1, but the parser executes one frame at a time and raises a read
    // or a write only on the last word of its frame, so no stimulus puts the
    // two in one cycle. The sweep below moves a dropped read on one lane
    // against a clear of bit 2 on the other, both two-word frames ending on
    // the same lane edge, by whole core cycles. Each delay must show one
    // order or the other, 0 while the read goes first and 4 from the delay
    // at which the write does, with exactly one change in between.
    localparam int RACE_FIRST_DELAY = -3;
    localparam int RACE_LAST_DELAY  = 3;

    task race_trial(int write_lane, int delay, output bit [31:0] value);
      int          read_lane;
      frame_record dropped;
      real         restart_delay;
      read_lane = 1 - write_lane;
      restart_delay = clear_restart_delay(lanes[write_lane].period_ns);
      clear_flags(write_lane);
      engine_users = '{160, 161};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 0);
        begin
          cycles(40);
          for (int i = 0; i < QUEUE_DEPTH; i++)
            void'(read(read_lane, ADDR_K_RATE, $sformatf("read %0d filling the queue at delay %0d", i, delay)));
          fork
            lanes[0].stop_at_level(4, 0);
            lanes[1].stop_at_level(4, 0);
          join
          void'(write(write_lane, ADDR_DROP_FLAGS, 32'h4, $sformatf("clear of bit 2 at delay %0d", delay)));
          lanes[read_lane].idle(2);
          dropped = read(read_lane, ADDR_K_PHASE, $sformatf("dropped read at delay %0d", delay));
          @(negedge vif.core_clk);
          fork
            begin
              repeat (delay < 0 ? -delay : 0)
                @(negedge vif.core_clk);
              start_lane(write_lane, restart_delay);
            end
            begin
              repeat (delay > 0 ? delay : 0)
                @(negedge vif.core_clk);
              start_lane(read_lane, restart_delay);
            end
          join
          drain(0);
          drain(1);
          cycles(200);
          traffic_running = 0;
        end
      join
      settle();
      if (!dropped.dropped || dropped.emitted)
        scoreboard.error($sformatf("%s: not dropped", dropped.label));
      read_wait(write_lane, ADDR_DROP_FLAGS, value);
    endtask

    task read_dropped_race(int write_lane);
      bit [31:0] value;
      int        flip;
      lanes[0].configure(LANE_PERIOD, 0.5);
      lanes[1].configure(LANE_PERIOD, 0.5);
      settle();
      flip = RACE_LAST_DELAY + 1;
      for (int delay = RACE_FIRST_DELAY; delay <= RACE_LAST_DELAY; delay++) begin
        race_trial(write_lane, delay, value);
        if (value != 32'h0 && value != 32'h4)
          scoreboard.error($sformatf("DROP_FLAGS 0x%08x after a clear on lane %0d and a dropped read at delay %0d, expected 0x0 or 0x4",
                                     value, write_lane, delay));
        else if (value == 32'h4 && flip > RACE_LAST_DELAY)
          flip = delay;
        else if (value == 32'h0 && flip <= RACE_LAST_DELAY)
          scoreboard.error($sformatf("clear on lane %0d: the dropped read went first at delay %0d, after the write did at delay %0d",
                                     write_lane, delay, flip));
      end
      if (flip == RACE_FIRST_DELAY || flip > RACE_LAST_DELAY)
        scoreboard.error($sformatf("clear on lane %0d: the trials did not bracket the change of order (first 0x4 at delay %0d)", write_lane, flip));
      else
        $display("read dropped: the clear on lane %0d goes ahead of the dropped read from delay %0d", write_lane, flip);
      lanes[0].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 60.0e-6), random_duty());
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The pin is low for exactly the minimum length, from a falling edge or
    // from just behind a rising edge, and the synchronized core reset clears
    // bit 2 with bits 0 and 1. The first accesses follow at the lanes' ready
    // time.
    task read_dropped_core_reset(bit behind_rising);
      frame_record first;
      frame_record ident;
      set_all_flags();
      if (behind_rising) begin
        @(posedge vif.core_clk);
        #(0.5);
      end else begin
        @(negedge vif.core_clk);
      end
      set_core_reset_pin(0);
      scoreboard.core_reset_assert();
      repeat (4)
        if (behind_rising)
          @(posedge vif.core_clk);
        else
          @(negedge vif.core_clk);
      if (behind_rising)
        #(0.5);
      set_core_reset_pin(1);
      scoreboard.core_reset_release(scoreboard.edge_index);
      now_unwrapped = 0;
      fork
        first_request($urandom_range(255, 0));
        wait_lane_ready(0);
        wait_lane_ready(1);
      join
      first = read(0, ADDR_DROP_FLAGS, "first read after a core reset of four cycles");
      ident = read(1, ADDR_IDENT, "first read of IDENT after a core reset of four cycles");
      wait_answer(first);
      wait_answer(ident);
      if (first.observed != 32'h0)
        scoreboard.error($sformatf("first read after a core reset of four cycles %s: register 0x%02x reads 0x%08x, expected 0x%08x",
                                   behind_rising ? "behind a rising edge" : "from a falling edge", ADDR_DROP_FLAGS, first.observed, 32'h0));
      if (ident.observed != IDENT_VALUE)
        scoreboard.error($sformatf("identifier after a core reset: register 0x%02x reads 0x%08x, expected 0x%08x",
                                   ADDR_IDENT, ident.observed, IDENT_VALUE));
      settle();
      drop_read(1);
      expect_flags(0, 32'h4, "a dropped read after a core reset");
    endtask

    // A read is dropped behind beats, then one reset hits while the beats
    // go on and the other lane sends reports at line rate. The reads may each
    // wait for a report of the other lane in the parser, hence the long wait
    // before the reset. The requests pause after the reset until the queued
    // status words have left, and the first access on the lane of the dropped
    // read follows. A core reset must have cleared bit 2, a lane reset must
    // have left it set.
    task read_dropped_reset_in_traffic(int which, int users_0[$], int users_1[$]);
      frame_record reads[$];
      frame_record first;
      int          lane;
      bit [31:0]   expected;
      lane = (which == 2) ? 1 : 0;
      expected = (which == 0) ? 32'h0 : 32'h4;
      clear_flags(lane);
      set_independent(1);
      engine_users = {users_0, users_1};
      traffic_running = 1;
      fork
        engine_traffic(1000000, 0, 0);
        lane_reports(1 - lane, 12, 0, lane == 0 ? users_1 : users_0);
        begin
          cycles(40);
          for (int i = 0; i <= QUEUE_DEPTH; i++)
            reads.push_back(read(lane, ADDR_K_RATE, $sformatf("read %0d before reset %0d", i, which)));
          drain(lane);
          cycles(300);
          foreach (reads[i])
            scoreboard.require_by(reads[i], $realtime);
          case (which)
            0: core_reset_in_traffic(4);
            1: lane_reset_in_traffic(0);
            default: lane_reset_in_traffic(1);
          endcase
          engine_paused = 1;
          while (scoreboard.expected.size() != 0)
            @(negedge vif.core_clk);
          cycles(6);
          first = read(lane, ADDR_DROP_FLAGS, $sformatf("first access on lane %0d after reset %0d in traffic", lane, which));
          wait_answer(first);
          engine_paused = 0;
          cycles(100);
          traffic_running = 0;
        end
      join
      set_independent(0);
      settle();
      if (which != 0) begin
        for (int i = 0; i < QUEUE_DEPTH; i++)
          if (!reads[i].emitted)
            scoreboard.error($sformatf("%s: no status word", reads[i].label));
        if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
          scoreboard.error($sformatf("%s: not dropped", reads[QUEUE_DEPTH].label));
      end
      if (!first.emitted || first.observed != expected)
        scoreboard.error($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x",
                                   first.label, ADDR_DROP_FLAGS, first.observed, expected));
      void'(write(lane, ADDR_DROP_FLAGS, 32'h4, $sformatf("clear on lane %0d after reset %0d", lane, which)));
      expect_flags(lane, 32'h0, $sformatf("after a clear behind reset %0d", which));
    endtask

    task test_read_dropped();
      int users_0[$];
      int users_1[$];
      lanes[0].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD * (1.0 - 60.0e-6), random_duty());
      power_up(1);
      $display("read dropped: first reads after the resets from an unknown start state");
      fork
        expect_flags(0, 32'h0, "first read after power-up");
        expect_register(1, ADDR_IDENT, IDENT_VALUE, "identifier");
      join
      set_now(600);
      $display("read dropped: a read that finds the status queue full");
      read_dropped_set(0);
      read_dropped_set(1);
      $display("read dropped: clearing writes");
      read_dropped_clears();
      $display("read dropped: status words held behind beats");
      read_dropped_status_values();
      $display("read dropped: a dropped read against a clearing write");
      read_dropped_race(0);
      read_dropped_race(1);
      $display("read dropped: core resets of the minimum length");
      read_dropped_core_reset(0);
      read_dropped_core_reset(1);
      $display("read dropped: each reset in traffic");
      set_now(700);
      pick_users(users_0, 8, 0, no_users);
      pick_users(users_1, 8, 1, no_users);
      read_dropped_reset_in_traffic(0, users_0, users_1);
      read_dropped_reset_in_traffic(1, users_0, users_1);
      read_dropped_reset_in_traffic(2, users_0, users_1);
      settle();
      read_all_counters(0);
    endtask

    // ========================================================================
    // Lane start after the resets
    // ========================================================================
    // Capture flops loaded before the lane clear, with frame bit 0 in
    // rise_capture and 1 in fall_capture, hold a frame start for the
    // deframer's first active edge when the clock restarts with a rising
    // edge. Only power-up or scan shift leaves that state, so
    // capture_preset.sv loads it where the make targets compile it in.
    // Elsewhere the flops keep the simulator's start values or the idle
    // level of the last stop.
    task preset_capture(int lane, bit [7:0] stray);
      int applied;
      @(negedge vif.core_clk);
      applied = lane_pins[lane].presets_applied;
      lane_pins[lane].preset_rise = {1'b0, 8'($urandom)};
      lane_pins[lane].preset_fall = {1'b1, stray};
      -> lane_pins[lane].preset;
      @(negedge vif.core_clk);
      if (lane_pins[lane].presets_applied != applied)
        $display("lane start: capture flops of lane %0d preset to rise 0x%03x, fall 0x%03x", lane,
                 lane_pins[lane].preset_rise, lane_pins[lane].preset_fall);
      else
        $display("lane start: capture flops of lane %0d not preset", lane);
    endtask

    // A one-byte frame of this byte is a type error, of 1 to 3 a length error
    function bit [7:0] stray_byte(bit length_error);
      bit [7:0] value;
      if (length_error)
        return $urandom_range(TYPE_READ, TYPE_REPORT);
      do
        value = $urandom_range(255, 0);
      while (value >= TYPE_REPORT && value <= TYPE_READ);
      return value;
    endfunction

    // The clock stays stopped for 20 to 300 cycles after the release and
    // restarts at a random phase of core_clk. The first frame is the IDENT
    // read, after four to eight idle cycles, or on the first edge.
    // The other lane then reads the lane's drop counters, DROP_FLAGS and
    // every counter, which must all be 0.
    task restart_after_clear(int lane, bit framed_first_edge, string what);
      frame_record ident;
      int          other;
      other = 1 - lane;
      cycles($urandom_range(300, 20));
      if (!framed_first_edge)
        lanes[lane].idle(2 * $urandom_range(8, 4));
      ident = read(lane, ADDR_IDENT, $sformatf("identifier, %s", what));
      start_lane(lane, random_cycles(1.0, 40));
      wait_answer(ident);
      if (!ident.emitted)
        scoreboard.error($sformatf("%s: no answer to the read of IDENT", what));
      else if (ident.observed != IDENT_VALUE)
        scoreboard.error($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, ADDR_IDENT,
                                   ident.observed, IDENT_VALUE));
      expect_register(other, ADDR_COUNTERS + COUNTER_LANE_TYPE + 4 * lane, 0, what);
      expect_register(other, ADDR_COUNTERS + COUNTER_LANE_LENGTH + 4 * lane, 0, what);
      expect_flags(other, 0, what);
      read_all_counters(other);
    endtask

    // Lane 1 held low from time zero, lane 0 running through the resets
    task lane_start_power_up();
      string what;
      what = "lane 1 idle from power-up";
      $display("lane start: %s", what);
      fork
        all_resets($urandom_range(12, 4));
        start_lane(0, real'($urandom_range(200, 0)) / 10.0);
        preset_capture(1, stray_byte(0));
      join
      restart_after_clear(1, 0, what);
    endtask

    // A stop at the given level, then all resets or the lane reset alone
    task lane_start_stopped(int lane, bit level, bit core, bit length_error);
      string what;
      string level_name;
      string reset_name;
      level_name = "low";
      if (level)
        level_name = "high";
      reset_name = "its reset";
      if (core)
        reset_name = "all resets";
      what = $sformatf("lane %0d idle %s through %s", lane, level_name, reset_name);
      $display("lane start: %s", what);
      lanes[lane].stop_at_level(4 + $urandom_range(4, 0), level);
      preset_capture(lane, stray_byte(length_error));
      if (core)
        all_resets($urandom_range(12, 4));
      else
        lane_reset(lane, $urandom_range(12, 4));
      restart_after_clear(lane, level, what);
    endtask

    // The stray byte would give a type error in three starts and a length
    // error in the other three. A clock that restarts high takes the IDENT read's first
    // byte on its first edge, which the lane must receive.
    task test_lane_start();
      lanes[0].configure(LANE_PERIOD * (1.0 + 40.0e-6), random_duty());
      lanes[1].configure(LANE_PERIOD, random_duty());
      lane_start_power_up();
      lane_start_stopped(0, 0, 1, 1);
      lane_start_stopped(1, 0, 0, 1);
      lane_start_stopped(0, 0, 0, 0);
      lane_start_stopped(0, 1, 0, 0);
      lane_start_stopped(1, 1, 1, 1);
    endtask

    task finish();
      scoreboard.check_quiet("end of test");
      $display("checked %0d beats, %0d status words, %0d reports applied, %0d requests matched",
               scoreboard.beats_checked, scoreboard.status_words, scoreboard.reports_applied, scoreboard.versions_matched);
      if (scoreboard.errors > ERROR_LIMIT)
        $display("%0d errors in all", scoreboard.errors);
      if (scoreboard.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
