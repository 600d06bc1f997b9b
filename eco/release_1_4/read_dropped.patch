# ----------------------------------------------------------------------------
# read_dropped.patch
# READ_DROPPED flag and IDENT revision 3 on release 1.3
# ----------------------------------------------------------------------------
--- a/model/csi_reference.sv
+++ b/model/csi_reference.sv
@@ -37,7 +37,7 @@
   localparam int COUNTER_FRAMES_ABANDONED     = 15;
   localparam int COUNTERS                     = 16;
 
-  localparam bit [31:0] IDENT_VALUE      = 32'h4353_4902;
+  localparam bit [31:0] IDENT_VALUE      = 32'h4353_4903;
   localparam int        RESET_K_PHASE    = 'h4000;
   localparam int        RESET_K_RATE     = 'h0CCD;
   localparam int        RESET_AGE_LIMIT  = 'h0400;
@@ -521,7 +521,7 @@
     int          bank_address;
     int          now;
     int          counter[COUNTERS];
-    bit [1:0]    drop_flags;
+    bit [2:0]    drop_flags;
     user_state_t user[USERS];
 
     // Memory words that were written at least once since power-up
@@ -563,11 +563,13 @@
         user[u].valid = 0;
     endfunction
 
-    // A lane's four drop counters also set its flag
+    // A lane's four drop counters also set its flag, READS_DROPPED sets bit 2
     function void count(int index);
       counter[index] = (counter[index] + 1) & 'hFFFF;
       if (index >= COUNTER_LANE_CRC && index < COUNTER_LANE_CRC + 8)
         drop_flags[(index - COUNTER_LANE_CRC) / 4] = 1;
+      if (index == COUNTER_READS_DROPPED)
+        drop_flags[2] = 1;
     endfunction
 
     function void commit(int u, input user_state_t next);
@@ -614,7 +616,7 @@
         ADDR_ROUND_TRIP:   round_trip = data[15:0];
         ADDR_AGE_LIMIT:    age_limit = data[14:0];
         ADDR_BANK_ADDRESS: bank_address = data[12:0];
-        ADDR_DROP_FLAGS:   drop_flags = drop_flags & ~data[1:0];
+        ADDR_DROP_FLAGS:   drop_flags = drop_flags & ~data[2:0];
         default: ;
       endcase
     endfunction
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -62,7 +62,7 @@
   localparam logic [7:0]  ADDRESS_NOW          = 8'h0A;
   localparam logic [7:0]  ADDRESS_DROP_FLAGS   = 8'h0B;
 
-  localparam logic [31:0] IDENT                = 32'h43534902;
+  localparam logic [31:0] IDENT                = 32'h43534903;
   localparam logic [15:0] K_PHASE_RESET        = 16'h4000;
   localparam logic [15:0] K_RATE_RESET         = 16'h0CCD;
   localparam logic [14:0] AGE_LIMIT_RESET      = 15'h0400;
@@ -156,6 +156,19 @@
     end
   end
 
+  // Read dropped flag
+  logic read_dropped_flag;
+  logic read_dropped_clear;
+
+  assign read_dropped_clear = register_write && register_address == ADDRESS_DROP_FLAGS && register_write_data[2];
+
+  // The flag is a spare flop without a reset pin, so it clears on the
+  // synchronized core reset at the clock instead of asynchronously.
+  always_ff @(posedge clk) begin
+    if (!rst_n) read_dropped_flag <= 1'b0;
+    else        read_dropped_flag <= read_dropped || (read_dropped_flag && !read_dropped_clear);
+  end
+
   // --------------------------------------------------------------------------
   // Reads
   // --------------------------------------------------------------------------
@@ -175,7 +188,7 @@
         ADDRESS_AGE_LIMIT:    read_value = {17'd0, age_limit};
         ADDRESS_BANK_ADDRESS: read_value = {19'd0, bank_address};
         ADDRESS_NOW:          read_value = {16'd0, now};
-        ADDRESS_DROP_FLAGS:   read_value = {30'd0, drop_flags};
+        ADDRESS_DROP_FLAGS:   read_value = {29'd0, read_dropped_flag, drop_flags};
         default:              read_value = 32'd0;
       endcase
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,11 +63,13 @@
 ``DROP_FLAGS``, which are checked against the range that the timing windows
 allow. A read may pass up to two earlier reports of its lane, and a dropped
 frame behind a read on its lane may be counted before the read executes while
-the parser holds the read back. A flag of ``DROP_FLAGS`` must be set when a
-drop counter of its lane surely stepped before the read and after the last
-clearing write that the parser took ahead of it, and may be set when such a
-step is possible. After a barrier (a read on each lane that has been answered)
-every counter and flag read is exact.
+the parser holds the read back. A flag of ``DROP_FLAGS`` must be set when one
+of its counters surely stepped before the read and after the last clearing
+write that the parser took ahead of it, and may be set when such a step is
+possible. Bits 0 and 1 follow the four drop counters of their lane, and bit 2
+(READ_DROPPED) follows READS_DROPPED, which steps for a read once a later
+status word of its lane has skipped it. After a barrier (a read on each lane
+that has been answered) every counter and flag read is exact.
 
 Frames of the two lanes that finish within 300 ns of each other may reach the
 parser in either order. The bench stops with an error when such a pair does
@@ -99,7 +101,8 @@
 each lane must include both a rising and a falling first edge and first edges
 in all four quarters of the core_clk period.
 
-Four checks compare times or memory words rather than values on the bus.
+Five checks compare times, orders or memory words rather than values on the
+bus.
 
 The first capture stage takes the bytes of the previous rising and falling
 edges at each rising edge of the lane clock (specification, section 3.1). A
@@ -121,6 +124,20 @@
 frames end on the same lane edge, so the parser executes the read and the
 write in the same cycle.
 
+Bit 2 of ``DROP_FLAGS`` steps in the cycle in which the parser executes a
+read that finds the status queue full, and a register write clears it. The
+parser takes one frame at a time and raises a read or a write only with the
+last word of its frame, so a step and a clear of bit 2 never fall in one
+cycle, and the rule that the step wins cannot be reached for this bit. No pin
+shows the cycle of a write, so the bench checks the order instead. The
+read_dropped run holds four status words behind beats, then sends a clear of
+bit 2 on one lane and a read on the other, both two-word frames ending on the
+same lane edge, and moves the read by whole core cycles from 3 before to 3
+after. Each delay must leave bit 2 as one of the two orders gives it (0 while
+the read is executed first, 4 from the delay at which the write is), with
+exactly one change in the sweep, on both lanes. A step and a clear in one
+cycle would read as the write first.
+
 A core reset clears all core logic, so the first report after it must be
 committed at the same edge whatever the reset interrupted. The resets run
 restarts lane 0 at a fixed phase of core_clk after each reset, sends a probe
@@ -146,82 +163,96 @@
 ``+watchdog_us`` sets the watchdog (2,000 us of simulated time). A run ends
 with ``BENCH PASS`` or ``BENCH FAIL``.
 
-==========  ===================================================================
-Run         What it checks
-==========  ===================================================================
-workload    Both lanes at full line rate (a report every 74 byte times, two
-            idle bytes between frames, a register read every 16 reports),
-            requests back to back for 56 users in bursts of 40, epochs every
-            75 cycles across the 16-bit wrap, a round trip of 3. Prints the
-            figures below, and fails when the latency is not 12 or the rate
-            is below 2,650 k/s.
-restart     Each lane clock stopped and restarted 100 times at random phase
-            and duty, either level first, with register writes of changing
-            data, each followed by its read-back, reads and reports between
-            stops. The read sent last before each stop must be answered while
-            the clock is stopped. Every report is checked through a request
-            at the end. Then 40 single reads on each lane check the byte pair
-            order of the capture stage. The run ends with the line
-            ``restart: lane0 N restarts, lane1 N restarts, B bytes checked``
-            and fails when a lane has fewer than 100 restarts or a frame is
-            not accounted for. It therefore fails with a scale below 100.
-resets      All three resets together at 4 cycles from an unknown start state;
-            each reset alone and all together in traffic; a core reset at
-            every byte of a report on each lane, with a complete frame hidden
-            in the report's tail; lane and core resets in each of 36 cycles of
-            a report's transfer into the core, with traffic on the other lane;
-            lane and core resets while a lane clock is stopped, then a write
-            on the first edges after the restart. A request on the third edge
-            after each core reset and a frame right after each lane reset
-            must be served. Core resets at each of 48 cycles after a report's
-            last byte are each followed by a probe report at a fixed phase.
-            A commit falls into a stretch of test mode.
-errors      Bad CRC, odd, short and over-long lengths, unknown types, read
-            tags with bit 7, with the order of precedence; writes to read-only
-            and unknown addresses, masked bits; stale, future, out-of-order
-            and equal timestamps; requests closer than 16 edges; a full status
-            queue with a beat in every cycle (exactly three of seven reads
-            dropped); FIFO overflow with both lane clocks at 8 ns. Counters
-            are read back after each group.
-findings    Review findings 1, 3, 4, 5 and 8 and the second review's case 6:
-            a frame published while the clock stops four idle cycles after it;
-            reads on a bus that carries a beat in every cycle with the report
-            rate above the goal and the dropped reads counted; one user
-            requested every 16 edges while both lanes report it at line rate,
-            every version returned whole and every report committed; expiry,
-            zero vectors and reload across the timestamp wrap; tags 0x05 of a
-            read and of a request.
-cases       The second review's cases 1 to 5 and the model-checking
-            counterexamples: a change of serving beam on a static channel, a
-            lane reset while the parser reads a register write from that lane,
-            a core reset while lane 0 is stopped, a report from the future,
-            the expiry sweep against a commit over many phases, requests at
-            every edge around a commit, the same report on both lanes at once,
-            a long tracker time followed by a short one, and an expiry clear
-            at the tracker's state read. A report whose serving coefficient
-            is zero must give the measured phase 0.
-drop_flags  DROP_FLAGS and IDENT of revision 2: the first reads after all
-            resets from an unknown start state; each of the eight drop
-            counters alone setting its lane's flag, the overflow with the lane
-            clock at 8 ns; lane resets that abandon frames and a dropped read,
-            neither of which may set a flag; writes of 0, 1, 2, 3 and
-            0xFFFFFFFC from either lane; reads in order on an idle bus and
-            four held behind beats with a clear among them; a step against a
-            read and a clearing write in each cycle around theirs on both
-            lanes; core resets of exactly four cycles from either clock edge
-            followed by a frame on each lane at its ready time; lane resets
-            alone and together; each reset alone in traffic with drop frames
-            and clears.
-==========  ===================================================================
+============  ===================================================================
+Run           What it checks
+============  ===================================================================
+workload      Both lanes at full line rate (a report every 74 byte times, two
+              idle bytes between frames, a register read every 16 reports),
+              requests back to back for 56 users in bursts of 40, epochs every
+              75 cycles across the 16-bit wrap, a round trip of 3. Prints the
+              figures below, and fails when the latency is not 12 or the rate
+              is below 2,650 k/s.
+restart       Each lane clock stopped and restarted 100 times at random phase
+              and duty, either level first, with register writes of changing
+              data, each followed by its read-back, reads and reports between
+              stops. The read sent last before each stop must be answered while
+              the clock is stopped. Every report is checked through a request
+              at the end. Then 40 single reads on each lane check the byte pair
+              order of the capture stage. The run ends with the line
+              ``restart: lane0 N restarts, lane1 N restarts, B bytes checked``
+              and fails when a lane has fewer than 100 restarts or a frame is
+              not accounted for. It therefore fails with a scale below 100.
+resets        All three resets together at 4 cycles from an unknown start state;
+              each reset alone and all together in traffic; a core reset at
+              every byte of a report on each lane, with a complete frame hidden
+              in the report's tail; lane and core resets in each of 36 cycles of
+              a report's transfer into the core, with traffic on the other lane;
+              lane and core resets while a lane clock is stopped, then a write
+              on the first edges after the restart. A request on the third edge
+              after each core reset and a frame right after each lane reset
+              must be served. Core resets at each of 48 cycles after a report's
+              last byte are each followed by a probe report at a fixed phase.
+              A commit falls into a stretch of test mode.
+errors        Bad CRC, odd, short and over-long lengths, unknown types, read
+              tags with bit 7, with the order of precedence; writes to read-only
+              and unknown addresses, masked bits; stale, future, out-of-order
+              and equal timestamps; requests closer than 16 edges; a full status
+              queue with a beat in every cycle (exactly three of seven reads
+              dropped); FIFO overflow with both lane clocks at 8 ns. Counters
+              are read back after each group.
+findings      Review findings 1, 3, 4, 5 and 8 and the second review's case 6:
+              a frame published while the clock stops four idle cycles after it;
+              reads on a bus that carries a beat in every cycle with the report
+              rate above the goal and the dropped reads counted; one user
+              requested every 16 edges while both lanes report it at line rate,
+              every version returned whole and every report committed; expiry,
+              zero vectors and reload across the timestamp wrap; tags 0x05 of a
+              read and of a request.
+cases         The second review's cases 1 to 5 and the model-checking
+              counterexamples: a change of serving beam on a static channel, a
+              lane reset while the parser reads a register write from that lane,
+              a core reset while lane 0 is stopped, a report from the future,
+              the expiry sweep against a commit over many phases, requests at
+              every edge around a commit, the same report on both lanes at once,
+              a long tracker time followed by a short one, and an expiry clear
+              at the tracker's state read. A report whose serving coefficient
+              is zero must give the measured phase 0.
+drop_flags    DROP_FLAGS bits 0 and 1 and IDENT: the first reads after all
+              resets from an unknown start state; each of the eight drop
+              counters alone setting its lane's flag, the overflow with the lane
+              clock at 8 ns; lane resets that abandon frames, which may not set
+              a flag, and a dropped read, which sets bit 2 alone; writes of 0,
+              1, 2, 3 and 0xFFFFFFFC from either lane; reads in order on an
+              idle bus and four held behind beats with a clear among them; a
+              step against a read and a clearing write in each cycle around
+              theirs on both lanes; core resets of exactly four cycles from
+              either clock edge followed by a frame on each lane at its ready
+              time; lane resets alone and together; each reset alone in
+              traffic with drop frames and clears.
+read_dropped  DROP_FLAGS bit 2 and IDENT of revision 3: the first reads after
+              all resets from an unknown start state; a read dropped on each
+              lane behind the beats of back-to-back requests, READS_DROPPED
+              stepping once and bit 2 seen from both lanes; writes of 0, 3, 4,
+              5, 0xFFFFFFFB and 0xFFFFFFFF from either lane; DROP_FLAGS reads
+              held behind beats around a clear of bit 2, each with the value of
+              its own cycle, and a read of DROP_FLAGS dropped without a status
+              word; the order sweep above on both lanes; core resets of exactly
+              four cycles from either clock edge, with bit 2 set, followed by a
+              read on each lane at its ready time; each reset alone after a
+              dropped read while beats and reports go on, followed by the first
+              access on the lane of the dropped read, which finds bit 2 clear
+              after the core reset and still set after a lane reset.
+============  ===================================================================
 
 Finding 2 of the review (core reset at each byte position) is in the resets
 run.
 
-The make targets below run the restart and drop_flags runs in the four-state
-simulator and the proof of the tracker mutant of section 5. Each ``-bad``
-target passes only when its check fails in the expected way. The netlist
-targets take the final netlist, or the one named by ``GATE_NETLIST``, with
-scan_en and test_mode held low by the bench.
+The make targets below run the restart, drop_flags and read_dropped runs in
+the four-state simulator and the proof of the tracker mutant of section 5.
+Each ``-bad`` target passes only when its check fails in the expected way. The
+netlist targets take the final netlist, or the one named by ``GATE_NETLIST``,
+with scan_en and test_mode held low by the bench. The eco targets take the
+patched copy that ``make eco-source`` builds.
 
 ====================  =========================================================
 Target                What it runs
@@ -239,6 +270,12 @@
                       clearing write wins over a step in the same cycle and
                       one with IDENT at revision 1, each of which must fail
                       with its own message
+eco-bench             read_dropped run on the patched RTL, which must also
+                      find the change of order on both lanes
+eco-bench-bad         the same on three copies of the patched RTL, with IDENT
+                      at revision 2, with bit 2 left out of the core reset
+                      and with its clear taken from bit 1 of the write, each
+                      of which must fail with its own message
 tracker-proof         equivalence of the tracker with PREDICT decoded as code
                       13 in the logic of its commit busy flag
 tracker-proof-bad     the same with UPDATE decoded as COMMIT there, which must
@@ -283,6 +320,23 @@
 drop_flags runs about 1.1 s each and the others under 1 s. Each run also
 passes in the four-state simulator.
 
+The same groups on the patched copy of release 1.4, with the read_dropped run
+as the eighth, give the figures below. The sign-off proved the tracker mutant
+equivalent itself there, so the lane FIFO mutant is the only survivor.
+
+=====================  ==============  =========================================
+Figure                 Value           Meaning
+=====================  ==============  =========================================
+lines_percent          99.38           RTL lines reached by the eight runs,
+                                       1445 of 1454
+branches_percent       99.43           branch arms reached, 878 of 883
+mutants                29 of 30        mutants of the draw over all modules
+                                       that a run catches (bar 26)
+control mutants        20 of 20        mutants in control logic (bar 14)
+rtl_simulation_s       10.4            seconds of simulation for the eight
+                                       runs, 0.9 s of them for read_dropped
+=====================  ==============  =========================================
+
 The restart run (``+test=restart +seed=1``) gives the figures below. The
 netlists are the final netlists of run r10 (release 1.0) and run r18
 (release 1.3), simulated by ``make restart-gate`` in the four-state
@@ -330,6 +384,10 @@
   restart run's frame accounting shows a lost write, not a repeated one.
 - The restart run on the netlist in the two-state simulator, which only the
   sign-off's gate-level check runs.
+- A step of bit 2 of DROP_FLAGS and a clearing write in one cycle, which the
+  parser cannot produce. The order sweep of the read_dropped run shows one
+  order of the two frames at each delay, and a same-cycle outcome would read
+  as the write first.
 - Whether a dropped frame behind a read on the same lane was counted before
   or after the parser executed the read. No pin shows the cycle in which a
   read executes, because its status word can wait behind beats and earlier
--- a/tb/csi_scoreboard_pkg.sv
+++ b/tb/csi_scoreboard_pkg.sv
@@ -103,7 +103,7 @@
     bit [31:0]     read_value;
     bit [31:0]     observed;
     bit            dropped;
-    frame_record   clears[2][$];
+    frame_record   clears[3][$];
 
     function new(byte_queue_t frame_bytes, string name);
       bytes = frame_bytes;
@@ -172,7 +172,7 @@
     int              floor_index[USERS];
 
     counter_event    events[$];
-    frame_record     drop_clears[2][$];
+    frame_record     drop_clears[3][$];
 
     int              now_edges[$];
     int              now_values[$];
@@ -341,8 +341,8 @@
       foreach (versions[u])
         void'(add_version(u, model.user[u], null, $realtime, 1));
       events.delete();
-      drop_clears[0].delete();
-      drop_clears[1].delete();
+      foreach (drop_clears[flag])
+        drop_clears[flag].delete();
       now_edges.delete();
       now_values.delete();
       now_times.delete();
@@ -471,14 +471,14 @@
           && item.lane == read.lane && item.order > read.order && item.early < read.t_status;
     endfunction
 
-    // A flag reads 1 after a step of its lane's drop counters that falls
-    // before the read and not before the last clearing write that the parser
-    // took ahead of the read. The last write surely applied bounds the flags
-    // that may be set, the last one perhaps applied those that must be.
-    function void drop_flag_bounds(frame_record read, output bit [1:0] must, output bit [1:0] may);
+    // A flag reads 1 after a step of one of its counters that falls before
+    // the read and not before the last clearing write that the parser took
+    // ahead of the read. The last write surely applied bounds the flags that
+    // may be set, the last one perhaps applied those that must be.
+    function void drop_flag_bounds(frame_record read, output bit [2:0] must, output bit [2:0] may);
       must = 0;
       may = 0;
-      for (int flag = 0; flag < 2; flag++) begin
+      for (int flag = 0; flag < 3; flag++) begin
         frame_record surely_cleared;
         frame_record maybe_cleared;
         surely_cleared = null;
@@ -495,8 +495,7 @@
           counter_event item;
           bit           same_lane_before;
           item = events[i];
-          if (item.state == EVENT_NONE || item.counter < COUNTER_LANE_CRC + 4 * flag
-              || item.counter >= COUNTER_LANE_CRC + 4 * flag + 4)
+          if (item.state == EVENT_NONE || !sets_flag(item.counter, flag))
             continue;
           if (item.lane == read.lane && item.order >= read.order) begin
             if (may_overtake(item, read) && step_may_follow(item, surely_cleared))
@@ -513,6 +512,14 @@
       end
     endfunction
 
+    // Bits 0 and 1 follow the four drop counters of their lane, bit 2 the
+    // READS_DROPPED counter
+    function bit sets_flag(int counter, int flag);
+      if (flag == 2)
+        return counter == COUNTER_READS_DROPPED;
+      return counter >= COUNTER_LANE_CRC + 4 * flag && counter < COUNTER_LANE_CRC + 4 * flag + 4;
+    endfunction
+
     // A step of an earlier frame of the write's lane comes before the write
     function bit step_may_follow(counter_event item, frame_record clear);
       if (clear == null)
@@ -573,13 +580,12 @@
       if (frame.decoded.kind == FRAME_READ) begin
         frame.bank_address = model.bank_address;
         frame.read_value = model.read_register(frame.decoded.address);
-        if (frame.decoded.address == ADDR_DROP_FLAGS) begin
-          frame.clears[0] = drop_clears[0];
-          frame.clears[1] = drop_clears[1];
-        end
+        if (frame.decoded.address == ADDR_DROP_FLAGS)
+          foreach (drop_clears[flag])
+            frame.clears[flag] = drop_clears[flag];
       end
       if (frame.decoded.kind == FRAME_WRITE && frame.decoded.address == ADDR_DROP_FLAGS)
-        for (int bit_index = 0; bit_index < 2; bit_index++)
+        for (int bit_index = 0; bit_index < 3; bit_index++)
           if (frame.decoded.data[bit_index])
             drop_clears[bit_index].push_back(frame);
       counter = model.apply_frame(frame.decoded, frame.lane, next, update);
@@ -877,6 +883,7 @@
         skipped.dropped = 1;
         if (skipped.fate == FATE_APPLIED) begin
           dropped_reads++;
+          model.count(COUNTER_READS_DROPPED);
           check_queue_full(skipped);
           foreach (skipped.events[k])
             if (skipped.events[k].counter == COUNTER_READS_DROPPED)
@@ -971,10 +978,10 @@
 
       // drop flags
       if (address == ADDR_DROP_FLAGS) begin
-        bit [1:0] must;
-        bit [1:0] may;
+        bit [2:0] must;
+        bit [2:0] may;
         drop_flag_bounds(read, must, may);
-        if (value[31:2] != 0 || (value[1:0] & must) != must || (value[1:0] & ~may) != 0)
+        if (value[31:3] != 0 || (value[2:0] & must) != must || (value[2:0] & ~may) != 0)
           error($sformatf("%s: 0x%08x, expected flags 0x%0x set and none outside 0x%0x (model 0x%08x)",
                           text, value, must, may, read.read_value));
         return;
--- a/tb/csi_tests_pkg.sv
+++ b/tb/csi_tests_pkg.sv
@@ -67,6 +67,7 @@
         "findings": test_findings();
         "cases":    test_cases();
         "drop_flags": test_drop_flags();
+        "read_dropped": test_read_dropped();
         default: scoreboard.error($sformatf("unknown test %s", test_name));
       endcase
       finish();
@@ -1978,7 +1979,7 @@
     endtask
 
     task clear_flags(int lane);
-      void'(write(lane, ADDR_DROP_FLAGS, 32'h3, "clear DROP_FLAGS"));
+      void'(write(lane, ADDR_DROP_FLAGS, 32'h7, "clear DROP_FLAGS"));
       barrier(lane);
     endtask
 
@@ -2120,7 +2121,7 @@
           scoreboard.error($sformatf("%s: no status word", reads[i].label));
       if (!reads[4].dropped)
         scoreboard.error($sformatf("%s: not dropped", reads[4].label));
-      expect_flags(0, 32'h0, "after a dropped read");
+      expect_flags(0, 32'h4, "after a dropped read");
       if (reads[1].observed != 32'h3 || reads[2].observed != 32'h0)
         scoreboard.error($sformatf("DROP_FLAGS reads around a clear: 0x%08x and 0x%08x, expected 0x3 and 0x0",
                                    reads[1].observed, reads[2].observed));
@@ -2321,7 +2322,7 @@
             void'(report(lane, user, now_unwrapped, fresh_beam(user)));
           end
           2: void'(read(lane, lane == 0 ? ADDR_DROP_FLAGS : ADDR_COUNTERS + COUNTER_LANE_CRC + 4 * $urandom_range(1, 0)));
-          3: void'(write(lane, ADDR_DROP_FLAGS, $urandom_range(3, 0)));
+          3: void'(write(lane, ADDR_DROP_FLAGS, $urandom_range(7, 0)));
           default: void'(read(lane, ADDR_DROP_FLAGS));
         endcase
       end
@@ -2357,6 +2358,7 @@
       set_independent(0);
       settle();
       void'(read(0, ADDR_DROP_FLAGS, "read after traffic"));
+      clear_flags(0);
       set_both_flags();
       clear_flags(0);
       expect_flags(1, 32'h0, "clear after traffic");
@@ -2397,6 +2399,355 @@
       settle();
       read_all_counters(0);
     endtask
+
+    // ========================================================================
+    // Read dropped flag
+    // ========================================================================
+    // Back-to-back requests put a beat on the bus in every cycle, so no
+    // status word leaves. The first four reads fill the status queue and the
+    // fifth finds it full.
+    localparam int QUEUE_DEPTH = 4;
+
+    task drop_read(int lane, int address = ADDR_K_PHASE);
+      frame_record reads[$];
+      engine_users = '{160, 161};
+      traffic_running = 1;
+      fork
+        engine_traffic(1000000, 0, 0);
+        begin
+          cycles(40);
+          for (int i = 0; i < QUEUE_DEPTH; i++)
+            reads.push_back(read(lane, ADDR_K_RATE, $sformatf("read %0d filling the queue on lane %0d", i, lane)));
+          reads.push_back(read(lane, address, $sformatf("read of 0x%02x with the queue full on lane %0d", address, lane)));
+          drain(lane);
+          cycles(200);
+          traffic_running = 0;
+        end
+      join
+      barrier(lane);
+      for (int i = 0; i < QUEUE_DEPTH; i++)
+        if (!reads[i].emitted)
+          scoreboard.error($sformatf("%s: no status word", reads[i].label));
+      if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
+        scoreboard.error($sformatf("%s: not dropped", reads[QUEUE_DEPTH].label));
+    endtask
+
+    task set_all_flags();
+      void'(send(0, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 0"));
+      void'(send(1, drop_frame(COUNTER_LANE_CRC), "CRC error on lane 1"));
+      drop_read(0);
+      settle();
+      expect_flags(1, 32'h7, "both lanes after a CRC error and a dropped read");
+    endtask
+
+    // The dropped read steps READS_DROPPED once and sets bit 2, seen from
+    // both lanes
+    task read_dropped_set(int lane);
+      bit [31:0] count_before;
+      bit [31:0] count_after;
+      clear_flags(lane);
+      read_wait(lane, ADDR_COUNTERS + COUNTER_READS_DROPPED, count_before);
+      drop_read(lane);
+      read_wait(lane, ADDR_COUNTERS + COUNTER_READS_DROPPED, count_after);
+      if (count_after != ((count_before + 1) & 'hFFFF))
+        scoreboard.error($sformatf("READS_DROPPED %0d after one dropped read on lane %0d, expected %0d", count_after, lane, (count_before + 1) & 'hFFFF));
+      expect_flags(lane, 32'h4, $sformatf("after a read dropped on lane %0d", lane));
+      expect_flags(1 - lane, 32'h4, $sformatf("on lane %0d after a read dropped on lane %0d", 1 - lane, lane));
+    endtask
+
+    task read_dropped_clears();
+      drop_read(0);
+      void'(write(0, ADDR_DROP_FLAGS, 32'h0));
+      expect_flags(0, 32'h4, "after writing 0");
+      void'(write(0, ADDR_DROP_FLAGS, 32'h3));
+      expect_flags(0, 32'h4, "after writing 3");
+      void'(write(0, ADDR_DROP_FLAGS, 32'hFFFF_FFFB));
+      expect_flags(0, 32'h4, "after writing 0xFFFFFFFB");
+      void'(write(0, ADDR_DROP_FLAGS, 32'h4));
+      expect_flags(0, 32'h0, "after writing 4");
+      set_all_flags();
+      void'(write(1, ADDR_DROP_FLAGS, 32'h4));
+      expect_flags(1, 32'h3, "after writing 4 on lane 1");
+      void'(write(1, ADDR_DROP_FLAGS, 32'h3));
+      expect_flags(1, 32'h0, "after writing 3 on lane 1");
+      set_all_flags();
+      void'(write(0, ADDR_DROP_FLAGS, 32'h5));
+      expect_flags(0, 32'h2, "after writing 5");
+      void'(write(1, ADDR_DROP_FLAGS, 32'hFFFF_FFFF));
+      expect_flags(1, 32'h0, "after writing 0xFFFFFFFF");
+    endtask
+
+    // Reads held in the status queue by beats keep the flags of their own
+    // cycle: the first sees bit 2 before a clear, the second sees it clear
+    // although a dropped read of DROP_FLAGS sets it again while the word
+    // waits. The dropped read gives no status word.
+    task read_dropped_status_values();
+      frame_record reads[$];
+      frame_record clear;
+      drop_read(0);
+      expect_flags(0, 32'h4, "before the reads behind beats");
+      engine_users = '{160, 161};
+      traffic_running = 1;
+      fork
+        engine_traffic(1000000, 0, 0);
+        begin
+          cycles(40);
+          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS before the clear"));
+          clear = write(0, ADDR_DROP_FLAGS, 32'h4, "clear of bit 2 behind beats");
+          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS after the clear"));
+          reads.push_back(read(0, ADDR_IDENT, "read of IDENT behind beats"));
+          reads.push_back(read(0, ADDR_K_RATE, "read of K_RATE filling the queue"));
+          reads.push_back(read(0, ADDR_DROP_FLAGS, "read of DROP_FLAGS with the queue full"));
+          drain(0);
+          cycles(200);
+          traffic_running = 0;
+        end
+      join
+      barrier(0);
+      for (int i = 0; i < QUEUE_DEPTH; i++)
+        if (!reads[i].emitted)
+          scoreboard.error($sformatf("%s: no status word", reads[i].label));
+      if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
+        scoreboard.error($sformatf("%s: gave a status word, expected none", reads[QUEUE_DEPTH].label));
+      if (reads[0].observed != 32'h4 || reads[1].observed != 32'h0)
+        scoreboard.error($sformatf("DROP_FLAGS reads around a clear of bit 2: 0x%08x and 0x%08x, expected 0x4 and 0x0",
+                                   reads[0].observed, reads[1].observed));
+      if (reads[0].t_status <= clear.t_done || reads[1].t_status <= reads[QUEUE_DEPTH].t_done)
+        scoreboard.error("bench: a DROP_FLAGS read left the status queue before the access behind it");
+      expect_flags(1, 32'h4, "after a dropped read of DROP_FLAGS");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Dropped read against a clearing write
+    // ------------------------------------------------------------------------
+    // Bit 2 steps on a register read and clears on a register write. The
+    // parser executes one frame at a time and raises a read or a write only
+    // on the last word of its frame, so the two never fall in one cycle, and
+    // the rule that a step wins over a clear in its cycle cannot be reached
+    // for this bit. The sweep below moves a dropped read on one lane against
+    // a clear of bit 2 on the other, both two-word frames ending on the same
+    // lane edge, by whole core cycles. Each delay must show one order or the
+    // other, 0 while the read goes first and 4 from the delay at which the
+    // write does, with exactly one change in between.
+    localparam int RACE_FIRST_DELAY = -3;
+    localparam int RACE_LAST_DELAY  = 3;
+
+    task race_trial(int write_lane, int delay, output bit [31:0] value);
+      int          read_lane;
+      frame_record dropped;
+      read_lane = 1 - write_lane;
+      clear_flags(write_lane);
+      engine_users = '{160, 161};
+      traffic_running = 1;
+      fork
+        engine_traffic(1000000, 0, 0);
+        begin
+          cycles(40);
+          for (int i = 0; i < QUEUE_DEPTH; i++)
+            void'(read(read_lane, ADDR_K_RATE, $sformatf("read %0d filling the queue at delay %0d", i, delay)));
+          fork
+            lanes[0].stop_at_level(4, 0);
+            lanes[1].stop_at_level(4, 0);
+          join
+          void'(write(write_lane, ADDR_DROP_FLAGS, 32'h4, $sformatf("clear of bit 2 at delay %0d", delay)));
+          lanes[read_lane].idle(2);
+          dropped = read(read_lane, ADDR_K_PHASE, $sformatf("dropped read at delay %0d", delay));
+          @(negedge vif.core_clk);
+          fork
+            begin
+              repeat (delay < 0 ? -delay : 0)
+                @(negedge vif.core_clk);
+              start_lane(write_lane, 3.333);
+            end
+            begin
+              repeat (delay > 0 ? delay : 0)
+                @(negedge vif.core_clk);
+              start_lane(read_lane, 3.333);
+            end
+          join
+          drain(0);
+          drain(1);
+          cycles(200);
+          traffic_running = 0;
+        end
+      join
+      settle();
+      if (!dropped.dropped || dropped.emitted)
+        scoreboard.error($sformatf("%s: not dropped", dropped.label));
+      read_wait(write_lane, ADDR_DROP_FLAGS, value);
+    endtask
+
+    task read_dropped_race(int write_lane);
+      bit [31:0] value;
+      int        flip;
+      lanes[0].configure(20.0, 0.5);
+      lanes[1].configure(20.0, 0.5);
+      settle();
+      flip = RACE_LAST_DELAY + 1;
+      for (int delay = RACE_FIRST_DELAY; delay <= RACE_LAST_DELAY; delay++) begin
+        race_trial(write_lane, delay, value);
+        if (value != 32'h0 && value != 32'h4)
+          scoreboard.error($sformatf("DROP_FLAGS 0x%08x after a clear on lane %0d and a dropped read at delay %0d, expected 0x0 or 0x4",
+                                     value, write_lane, delay));
+        else if (value == 32'h4 && flip > RACE_LAST_DELAY)
+          flip = delay;
+        else if (value == 32'h0 && flip <= RACE_LAST_DELAY)
+          scoreboard.error($sformatf("clear on lane %0d: the dropped read went first at delay %0d, after the write did at delay %0d",
+                                     write_lane, delay, flip));
+      end
+      if (flip == RACE_FIRST_DELAY || flip > RACE_LAST_DELAY)
+        scoreboard.error($sformatf("clear on lane %0d: the trials did not bracket the change of order (first 0x4 at delay %0d)", write_lane, flip));
+      else
+        $display("read dropped: the clear on lane %0d goes ahead of the dropped read from delay %0d", write_lane, flip);
+      lanes[0].configure(20.0 * (1.0 + 40.0e-6), random_duty());
+      lanes[1].configure(20.0 * (1.0 - 60.0e-6), random_duty());
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Resets
+    // ------------------------------------------------------------------------
+    // The pin is low for exactly the minimum length with core_clk running,
+    // from a falling edge or from just behind a rising edge. The flag has no
+    // asynchronous clear, so only these edges clear it. The first accesses
+    // follow at the lanes' ready time.
+    task read_dropped_core_reset(bit behind_rising);
+      frame_record first;
+      frame_record ident;
+      set_all_flags();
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
+      first = read(0, ADDR_DROP_FLAGS, "first read after a core reset of four cycles");
+      ident = read(1, ADDR_IDENT, "first read of IDENT after a core reset of four cycles");
+      wait_answer(first);
+      wait_answer(ident);
+      if (first.observed != 32'h0)
+        scoreboard.error($sformatf("first read after a core reset of four cycles %s: register 0x%02x reads 0x%08x, expected 0x%08x",
+                                   behind_rising ? "behind a rising edge" : "from a falling edge", ADDR_DROP_FLAGS, first.observed, 32'h0));
+      if (ident.observed != IDENT_VALUE)
+        scoreboard.error($sformatf("identifier after a core reset: register 0x%02x reads 0x%08x, expected 0x%08x",
+                                   ADDR_IDENT, ident.observed, IDENT_VALUE));
+      settle();
+      drop_read(1);
+      expect_flags(0, 32'h4, "a dropped read after a core reset");
+    endtask
+
+    // A read is dropped behind beats, then one reset hits while the beats
+    // go on and the other lane sends reports at line rate. The reads may each
+    // wait for a report of the other lane in the parser, hence the long wait
+    // before the reset. The requests pause after the reset until the queued
+    // status words have left, and the first access on the lane of the dropped
+    // read follows. A core reset must have cleared bit 2, a lane reset must
+    // have left it set.
+    task read_dropped_reset_in_traffic(int which, int users_0[$], int users_1[$]);
+      frame_record reads[$];
+      frame_record first;
+      int          lane;
+      bit [31:0]   expected;
+      lane = (which == 2) ? 1 : 0;
+      expected = (which == 0) ? 32'h0 : 32'h4;
+      clear_flags(lane);
+      set_independent(1);
+      engine_users = {users_0, users_1};
+      traffic_running = 1;
+      fork
+        engine_traffic(1000000, 0, 0);
+        lane_reports(1 - lane, 12, 0, lane == 0 ? users_1 : users_0);
+        begin
+          cycles(40);
+          for (int i = 0; i <= QUEUE_DEPTH; i++)
+            reads.push_back(read(lane, ADDR_K_RATE, $sformatf("read %0d before reset %0d", i, which)));
+          drain(lane);
+          cycles(300);
+          foreach (reads[i])
+            scoreboard.require_by(reads[i], $realtime);
+          case (which)
+            0: core_reset_in_traffic(4);
+            1: lane_reset_in_traffic(0);
+            default: lane_reset_in_traffic(1);
+          endcase
+          engine_paused = 1;
+          while (scoreboard.expected.size() != 0)
+            @(negedge vif.core_clk);
+          cycles(6);
+          first = read(lane, ADDR_DROP_FLAGS, $sformatf("first access on lane %0d after reset %0d in traffic", lane, which));
+          wait_answer(first);
+          engine_paused = 0;
+          cycles(100);
+          traffic_running = 0;
+        end
+      join
+      set_independent(0);
+      settle();
+      if (which != 0) begin
+        for (int i = 0; i < QUEUE_DEPTH; i++)
+          if (!reads[i].emitted)
+            scoreboard.error($sformatf("%s: no status word", reads[i].label));
+        if (!reads[QUEUE_DEPTH].dropped || reads[QUEUE_DEPTH].emitted)
+          scoreboard.error($sformatf("%s: not dropped", reads[QUEUE_DEPTH].label));
+      end
+      if (!first.emitted || first.observed != expected)
+        scoreboard.error($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x",
+                                   first.label, ADDR_DROP_FLAGS, first.observed, expected));
+      void'(write(lane, ADDR_DROP_FLAGS, 32'h4, $sformatf("clear on lane %0d after reset %0d", lane, which)));
+      expect_flags(lane, 32'h0, $sformatf("after a clear behind reset %0d", which));
+    endtask
+
+    task test_read_dropped();
+      int users_0[$];
+      int users_1[$];
+      lanes[0].configure(20.0 * (1.0 + 40.0e-6), random_duty());
+      lanes[1].configure(20.0 * (1.0 - 60.0e-6), random_duty());
+      power_up(1);
+      $display("read dropped: first reads after the resets from an unknown start state");
+      fork
+        expect_flags(0, 32'h0, "first read after power-up");
+        expect_register(1, ADDR_IDENT, IDENT_VALUE, "identifier");
+      join
+      set_now(600);
+      $display("read dropped: a read that finds the status queue full");
+      read_dropped_set(0);
+      read_dropped_set(1);
+      $display("read dropped: clearing writes");
+      read_dropped_clears();
+      $display("read dropped: status words held behind beats");
+      read_dropped_status_values();
+      $display("read dropped: a dropped read against a clearing write");
+      read_dropped_race(0);
+      read_dropped_race(1);
+      $display("read dropped: core resets of the minimum length");
+      read_dropped_core_reset(0);
+      read_dropped_core_reset(1);
+      $display("read dropped: each reset in traffic");
+      set_now(700);
+      pick_users(users_0, 8, 0, no_users);
+      pick_users(users_1, 8, 1, no_users);
+      read_dropped_reset_in_traffic(0, users_0, users_1);
+      read_dropped_reset_in_traffic(1, users_0, users_1);
+      read_dropped_reset_in_traffic(2, users_0, users_1);
+      settle();
+      read_all_counters(0);
+    endtask
 
     task finish();
       scoreboard.check_quiet("end of test");
