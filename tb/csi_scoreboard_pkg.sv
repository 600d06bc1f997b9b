// ----------------------------------------------------------------------------
// csi_scoreboard_pkg.sv
// Scoreboard with timing windows around the reference model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package csi_scoreboard_pkg;
  import csi_reference::*;
  import csi_frames_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  ROTATORS       = csi_reference::ROTATORS;
  localparam int  BEATS          = 16 / ROTATORS;
  localparam int  SPACING        = 8 * (2 / ROTATORS);
  localparam int  LATENCY        = 12;
  localparam int  RESET_READY    = 8;
  localparam int  ERROR_LIMIT    = 20;
  localparam real LANE_PERIOD    = 20.0;
  localparam int  LATENCY_CYCLES = 300;

  typedef enum int {
    FATE_PENDING,
    FATE_APPLIED,
    FATE_MAYBE,
    FATE_IGNORED,
    FATE_LOST
  } fate_e;

  typedef enum int {
    EVENT_NONE,
    EVENT_MAYBE,
    EVENT_SURE
  } event_state_e;

  typedef class frame_record;

  // --------------------------------------------------------------------------
  // Committed version of one user
  // --------------------------------------------------------------------------
  class version_record;
    int          index;
    user_state_t state;
    frame_record frame;
    realtime     earliest;
    realtime     fixed_latest;
    bit          reset_marker;
    bit          seen;

    function realtime latest();
      return (frame == null) ? fixed_latest : frame.latest;
    endfunction

    function bit possible();
      return (frame == null) || (frame.fate == FATE_APPLIED) || (frame.fate == FATE_MAYBE);
    endfunction

    function bit sure();
      return (frame == null) || (frame.fate == FATE_APPLIED);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Counter step with its timing window
  // --------------------------------------------------------------------------
  class counter_event;
    int           counter;
    int           lane;
    int           order;
    frame_record  frame;
    realtime      early;
    realtime      fixed_late;
    event_state_e state;

    function realtime late();
      return (frame == null) ? fixed_late : frame.latest;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Frame on a lane
  // --------------------------------------------------------------------------
  class frame_record;
    int            id;
    int            lane;
    int            order;
    byte_queue_t   bytes;
    frame_t        decoded;
    string         label;
    realtime       t_first;
    int            first_edge;
    realtime       t_done;
    bit            last_rising;
    realtime       latest;
    fate_e         fate;
    bit            overflow_possible;
    bit            started;
    version_record version;
    counter_event  events[$];
    bit [31:0]     old_value;
    bit            emitted;
    realtime       t_status;
    int            bank_address;
    bit [31:0]     read_value;
    bit [31:0]     observed;
    bit            dropped;
    frame_record   clears[3][$];

    function new(byte_queue_t frame_bytes, string name);
      bytes = frame_bytes;
      decoded = decode_frame(bytes);
      label = name;
      fate = FATE_PENDING;
      t_first = -1;
      t_done = -1;
      latest = 1.0e18;
    endfunction

    function bit is_read();
      return decoded.kind == FRAME_READ;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  class request_record;
    int            id;
    int            edge_index;
    realtime       t_sampled;
    int            user;
    int            tag;
    int            now;
    int            round_trip;
    int            age_limit;
    bit            prepared;
    version_record candidate_version[$];
    bit            candidate_served[$];
    int            candidate_index[$];
    int            first_beat_edge;
    bit            back_to_back;
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  class csi_scoreboard;
    csi_model        model;
    real             core_period;
    int              edge_index;
    realtime         edge_time;
    int              errors;
    bit              judging;
    bit              in_test_mode;
    bit              core_in_reset;
    realtime         core_reset_time;
    int              core_release_edge;
    realtime         core_release_time;
    bit              lane_in_reset[2];
    realtime         lane_reset_time[2];
    realtime         lane_ready_time[2];
    realtime         latency_bound;
    realtime         race_window;
    bit              reports_ignore_gains;
    bit              trace;

    frame_record     lane_frames[2][$];
    int              lane_order[2];
    int              frame_count;
    frame_record     pending_reads[2][$];

    version_record   versions[USERS][$];
    int              floor_index[USERS];

    counter_event    events[$];
    frame_record     drop_clears[3][$];

    int              now_edges[$];
    int              now_values[$];
    realtime         now_times[$];

    bit [31:0]       alternatives[int][$];

    request_record   expected[int];
    int              beat_index[int];
    request_record   requests[$];
    int              last_accepted_edge;
    int              request_count;

    // figures
    int              latency_max;
    int              latency_min;
    int              back_to_back_pairs;
    int              back_to_back_cycles;
    int              previous_first_beat;
    int              previous_request_edge;
    int              dropped_reads;
    int              beat_run;
    bit [7:0]        beat_run_tag;
    int              status_words;
    int              beats_checked;
    int              versions_matched;
    int              reports_applied;

    function new(real period);
      model = new();
      core_period = period;
      edge_index = 0;
      edge_time = 0;
      errors = 0;
      judging = 0;
      core_in_reset = 0;
      core_release_edge = -100;

      // A frame takes effect within LATENCY_CYCLES of its last byte. It is
      // published up to three lane periods after that byte, and frames of
      // the two lanes may swap while the parser reads a report's words.
      latency_bound = LATENCY_CYCLES * core_period;
      race_window = 3 * LANE_PERIOD + LENGTH_REPORT / 4 * core_period;

      trace = $test$plusargs("trace");
      frame_count = 0;
      lane_order[0] = 0;
      lane_order[1] = 0;
      lane_in_reset[0] = 0;
      lane_in_reset[1] = 0;
      lane_reset_time[0] = -1.0e9;
      lane_reset_time[1] = -1.0e9;
      lane_ready_time[0] = -1.0e9;
      lane_ready_time[1] = -1.0e9;
      last_accepted_edge = -1000;
      request_count = 0;
      latency_max = -1;
      latency_min = 1000;
      back_to_back_pairs = 0;
      back_to_back_cycles = 0;
      previous_first_beat = -1000;
      previous_request_edge = -1000;
      status_words = 0;
      dropped_reads = 0;
      beats_checked = 0;
      versions_matched = 0;
      reports_applied = 0;
      foreach (versions[u])
        void'(add_version(u, model.user[u], null, 0.0, 1));
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void error(string message);
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("ERROR %0.1f ns edge %0d: %s", $realtime, edge_index, message);
    endfunction

    // ------------------------------------------------------------------------
    // Versions
    // ------------------------------------------------------------------------
    function version_record add_version(int u, user_state_t state, frame_record frame, realtime when, bit marker);
      version_record version;
      version = new();
      version.index = versions[u].size();
      version.state = state;
      version.frame = frame;
      version.earliest = when;
      version.fixed_latest = when;
      version.reset_marker = marker;
      versions[u].push_back(version);
      if (marker)
        floor_index[u] = version.index;
      return version;
    endfunction

    // Versions that a read in [from, to] may see, oldest first. The first one
    // is the newest that is surely committed before the window.
    function void visible_versions(int u, realtime from, realtime to, ref version_record list[$]);
      int base;
      list.delete();
      base = floor_index[u];
      for (int i = versions[u].size() - 1; i > floor_index[u]; i--) begin
        version_record v;
        v = versions[u][i];
        if (v.sure() && v.latest() + 16 * core_period < from) begin
          base = i;
          break;
        end
      end
      for (int i = base; i < versions[u].size(); i++) begin
        version_record v;
        v = versions[u][i];
        if (i > base && (!v.possible() || v.earliest > to))
          continue;
        list.push_back(v);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Clock and time
    // ------------------------------------------------------------------------
    function void core_edge();
      edge_index++;
      edge_time = $realtime;
    endfunction

    function int now_at_edge(int edge_number);
      int value;
      value = 0;
      foreach (now_edges[i])
        if (now_edges[i] < edge_number)
          value = now_values[i];
      return value;
    endfunction

    function void now_values_between(realtime from, realtime to, ref int list[$]);
      int value;
      list.delete();
      value = 0;
      foreach (now_times[i])
        if (now_times[i] <= from)
          value = now_values[i];
      list.push_back(value);
      foreach (now_times[i])
        if (now_times[i] > from && now_times[i] <= to)
          list.push_back(now_values[i]);
    endfunction

    function void epoch_sampled(int edge_number, int value);
      if (core_in_reset || edge_number <= core_release_edge)
        return;
      now_edges.push_back(edge_number);
      now_values.push_back(value & 'hFFFF);
      now_times.push_back($realtime);
      model.now = value & 'hFFFF;
      if (edge_number - previous_request_edge <= 1)
        error("bench: epoch within one edge of a request");
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void core_reset_assert();
      core_in_reset = 1;
      core_reset_time = $realtime;
      judging = 1;
      model.reset_core();
      foreach (versions[u])
        void'(add_version(u, model.user[u], null, $realtime, 1));
      events.delete();
      foreach (drop_clears[flag])
        drop_clears[flag].delete();
      now_edges.delete();
      now_values.delete();
      now_times.delete();
      alternatives.delete();
      expected.delete();
      beat_index.delete();
      last_accepted_edge = -1000;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < pending_reads[lane].size(); i++)
          pending_reads[lane][i].fate = FATE_LOST;
        pending_reads[lane].delete();
        for (int i = 0; i < lane_frames[lane].size(); i++)
          if (lane_frames[lane][i].fate == FATE_PENDING && lane_frames[lane][i].started)
            lane_frames[lane][i].fate = FATE_IGNORED;
      end
    endfunction

    function void core_reset_release(int release_edge);
      core_in_reset = 0;
      core_release_edge = release_edge;
      core_release_time = $realtime;
      for (int lane = 0; lane < 2; lane++)
        if ($realtime + RESET_READY * core_period > lane_ready_time[lane])
          lane_ready_time[lane] = $realtime + RESET_READY * core_period;
    endfunction

    // A lane reset leaves every frame of the lane that may still be on its
    // way through the core with an open outcome.
    function void lane_reset_assert(int lane);
      lane_in_reset[lane] = 1;
      lane_reset_time[lane] = $realtime;
      for (int i = 0; i < lane_frames[lane].size(); i++) begin
        frame_record frame;
        frame = lane_frames[lane][i];
        if (frame.fate == FATE_PENDING && frame.started)
          frame.fate = FATE_IGNORED;
        else if (frame.fate == FATE_APPLIED && frame.latest > $realtime)
          make_maybe(frame);
      end
    endfunction

    function void lane_reset_release(int lane);
      lane_in_reset[lane] = 0;
      if ($realtime + RESET_READY * core_period > lane_ready_time[lane])
        lane_ready_time[lane] = $realtime + RESET_READY * core_period;
    endfunction

    function void make_maybe(frame_record frame);
      counter_event abandon;
      frame.fate = FATE_MAYBE;
      foreach (frame.events[i])
        if (frame.events[i].state == EVENT_SURE)
          frame.events[i].state = EVENT_MAYBE;
      abandon = new_event(COUNTER_FRAMES_ABANDONED, frame, EVENT_MAYBE);
      if (frame.decoded.kind == FRAME_WRITE)
        alternatives[frame.decoded.address].push_back(frame.old_value);
    endfunction

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    function counter_event new_event(int counter, frame_record frame, event_state_e state);
      counter_event item;
      item = new();
      item.counter = counter;
      item.frame = frame;
      item.state = state;
      if (frame != null) begin
        item.lane = frame.lane;
        item.order = frame.order;
        item.early = frame.t_done;
        frame.events.push_back(item);
      end else begin
        item.lane = -1;
        item.order = 0;
        item.early = $realtime;
        item.fixed_late = $realtime + 20 * core_period;
      end
      events.push_back(item);
      return item;
    endfunction

    // A read may pass up to two earlier reports that are still in the
    // staging buffers or the tracker, so their commits count as certain only
    // beyond that depth or once they are surely done.
    function void counter_bounds(int counter, frame_record read, output int low, output int high);
      int  same_lane_sure;
      int  same_lane_done;
      bit  pipelined;
      low = 0;
      high = 0;
      same_lane_sure = 0;
      same_lane_done = 0;
      pipelined = (counter == COUNTER_REPORTS_COMMITTED || counter == COUNTER_REPORTS_OUT_OF_ORDER);
      foreach (events[i]) begin
        counter_event item;
        bit same_lane_before;
        item = events[i];
        if (item.counter != counter || item.state == EVENT_NONE)
          continue;
        if (item.lane == read.lane && item.order >= read.order) begin
          if (may_overtake(item, read))
            high++;
          continue;
        end
        same_lane_before = (item.lane == read.lane);
        if (same_lane_before || item.early < read.t_status)
          high++;
        if (item.state != EVENT_SURE)
          continue;
        if (same_lane_before && pipelined) begin
          same_lane_sure++;
          if (item.late() < read.t_done)
            same_lane_done++;
        end else if (same_lane_before || item.late() < read.t_done) begin
          low++;
        end
      end
      low += (same_lane_sure - 2 > same_lane_done) ? same_lane_sure - 2 : same_lane_done;
    endfunction

    // A dropped frame is counted as it ends, so while the parser holds back
    // a read ahead of it on its lane, the count may step before the read.
    function bit may_overtake(counter_event item, frame_record read);
      return item.counter >= COUNTER_LANE_CRC && item.counter < COUNTER_LANE_CRC + 8
          && item.lane == read.lane && item.order > read.order && item.early < read.t_status;
    endfunction

    // A flag reads 1 after a step of one of its counters that falls before
    // the read and not before the last clearing write that the parser took
    // ahead of the read. The last write surely applied bounds the flags that
    // may be set, the last one perhaps applied those that must be.
    function void drop_flag_bounds(frame_record read, output bit [2:0] must, output bit [2:0] may);
      must = 0;
      may = 0;
      for (int flag = 0; flag < 3; flag++) begin
        frame_record surely_cleared;
        frame_record maybe_cleared;
        surely_cleared = null;
        maybe_cleared = null;
        foreach (read.clears[flag][i]) begin
          frame_record clear;
          clear = read.clears[flag][i];
          if (clear.fate == FATE_APPLIED)
            surely_cleared = clear;
          if (clear.fate == FATE_APPLIED || clear.fate == FATE_MAYBE)
            maybe_cleared = clear;
        end
        foreach (events[i]) begin
          counter_event item;
          bit           same_lane_before;
          item = events[i];
          if (item.state == EVENT_NONE || !sets_flag(item.counter, flag))
            continue;
          if (item.lane == read.lane && item.order >= read.order) begin
            if (may_overtake(item, read) && step_may_follow(item, surely_cleared))
              may[flag] = 1;
            continue;
          end
          same_lane_before = (item.lane == read.lane);
          if ((same_lane_before || item.early < read.t_status) && step_may_follow(item, surely_cleared))
            may[flag] = 1;
          if (item.state == EVENT_SURE && (same_lane_before || item.late() < read.t_done)
              && (maybe_cleared == null || item.early > maybe_cleared.latest))
            must[flag] = 1;
        end
      end
    endfunction

    // Bits 0 and 1 follow the four drop counters of their lane, bit 2 the
    // READS_DROPPED counter
    function bit sets_flag(int counter, int flag);
      if (flag == 2)
        return counter == COUNTER_READS_DROPPED;
      return counter >= COUNTER_LANE_CRC + 4 * flag && counter < COUNTER_LANE_CRC + 4 * flag + 4;
    endfunction

    // A step of an earlier frame of the write's lane comes before the write
    function bit step_may_follow(counter_event item, frame_record clear);
      if (clear == null)
        return 1;
      if (item.lane == clear.lane && item.order < clear.order)
        return 0;
      return item.late() >= clear.t_done;
    endfunction

    // ------------------------------------------------------------------------
    // Frames from the lane drivers
    // ------------------------------------------------------------------------
    function frame_record frame_queued(frame_record frame, int lane);
      frame.id = frame_count++;
      frame.lane = lane;
      frame.order = lane_order[lane]++;
      lane_frames[lane].push_back(frame);
      while (lane_frames[lane].size() > 128 && lane_frames[lane][0].fate != FATE_PENDING)
        void'(lane_frames[lane].pop_front());
      return frame;
    endfunction

    function void frame_started(frame_record frame);
      frame.started = 1;
      frame.t_first = $realtime;
    endfunction

    function bit overlaps_reset(frame_record frame);
      int lane;
      lane = frame.lane;
      if (core_in_reset || lane_in_reset[lane])
        return 1;
      if (frame.t_first <= lane_ready_time[lane])
        return 1;
      if (core_reset_time >= frame.t_first && judging)
        return 1;
      if (lane_reset_time[lane] >= frame.t_first)
        return 1;
      return 0;
    endfunction

    function void frame_done(frame_record frame);
      user_state_t  next;
      update_case_e update;
      int           counter;
      frame.t_done = $realtime;
      frame.latest = $realtime + latency_bound;
      if (frame.fate == FATE_IGNORED || overlaps_reset(frame)) begin
        frame.fate = FATE_IGNORED;
        return;
      end
      check_order(frame);

      // apply in lane completion order
      frame.fate = frame.overflow_possible ? FATE_MAYBE : FATE_APPLIED;
      if (frame.decoded.kind == FRAME_WRITE)
        frame.old_value = model.read_register(frame.decoded.address);
      if (frame.decoded.kind == FRAME_READ) begin
        frame.bank_address = model.bank_address;
        frame.read_value = model.read_register(frame.decoded.address);
        if (frame.decoded.address == ADDR_DROP_FLAGS)
          foreach (drop_clears[flag])
            frame.clears[flag] = drop_clears[flag];
      end
      if (frame.decoded.kind == FRAME_WRITE && frame.decoded.address == ADDR_DROP_FLAGS)
        for (int bit_index = 0; bit_index < 3; bit_index++)
          if (frame.decoded.data[bit_index])
            drop_clears[bit_index].push_back(frame);
      counter = model.apply_frame(frame.decoded, frame.lane, next, update);
      if (counter >= 0)
        void'(new_event(counter, frame, frame.overflow_possible ? EVENT_MAYBE : EVENT_SURE));
      if (frame.overflow_possible)
        void'(new_event(model.lane_counter(frame.lane, COUNTER_LANE_OVERFLOW), frame, EVENT_MAYBE));
      if (frame.decoded.kind == FRAME_REPORT && counter == COUNTER_REPORTS_COMMITTED) begin
        frame.version = add_version(frame.decoded.user, next, frame, frame.t_done, 0);
        reports_applied++;
      end
      if (frame.is_read()) begin
        void'(new_event(COUNTER_READS_DROPPED, frame, EVENT_MAYBE));
        pending_reads[frame.lane].push_back(frame);
      end
    endfunction

    // Two frames of different lanes that finish close together may reach the
    // parser in either order. The stimulus keeps such pairs independent, and
    // a pair that is not is reported as a fault of the bench.
    function void check_order(frame_record frame);
      int other;
      other = 1 - frame.lane;
      for (int i = lane_frames[other].size() - 1; i >= 0; i--) begin
        frame_record peer;
        peer = lane_frames[other][i];
        if (peer.fate != FATE_APPLIED && peer.fate != FATE_MAYBE)
          continue;
        if (peer.t_done < frame.t_done - race_window)
          break;
        if (peer.latest < frame.t_done)
          continue;
        if (frame.bytes != peer.bytes && !independent(frame.decoded, peer.decoded))
          error($sformatf("bench: frames %s and %s of both lanes may reach the parser in either order", frame.label, peer.label));
      end
    endfunction

    function bit tracker_register(int address);
      if (reports_ignore_gains)
        return address == ADDR_AGE_LIMIT;
      return address == ADDR_K_PHASE || address == ADDR_K_RATE || address == ADDR_AGE_LIMIT;
    endfunction

    function bit independent(frame_t a, frame_t b);
      if (a.kind == FRAME_REPORT && b.kind == FRAME_REPORT)
        return a.user != b.user;
      if (a.kind == FRAME_REPORT && b.kind == FRAME_WRITE)
        return !tracker_register(b.address);
      if (b.kind == FRAME_REPORT && a.kind == FRAME_WRITE)
        return !tracker_register(a.address);
      if (a.kind == FRAME_WRITE && (b.kind == FRAME_WRITE || b.kind == FRAME_READ))
        return a.address != b.address && !(a.address == ADDR_BANK_ADDRESS && b.address == ADDR_BANK_DATA);
      if (b.kind == FRAME_WRITE && a.kind == FRAME_READ)
        return a.address != b.address && !(b.address == ADDR_BANK_ADDRESS && a.address == ADDR_BANK_DATA);
      return 1;
    endfunction

    // A test that knows that a frame must have taken effect by a given time
    // tightens its window, so that later checks expect the new state.
    function void require_by(frame_record frame, realtime deadline);
      if (frame.latest > deadline)
        frame.latest = deadline;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    function request_record request_sampled(int edge_number, int user, int tag);
      request_record request;
      if (core_in_reset || edge_number <= core_release_edge + 2) begin
        if (edge_number > core_release_edge && !core_in_reset)
          error("bench: request in the first two edges after core reset");
        return null;
      end
      if (edge_number - last_accepted_edge < SPACING) begin
        void'(new_event(COUNTER_REQUESTS_DROPPED, null, EVENT_SURE));
        return null;
      end
      request = new();
      request.id = request_count++;
      request.edge_index = edge_number;
      request.t_sampled = $realtime;
      request.user = user;
      request.tag = tag;
      request.now = now_at_edge(edge_number);
      request.round_trip = model.round_trip;
      request.age_limit = model.age_limit;
      request.first_beat_edge = -1;
      foreach (now_edges[i])
        if (now_edges[i] >= edge_number - 1 && now_edges[i] <= edge_number + 1)
          error("bench: request within one edge of an epoch");
      check_register_settled(ADDR_ROUND_TRIP);
      check_register_settled(ADDR_AGE_LIMIT);
      request.back_to_back = (edge_number - last_accepted_edge == SPACING);
      last_accepted_edge = edge_number;
      previous_request_edge = edge_number;
      void'(new_event(COUNTER_REQUESTS_SERVED, null, EVENT_SURE));
      for (int j = 0; j < BEATS; j++) begin
        expected[edge_number + LATENCY + j] = request;
        beat_index[edge_number + LATENCY + j] = j;
      end
      requests.push_back(request);
      if (requests.size() > 64)
        void'(requests.pop_front());
      return request;
    endfunction

    function void check_register_settled(int address);
      for (int lane = 0; lane < 2; lane++)
        for (int i = lane_frames[lane].size() - 1; i >= 0; i--) begin
          frame_record frame;
          frame = lane_frames[lane][i];
          if (frame.decoded.kind != FRAME_WRITE || frame.decoded.address != address)
            continue;
          if ((frame.fate == FATE_APPLIED || frame.fate == FATE_MAYBE) && frame.latest > $realtime)
            error($sformatf("bench: request while write %s may still be on its way", frame.label));
          break;
        end
    endfunction

    function void prepare(request_record request);
      version_record list[$];
      int index;
      int low;
      int high;
      bit served;
      visible_versions(request.user, request.t_sampled, request.t_sampled, list);
      foreach (list[i]) begin
        served = request_angle(list[i].state, request.now, request.round_trip, request.age_limit, index, low, high);
        if (!served) begin
          request.candidate_version.push_back(list[i]);
          request.candidate_served.push_back(0);
          request.candidate_index.push_back(0);
        end else begin
          for (int k = low; k <= high; k++) begin
            request.candidate_version.push_back(list[i]);
            request.candidate_served.push_back(1);
            request.candidate_index.push_back(k & 1023);
          end
        end
      end
      request.prepared = 1;
    endfunction

    function string describe_request(request_record request);
      return $sformatf("request %0d (user %0d, tag 0x%02x, edge %0d)", request.id, request.user, request.tag, request.edge_index);
    endfunction

    function void check_beat(request_record request, int j, bit valid, bit last, bit [7:0] tag, bit [63:0] data);
      int        kept;
      bit [63:0] first_expected;
      if (!request.prepared)
        prepare(request);
      if (!valid || last != (j == BEATS - 1) || tag != {1'b0, request.tag[6:0]}) begin
        error($sformatf("%s beat %0d: valid %0d last %0d tag 0x%02x, expected a beat", describe_request(request), j, valid, last, tag));
        return;
      end
      beats_checked++;
      kept = 0;
      first_expected = 64'h0;
      for (int c = 0; c < request.candidate_version.size(); c++) begin
        bit [63:0] want;
        want = beat_data(request.candidate_version[c].state, request.candidate_served[c], request.candidate_index[c], j);
        if (c == 0)
          first_expected = want;
        if (want == data) begin
          request.candidate_version[kept] = request.candidate_version[c];
          request.candidate_served[kept] = request.candidate_served[c];
          request.candidate_index[kept] = request.candidate_index[c];
          kept++;
        end
      end
      if (kept == 0) begin
        error($sformatf("%s beat %0d: data %016x matches no committed version (%0d candidates, first %016x)",
                        describe_request(request), j, data, request.candidate_version.size(), first_expected));
        request.candidate_version.delete();
        return;
      end
      while (request.candidate_version.size() > kept) begin
        void'(request.candidate_version.pop_back());
        void'(request.candidate_served.pop_back());
        void'(request.candidate_index.pop_back());
      end
      if (j == BEATS - 1)
        resolve_request(request);
    endfunction

    // Latency is taken from the bus itself, whatever the expectation says
    function void observe_beat(bit [7:0] tag);
      for (int i = 0; i < requests.size(); i++) begin
        request_record request;
        int latency;
        request = requests[i];
        if (request.tag != tag[6:0] || request.first_beat_edge >= 0 || edge_index - request.edge_index > 3 * LATENCY)
          continue;
        latency = edge_index - request.edge_index;
        request.first_beat_edge = edge_index;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (request.back_to_back && previous_first_beat > 0) begin
          back_to_back_pairs++;
          back_to_back_cycles += edge_index - previous_first_beat;
        end
        previous_first_beat = edge_index;
        return;
      end
    endfunction

    // A matched version raises the user's floor and settles open outcomes
    function void resolve_request(request_record request);
      int            oldest;
      int            newest;
      version_record matched;
      oldest = 1 << 30;
      newest = -1;
      foreach (request.candidate_version[c]) begin
        if (request.candidate_version[c].index < oldest)
          oldest = request.candidate_version[c].index;
        if (request.candidate_version[c].index > newest)
          newest = request.candidate_version[c].index;
      end
      versions_matched++;
      if (oldest > floor_index[request.user])
        floor_index[request.user] = oldest;
      if (oldest == newest) begin
        matched = versions[request.user][oldest];
        matched.seen = 1;
        if (matched.frame != null && matched.frame.fate == FATE_MAYBE)
          settle(matched.frame, 1);
      end
      for (int i = newest + 1; i < versions[request.user].size(); i++) begin
        version_record later;
        later = versions[request.user][i];
        if (later.frame != null && later.frame.fate == FATE_MAYBE && later.latest() + 16 * core_period < request.t_sampled)
          settle(later.frame, 0);
      end
    endfunction

    function void settle(frame_record frame, bit applied);
      frame.fate = applied ? FATE_APPLIED : FATE_LOST;
      foreach (frame.events[i]) begin
        counter_event item;
        item = frame.events[i];
        if (item.counter == COUNTER_FRAMES_ABANDONED) begin
          if (applied)
            item.state = EVENT_NONE;
        end else if (item.counter == model.lane_counter(frame.lane, COUNTER_LANE_OVERFLOW)) begin
          item.state = applied ? EVENT_NONE : (frame.overflow_possible ? EVENT_SURE : EVENT_MAYBE);
        end else if (item.counter != COUNTER_READS_DROPPED) begin
          item.state = applied ? EVENT_SURE : EVENT_NONE;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Status words
    // ------------------------------------------------------------------------
    function void check_status(bit last, bit [7:0] tag, bit [63:0] data);
      int          address;
      frame_record read;
      int          lane;
      int          position;
      address = data[39:32];
      status_words++;
      if (trace)
        $display("status %0.1f ns tag 0x%02x address 0x%02x data %08x", $realtime, tag, address, data[31:0]);
      if (!last || !tag[7] || data[63:40] != 0) begin
        error($sformatf("status word with last %0d tag 0x%02x data %016x", last, tag, data));
        return;
      end
      lane = -1;
      position = -1;
      for (int l = 0; l < 2 && lane < 0; l++)
        for (int i = 0; i < pending_reads[l].size(); i++) begin
          frame_record candidate;
          candidate = pending_reads[l][i];
          if (candidate.decoded.tag == tag[6:0] && candidate.decoded.address == address) begin
            lane = l;
            position = i;
            break;
          end
        end
      if (lane < 0) begin
        error($sformatf("status word tag 0x%02x address 0x%02x data %08x belongs to no outstanding read", tag, address, data[31:0]));
        return;
      end

      // reads skipped on the same lane were dropped
      for (int i = 0; i < position; i++) begin
        frame_record skipped;
        skipped = pending_reads[lane][0];
        void'(pending_reads[lane].pop_front());
        skipped.dropped = 1;
        if (skipped.fate == FATE_APPLIED) begin
          dropped_reads++;
          model.count(COUNTER_READS_DROPPED);
          check_queue_full(skipped);
          foreach (skipped.events[k])
            if (skipped.events[k].counter == COUNTER_READS_DROPPED)
              skipped.events[k].state = EVENT_SURE;
          skipped.latest = edge_time;
        end else begin
          skipped.fate = FATE_LOST;
        end
      end
      read = pending_reads[lane].pop_front();
      read.emitted = 1;
      read.t_status = edge_time;
      if (read.fate == FATE_MAYBE)
        settle(read, 1);
      foreach (read.events[k])
        if (read.events[k].counter == COUNTER_READS_DROPPED)
          read.events[k].state = EVENT_NONE;
      read.observed = data[31:0];
      tighten_lane(read);
      check_read_value(read, data[31:0]);
    endfunction

    // A read may be dropped only while four earlier status words wait
    function void check_queue_full(frame_record skipped);
      int waiting;
      waiting = 0;
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < lane_frames[lane].size(); i++) begin
          frame_record read;
          read = lane_frames[lane][i];
          if (read == skipped || !read.is_read() || read.fate != FATE_APPLIED || read.t_done < 0)
            continue;
          if (lane == skipped.lane && read.order > skipped.order)
            continue;
          if (lane != skipped.lane && read.t_done > edge_time)
            continue;
          if (!read.emitted || read.t_status > skipped.t_done)
            waiting++;
        end
      if (waiting < 4)
        error($sformatf("read %s dropped while the status queue had room (%0d waiting)", skipped.label, waiting));
    endfunction

    // Every frame of the lane ahead of an answered read has taken effect
    function void tighten_lane(frame_record read);
      for (int i = lane_frames[read.lane].size() - 1; i >= 0; i--) begin
        frame_record frame;
        frame = lane_frames[read.lane][i];
        if (frame.order > read.order)
          continue;
        if (frame.latest <= read.t_status)
          break;
        frame.latest = read.t_status;
      end
    endfunction

    function void check_read_value(frame_record read, bit [31:0] value);
      int        address;
      int        low;
      int        high;
      int        list[$];
      bit        good;
      string     text;
      address = read.decoded.address;
      text = $sformatf("status of read %s (address 0x%02x, tag 0x%02x)", read.label, address, read.decoded.tag);

      // counters
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + COUNTERS) begin
        counter_bounds(address - ADDR_COUNTERS, read, low, high);
        if (value > 'hFFFF || ((value - low) & 'hFFFF) > high - low)
          error($sformatf("%s: %0d, expected %0d to %0d", text, value, low, high));
        return;
      end

      // superframe count
      if (address == ADDR_NOW) begin
        now_values_between(read.t_done, read.t_status, list);
        good = 0;
        foreach (list[i])
          if (value == list[i])
            good = 1;
        if (!good)
          error($sformatf("%s: %0d, expected one of %p", text, value, list));
        return;
      end

      // bank words
      if (address == ADDR_BANK_DATA) begin
        check_bank_word(read, value, text);
        return;
      end

      // drop flags
      if (address == ADDR_DROP_FLAGS) begin
        bit [2:0] must;
        bit [2:0] may;
        drop_flag_bounds(read, must, may);
        if (value[31:3] != 0 || (value[2:0] & must) != must || (value[2:0] & ~may) != 0)
          error($sformatf("%s: 0x%08x, expected flags 0x%0x set and none outside 0x%0x (model 0x%08x)",
                          text, value, must, may, read.read_value));
        return;
      end

      // registers
      if (value == read.read_value) begin
        alternatives.delete(address);
        return;
      end
      if (alternatives.exists(address)) begin
        for (int i = 0; i < alternatives[address].size(); i++)
          if (value == alternatives[address][i]) begin
            model.write_register(address, value);
            alternatives.delete(address);
            return;
          end
      end
      error($sformatf("%s: 0x%08x, expected 0x%08x", text, value, read.read_value));
    endfunction

    function void check_bank_word(frame_record read, bit [31:0] value, string text);
      int            bank;
      int            word;
      int            user;
      version_record list[$];
      bit            known;
      bank = read.bank_address >> 9;
      word = read.bank_address & 511;
      if (bank > 8) begin
        if (value != 0)
          error($sformatf("%s: 0x%08x from bank %0d, expected 0", text, value, bank));
        return;
      end
      user = word >> 1;
      visible_memory(user, read.t_done, read.t_status, list);
      known = 0;
      foreach (list[i]) begin
        if (!list[i].sure() && !list[i].possible())
          continue;
        known = 1;
        if (word_matches(list[i].state, bank, word, value))
          return;
      end
      if (!known)
        return;
      error($sformatf("%s: 0x%08x from bank %0d word %0d matches no committed version", text, value, bank, word));
    endfunction

    // Memory keeps its contents through a core reset, so this looks past
    // the reset markers that requests stop at.
    function void visible_memory(int u, realtime from, realtime to, ref version_record list[$]);
      int base;
      list.delete();
      base = -1;
      for (int i = versions[u].size() - 1; i >= 0; i--) begin
        version_record v;
        v = versions[u][i];
        if (v.reset_marker || v.frame == null)
          continue;
        if (v.sure() && v.latest() + 16 * core_period < from) begin
          base = i;
          break;
        end
      end
      for (int i = (base < 0 ? 0 : base); i < versions[u].size(); i++) begin
        version_record v;
        v = versions[u][i];
        if (v.reset_marker || v.frame == null)
          continue;
        if (i > base && (!v.possible() || v.earliest > to))
          continue;
        list.push_back(v);
      end
    endfunction

    function bit word_matches(user_state_t state, int bank, int word, bit [31:0] value);
      int beam;
      if (bank < 8) begin
        beam = bank + 8 * (word & 1);
        return value == state.coefficient[beam];
      end
      if ((word & 1) == 0)
        return value[15:0] == state.t_last[15:0] && angle_distance(signed16(value[31:16]), state.rate, 65536) <= state.rate_error;
      return value[3:0] == state.beam[3:0]
          && angle_distance(value[31:16], state.phase, 65536) <= state.phase_error
          && angle_distance(value[15:4], state.offset, 4096) <= state.offset_error;
    endfunction

    // ------------------------------------------------------------------------
    // Output bus, every core cycle
    // ------------------------------------------------------------------------
    // The interface gives no output in test mode. The falling edge at time
    // zero comes before the netlist has taken any input, so a gate-level run
    // from an all-ones start would be judged on its start state there.
    function void check_output(bit valid, bit last, bit [7:0] tag, bit [63:0] data, bit [7:0] scan);
      if (!judging || in_test_mode || edge_index == 0)
        return;
      if (scan != 0)
        error($sformatf("scan_out 0x%02x in functional mode", scan));
      if (core_in_reset) begin
        if ($realtime - core_reset_time > core_period && (valid || last || tag != 0 || data != 0))
          error($sformatf("outputs active during core reset: valid %0d last %0d tag 0x%02x data %016x", valid, last, tag, data));
        return;
      end
      if (valid && !tag[7]) begin
        if (beat_run > 0 && tag == beat_run_tag && beat_run % BEATS != 0)
          beat_run++;
        else begin
          beat_run = (tag == beat_run_tag) ? beat_run + 1 : 1;
          beat_run_tag = tag;
          observe_beat(tag);
        end
      end else begin
        beat_run = 0;
      end
      if (expected.exists(edge_index)) begin
        request_record request;
        int j;
        request = expected[edge_index];
        j = beat_index[edge_index];
        expected.delete(edge_index);
        beat_index.delete(edge_index);
        check_beat(request, j, valid, last, tag, data);
        return;
      end
      if (!valid) begin
        if (last || tag != 0 || data != 0)
          error($sformatf("idle bus carries last %0d tag 0x%02x data %016x", last, tag, data));
        return;
      end
      if (!tag[7]) begin
        error($sformatf("beat with tag 0x%02x where no beat is due", tag));
        return;
      end
      check_status(last, tag, data);
    endfunction

    // ------------------------------------------------------------------------
    // Quiet state at the end of a test
    // ------------------------------------------------------------------------
    function void check_quiet(string where);
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < pending_reads[lane].size(); i++)
          if (pending_reads[lane][i].fate == FATE_APPLIED)
            error($sformatf("%s: read %s never answered", where, pending_reads[lane][i].label));
      if (expected.size() != 0)
        error($sformatf("%s: %0d beats still due", where, expected.size()));
    endfunction
  endclass

  csi_scoreboard scoreboard;

endpackage
