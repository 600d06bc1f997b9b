# ----------------------------------------------------------------------------
# drop_flags.patch
# DROP_FLAGS and IDENT revision 2 on the release 1.1 sources
# ----------------------------------------------------------------------------
--- a/model/csi_reference.sv
+++ b/model/csi_reference.sv
@@ -20,6 +20,7 @@
   localparam int ADDR_BANK_ADDRESS = 'h08;
   localparam int ADDR_BANK_DATA    = 'h09;
   localparam int ADDR_NOW          = 'h0A;
+  localparam int ADDR_DROP_FLAGS   = 'h0B;
   localparam int ADDR_COUNTERS     = 'h10;
 
   localparam int COUNTER_REPORTS_COMMITTED    = 0;
@@ -36,7 +37,7 @@
   localparam int COUNTER_FRAMES_ABANDONED     = 15;
   localparam int COUNTERS                     = 16;
 
-  localparam bit [31:0] IDENT_VALUE      = 32'h4353_4901;
+  localparam bit [31:0] IDENT_VALUE      = 32'h4353_4902;
   localparam int        RESET_K_PHASE    = 'h4000;
   localparam int        RESET_K_RATE     = 'h0CCD;
   localparam int        RESET_AGE_LIMIT  = 'h0400;
@@ -520,6 +521,7 @@
     int          bank_address;
     int          now;
     int          counter[COUNTERS];
+    bit [1:0]    drop_flags;
     user_state_t user[USERS];
 
     // Memory words that were written at least once since power-up
@@ -556,12 +558,16 @@
       now = 0;
       foreach (counter[i])
         counter[i] = 0;
+      drop_flags = 0;
       foreach (user[u])
         user[u].valid = 0;
     endfunction
 
+    // A lane's four drop counters also set its flag
     function void count(int index);
       counter[index] = (counter[index] + 1) & 'hFFFF;
+      if (index >= COUNTER_LANE_CRC && index < COUNTER_LANE_CRC + 8)
+        drop_flags[(index - COUNTER_LANE_CRC) / 4] = 1;
     endfunction
 
     function void commit(int u, input user_state_t next);
@@ -608,6 +614,7 @@
         ADDR_ROUND_TRIP:   round_trip = data[15:0];
         ADDR_AGE_LIMIT:    age_limit = data[14:0];
         ADDR_BANK_ADDRESS: bank_address = data[12:0];
+        ADDR_DROP_FLAGS:   drop_flags = drop_flags & ~data[1:0];
         default: ;
       endcase
     endfunction
@@ -624,6 +631,7 @@
         ADDR_BANK_ADDRESS: return bank_address;
         ADDR_BANK_DATA:    return bank_word();
         ADDR_NOW:          return now;
+        ADDR_DROP_FLAGS:   return drop_flags;
         default:           return 0;
       endcase
     endfunction
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -60,8 +60,9 @@
   localparam logic [7:0]  ADDRESS_BANK_ADDRESS = 8'h08;
   localparam logic [7:0]  ADDRESS_BANK_DATA    = 8'h09;
   localparam logic [7:0]  ADDRESS_NOW          = 8'h0A;
+  localparam logic [7:0]  ADDRESS_DROP_FLAGS   = 8'h0B;
 
-  localparam logic [31:0] IDENT                = 32'h43534901;
+  localparam logic [31:0] IDENT                = 32'h43534902;
   localparam logic [15:0] K_PHASE_RESET        = 16'h4000;
   localparam logic [15:0] K_RATE_RESET         = 16'h0CCD;
   localparam logic [14:0] AGE_LIMIT_RESET      = 15'h0400;
@@ -134,6 +135,26 @@
   end
 
   // --------------------------------------------------------------------------
+  // Drop flags
+  // --------------------------------------------------------------------------
+
+  logic [1:0] drop_set;
+  logic [1:0] drop_clear;
+  logic [1:0] drop_flags;
+
+  assign drop_set[0]   = lane0_crc_error || lane0_length_error || lane0_type_error || lane0_overflow;
+  assign drop_set[1]   = lane1_crc_error || lane1_length_error || lane1_type_error || lane1_overflow;
+  assign drop_clear[0] = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[0];
+  assign drop_clear[1] = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[1];
+
+  // The ECO builds the flags from flops without a reset pin, so they
+  // clear on the synchronized core reset instead of asynchronously.
+  always_ff @(posedge clk) begin
+    if (!rst_n) drop_flags <= 2'b00;
+    else        drop_flags <= drop_set | (drop_flags & ~drop_clear);
+  end
+
+  // --------------------------------------------------------------------------
   // Reads
   // --------------------------------------------------------------------------
 
@@ -152,6 +173,7 @@
         ADDRESS_AGE_LIMIT:    read_value = {17'd0, age_limit};
         ADDRESS_BANK_ADDRESS: read_value = {19'd0, bank_address};
         ADDRESS_NOW:          read_value = {16'd0, now};
+        ADDRESS_DROP_FLAGS:   read_value = {30'd0, drop_flags};
         default:              read_value = 32'd0;
       endcase
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,10 +59,15 @@
 lane order. A read that a later status word skips counts as dropped, which is
 allowed only while four earlier status words wait. ``scan_out`` must be zero.
 
-Register reads are exact, except for counters, ``NOW`` and ``BANK_DATA``,
-which are checked against the range that the timing windows allow. A read may
-pass up to two earlier reports of its lane. After a barrier (a read on each
-lane that has been answered) every counter read is exact.
+Register reads are exact, except for counters, ``NOW``, ``BANK_DATA`` and
+``DROP_FLAGS``, which are checked against the range that the timing windows
+allow. A read may pass up to two earlier reports of its lane, and a dropped
+frame behind a read on its lane may be counted before the read executes while
+the parser holds the read back. A flag of ``DROP_FLAGS`` must be set when a
+drop counter of its lane surely stepped before the read and after the last
+clearing write that the parser took ahead of it, and may be set when such a
+step is possible. After a barrier (a read on each lane that has been answered)
+every counter and flag read is exact.
 
 Frames of the two lanes that finish within 300 ns of each other may reach the
 parser in either order. The bench stops with an error when such a pair does
@@ -94,7 +99,7 @@
 each lane must include both a rising and a falling first edge and first edges
 in all four quarters of the core_clk period.
 
-Three checks compare times or memory words rather than values on the bus.
+Four checks compare times or memory words rather than values on the bus.
 
 The first capture stage takes the bytes of the previous rising and falling
 edges at each rising edge of the lane clock (specification, section 3.1). A
@@ -106,6 +111,16 @@
 edge. The difference measured is about half a period, and an inverted lane
 clock turns its sign.
 
+A flag of ``DROP_FLAGS`` takes a step in the same cycle as the drop counter.
+The drop_flags run restarts both lane clocks at one phase of core_clk, sends a
+CRC error on one lane and a two-word read or clearing write on the other, and
+moves the error by whole core cycles. The first delay at which a read of the
+lane's CRC counter misses the step puts the read in the cycle of the step. A
+read of DROP_FLAGS at that delay must miss the step too, and a clearing write
+there must leave the flag set, while one cycle earlier it must clear it. Both
+frames end on the same lane edge, so the parser executes the read and the
+write in the same cycle.
+
 A core reset clears all core logic, so the first report after it must be
 committed at the same edge whatever the reset interrupted. The resets run
 restarts lane 0 at a fixed phase of core_clk after each reset, sends a probe
@@ -185,6 +200,18 @@
             a long tracker time followed by a short one, and an expiry clear
             at the tracker's state read. A report whose serving coefficient
             is zero must give the measured phase 0.
+drop_flags  DROP_FLAGS and IDENT of revision 2: the first reads after all
+            resets from an unknown start state; each of the eight drop
+            counters alone setting its lane's flag, the overflow with the lane
+            clock at 8 ns; lane resets that abandon frames and a dropped read,
+            neither of which may set a flag; writes of 0, 1, 2, 3 and
+            0xFFFFFFFC from either lane; reads in order on an idle bus and
+            four held behind beats with a clear among them; a step against a
+            read and a clearing write in each cycle around theirs on both
+            lanes; core resets of exactly four cycles from either clock edge
+            followed by a frame on each lane at its ready time; lane resets
+            alone and together; each reset alone in traffic with drop frames
+            and clears.
 ==========  ===================================================================
 
 Finding 2 of the review (core reset at each byte position) is in the resets
--- a/tb/csi_scoreboard_pkg.sv
+++ b/tb/csi_scoreboard_pkg.sv
@@ -103,6 +103,7 @@
     bit [31:0]     read_value;
     bit [31:0]     observed;
     bit            dropped;
+    frame_record   clears[2][$];
 
     function new(byte_queue_t frame_bytes, string name);
       bytes = frame_bytes;
@@ -171,6 +172,7 @@
     int              floor_index[USERS];
 
     counter_event    events[$];
+    frame_record     drop_clears[2][$];
 
     int              now_edges[$];
     int              now_values[$];
@@ -339,6 +341,8 @@
       foreach (versions[u])
         void'(add_version(u, model.user[u], null, $realtime, 1));
       events.delete();
+      drop_clears[0].delete();
+      drop_clears[1].delete();
       now_edges.delete();
       now_values.delete();
       now_times.delete();
@@ -439,8 +443,11 @@
         item = events[i];
         if (item.counter != counter || item.state == EVENT_NONE)
           continue;
-        if (item.lane == read.lane && item.order >= read.order)
+        if (item.lane == read.lane && item.order >= read.order) begin
+          if (may_overtake(item, read))
+            high++;
           continue;
+        end
         same_lane_before = (item.lane == read.lane);
         if (same_lane_before || item.early < read.t_status)
           high++;
@@ -457,6 +464,64 @@
       low += (same_lane_sure - 2 > same_lane_done) ? same_lane_sure - 2 : same_lane_done;
     endfunction
 
+    // A dropped frame is counted as it ends, so while the parser holds back
+    // a read ahead of it on its lane, the count may step before the read.
+    function bit may_overtake(counter_event item, frame_record read);
+      return item.counter >= COUNTER_LANE_CRC && item.counter < COUNTER_LANE_CRC + 8
+          && item.lane == read.lane && item.order > read.order && item.early < read.t_status;
+    endfunction
+
+    // A flag reads 1 after a step of its lane's drop counters that falls
+    // before the read and not before the last clearing write that the parser
+    // took ahead of the read. The last write surely applied bounds the flags
+    // that may be set, the last one perhaps applied those that must be.
+    function void drop_flag_bounds(frame_record read, output bit [1:0] must, output bit [1:0] may);
+      must = 0;
+      may = 0;
+      for (int flag = 0; flag < 2; flag++) begin
+        frame_record surely_cleared;
+        frame_record maybe_cleared;
+        surely_cleared = null;
+        maybe_cleared = null;
+        foreach (read.clears[flag][i]) begin
+          frame_record clear;
+          clear = read.clears[flag][i];
+          if (clear.fate == FATE_APPLIED)
+            surely_cleared = clear;
+          if (clear.fate == FATE_APPLIED || clear.fate == FATE_MAYBE)
+            maybe_cleared = clear;
+        end
+        foreach (events[i]) begin
+          counter_event item;
+          bit           same_lane_before;
+          item = events[i];
+          if (item.state == EVENT_NONE || item.counter < COUNTER_LANE_CRC + 4 * flag
+              || item.counter >= COUNTER_LANE_CRC + 4 * flag + 4)
+            continue;
+          if (item.lane == read.lane && item.order >= read.order) begin
+            if (may_overtake(item, read) && step_may_follow(item, surely_cleared))
+              may[flag] = 1;
+            continue;
+          end
+          same_lane_before = (item.lane == read.lane);
+          if ((same_lane_before || item.early < read.t_status) && step_may_follow(item, surely_cleared))
+            may[flag] = 1;
+          if (item.state == EVENT_SURE && (same_lane_before || item.late() < read.t_done)
+              && (maybe_cleared == null || item.early > maybe_cleared.latest))
+            must[flag] = 1;
+        end
+      end
+    endfunction
+
+    // A step of an earlier frame of the write's lane comes before the write
+    function bit step_may_follow(counter_event item, frame_record clear);
+      if (clear == null)
+        return 1;
+      if (item.lane == clear.lane && item.order < clear.order)
+        return 0;
+      return item.late() >= clear.t_done;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Frames from the lane drivers
     // ------------------------------------------------------------------------
@@ -508,7 +573,15 @@
       if (frame.decoded.kind == FRAME_READ) begin
         frame.bank_address = model.bank_address;
         frame.read_value = model.read_register(frame.decoded.address);
+        if (frame.decoded.address == ADDR_DROP_FLAGS) begin
+          frame.clears[0] = drop_clears[0];
+          frame.clears[1] = drop_clears[1];
+        end
       end
+      if (frame.decoded.kind == FRAME_WRITE && frame.decoded.address == ADDR_DROP_FLAGS)
+        for (int bit_index = 0; bit_index < 2; bit_index++)
+          if (frame.decoded.data[bit_index])
+            drop_clears[bit_index].push_back(frame);
       counter = model.apply_frame(frame.decoded, frame.lane, next, update);
       if (counter >= 0)
         void'(new_event(counter, frame, frame.overflow_possible ? EVENT_MAYBE : EVENT_SURE));
@@ -896,6 +969,17 @@
         return;
       end
 
+      // drop flags
+      if (address == ADDR_DROP_FLAGS) begin
+        bit [1:0] must;
+        bit [1:0] may;
+        drop_flag_bounds(read, must, may);
+        if (value[31:2] != 0 || (value[1:0] & must) != must || (value[1:0] & ~may) != 0)
+          error($sformatf("%s: 0x%08x, expected flags 0x%0x set and none outside 0x%0x (model 0x%08x)",
+                          text, value, must, may, read.read_value));
+        return;
+      end
+
       // registers
       if (value == read.read_value) begin
         alternatives.delete(address);
--- a/tb/csi_tests_pkg.sv
+++ b/tb/csi_tests_pkg.sv
@@ -66,6 +66,7 @@
         "errors":   test_errors();
         "findings": test_findings();
         "cases":    test_cases();
+        "drop_flags": test_drop_flags();
         default: scoreboard.error($sformatf("unknown test %s", test_name));
       endcase
       finish();
@@ -1949,6 +1950,453 @@
       settle();
       read_all_counters(0);
     endtask
+
+    // ========================================================================
+    // Drop flags
+    // ========================================================================
+    function byte_queue_t drop_frame(int kind);
+      byte_queue_t bytes;
+      bytes = write_bytes(ADDR_K_PHASE, $urandom);
+      case (kind)
+        COUNTER_LANE_CRC:    return with_bad_crc(bytes);
+        COUNTER_LANE_LENGTH: return resized(bytes, 10, 1);
+        default:             return retyped(bytes, 8'h04);
+      endcase
+    endfunction
+
+    function string drop_name(int kind);
+      case (kind)
+        COUNTER_LANE_CRC:    return "CRC error";
+        COUNTER_LANE_LENGTH: return "length error";
+        COUNTER_LANE_TYPE:   return "type error";
+        default:             return "FIFO overflow";
+      endcase
+    endfunction
+
+    task expect_flags(int lane, bit [31:0] value, string what);
+      expect_register(lane, ADDR_DROP_FLAGS, value, what);
+    endtask
+
+    task clear_flags(int lane);
+      void'(write(lane, ADDR_DROP_FLAGS, 32'h3, "clear DROP_FLAGS"));
+      barrier(lane);
+    endtask
+
+    task set_both_flags();
+      void'(send(0, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 0"));
+      void'(send(1, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 1"));
+      settle();
+      expect_flags(0, 32'h3, "both lanes after a CRC error");
+    endtask
+
+    // One error frame at a time, and a FIFO overflow on each lane
+    task drop_flag_events();
+      int kinds[3] = '{COUNTER_LANE_CRC, COUNTER_LANE_LENGTH, COUNTER_LANE_TYPE};
+      for (int lane = 0; lane < 2; lane++) begin
+        foreach (kinds[k]) begin
+          clear_flags(0);
+          void'(send(lane, drop_frame(kinds[k]), $sformatf("%s on lane %0d", drop_name(kinds[k]), lane)));
+          settle();
+          void'(read(1 - lane, ADDR_COUNTERS + kinds[k] + 4 * lane));
+          expect_flags(1 - lane, 1 << lane, $sformatf("after a %s on lane %0d", drop_name(kinds[k]), lane));
+        end
+        drop_flag_overflow(lane);
+      end
+    endtask
+
+    task drop_flag_overflow(int lane);
+      int        users[$];
+      bit [31:0] old_count;
+      bit [31:0] new_count;
+      clear_flags(lane);
+      read_wait(lane, ADDR_COUNTERS + COUNTER_LANE_OVERFLOW + 4 * lane, old_count);
+      stop_lane(lane, 4);
+      lanes[lane].configure(8.0, 0.5);
+      lanes[lane].overflow_marking = 1;
+      for (int i = 0; i < 16; i++) begin
+        users.push_back(160 + 2 * i + lane);
+        void'(report(lane, users[i], now_unwrapped, 2));
+      end
+      start_lane(lane, 1.0);
+      drain(lane);
+      stop_lane(lane, 4);
+      lanes[lane].overflow_marking = 0;
+      lanes[lane].configure(20.0, random_duty());
+      start_lane(lane, 2.0);
+      settle();
+      cycles(300);
+      request_users(users);
+      read_wait(lane, ADDR_COUNTERS + COUNTER_LANE_OVERFLOW + 4 * lane, new_count);
+      if (new_count == old_count)
+        scoreboard.error($sformatf("no FIFO overflow on lane %0d, so its flag went untested", lane));
+      expect_flags(lane, 1 << lane, $sformatf("after a FIFO overflow on lane %0d", lane));
+    endtask
+
+    // Lane resets at many delays into the parsing of a report, with no
+    // dropped frame anywhere
+    task drop_flag_abandon();
+      int        users[$];
+      bit [31:0] old_count;
+      bit [31:0] new_count;
+      clear_flags(0);
+      read_wait(0, ADDR_COUNTERS + COUNTER_FRAMES_ABANDONED, old_count);
+      pick_users(users, 8, 0, no_users);
+      set_independent(1);
+      foreach (users[k]) begin
+        frame_record frame;
+        frame = report(0, users[k], now_unwrapped, fresh_beam(users[k]));
+        while (frame.t_done < 0)
+          lane_edges(0, 1);
+        #((4 + 2 * k) * core_period + real'($urandom_range(60, 0)) / 10.0);
+        lane_reset_in_traffic(0);
+      end
+      set_independent(0);
+      settle();
+      read_wait(0, ADDR_COUNTERS + COUNTER_FRAMES_ABANDONED, new_count);
+      $display("drop flags: %0d frames abandoned", (new_count - old_count) & 'hFFFF);
+      if (new_count == old_count)
+        scoreboard.error("no frame abandoned by a lane reset, so FRAMES_ABANDONED went untested");
+      expect_flags(0, 32'h0, "after frames abandoned by lane resets");
+    endtask
+
+    task drop_flag_clears();
+      set_both_flags();
+      void'(write(0, ADDR_DROP_FLAGS, 32'h0));
+      expect_flags(0, 32'h3, "after writing 0");
+      void'(write(0, ADDR_DROP_FLAGS, 32'hFFFF_FFFC));
+      expect_flags(0, 32'h3, "after writing 0xFFFFFFFC");
+      void'(write(0, ADDR_DROP_FLAGS, 32'h1));
+      expect_flags(0, 32'h2, "after writing 1");
+      void'(write(0, ADDR_DROP_FLAGS, 32'h1));
+      expect_flags(0, 32'h2, "after writing 1 again");
+      void'(write(0, ADDR_DROP_FLAGS, 32'h2));
+      expect_flags(0, 32'h0, "after writing 2");
+      set_both_flags();
+      void'(write(1, ADDR_DROP_FLAGS, 32'h2));
+      expect_flags(1, 32'h1, "after writing 2 on lane 1");
+      void'(write(1, ADDR_DROP_FLAGS, 32'h1));
+      expect_flags(1, 32'h0, "after writing 1 on lane 1");
+      set_both_flags();
+      void'(write(1, ADDR_DROP_FLAGS, 32'hFFFF_FFFF));
+      expect_flags(1, 32'h0, "after writing 0xFFFFFFFF");
+    endtask
+
+    // Reads in lane order on an idle bus, then four reads held in the status
+    // queue by beats while a clearing write and the next read execute. A
+    // fifth read finds the queue full and is dropped.
+    task drop_flag_order();
+      frame_record reads[$];
+      int          addresses[4] = '{ADDR_IDENT, ADDR_DROP_FLAGS, ADDR_K_RATE, ADDR_DROP_FLAGS};
+      set_both_flags();
+      foreach (addresses[i])
+        reads.push_back(read(0, addresses[i], $sformatf("read %0d of 0x%02x in a burst", i, addresses[i])));
+      foreach (reads[i])
+        wait_answer(reads[i]);
+      for (int i = 0; i < reads.size(); i++)
+        if (!reads[i].emitted || (i > 0 && reads[i].t_status <= reads[i - 1].t_status))
+          scoreboard.error($sformatf("%s: no status word in lane order", reads[i].label));
+
+      reads.delete();
+      engine_users = '{160, 161};
+      traffic_running = 1;
+      fork
+        engine_traffic(1000000, 0, 0);
+        begin
+          cycles(40);
+          reads.push_back(read(0, ADDR_K_PHASE, "read of K_PHASE behind beats"));
+          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS behind beats"));
+          void'(write(0, ADDR_DROP_FLAGS, 32'h3, "clear DROP_FLAGS behind beats"));
+          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS after the clear"));
+          reads.push_back(read(0, ADDR_IDENT, "read of IDENT behind beats"));
+          reads.push_back(read(0, ADDR_K_RATE, "read of K_RATE with the queue full"));
+          drain(0);
+          cycles(200);
+          traffic_running = 0;
+        end
+      join
+      barrier(0);
+      for (int i = 0; i < 4; i++)
+        if (!reads[i].emitted)
+          scoreboard.error($sformatf("%s: no status word", reads[i].label));
+      if (!reads[4].dropped)
+        scoreboard.error($sformatf("%s: not dropped", reads[4].label));
+      expect_flags(0, 32'h0, "after a dropped read");
+      if (reads[1].observed != 32'h3 || reads[2].observed != 32'h0)
+        scoreboard.error($sformatf("DROP_FLAGS reads around a clear: 0x%08x and 0x%08x, expected 0x3 and 0x0",
+                                   reads[1].observed, reads[2].observed));
+      if (reads[1].t_status <= reads[2].t_done)
+        scoreboard.error("bench: the first DROP_FLAGS read left the status queue before the clear");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Step against a read and a clearing write in one cycle
+    // ------------------------------------------------------------------------
+    // Both lanes restart at the same phase of core_clk, the event lane a whole
+    // number of cycles from the access lane, so that the pipelines repeat
+    // their timing and only the cycle of the step moves against the access.
+    // The access is a read or a write, both of two words and ending on the
+    // same lane edge, so that the parser executes them in the same cycle.
+    localparam int DROP_COUNTER_READ  = 0;
+    localparam int DROP_FLAGS_READ    = 1;
+    localparam int DROP_FLAGS_WRITE   = 2;
+    localparam int DROP_FIRST_DELAY   = -4;
+    localparam int DROP_LAST_DELAY    = 10;
+
+    task drop_timing_trial(int event_lane, int kind, int delay, output bit [31:0] value);
+      int          access_lane;
+      frame_record access;
+      access_lane = 1 - event_lane;
+      fork
+        lanes[0].stop_at_level(4, 0);
+        lanes[1].stop_at_level(4, 0);
+      join
+      void'(send(event_lane, drop_frame(COUNTER_LANE_CRC), $sformatf("CRC error on lane %0d at delay %0d", event_lane, delay)));
+      if (kind == DROP_FLAGS_WRITE) begin
+        access = write(access_lane, ADDR_DROP_FLAGS, 1 << event_lane, $sformatf("clear at delay %0d", delay));
+      end else begin
+        lanes[access_lane].idle(2);
+        access = read(access_lane, kind == DROP_FLAGS_READ ? ADDR_DROP_FLAGS : ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * event_lane,
+                      $sformatf("read at delay %0d", delay));
+      end
+      @(negedge vif.core_clk);
+      fork
+        begin
+          repeat (delay < 0 ? -delay : 0)
+            @(negedge vif.core_clk);
+          start_lane(access_lane, 3.333);
+        end
+        begin
+          repeat (delay > 0 ? delay : 0)
+            @(negedge vif.core_clk);
+          start_lane(event_lane, 3.333);
+        end
+      join
+      if (kind == DROP_FLAGS_WRITE) begin
+        barrier(access_lane);
+        read_wait(access_lane, ADDR_DROP_FLAGS, value);
+      end else begin
+        wait_answer(access);
+        value = access.observed;
+      end
+      settle();
+    endtask
+
+    function string step_place(int offset);
+      if (offset == 0)
+        return "in the same cycle";
+      return $sformatf("%0d cycles %s", offset < 0 ? -offset : offset, offset < 0 ? "earlier" : "later");
+    endfunction
+
+    // The counter read that first misses the step reads in its cycle. A flag
+    // read there must miss it too, and a clearing write there must leave the
+    // flag set.
+    task drop_timing(int event_lane);
+      int        access_lane;
+      bit [31:0] count;
+      bit [31:0] value;
+      int        flip;
+      access_lane = 1 - event_lane;
+      lanes[0].configure(20.0, 0.5);
+      lanes[1].configure(20.0, 0.5);
+      settle();
+      read_wait(access_lane, ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * event_lane, count);
+
+      flip = DROP_LAST_DELAY + 1;
+      for (int delay = DROP_FIRST_DELAY; delay <= DROP_LAST_DELAY; delay++) begin
+        bit seen;
+        drop_timing_trial(event_lane, DROP_COUNTER_READ, delay, value);
+        seen = (value == ((count + 1) & 'hFFFF));
+        count = (count + 1) & 'hFFFF;
+        if (!seen && flip > DROP_LAST_DELAY)
+          flip = delay;
+        else if (seen && flip <= DROP_LAST_DELAY)
+          scoreboard.error($sformatf("lane %0d counter read at delay %0d saw a step that the read at delay %0d missed", event_lane, delay, flip));
+      end
+      if (flip == DROP_FIRST_DELAY || flip > DROP_LAST_DELAY) begin
+        scoreboard.error($sformatf("lane %0d: the counter reads did not bracket the step (first miss at delay %0d)", event_lane, flip));
+        return;
+      end
+      $display("drop flags: reads on lane %0d miss the step of lane %0d from delay %0d", access_lane, event_lane, flip);
+
+      for (int delay = flip - 2; delay <= flip + 1; delay++) begin
+        bit [31:0] expected;
+        clear_flags(access_lane);
+        drop_timing_trial(event_lane, DROP_FLAGS_READ, delay, value);
+        expected = 32'(delay < flip) << event_lane;
+        if (value != expected)
+          scoreboard.error($sformatf("DROP_FLAGS read with the step of lane %0d %s: 0x%08x, expected 0x%08x",
+                                     event_lane, step_place(delay - flip), value, expected));
+        clear_flags(access_lane);
+        drop_timing_trial(event_lane, DROP_FLAGS_WRITE, delay, value);
+        expected = 32'(delay >= flip) << event_lane;
+        if (value != expected)
+          scoreboard.error($sformatf("DROP_FLAGS clear with the step of lane %0d %s: 0x%08x, expected 0x%08x",
+                                     event_lane, step_place(delay - flip), value, expected));
+      end
+      lanes[0].configure(20.0 * (1.0 + 40.0e-6), random_duty());
+      lanes[1].configure(20.0 * (1.0 - 60.0e-6), random_duty());
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Resets
+    // ------------------------------------------------------------------------
+    // The pin is low for exactly the minimum length, from a falling edge or
+    // from just behind a rising edge. The first frame on each lane follows
+    // at the lanes' ready time.
+    task drop_core_reset(bit behind_rising);
+      set_both_flags();
+      if (behind_rising) begin
+        @(posedge vif.core_clk);
+        #(0.5);
+      end else begin
+        @(negedge vif.core_clk);
+      end
+      set_core_reset_pin(0);
+      scoreboard.core_reset_assert();
+      repeat (4)
+        if (behind_rising)
+          @(posedge vif.core_clk);
+        else
+          @(negedge vif.core_clk);
+      if (behind_rising)
+        #(0.5);
+      set_core_reset_pin(1);
+      scoreboard.core_reset_release(scoreboard.edge_index);
+      now_unwrapped = 0;
+      fork
+        first_request($urandom_range(255, 0));
+        wait_lane_ready(0);
+        wait_lane_ready(1);
+      join
+      begin
+        frame_record first;
+        first = read(0, ADDR_DROP_FLAGS, "first read after a core reset of four cycles");
+        void'(send(1, drop_frame(COUNTER_LANE_TYPE), "type error first after a core reset"));
+        wait_answer(first);
+      end
+      settle();
+      expect_flags(0, 32'h2, "after a type error behind a core reset");
+    endtask
+
+    task drop_lane_reset(int lane);
+      set_both_flags();
+      lane_reset(lane);
+      wait_lane_ready(lane);
+      expect_flags(lane, 32'h3, $sformatf("first read after a reset of lane %0d", lane));
+      void'(write(lane, ADDR_DROP_FLAGS, 1 << lane, $sformatf("clear behind a reset of lane %0d", lane)));
+      expect_flags(lane, 2 >> lane, $sformatf("after a clear behind a reset of lane %0d", lane));
+      lane_reset(lane);
+      wait_lane_ready(lane);
+      expect_flags(lane, 2 >> lane, $sformatf("first read after a reset of lane %0d with its flag clear", lane));
+    endtask
+
+    task drop_lane_resets_together();
+      set_both_flags();
+      fork
+        lane_reset(0);
+        lane_reset(1);
+      join
+      fork
+        wait_lane_ready(0);
+        wait_lane_ready(1);
+      join
+      expect_flags(1, 32'h3, "first read after both lane resets");
+    endtask
+
+    // Lane 0 carries every access of DROP_FLAGS, so that no write and read
+    // of it on different lanes can reach the parser in either order.
+    task drop_lane_traffic(int lane, int count, int users[$]);
+      int kinds[3] = '{COUNTER_LANE_CRC, COUNTER_LANE_LENGTH, COUNTER_LANE_TYPE};
+      for (int n = 0; n < count; n++) begin
+        int user;
+        int kind;
+        wait_low_queue(lane, 12);
+        case ($urandom_range(lane == 0 ? 4 : 2, 0))
+          0: begin
+            kind = kinds[$urandom_range(2, 0)];
+            void'(send(lane, drop_frame(kind), $sformatf("%s on lane %0d in traffic", drop_name(kind), lane)));
+          end
+          1: begin
+            user = users[$urandom_range(users.size() - 1, 0)];
+            void'(report(lane, user, now_unwrapped, fresh_beam(user)));
+          end
+          2: void'(read(lane, lane == 0 ? ADDR_DROP_FLAGS : ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * $urandom_range(1, 0)));
+          3: void'(write(lane, ADDR_DROP_FLAGS, $urandom_range(3, 0)));
+          default: void'(read(lane, ADDR_DROP_FLAGS));
+        endcase
+      end
+      drain(lane);
+    endtask
+
+    task drop_reset_in_traffic(int which);
+      int users_0[$];
+      int users_1[$];
+      pick_users(users_0, 8, 0, no_users);
+      pick_users(users_1, 8, 1, no_users);
+      set_independent(1);
+      engine_users = {users_0, users_1};
+      traffic_running = 1;
+      fork
+        engine_traffic(12, 3, 0);
+        begin
+          fork
+            drop_lane_traffic(0, 30, users_0);
+            drop_lane_traffic(1, 30, users_1);
+            begin
+              #(1500.0 + real'($urandom_range(2000, 0)));
+              case (which)
+                0: core_reset_in_traffic(4);
+                1: lane_reset_in_traffic(0);
+                default: lane_reset_in_traffic(1);
+              endcase
+            end
+          join
+          traffic_running = 0;
+        end
+      join
+      set_independent(0);
+      settle();
+      void'(read(0, ADDR_DROP_FLAGS, "read after traffic"));
+      set_both_flags();
+      clear_flags(0);
+      expect_flags(1, 32'h0, "clear after traffic");
+    endtask
+
+    task test_drop_flags();
+      lanes[0].configure(20.0 * (1.0 + 40.0e-6), random_duty());
+      lanes[1].configure(20.0 * (1.0 - 60.0e-6), random_duty());
+      power_up(1);
+      $display("drop flags: first reads after the resets from an unknown start state");
+      fork
+        expect_flags(0, 32'h0, "first read after power-up");
+        expect_register(1, ADDR_IDENT, IDENT_VALUE, "identifier");
+      join
+      set_now(400);
+      $display("drop flags: every drop counter of each lane");
+      drop_flag_events();
+      $display("drop flags: frames abandoned by lane resets");
+      drop_flag_abandon();
+      $display("drop flags: clearing writes");
+      drop_flag_clears();
+      $display("drop flags: order in the status queue");
+      drop_flag_order();
+      $display("drop flags: a step against a read and a clearing write");
+      drop_timing(0);
+      drop_timing(1);
+      $display("drop flags: resets");
+      drop_core_reset(0);
+      drop_core_reset(1);
+      drop_lane_reset(0);
+      drop_lane_reset(1);
+      drop_lane_resets_together();
+      $display("drop flags: each reset in traffic");
+      set_now(500);
+      drop_reset_in_traffic(0);
+      drop_reset_in_traffic(1);
+      drop_reset_in_traffic(2);
+      settle();
+      read_all_counters(0);
+    endtask
 
     task finish();
       scoreboard.check_quiet("end of test");
