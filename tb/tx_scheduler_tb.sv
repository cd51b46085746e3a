`timescale 1ns/1ps

`include "tx_scheduler_model.svh"

module tx_scheduler_tb;

  import tx_scheduler_tb_pkg::*;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        doorbell_valid;
  logic        doorbell_ready;
  logic [31:0] doorbell_data;
  logic        return_valid;
  logic        return_ready;
  logic [31:0] return_data;
  logic        select_valid;
  logic        select_ready;
  logic [31:0] select_data;
  logic        ring_in_valid;
  logic        ring_in_start;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tx_scheduler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .doorbell_valid (doorbell_valid),
    .doorbell_ready (doorbell_ready),
    .doorbell_data  (doorbell_data),
    .return_valid   (return_valid),
    .return_ready   (return_ready),
    .return_data    (return_data),
    .select_valid   (select_valid),
    .select_ready   (select_ready),
    .select_data    (select_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string        test_name = "workload";
  int           seed = 1;
  real          clock_period = 1.12;
  real          ring_period = 10.0;
  real          ring_phase = 3.3;
  random_source random;
  bit           settings_ready = 0;

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.12;
    random = new(seed);
    settings_ready = 1;
  end

  // Write bound: about 5 ring cycles of handshake plus 33 frames.
  function automatic real write_bound();
    return 10.0 * ring_period + 120.0 * clock_period;
  endfunction

  function automatic real reload_margin();
    return 4.0 * ring_period + 6.0 * clock_period;
  endfunction

  function automatic real max_real(real a, real b);
    return a > b ? a : b;
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    wait (settings_ready);
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // EVENT TRACE
  string trace[$];

  function automatic void note(string text);
    trace.push_back($sformatf("%t  %s", $realtime, text));
    if (trace.size() > 40) void'(trace.pop_front());
  endfunction

  // The first failure is reported by its own process, which keeps the
  // code inlined at every check small.
  string failure = "";
  real   failure_time = 0.0;

  function automatic void fail(string message);
    if (failure == "") begin
      failure = message;
      failure_time = $realtime;
    end
  endfunction

  initial begin : failure_report
    wait (failure != "");
    $display("%t ERROR: %s", failure_time, failure);
    $display("recent events:");
    foreach (trace[i]) $display("  %s", trace[i]);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic string describe(logic [31:0] word);
    return $sformatf("queue 0x%03h length %0d", word[10:0], word[26:11]);
  endfunction

  // REFERENCE STATES
  // Normally one state. A reset that meets a ring write leaves the write
  // applied or dropped, so both states run until the selections tell them
  // apart.
  scheduler_model candidates[$];
  longint         forks = 0;
  longint         resolutions = 0;

  function automatic scheduler_model model();
    return candidates[0];
  endfunction

  function automatic void dedupe_candidates();
    scheduler_model kept[$];
    foreach (candidates[i]) begin
      bit duplicate;
      duplicate = 0;
      foreach (kept[j])
        if (kept[j].same_state(candidates[i])) duplicate = 1;
      if (!duplicate) kept.push_back(candidates[i]);
    end
    candidates = kept;
    if (candidates.size() > 16) fail("more than 16 reference states open");
  endfunction

  // Fork every state into one with the write dropped and one with it
  // applied. A dropped value below zero keeps each state's own quantum.
  function automatic void fork_write(int level, int index, int dropped, int value);
    scheduler_model grown[$];
    foreach (candidates[i]) begin
      scheduler_model applied;
      applied = candidates[i].copy($sformatf("%s+w", candidates[i].name));
      applied.write_quantum(level, index, value);
      if (dropped >= 0) candidates[i].write_quantum(level, index, dropped);
      grown.push_back(candidates[i]);
      grown.push_back(applied);
    end
    candidates = grown;
    dedupe_candidates();
    forks++;
    note($sformatf("write level %0d index 0x%0h = %0d uncertain, %0d states", level, index, value, candidates.size()));
  endfunction

  function automatic void apply_write(int level, int index, int value);
    foreach (candidates[i]) candidates[i].write_quantum(level, index, value);
  endfunction

  // TRAFFIC SOURCES
  int          doorbell_rate = 0;      // percent of cycles a generated doorbell is offered
  int          return_rate = 0;
  int          select_ready_rate = 100;
  int          traffic_queues[$];
  int          pinned_queues[$];       // never emptied by the generator
  int          empty_percent = 10;
  int          length_profile = 0;     // 0 packet mix, 1 full range, 2 fixed
  int          fixed_length = 1500;
  int          return_profile = 0;     // 0 small corrections, 1 full range, 2 zero
  longint      return_gap_frame = -1;  // frame whose slot 2 the source leaves free
  logic [31:0] doorbell_pending[$];
  logic [31:0] return_pending[$];
  logic [31:0] recent_selections[$];

  function automatic int random_length();
    int pick;
    if (length_profile == 2) return fixed_length;
    pick = random.range(0, 99);
    if (length_profile == 1) begin
      if (pick < 6) return 0;
      if (pick < 12) return 65535;
      if (pick < 18) return random.range(1, 63);
      return random.range(0, 65535);
    end
    if (pick < 35) return random.range(64, 128);
    if (pick < 60) return 1500;
    if (pick < 85) return random.range(64, 1518);
    if (pick < 93) return random.range(1519, 9000);
    if (pick < 97) return 9000;
    return 0;
  endfunction

  function automatic bit is_pinned(int id);
    foreach (pinned_queues[i])
      if (pinned_queues[i] == id) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] generate_doorbell();
    int id;
    if (traffic_queues.size() == 0) return doorbell_word(0, 64, 1);
    id = traffic_queues[random.range(0, traffic_queues.size() - 1)];
    if (is_active(model().queue_state[id]) && !is_pinned(id) && random.chance(empty_percent))
      return doorbell_word(id, random.range(0, 65535), 1);
    return doorbell_word(id, random_length(), 0);
  endfunction

  function automatic logic [31:0] generate_return();
    int id;
    int charged;
    int pick;
    if (recent_selections.size() > 0) begin
      logic [31:0] word;
      word = recent_selections[random.range(0, recent_selections.size() - 1)];
      id = int'(word[10:0]);
      charged = int'(word[26:11]);
    end else begin
      id = traffic_queues.size() > 0 ? traffic_queues[random.range(0, traffic_queues.size() - 1)] : 0;
      charged = 64;
    end
    pick = random.range(0, 99);
    if (return_profile == 2) return return_word(id, 0);
    if (return_profile == 1) begin
      if (pick < 25) return return_word(id, -65536);
      if (pick < 50) return return_word(id, 65535);
      return return_word(id, random.range(-65536, 65535));
    end
    if (pick < 70) return return_word(id, 0);
    if (pick < 95) return return_word(id, random.range(-32, 32));
    return return_word(id, charged - random.range(0, charged + 64));
  endfunction

  // RING SIDE
  typedef struct {
    bit          valid;
    bit          start;
    logic [15:0] data;
    int          frame_id;
  } ring_beat_t;

  typedef struct {
    int          frame_id;
    bit          taken;
    bit          accepted;
    bit          reload;
    logic [15:0] beat3;
  } ring_response_t;

  // ring write bookkeeping: 0 not seen back, 1 accepted, 2 refused, 3 never seen and forked
  typedef struct {
    int  id;
    int  level;
    int  index;
    int  value;
    int  old_value;
    real arrival;
    int  state;
  } ring_write_t;

  ring_beat_t     ring_tx[$];
  ring_beat_t     ring_driven = '{valid: 0, start: 0, data: 0, frame_id: 0};
  ring_response_t ring_responses[$];
  ring_write_t    ring_writes[$];
  int             ring_write_counter = 0;
  int             ring_frame_counter = 0;
  longint         ring_cycle = 0;
  int             ring_low_edges = 0;
  int             ring_high_edges = 0;
  bit             ring_checks_armed = 0;
  longint         ring_resets_seen = 0;
  longint         ring_writes_accepted = 0;
  longint         ring_writes_refused = 0;
  longint         tail_beats_dropped = 0;

  // node as the bench sees it
  bit             node_aligned = 0;
  bit             node_waiting = 1;     // after a ring reset, until a start mark
  int             node_beat = 0;
  int             node_frame = 0;
  bit [3:0]       node_opcode = 0;
  bit [7:0]       node_hop = 0;
  bit [1:0]       node_level = 0;
  int             node_index = 0;
  logic [15:0]    node_value_low = 0;

  // what ring_out must show in the next cycle
  bit             expect_valid = 0;
  bit             expect_start = 0;
  logic [15:0]    expect_data = 0;
  logic [15:0]    expect_mask = 0;
  bit             expect_complete = 0;
  bit             expect_taken = 0;
  int             expect_frame = 0;
  int             expect_kind = 0;      // 1 write, 2 status, 3 clear
  int             expect_write = 0;

  // holding register and reload flag
  bit             holding_pending = 0;
  real            holding_since = 0.0;
  int             reload_state = 1;     // 0, 1, or 2 for either
  bit             reload_rising = 0;
  real            reload_rising_at = 0.0;

  // CORE SIDE TIMING
  typedef enum int {CORE_RESET, CORE_CLEAR, CORE_RUN} core_phase_t;

  core_phase_t core_phase = CORE_RESET;
  int          reset_edges = 0;
  int          clear_edges = 0;
  longint      cycle = 0;
  int          slot = 0;
  longint      frame = 0;
  bit          core_blocked = 1;         // in reset or bank clear as the bench drives it
  real         core_fall_time = -1.0e9;
  real         core_unblock_time = 0.0;
  real         ring_window_until = -1.0; // a ring write may take a slot until then
  bit          doorbell_in_frame = 0;
  logic [31:0] doorbell_in_frame_word = '0;
  bit          model_checks = 1;

  // statistics
  longint      doorbells_taken = 0;
  longint      returns_taken = 0;
  longint      selections_taken = 0;
  longint      forced_slots = 0;
  longint      last_forced_frame = -1000;
  longint      last_free_frame = 0;      // last frame with a slot a ring write could take
  longint      last_doorbell_cycle = 0;
  longint      clears_seen = 0;
  bit          first_slot_doorbell = 0;  // doorbell taken in the first slot 0 after a clear
  int          max_fifo_seen = 0;
  bit          sampled_select_valid = 0;
  bit          measure_shares = 0;
  longint      queue_bytes[QUEUES];
  longint      queue_packets[QUEUES];
  logic [31:0] select_log[$];
  bit          log_selections = 0;

  bit          previous_run = 0;
  bit          previous_select_valid = 0;
  bit          previous_select_ready = 0;
  logic [31:0] previous_select_data = '0;

  // slot in which a word pushed now is first offered
  function automatic int offer_slot();
    return (slot + 2) % 3;
  endfunction

  // Ring writes caught by a core reset are applied or dropped; the core
  // clears every quantum, so the dropped state reads 0.
  function automatic void enter_core_reset();
    foreach (candidates[i]) candidates[i].reset();
    dedupe_candidates();
    doorbell_in_frame = 0;
    reopen_writes_for_core_reset();
    note("core reset");
  endfunction

  function automatic string check_selection(scheduler_model m, bit valid, logic [31:0] data, bit taken);
    bit expected_valid;
    expected_valid = m.expected.size() > 0 && m.expected[0].available <= cycle;
    if (valid && !expected_valid)
      return $sformatf("select_valid 1 with %s (0x%08h) in cycle %0d, no word expected", describe(data), data, cycle);
    if (!valid && expected_valid)
      return $sformatf("select_valid 0 in cycle %0d, expected %s (0x%08h)", cycle, describe(m.expected[0].word), m.expected[0].word);
    if (valid && data !== m.expected[0].word)
      return $sformatf("select_data %s (0x%08h), expected %s (0x%08h)", describe(data), data, describe(m.expected[0].word), m.expected[0].word);
    if (taken) void'(m.expected.pop_front());
    return "";
  endfunction

  // CORE ENGINE
  // Samples every port in the middle of the cycle, runs the reference in
  // frame order, and drives the next cycle's inputs after the rising edge.
  // Tests wait on cycle_done, so they never race the sampling.
  event        cycle_done;
  logic        next_doorbell_valid = 0;
  logic [31:0] next_doorbell_data = '0;
  logic        next_return_valid = 0;
  logic [31:0] next_return_data = '0;
  logic        next_select_ready = 0;
  logic [7:0]  next_scan_in = '0;

  initial begin : core_engine
    logic        s_rst_n;
    logic        s_dv;
    logic        s_dr;
    logic        s_rv;
    logic        s_rr;
    logic        s_sv;
    logic        s_sr;
    logic [31:0] s_dd;
    logic [31:0] s_rd;
    logic [31:0] s_sd;
    bit          doorbell_taken;
    bit          return_taken;
    bit          select_taken;
    bit          entered;
    bit          in_run;

    forever begin
      @(negedge clk);
      s_rst_n = rst_n;
      s_dv = doorbell_valid;
      s_dr = doorbell_ready;
      s_rv = return_valid;
      s_rr = return_ready;
      s_sv = select_valid;
      s_sr = select_ready;
      s_dd = doorbell_data;
      s_rd = return_data;
      s_sd = select_data;
      cycle++;
      doorbell_taken = s_dv && s_dr;
      return_taken = s_rv && s_rr;
      select_taken = s_sv && s_sr;
      entered = 0;
      in_run = 0;

      // reset and clear
      if (!s_rst_n) begin
        if (core_phase != CORE_RESET) begin
          core_phase = CORE_RESET;
          reset_edges = 0;
          enter_core_reset();
        end
        reset_edges++;
        if (reset_edges >= 4 && (s_dr !== 1'b0 || s_rr !== 1'b0 || s_sv !== 1'b0))
          fail($sformatf("ready or select_valid not 0 in core reset (doorbell_ready %b return_ready %b select_valid %b)", s_dr, s_rr, s_sv));
      end else begin
        if (core_phase == CORE_RESET) begin
          core_phase = CORE_CLEAR;
          clear_edges = 0;
        end
        if (core_phase == CORE_CLEAR) begin
          clear_edges++;
          if (s_dr === 1'b1) begin
            if (clear_edges > 137 && !(ring_window_until >= $realtime && clear_edges <= 140))
              fail($sformatf("first doorbell_ready %0d cycles after rst_n rose", clear_edges));
            core_phase = CORE_RUN;
            slot = 0;
            frame = 0;
            last_free_frame = 0;
            last_forced_frame = -1000;
            entered = 1;
            core_blocked = 0;
            core_unblock_time = $realtime;
            clears_seen++;
            first_slot_doorbell = doorbell_taken;
            if (holding_pending) ring_window_until = max_real(ring_window_until, $realtime + write_bound());
            note($sformatf("frames start, %0d cycles after rst_n rose", clear_edges));
          end else begin
            if (s_rr !== 1'b0 || s_sv !== 1'b0 || s_dr !== 1'b0)
              fail($sformatf("ready or select_valid not 0 in bank clear (return_ready %b select_valid %b)", s_rr, s_sv));
            if (clear_edges > 140) fail("no doorbell_ready within 140 cycles of rst_n rising");
          end
        end else if (core_phase == CORE_RUN) begin
          slot = (slot + 1) % 3;
          if (slot == 0) frame++;
        end
        in_run = core_phase == CORE_RUN;
      end

      if (in_run) begin
        // no unknowns on control outputs
        if ($isunknown({s_dr, s_rr, s_sv}) || (s_sv && $isunknown(s_sd)))
          fail("unknown value on a control output");

        // slot rules
        if (s_dr && slot != 0) fail($sformatf("doorbell_ready in slot %0d", slot));
        if (s_rr && slot != 2) fail($sformatf("return_ready in slot %0d", slot));
        if (slot == 2 && s_rv && !s_rr) fail("return refused in slot 2");
        // A ring write takes slot 0 only after 32 whole frames without a free slot.
        if (slot == 0 && s_dv && !s_dr) begin
          if ($realtime > ring_window_until) fail("doorbell refused in slot 0 with no ring write waiting");
          if (frame - last_free_frame < 33)
            fail($sformatf("slot 0 taken by a ring write %0d frames after a free slot", frame - last_free_frame));
          if (frame - last_forced_frame < 33)
            fail($sformatf("slot 0 taken by ring writes %0d frames apart", frame - last_forced_frame));
          forced_slots++;
          last_forced_frame = frame;
          note("slot 0 taken by a ring write");
        end
        if ((slot == 0 && !s_dv) || (slot == 2 && !s_rv)) last_free_frame = frame;

        // selection word and handshake
        if (s_sv && (s_sd[31:27] != 0 || s_sd[26:11] == 0))
          fail($sformatf("malformed selection word 0x%08h", s_sd));
        if (previous_run && previous_select_valid && !previous_select_ready && (!s_sv || s_sd !== previous_select_data))
          fail($sformatf("selection 0x%08h withdrawn or changed before it was taken", previous_select_data));

        // frame order: pick, doorbell, commit, return
        if (slot == 0) begin
          doorbell_in_frame = doorbell_taken;
          doorbell_in_frame_word = s_dd;
        end
        if (doorbell_taken) begin
          doorbells_taken++;
          last_doorbell_cycle = cycle;
          note($sformatf("doorbell %s%s", describe(s_dd), s_dd[27] ? " empty" : ""));
        end

        if (slot == 1) begin
          foreach (candidates[i]) begin
            scheduler_model m;
            bit start;
            int tenant;
            int vf;
            int id;
            logic [31:0] word;
            m = candidates[i];
            start = m.root_has_current() && m.fifo_count(cycle) < FIFO_DEPTH;
            if (m.root_has_current() && !start) m.fifo_full_frames++;
            if (i == 0 && !start) last_free_frame = frame;
            if (start) begin
              m.starts++;
              void'(m.pick(tenant, vf, id));
            end
            if (doorbell_in_frame) m.doorbell(doorbell_in_frame_word);
            if (start) begin
              if (m.commit(tenant, vf, id, word)) begin
                m.expected.push_back('{word: word, available: cycle + 3});
                if (i == 0) note($sformatf("start %s", describe(word)));
              end else if (i == 0) note($sformatf("start on queue 0x%03h dropped", id));
            end
            if (m.fifo_count(cycle) > max_fifo_seen) max_fifo_seen = m.fifo_count(cycle);
          end
          doorbell_in_frame = 0;
        end

        if (return_taken) begin
          returns_taken++;
          foreach (candidates[i]) candidates[i].return_bytes(s_rd);
          note($sformatf("return queue 0x%03h difference %0d", s_rd[10:0], $signed(s_rd[27:11])));
        end

        if (model_checks) begin
          scheduler_model survivors[$];
          string first_message;
          survivors.delete();
          first_message = "";
          foreach (candidates[i]) begin
            string message;
            message = check_selection(candidates[i], s_sv, s_sd, select_taken);
            if (message == "" && candidates[i].error != "") message = {"reference: ", candidates[i].error};
            if (message == "") survivors.push_back(candidates[i]);
            else if (first_message == "") first_message = message;
          end
          if (survivors.size() == 0) fail(first_message);
          if (survivors.size() < candidates.size()) begin
            note($sformatf("%0d of %0d reference states left", survivors.size(), candidates.size()));
            if (survivors.size() == 1) resolutions++;
          end
          candidates = survivors;
        end

        if (select_taken) begin
          selections_taken++;
          recent_selections.push_back(s_sd);
          if (recent_selections.size() > 32) void'(recent_selections.pop_front());
          if (measure_shares) begin
            queue_bytes[s_sd[10:0]] += s_sd[26:11];
            queue_packets[s_sd[10:0]]++;
          end
          if (log_selections) select_log.push_back(s_sd);
          note($sformatf("taken %s", describe(s_sd)));
        end
      end

      previous_run = in_run;
      previous_select_valid = s_sv;
      previous_select_ready = s_sr;
      previous_select_data = s_sd;
      sampled_select_valid = in_run && s_sv;

      // doorbell source, with noise in the bits that are ignored
      if (!s_dv || doorbell_taken) begin
        if (doorbell_pending.size() > 0) begin
          next_doorbell_valid = 1'b1;
          next_doorbell_data = doorbell_pending.pop_front() | {4'(random.next()), 28'h0};
        end else if (doorbell_rate > 0 && random.chance(doorbell_rate)) begin
          next_doorbell_valid = 1'b1;
          next_doorbell_data = generate_doorbell() | {4'(random.next()), 28'h0};
        end else begin
          next_doorbell_valid = 1'b0;
          next_doorbell_data = random.next();
        end
      end

      // return source
      if (!s_rv || return_taken) begin
        if (in_run && (slot == 2 ? frame + 1 : frame) == return_gap_frame) begin
          next_return_valid = 1'b0;
          next_return_data = random.next();
        end else if (return_pending.size() > 0) begin
          next_return_valid = 1'b1;
          next_return_data = return_pending.pop_front() | {4'(random.next()), 28'h0};
        end else if (return_rate > 0 && random.chance(return_rate)) begin
          next_return_valid = 1'b1;
          next_return_data = generate_return() | {4'(random.next()), 28'h0};
        end else begin
          next_return_valid = 1'b0;
          next_return_data = random.next();
        end
      end

      // select sink
      next_select_ready = random.chance(select_ready_rate);
      next_scan_in = 8'(random.next());

      // Inputs change shortly after the edge, because flops behind clock
      // gates see the edge one evaluation later than clk itself.
      -> cycle_done;
      @(posedge clk);
      #(clock_period / 10.0);
      doorbell_valid <= next_doorbell_valid;
      doorbell_data <= next_doorbell_data;
      return_valid <= next_return_valid;
      return_data <= next_return_data;
      select_ready <= next_select_ready;
      scan_in <= next_scan_in;
    end
  end

  function automatic void settle_reload(real now);
    if (reload_rising && now >= reload_rising_at) begin
      reload_state = 1;
      reload_rising = 0;
    end
  endfunction

  function automatic void reload_on_core_reset(real now);
    settle_reload(now);
    if (reload_state != 1) begin
      reload_state = 2;
      reload_rising = 1;
      reload_rising_at = now + reload_margin();
    end
  endfunction

  function automatic void reload_on_clear(real now);
    settle_reload(now);
    if (core_blocked && now >= core_fall_time + reload_margin()) begin
      reload_state = 1;
      reload_rising = 0;
    end else if (!core_blocked && !reload_rising && now >= core_unblock_time + reload_margin()) begin
      reload_state = 0;
    end else begin
      reload_state = 2;
    end
  endfunction

  // 1 must accept, 0 must refuse, 2 either. The core copies nothing while
  // it is in reset or clearing, so a write taken then stays held.
  function automatic int holding_expectation(real now);
    real free_at;
    if (!holding_pending) return 1;
    free_at = max_real(holding_since, core_unblock_time) + write_bound();
    if (core_blocked) begin
      if (core_fall_time >= free_at) begin
        holding_pending = 0;
        return 1;
      end
      if (core_fall_time + 10.0 * clock_period < holding_since) return 0;
      return 2;
    end
    if (now >= free_at) begin
      holding_pending = 0;
      return 1;
    end
    return 2;
  endfunction

  function automatic int find_write(int id);
    foreach (ring_writes[i])
      if (ring_writes[i].id == id) return i;
    return -1;
  endfunction

  function automatic void prune_writes(real now);
    while (ring_writes.size() > 0 && ring_writes[0].arrival < now - 4.0 * write_bound())
      void'(ring_writes.pop_front());
  endfunction

  function automatic void reopen_writes_for_core_reset();
    foreach (ring_writes[i])
      if ((ring_writes[i].state == 1 || ring_writes[i].state == 3) && ring_writes[i].arrival >= core_fall_time - write_bound())
        fork_write(ring_writes[i].level, ring_writes[i].index, 0, ring_writes[i].value);
  endfunction

  function automatic void write_seen(int id, bit accepted);
    int i;
    i = find_write(id);
    if (i < 0) return;
    if (!accepted) begin
      ring_writes[i].state = 2;
      ring_writes_refused++;
      note($sformatf("ring write level %0d index 0x%0h refused", ring_writes[i].level, ring_writes[i].index));
      return;
    end
    ring_writes[i].state = 1;
    ring_writes_accepted++;
    holding_pending = 1;
    holding_since = ring_writes[i].arrival;
    note($sformatf("ring write level %0d index 0x%0h = %0d accepted", ring_writes[i].level, ring_writes[i].index, ring_writes[i].value));
    if (core_fall_time >= ring_writes[i].arrival - 10.0 * clock_period)
      fork_write(ring_writes[i].level, ring_writes[i].index, -1, ring_writes[i].value);
    else
      apply_write(ring_writes[i].level, ring_writes[i].index, ring_writes[i].value);
  endfunction

  function automatic void enter_ring_reset(real now);
    foreach (ring_writes[i]) begin
      if (ring_writes[i].arrival >= now - write_bound() && (ring_writes[i].state == 1 || ring_writes[i].state == 0 || ring_writes[i].state == 3)) begin
        int dropped;
        dropped = core_fall_time >= ring_writes[i].arrival - 10.0 * clock_period ? 0 : ring_writes[i].old_value;
        fork_write(ring_writes[i].level, ring_writes[i].index, dropped, ring_writes[i].value);
        if (ring_writes[i].state == 0) ring_writes[i].state = 3;
      end
    end
    holding_pending = 0;
    reload_state = 1;
    reload_rising = 0;
    node_aligned = 0;
    node_waiting = 1;
    ring_resets_seen++;
    note("ring reset");
  endfunction

  function automatic int masked_index(int level, int index);
    if (level == LEVEL_TENANT) return index & 15;
    if (level == LEVEL_VF) return index & 255;
    return index & 2047;
  endfunction

  // One beat through the node. In shadow mode the beat arrives as the
  // reset takes hold: nothing comes out, but a write may still be taken.
  function automatic void node_beat_in(bit valid, bit start, logic [15:0] data, int frame_id, bit shadow);
    real now;
    now = $realtime;
    expect_valid = valid;
    expect_start = start;
    expect_data = data;
    expect_mask = 16'hFFFF;
    expect_complete = 0;
    expect_taken = 0;
    expect_kind = 0;
    if (!valid) return;

    // The rest of a frame cut by a ring reset is dropped, so that it ends
    // short downstream.
    if (node_waiting && !start) begin
      expect_valid = 0;
      if (!shadow) tail_beats_dropped++;
      return;
    end
    if (start) begin
      node_waiting = 0;
      node_aligned = 1;
      node_beat = 0;
      node_frame = frame_id;
      node_opcode = data[15:12];
      node_hop = data[7:0];
      expect_data[7:0] = data[7:0] - 8'd1;
      return;
    end
    if (!node_aligned) return;
    node_beat++;
    if (node_beat == 1) begin
      node_level = data[13:12];
      node_index = int'(data[10:0]);
      return;
    end
    if (node_beat == 2) begin
      node_value_low = data;
      return;
    end

    // beat 3 completes the frame
    node_aligned = 0;
    expect_complete = 1;
    expect_frame = node_frame;
    if (node_hop != 0) return;
    if (node_opcode == 4'h1 && node_level != 2'd3) begin
      int verdict;
      int index;
      int value;
      verdict = holding_expectation(now);
      index = masked_index(node_level, node_index);
      value = int'({data[3:0], node_value_low});
      expect_taken = 1;
      expect_kind = 1;
      if (verdict == 2) expect_mask[15] = 1'b0;
      else expect_data[15] = verdict[0];
      if (verdict != 0) begin
        ring_write_counter++;
        ring_writes.push_back('{id: ring_write_counter, level: node_level, index: index, value: value,
                                old_value: model().quantum(node_level, index), arrival: now, state: 0});
        expect_write = ring_write_counter;
      end else begin
        expect_write = 0;
      end
      ring_window_until = max_real(ring_window_until, now + write_bound());
      prune_writes(now);
    end else if (node_opcode == 4'h2) begin
      int verdict;
      expect_taken = 1;
      expect_kind = 2;
      expect_data[15] = 1'b1;
      settle_reload(now);
      if (core_blocked && now >= core_fall_time + reload_margin()) reload_state = 1;
      verdict = reload_state;
      if (verdict == 2) expect_mask[8] = 1'b0;
      else expect_data[8] = verdict[0];
    end else if (node_opcode == 4'h3) begin
      expect_taken = 1;
      expect_kind = 3;
      expect_data[15] = 1'b1;
      if (!shadow) reload_on_clear(now);
    end
  endfunction

  // RING ENGINE
  event        ring_cycle_done;
  ring_beat_t  next_beat;

  initial begin : ring_engine
    logic        s_ring_rst_n;
    logic        s_in_valid;
    logic        s_in_start;
    logic [15:0] s_in_data;
    logic        s_out_valid;
    logic        s_out_start;
    logic [15:0] s_out_data;
    bit          node_takes;
    ring_beat_t  beat;

    forever begin
      @(negedge ring_clk);
      s_ring_rst_n = ring_rst_n;
      s_in_valid = ring_in_valid;
      s_in_start = ring_in_start;
      s_in_data = ring_in_data;
      s_out_valid = ring_out_valid;
      s_out_start = ring_out_start;
      s_out_data = ring_out_data;
      ring_cycle++;

      if (!s_ring_rst_n) begin
        ring_low_edges++;
        ring_high_edges = 0;
        if (ring_low_edges >= 3) ring_checks_armed = 1;
      end else begin
        if (ring_high_edges < 1000) ring_high_edges++;
        ring_low_edges = 0;
      end
      node_takes = s_ring_rst_n ? ring_high_edges >= 3 : ring_low_edges == 1;

      if (s_in_valid) note($sformatf("ring in  %s0x%04h", s_in_start ? "start " : "", s_in_data));
      if (s_out_valid) note($sformatf("ring out %s0x%04h", s_out_start ? "start " : "", s_out_data));

      // output against the beat taken one cycle earlier
      if (ring_checks_armed) begin
        if ($isunknown(s_out_valid) || (s_out_valid && $isunknown({s_out_start, s_out_data}))) begin
          fail("unknown value on ring_out");
        end else if (s_out_valid !== expect_valid) begin
          fail($sformatf("ring_out_valid %b, expected %b", s_out_valid, expect_valid));
        end else if (s_out_valid) begin
          if (s_out_start !== expect_start)
            fail($sformatf("ring_out_start %b, expected %b", s_out_start, expect_start));
          if ((s_out_data & expect_mask) !== (expect_data & expect_mask))
            fail($sformatf("ring_out_data 0x%04h, expected 0x%04h (mask 0x%04h)", s_out_data, expect_data, expect_mask));
          if (expect_complete) begin
            ring_responses.push_back('{frame_id: expect_frame, taken: expect_taken, accepted: s_out_data[15],
                                       reload: s_out_data[8], beat3: s_out_data});
            if (ring_responses.size() > 64) void'(ring_responses.pop_front());
            if (expect_kind == 1 && expect_write != 0) write_seen(expect_write, s_out_data[15]);
          end
        end
      end

      // node
      if (node_takes) begin
        node_beat_in(s_in_valid, s_in_start, s_in_data, ring_driven.frame_id, 0);
      end else begin
        if (!s_ring_rst_n && ring_low_edges == 2) begin
          node_beat_in(s_in_valid, s_in_start, s_in_data, ring_driven.frame_id, 1);
          enter_ring_reset($realtime);
        end
        expect_valid = 0;
        expect_complete = 0;
        node_aligned = 0;
        node_waiting = 1;
      end

      // master
      if (ring_tx.size() > 0) beat = ring_tx.pop_front();
      else beat = '{valid: 0, start: 0, data: 16'(random.next()), frame_id: 0};
      next_beat = beat;

      -> ring_cycle_done;
      @(posedge ring_clk);
      #(ring_period / 10.0);
      ring_driven = next_beat;
      ring_in_valid <= next_beat.valid;
      ring_in_start <= next_beat.valid && next_beat.start;
      ring_in_data <= next_beat.data;
    end
  end

  // RING MASTER
  // One process sends every frame, so the tasks below stay thin.
  typedef struct {
    bit [3:0]  opcode;
    bit [7:0]  hop;
    int        level;
    int        index;
    int        value;
    int        gap;
    bit [15:0] beat3_flags;
    int        beats;
    bit        wait_back;     // wait for the frame to come back
    bit        until_accepted;
  } ring_request_t;

  typedef struct {
    bit             got;
    ring_response_t response;
  } ring_result_t;

  ring_request_t ring_requests[$];
  ring_result_t  ring_results[int];
  int            ring_tickets = 0;
  int            ring_served = 0;
  event          ring_requested;
  event          ring_answered;

  initial begin : ring_master
    ring_request_t request;
    ring_result_t  result;
    logic [15:0]   data[4];
    int            id;
    int            idle;
    forever begin
      while (ring_requests.size() == 0) @(ring_requested);
      request = ring_requests[0];
      result.got = 0;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        id = ++ring_frame_counter;
        data[0] = {request.opcode, 4'h0, request.hop};
        data[1] = {2'b00, 2'(request.level), 1'b0, 11'(request.index)};
        data[2] = 16'(request.value);
        data[3] = request.beat3_flags | {12'h000, 4'(request.value >> 16)};
        for (int b = 0; b < request.beats; b++) begin
          if (b > 0)
            for (int g = 0; g < request.gap; g++) ring_tx.push_back('{valid: 0, start: 0, data: 16'(random.next()), frame_id: 0});
          ring_tx.push_back('{valid: 1, start: b == 0, data: data[b], frame_id: id});
        end
        if (!request.wait_back) break;
        result.got = 0;
        idle = 0;
        while (!result.got && idle < 12) begin
          @(ring_cycle_done);
          foreach (ring_responses[i]) begin
            if (!result.got && ring_responses[i].frame_id == id) begin
              result.response = ring_responses[i];
              ring_responses.delete(i);
              result.got = 1;
            end
          end
          if (ring_tx.size() == 0) idle++;
        end
        if (!request.until_accepted || !result.got || result.response.accepted) break;
        repeat (2) @(ring_cycle_done);
      end
      ring_results[ring_served] = result;
      void'(ring_requests.pop_front());
      ring_served++;
      -> ring_answered;
    end
  end

  task automatic ring_send(input ring_request_t request, output bit got, output ring_response_t response);
    int ticket;
    ticket = ring_tickets++;
    ring_requests.push_back(request);
    -> ring_requested;
    while (ring_served <= ticket) @(ring_answered);
    got = ring_results[ticket].got;
    response = ring_results[ticket].response;
    ring_results.delete(ticket);
  endtask

  // Queue a frame, or part of one, without waiting for it.
  task automatic ring_frame(input bit [3:0] opcode, input bit [7:0] hop, input int level, input int index,
                            input int value, input int gap, input int beats);
    bit got;
    ring_response_t response;
    ring_send('{opcode: opcode, hop: hop, level: level, index: index, value: value, gap: gap, beat3_flags: 0,
                beats: beats, wait_back: 0, until_accepted: 0}, got, response);
  endtask

  task automatic ring_transaction(input bit [3:0] opcode, input bit [7:0] hop, input int level, input int index,
                                  input int value, input int gap, input bit [15:0] beat3_flags,
                                  output bit got, output ring_response_t response);
    ring_send('{opcode: opcode, hop: hop, level: level, index: index, value: value, gap: gap, beat3_flags: beat3_flags,
                beats: 4, wait_back: 1, until_accepted: 0}, got, response);
  endtask

  // Retried until the node accepts it.
  task automatic ring_write(input int level, input int index, input int value);
    bit got;
    ring_response_t response;
    ring_send('{opcode: 4'h1, hop: 0, level: level, index: index, value: value, gap: 0, beat3_flags: 0,
                beats: 4, wait_back: 1, until_accepted: 1}, got, response);
    if (!got) fail($sformatf("ring write level %0d index 0x%0h never came back", level, index));
    else if (!response.accepted) fail($sformatf("ring write level %0d index 0x%0h never accepted", level, index));
  endtask

  task automatic ring_status(output bit flag);
    bit got;
    ring_response_t response;
    ring_transaction(4'h2, 8'd0, 0, 0, 0, 0, 16'h0000, got, response);
    if (!got) fail("status frame never came back");
    else if (!response.accepted) fail("status frame not accepted");
    flag = response.reload;
  endtask

  task automatic ring_clear();
    bit got;
    ring_response_t response;
    ring_transaction(4'h3, 8'd0, 0, 0, 0, 0, 16'h0000, got, response);
    if (!got) fail("clear reload frame never came back");
    else if (!response.accepted) fail("clear reload frame not accepted");
  endtask

  task automatic expect_reload(input bit wanted, input string where);
    bit flag;
    ring_status(flag);
    if (flag !== wanted) fail($sformatf("reload flag %b %s, expected %b", flag, where, wanted));
  endtask

  // Clear the flag once the core has been out of reset long enough for the
  // clear to stick, and read it back.
  task automatic clear_reload();
    while (core_blocked || $realtime < core_unblock_time + reload_margin()) @(ring_cycle_done);
    ring_clear();
    expect_reload(0, "after clear reload");
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_frames(input int count);
    longint target;
    int guard;
    target = frame + count;
    guard = 0;
    while (frame < target || core_phase != CORE_RUN) begin
      @(cycle_done);
      guard++;
      if (guard > count * 3 + 2000) fail("frames stopped");
    end
  endtask

  task automatic wait_slot(input int wanted);
    int guard;
    guard = 0;
    do begin
      @(cycle_done);
      guard++;
      if (guard > 2000) fail("no frames to wait for");
    end while (core_phase != CORE_RUN || offer_slot() != wanted);
  endtask

  task automatic wait_running();
    int guard;
    guard = 0;
    while (core_phase != CORE_RUN) begin
      @(cycle_done);
      guard++;
      if (guard > 100000) fail("core never left reset");
    end
  endtask

  task automatic wait_ring_live();
    while (!ring_rst_n || ring_high_edges < 3) @(ring_cycle_done);
  endtask

  task automatic wait_sources_drained();
    int guard;
    guard = 0;
    while (doorbell_pending.size() > 0 || return_pending.size() > 0 || doorbell_valid || return_valid) begin
      @(cycle_done);
      guard++;
      if (guard > 20000) fail("doorbell or return source never drained");
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    wait_sources_drained();
    while (model().active_queues != 0 || model().expected.size() != 0 || select_valid) begin
      @(cycle_done);
      guard++;
      if (guard > 20000) fail("block never went idle");
    end
    wait_frames(2);
  endtask

  // Stop the generators and empty every active queue.
  task automatic quiesce();
    doorbell_rate = 0;
    return_rate = 0;
    wait_sources_drained();
    select_ready_rate = 100;
    for (int id = 0; id < QUEUES; id++)
      if (is_active(model().queue_state[id])) doorbell_pending.push_back(doorbell_word(id, 0, 1));
    wait_idle();
  endtask

  // Quanta go in while the block is idle, and traffic waits out the write
  // bound, so the slot each write takes cannot change a selection.
  task automatic settle_writes();
    real deadline;
    deadline = $realtime + write_bound();
    while ($realtime < deadline) @(cycle_done);
  endtask

  task automatic activate(input int id, input int length);
    doorbell_pending.push_back(doorbell_word(id, length, 0));
  endtask

  task automatic deactivate(input int id);
    doorbell_pending.push_back(doorbell_word(id, 0, 1));
  endtask

  // Resets change a quarter period after a rising edge, away from both
  // the edges and the sampling point.
  task automatic core_reset_assert();
    @(posedge clk);
    #(clock_period / 4.0);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    core_blocked = 1;
    reload_on_core_reset($realtime);
  endtask

  task automatic core_reset_release(input int low_cycles);
    repeat (low_cycles) @(posedge clk);
    #(clock_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int low_cycles);
    core_reset_assert();
    core_reset_release(low_cycles);
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release(input int low_cycles);
    repeat (low_cycles) @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_bench();
    repeat (6) @(ring_cycle_done);
    ring_reset_release(1);
    core_reset_release(1);
    wait_running();
    wait_ring_live();
    expect_reload(1, "after both resets");
  endtask

  // Activate one queue under the node and one sibling it, so that the
  // node's quantum shows in the order of selections.
  task automatic probe_node(input int level, input int index);
    int member;
    int sibling;
    if (level == LEVEL_QUEUE) begin
      member = index;
      sibling = index ^ 1;
    end else if (level == LEVEL_VF) begin
      member = index * 8;
      sibling = (index ^ 1) * 8;
    end else begin
      member = index * 128;
      sibling = (index ^ 1) * 128;
    end
    activate(member, 200);
    activate(sibling, 200);
    wait_frames(48);
    deactivate(member);
    deactivate(sibling);
    wait_idle();
  endtask

  task automatic expect_resolved(input string where);
    if (candidates.size() != 1) fail($sformatf("%0d reference states still open %s", candidates.size(), where));
  endtask

  task automatic clear_share_counters();
    foreach (queue_bytes[i]) begin
      queue_bytes[i] = 0;
      queue_packets[i] = 0;
    end
  endtask

  `include "tx_scheduler_tests.svh"

  // WATCHDOG
  initial begin
    wait (settings_ready);
    #(watchdog_ns());
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns()));
  end

  // MAIN
  task automatic finish_run();
    foreach (candidates[i])
      if (candidates[i].check_consistency() != "") fail({"reference: ", candidates[i].check_consistency()});
    wait_cycles(4);
    $display("selections %0d, doorbells %0d, returns %0d, ring writes accepted %0d refused %0d, core clears %0d, ring resets %0d",
             selections_taken, doorbells_taken, returns_taken, ring_writes_accepted, ring_writes_refused, clears_seen, ring_resets_seen);
    $display("reference: %0d drops, %0d frames with the FIFO full, %0d uncertain writes forked, %0d resolved by selections",
             model().drops, model().fifo_full_frames, forks, resolutions);
    $display("ring: %0d beats of cut frames dropped after a ring reset, %0d slot 0 frames taken by writes",
             tail_beats_dropped, forced_slots);
    if (failure == "") begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    scheduler_model initial_state;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    doorbell_valid = 1'b0;
    doorbell_data = '0;
    return_valid = 1'b0;
    return_data = '0;
    select_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    scan_enable = 1'b0;
    scan_in = '0;
    initial_state = new("reference");
    candidates.push_back(initial_state);
    clear_share_counters();
    wait (settings_ready);
    $display("test %s seed %0d clock period %0.3f ns", test_name, seed, clock_period);
    if (!known_test(test_name)) fail($sformatf("unknown test %s", test_name));
  end

endmodule
