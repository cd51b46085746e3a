  // COMMON STEPS
  task automatic wait_for_state(input int id, input bit [1:0] queue_state, input int other, input bit [1:0] other_state);
    int guard;
    guard = 0;
    while (!(model().queue_state[id] == queue_state && model().queue_state[other] == other_state)) begin
      @(cycle_done);
      guard++;
      if (guard > 3000) fail($sformatf("queue 0x%03h never reached the state wanted", id));
    end
  endtask

  task automatic wait_for_vf_state(input int vf, input bit [1:0] vf_state, input int other, input bit [1:0] other_state);
    int guard;
    guard = 0;
    while (!(model().vf_state[vf] == vf_state && model().vf_state[other] == other_state)) begin
      @(cycle_done);
      guard++;
      if (guard > 3000) fail($sformatf("VF 0x%02h never reached the state wanted", vf));
    end
  endtask

  task automatic wait_for_tenant_state(input int tenant, input bit [1:0] tenant_state, input int other, input bit [1:0] other_state);
    int guard;
    guard = 0;
    while (!(model().tenant_state[tenant] == tenant_state && model().tenant_state[other] == other_state)) begin
      @(cycle_done);
      guard++;
      if (guard > 3000) fail($sformatf("tenant %0d never reached the state wanted", tenant));
    end
  endtask

  task automatic count_packets(input int ids[$], input int frames, output longint packets[$]);
    clear_share_counters();
    measure_shares = 1;
    wait_frames(frames);
    measure_shares = 0;
    packets.delete();
    foreach (ids[i]) packets.push_back(queue_packets[ids[i]]);
  endtask

  // Start the generators on a fresh random mix.
  task automatic random_traffic_start(input int universe[$]);
    int count;
    traffic_queues.delete();
    pinned_queues.delete();
    count = random.range(1, universe.size());
    for (int i = 0; i < count; i++) traffic_queues.push_back(universe[random.range(0, universe.size() - 1)]);
    doorbell_rate = random.chance(40) ? 100 : random.range(5, 100);
    return_rate = random.chance(40) ? 100 : random.range(0, 100);
    select_ready_rate = random.chance(50) ? 100 : random.range(5, 100);
    empty_percent = random.range(0, 40);
    length_profile = random.range(0, 1);
    return_profile = random.chance(80) ? 0 : 1;
  endtask

  task automatic random_quanta(input int universe[$], input int count);
    for (int i = 0; i < count; i++) begin
      int id;
      int level;
      int index;
      int value;
      int pick;
      id = universe[random.range(0, universe.size() - 1)];
      level = random.range(0, 2);
      index = level == LEVEL_TENANT ? id / 128 : level == LEVEL_VF ? id / 8 : id;
      pick = random.range(0, 99);
      value = pick < 5 ? 0 : pick < 10 ? QUANTUM_MAX : pick < 15 ? random.range(1, 63) : random.range(64, 40000);
      ring_write(level, index, value);
    end
    settle_writes();
  endtask

  // Ring reset, then a status frame whose first beat arrives in the first
  // cycle the node works again. Beats still queued are dropped with it.
  task automatic ring_reset_then_status(input int low_cycles, output bit flag);
    bit got;
    ring_response_t response;
    ring_reset_assert();
    ring_reset_release(low_cycles);
    @(ring_cycle_done);
    ring_tx.delete();
    ring_transaction(4'h2, 8'd0, 0, 0, 0, 0, 16'h0000, got, response);
    if (!got) fail("status frame sent right after the ring reset never came back");
    else if (!response.accepted) fail("status frame sent right after the ring reset not accepted");
    flag = response.reload;
  endtask

  // Ring reset in the middle of a slow frame, whose remaining beats and a
  // status frame behind them arrive after the node works again.
  task automatic ring_reset_keeping_tail(input int offset, output bit flag);
    bit got;
    ring_response_t response;
    ring_frame(4'h1, 8'd0, LEVEL_QUEUE, 20, 7000 + offset, 6, 4);
    repeat (offset) @(ring_cycle_done);
    ring_reset_assert();
    ring_reset_release(4);
    wait_ring_live();
    ring_transaction(4'h2, 8'd0, 0, 0, 0, 0, 16'h0000, got, response);
    if (!got) fail("status frame behind a cut frame never came back");
    else if (!response.accepted) fail("status frame behind a cut frame not accepted");
    flag = response.reload;
  endtask

  task automatic expect_forwarded(input bit [3:0] opcode, input bit [7:0] hop, input int level, input int index,
                                  input int value, input bit [15:0] beat3_flags);
    bit got;
    ring_response_t response;
    ring_transaction(opcode, hop, level, index, value, 0, beat3_flags, got, response);
    if (!got) fail($sformatf("frame opcode %0h hop %0d never came back", opcode, hop));
    if (response.taken) fail("bench expected the frame to pass the node");
  endtask

  // Load quanta for a set of queues and their VFs and tenants.
  task automatic load_tree(input int ids[$]);
    int done_tenant[int];
    int done_vf[int];
    foreach (ids[i]) begin
      if (!done_tenant.exists(ids[i] / 128)) begin
        ring_write(LEVEL_TENANT, ids[i] / 128, random.range(4000, 20000));
        done_tenant[ids[i] / 128] = 1;
      end
      if (!done_vf.exists(ids[i] / 8)) begin
        ring_write(LEVEL_VF, ids[i] / 8, random.range(3000, 12000));
        done_vf[ids[i] / 8] = 1;
      end
      ring_write(LEVEL_QUEUE, ids[i], random.range(1500, 9000));
    end
    settle_writes();
  endtask

  // The window runs from one slot 1 to another, so it holds whole frames.
  // A selection dropped by the doorbell of its own frame used its slot all
  // the same, so the selection rate counts starts: words and drops, both
  // checked against the reference.
  task automatic measure_window(input int frames, output real per_selection, output real per_doorbell, output real per_return);
    longint cycle_start;
    longint starts_start;
    longint words_start;
    longint doorbells_start;
    longint returns_start;
    int     guard;
    guard = 0;
    do begin
      @(cycle_done);
      if (++guard > 2000) fail("no frames to measure");
    end while (core_phase != CORE_RUN || slot != 1);
    cycle_start = cycle;
    starts_start = model().starts;
    words_start = selections_taken;
    doorbells_start = doorbells_taken;
    returns_start = returns_taken;
    repeat (frames * 3) @(cycle_done);
    per_selection = real'(cycle - cycle_start) / (real'(model().starts - starts_start) + 1.0e-9);
    per_doorbell = real'(cycle - cycle_start) / (real'(doorbells_taken - doorbells_start) + 1.0e-9);
    per_return = real'(cycle - cycle_start) / (real'(returns_taken - returns_start) + 1.0e-9);
    $display("window of %0d cycles: %0d selections started, %0d words taken, %0d doorbells, %0d returns",
             cycle - cycle_start, model().starts - starts_start, selections_taken - words_start,
             doorbells_taken - doorbells_start, returns_taken - returns_start);
  endtask

  // WORKLOAD
  // Every source saturated over 128 queues in all 16 tenants, with the
  // packet mix of a busy port.
  task automatic test_workload();
    int ids[$];
    real per_selection;
    real per_doorbell;
    real per_return;
    start_bench();
    clear_reload();

    for (int t = 0; t < 16; t++)
      for (int v = 0; v < 2; v++)
        for (int q = 0; q < 4; q++) ids.push_back(queue_id(t, v * 5 + t % 3, q * 2 + v));
    load_tree(ids);

    traffic_queues = ids;
    for (int t = 0; t < 16; t += 2) begin
      pinned_queues.push_back(ids[t * 8]);
      activate(ids[t * 8], 1500);
    end
    length_profile = 0;
    empty_percent = 12;
    return_profile = 0;
    doorbell_rate = 100;
    return_rate = 100;
    select_ready_rate = 100;
    wait_frames(300);

    measure_window(3000, per_selection, per_doorbell, per_return);
    $display("FIGURE cycles_per_selection %0.3f", per_selection);
    $display("FIGURE cycles_per_doorbell %0.3f", per_doorbell);
    $display("FIGURE cycles_per_return %0.3f", per_return);
    if (per_selection > 3.001 || per_doorbell > 3.001 || per_return > 3.001)
      fail("sustained rate below one selection, doorbell and return per frame");
    $display("workload: %0d queues active at the end, %0d selections dropped", model().active_queues, model().drops);

    quiesce();
    expect_reload(0, "after the workload");
  endtask

  // LATENCY
  task automatic test_latency();
    start_bench();
    for (int i = 0; i < 10; i++) begin
      int id;
      longint count;
      longint taken_at;
      int guard;
      id = queue_id(random.range(0, 15), random.range(0, 15), random.range(0, 7));
      wait_cycles(random.range(0, 5));
      count = doorbells_taken;
      activate(id, random.range(0, 3000));
      guard = 0;
      while (doorbells_taken == count) begin
        @(cycle_done);
        if (++guard > 100) fail("doorbell not taken");
      end
      taken_at = last_doorbell_cycle;
      guard = 0;
      while (!sampled_select_valid) begin
        @(cycle_done);
        if (++guard > 100) fail("no selection after a doorbell on an idle block");
      end
      if (i == 0) $display("FIGURE doorbell_to_select_cycles %0d", cycle - taken_at);
      if (cycle - taken_at != 7)
        fail($sformatf("doorbell to select_valid took %0d cycles on an idle block", cycle - taken_at));
      deactivate(id);
      wait_idle();
    end
  endtask

  // NEIGHBOURS
  task automatic test_neighbours();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    longint drops_before;
    bit seen;
    start_bench();
    clear_reload();
    a = queue_id(0, 0, 0);
    b = queue_id(0, 0, 1);
    c = queue_id(0, 1, 0);
    d = queue_id(1, 0, 0);
    e = queue_id(0, 0, 5);
    f = queue_id(2, 3, 5);
    ring_write(LEVEL_TENANT, 0, 4000);
    ring_write(LEVEL_TENANT, 1, 3000);
    ring_write(LEVEL_TENANT, 2, 2000);
    ring_write(LEVEL_VF, 0, 3000);
    ring_write(LEVEL_VF, 1, 2500);
    ring_write(LEVEL_VF, 16, 2000);
    ring_write(LEVEL_VF, 2 * 16 + 3, 1800);
    ring_write(LEVEL_QUEUE, a, 1000);
    ring_write(LEVEL_QUEUE, b, 2500);
    ring_write(LEVEL_QUEUE, c, 700);
    ring_write(LEVEL_QUEUE, d, 1200);
    ring_write(LEVEL_QUEUE, e, 40000);
    ring_write(LEVEL_QUEUE, f, 900);
    settle_writes();

    // doorbell, selection and return on one queue, in one frame and across frames
    activate(a, 300);
    wait_frames(3);
    for (int i = 0; i < 18; i++) begin
      wait_slot(i % 3);
      activate(a, 64 + 97 * i);
      return_pending.push_back(return_word(a, 50 * i - 400));
      wait_frames(2);
    end

    // two doorbells on one queue in consecutive frames
    for (int i = 0; i < 4; i++) begin
      wait_slot(2);
      activate(a, 1500 - 300 * i);
      activate(a, 200 + i);
      wait_frames(3);
    end

    // returns in consecutive frames around a selection
    wait_slot(2);
    return_pending.push_back(return_word(a, 700));
    return_pending.push_back(return_word(a, -900));
    return_pending.push_back(return_word(a, 0));
    wait_frames(4);

    // empty flag on an idle queue, zero difference
    deactivate(c);
    return_pending.push_back(return_word(c, 0));
    wait_frames(3);

    // the picked queue emptied by the doorbell of its own frame
    drops_before = model().drops;
    wait_slot(2);
    deactivate(a);
    wait_idle();
    if (model().drops == drops_before) fail("the selection of the emptied queue was not dropped");

    // a sibling of the picked queue emptied in the same frame
    activate(a, 400);
    activate(b, 400);
    wait_frames(5);
    for (int i = 0; i < 4; i++) begin
      wait_slot(i % 3);
      deactivate(b);
      wait_frames(2);
      activate(b, 500 + i);
      wait_frames(3);
    end

    // activation into an idle VF and an idle tenant beside a picked queue
    wait_slot(2);
    activate(c, 800);
    activate(d, 900);
    wait_frames(12);
    deactivate(c);
    deactivate(d);
    deactivate(b);
    deactivate(a);
    wait_idle();

    // a queue joining the current round of an active VF is picked in it
    activate(e, 100);
    wait_frames(10);
    select_log.delete();
    log_selections = 1;
    activate(a, 300);
    wait_frames(8);
    log_selections = 0;
    seen = 0;
    foreach (select_log[i])
      if (i < 4 && select_log[i][10:0] == a) seen = 1;
    if (!seen) fail("queue activated in an active VF not picked in the current round");
    deactivate(e);
    deactivate(a);
    wait_idle();

    // dense traffic on six neighbours
    traffic_queues = '{a, b, c, d, e, f};
    pinned_queues.delete();
    empty_percent = 30;
    length_profile = 0;
    return_profile = 0;
    doorbell_rate = 100;
    return_rate = 100;
    select_ready_rate = 100;
    wait_frames(1500);
    select_ready_rate = 60;
    doorbell_rate = 70;
    return_rate = 50;
    wait_frames(1500);
    quiesce();

    // two active children at every distance, at each level
    for (int level = 0; level < 3; level++) begin
      for (int gap = 1; gap < (level == LEVEL_QUEUE ? 8 : 16); gap++) begin
        int near;
        int far;
        near = level == LEVEL_TENANT ? queue_id(gap % 4, 1, 2) : level == LEVEL_VF ? queue_id(12, gap % 4, 3) : queue_id(13, 6, gap % 2);
        far = level == LEVEL_TENANT ? queue_id((gap % 4 + gap) % 16, 1, 2) : level == LEVEL_VF ? queue_id(12, (gap % 4 + gap) % 16, 3) :
              queue_id(13, 6, (gap % 2 + gap) % 8);
        activate(near, 100 + gap);
        activate(far, 200 + gap);
        wait_frames(8);
        deactivate(near);
        deactivate(far);
        wait_idle();
      end
    end

    // every child index at each level, with random gaps between active children
    traffic_queues.delete();
    for (int t = 0; t < 16; t++) traffic_queues.push_back(queue_id(t, (t * 5) % 16, t % 8));
    for (int v = 0; v < 16; v++) traffic_queues.push_back(queue_id(9, v, (v * 3) % 8));
    for (int q = 0; q < 8; q++) traffic_queues.push_back(queue_id(4, 11, q));
    for (int i = 0; i < traffic_queues.size(); i += 3) ring_write(LEVEL_QUEUE, traffic_queues[i], random.range(64, 3000));
    for (int v = 0; v < 16; v += 2) ring_write(LEVEL_VF, 9 * 16 + v, random.range(64, 3000));
    for (int t = 0; t < 16; t += 3) ring_write(LEVEL_TENANT, t, random.range(64, 3000));
    settle_writes();
    empty_percent = 45;
    length_profile = 0;
    doorbell_rate = 100;
    return_rate = 60;
    select_ready_rate = 100;
    wait_frames(3000);
    quiesce();
    $display("neighbours: %0d selections dropped, %0d round swaps", model().drops, model().swaps);
  endtask

  // SHARES
  task automatic share_run(input string label, input int ids[$], input int weights[$], input int length,
                           input int frames, input int tolerance_percent);
    longint total;
    longint weight_total;
    clear_share_counters();
    foreach (ids[i]) activate(ids[i], length);
    wait_frames(30);
    traffic_queues = ids;
    return_profile = 0;
    return_rate = 30;
    clear_share_counters();
    measure_shares = 1;
    wait_frames(frames);
    measure_shares = 0;
    return_rate = 0;
    foreach (ids[i]) deactivate(ids[i]);
    wait_idle();
    total = 0;
    weight_total = 0;
    foreach (ids[i]) begin
      total += queue_bytes[ids[i]];
      weight_total += weights[i];
    end
    foreach (ids[i]) begin
      real share;
      real wanted;
      share = real'(queue_bytes[ids[i]]) / real'(total);
      wanted = real'(weights[i]) / real'(weight_total);
      $display("shares %s: queue 0x%03h %0d packets, share %0.4f, quantum share %0.4f", label, ids[i],
               queue_packets[ids[i]], share, wanted);
      if (share < wanted * (1.0 - tolerance_percent / 100.0) || share > wanted * (1.0 + tolerance_percent / 100.0))
        fail($sformatf("%s: byte share %0.4f of queue 0x%03h, quanta give %0.4f", label, share, ids[i], wanted));
    end
  endtask

  task automatic test_shares();
    int ids[$];
    int weights[$];
    longint packets[$];
    start_bench();
    clear_reload();

    // queue level 1:1:3:15
    ids = '{queue_id(0, 0, 0), queue_id(0, 0, 1), queue_id(0, 0, 2), queue_id(0, 0, 3)};
    weights = '{1, 1, 3, 15};
    ring_write(LEVEL_TENANT, 0, 30000);
    ring_write(LEVEL_VF, 0, 30000);
    foreach (ids[i]) ring_write(LEVEL_QUEUE, ids[i], 1500 * weights[i]);
    settle_writes();
    share_run("queue level", ids, weights, 1500, 800, 6);

    // VF level 1:1:3:15
    ids = '{queue_id(1, 0, 0), queue_id(1, 1, 0), queue_id(1, 2, 0), queue_id(1, 3, 0)};
    ring_write(LEVEL_TENANT, 1, 30000);
    foreach (ids[i]) begin
      ring_write(LEVEL_VF, ids[i] / 8, 1500 * weights[i]);
      ring_write(LEVEL_QUEUE, ids[i], 65535);
    end
    settle_writes();
    share_run("VF level", ids, weights, 1500, 800, 6);

    // tenant level 1:1:3:15
    ids = '{queue_id(2, 0, 0), queue_id(3, 0, 0), queue_id(4, 0, 0), queue_id(5, 0, 0)};
    foreach (ids[i]) begin
      ring_write(LEVEL_TENANT, ids[i] / 128, 1500 * weights[i]);
      ring_write(LEVEL_VF, ids[i] / 8, 65535);
      ring_write(LEVEL_QUEUE, ids[i], 65535);
    end
    settle_writes();
    share_run("tenant level", ids, weights, 1500, 800, 6);

    // mixed packet sizes, quanta at least the largest head
    ids = '{queue_id(6, 0, 0), queue_id(6, 0, 1), queue_id(6, 1, 0)};
    ring_write(LEVEL_TENANT, 6, 20000);
    ring_write(LEVEL_VF, 6 * 16, 9000);
    ring_write(LEVEL_VF, 6 * 16 + 1, 3000);
    ring_write(LEVEL_QUEUE, ids[0], 6000);
    ring_write(LEVEL_QUEUE, ids[1], 3000);
    ring_write(LEVEL_QUEUE, ids[2], 3000);
    settle_writes();
    weights = '{2, 1, 1};
    share_run("mixed levels", ids, weights, 1000, 900, 8);

    // a quantum below the head length gives one packet per round
    ids = '{queue_id(7, 0, 0), queue_id(7, 0, 1)};
    ring_write(LEVEL_TENANT, 7, 20000);
    ring_write(LEVEL_VF, 7 * 16, 20000);
    ring_write(LEVEL_QUEUE, ids[0], 1500);
    ring_write(LEVEL_QUEUE, ids[1], 100);
    settle_writes();
    activate(ids[0], 1500);
    activate(ids[1], 1500);
    wait_frames(10);
    count_packets(ids, 300, packets);
    $display("shares light quantum: %0d and %0d packets", packets[0], packets[1]);
    if (packets[0] - packets[1] > 1 || packets[1] - packets[0] > 1)
      fail("quantum 100 against 1500 with 1500-byte heads did not give one packet per round each");
    deactivate(ids[0]);
    deactivate(ids[1]);
    wait_idle();
  endtask

  // RESETS
  task automatic core_reset_across_write(input int step);
    int level;
    int index;
    int value;
    int id;
    real arrival;
    real target;
    level = step % 3;
    index = level == LEVEL_TENANT ? (step * 5) % 16 : level == LEVEL_VF ? (step * 37) % 256 : (step * 293) % 2048;
    value = 1000 + 16 * step;
    @(ring_cycle_done);
    arrival = $realtime + 5.5 * ring_period;
    ring_frame(4'h1, 8'd0, level, index, value, 0, 4);
    target = arrival + (step - 4) * clock_period;
    while ($realtime < target - clock_period) @(cycle_done);
    core_reset(4);
    wait_running();
    expect_reload(1, $sformatf("after a core reset %0d cycles from a write", step - 4));
    settle_writes();
    clear_reload();
    probe_node(level, index);
    expect_resolved($sformatf("after a core reset %0d cycles from a write", step - 4));
  endtask

  task automatic ring_reset_across_write(input int step, input bit with_core);
    int level;
    int index;
    int value;
    int id;
    bit flag;
    level = (step + 1) % 3;
    index = level == LEVEL_TENANT ? (step * 3 + 1) % 16 : level == LEVEL_VF ? (step * 41 + 3) % 256 : (step * 311 + 9) % 2048;
    value = 2000 + 32 * step;
    @(ring_cycle_done);
    ring_frame(4'h1, 8'd0, level, index, value, step % 2, 4);
    repeat (step / 2) @(ring_cycle_done);
    if (with_core) begin
      fork
        core_reset(4);
        ring_reset_then_status(4, flag);
      join
    end else begin
      ring_reset_then_status(4, flag);
    end
    if (!flag) fail($sformatf("reload flag clear after a ring reset at step %0d", step));
    expect_forwarded(4'h2, 8'd1, 0, 0, 0, 16'h0000);
    wait_running();
    settle_writes();
    clear_reload();
    probe_node(level, index);
    expect_resolved($sformatf("after a ring reset at step %0d of a write", step));
  endtask

  task automatic test_resets();
    int ids[$];
    bit flag;
    start_bench();
    clear_reload();
    for (int i = 0; i < 16; i++) ids.push_back(queue_id(i, (i * 5) % 16, i % 8));
    load_tree(ids);
    traffic_queues = ids;

    // Core reset alone in mid-traffic, the first doorbell in the first slot
    // after it. Large returns leave every tenant with a deficit for the reset
    // to clear.
    for (int i = 0; i < 3; i++) begin
      doorbell_rate = 100;
      return_rate = 100;
      return_profile = 1;
      select_ready_rate = i == 2 ? 40 : 90;
      empty_percent = 15;
      wait_frames(random.range(100, 400));
      core_reset(i == 0 ? 4 : random.range(4, 9));
      wait_running();
      if (!first_slot_doorbell) fail("no doorbell taken in the first slot after a core reset");
      expect_reload(1, "after a core reset in mid-traffic");
      wait_frames(60);
      clear_reload();
    end
    return_profile = 0;
    quiesce();
    load_tree(ids);

    // ring reset alone in mid-traffic, first beat in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      int id;
      doorbell_rate = 100;
      return_rate = 100;
      select_ready_rate = 100;
      wait_frames(50);
      for (int s = 0; s < 3; s++) ring_frame(4'h2, 8'd0, 0, 0, 0, i, 4);
      repeat (random.range(0, 9)) @(ring_cycle_done);
      ring_reset_then_status(4 + i, flag);
      if (!flag) fail("reload flag clear after a ring reset in mid-traffic");
      expect_reload(1, "read twice after a ring reset");
      clear_reload();
      wait_frames(50);
    end

    // both resets together in mid-traffic
    wait_frames(80);
    fork
      core_reset(4);
      ring_reset_then_status(4, flag);
    join
    if (!flag) fail("reload flag clear after both resets");
    wait_running();
    if (!first_slot_doorbell) fail("no doorbell taken in the first slot after both resets");
    wait_frames(100);
    clear_reload();
    quiesce();

    // core reset in each cycle of a ring write
    for (int step = 0; step < 52; step++) core_reset_across_write(step);

    // ring reset in each cycle of a ring write, then both together
    for (int step = 0; step < 24; step++) ring_reset_across_write(step, 0);
    for (int step = 0; step < 12; step += 1) ring_reset_across_write(step * 2, 1);

    // the block works afterwards
    load_tree(ids);
    doorbell_rate = 100;
    return_rate = 100;
    select_ready_rate = 80;
    wait_frames(400);
    quiesce();
    expect_reload(0, "at the end");
  endtask

  // RING
  task automatic ring_under_load();
    int ids[$];
    int spare[$];
    real per_selection;
    real per_doorbell;
    real per_return;
    longint forced_start;
    longint accepted_start;
    quiesce();
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 4; q++) ids.push_back(queue_id(t, 2, q));
    load_tree(ids);
    traffic_queues = ids;
    pinned_queues = '{ids[0], ids[4], ids[8], ids[12]};
    foreach (pinned_queues[i]) activate(pinned_queues[i], 1500);
    doorbell_rate = 100;
    return_rate = 100;
    select_ready_rate = 100;
    empty_percent = 10;
    wait_frames(100);

    // Rewrites of quanta in use keep the reference exact whatever slot they
    // take; new values go to nodes that stay idle until the probes below.
    forced_start = forced_slots;
    accepted_start = ring_writes_accepted;
    fork
      measure_window(1500, per_selection, per_doorbell, per_return);
      begin
        for (int i = 0; i < 40; i++) begin
          if (i % 2 == 0) begin
            int id;
            int level;
            int index;
            id = ids[random.range(0, ids.size() - 1)];
            level = random.range(0, 2);
            index = level == LEVEL_TENANT ? id / 128 : level == LEVEL_VF ? id / 8 : id;
            ring_write(level, index, model().quantum(level, index));
          end else begin
            int id;
            id = queue_id(12 + i % 4, 9, i % 8);
            ring_write(LEVEL_QUEUE, id, 300 + 50 * i);
            spare.push_back(id);
          end
        end
      end
    join
    settle_writes();
    $display("FIGURE cycles_per_doorbell_ring_load %0.3f", per_doorbell);
    $display("ring load: %0d slot 0 frames taken for %0d writes", forced_slots - forced_start, ring_writes_accepted - accepted_start);
    if (forced_slots - forced_start != ring_writes_accepted - accepted_start)
      fail("under full load each ring write must take exactly one slot 0");
    if (per_doorbell > 3.0 * 34.0 / 33.0 + 0.01) fail("doorbell rate lost to ring writes beyond one in 33 frames");
    // with returns off a ring write always finds slot 2 free
    return_rate = 0;
    forced_start = forced_slots;
    accepted_start = ring_writes_accepted;
    wait_frames(40);
    for (int i = 0; i < 10; i++) begin
      int id;
      id = ids[random.range(0, ids.size() - 1)];
      ring_write(LEVEL_QUEUE, id, model().quantum(LEVEL_QUEUE, id));
      ring_write(LEVEL_VF, queue_id(13, 4, 0) / 8 + i, 4000 + i);
    end
    settle_writes();
    if (forced_slots != forced_start) fail("ring write took slot 0 while slot 2 was free");
    $display("ring with slot 2 free: %0d writes, no slot 0 taken", ring_writes_accepted - accepted_start);

    // Slot 2 free in about one frame in 33 (the source decides every cycle):
    // a write takes a free slot, or slot 0 after 32 whole frames without one.
    return_rate = 69;
    forced_start = forced_slots;
    for (int i = 0; i < 30; i++) begin
      int id;
      id = ids[random.range(0, ids.size() - 1)];
      ring_write(LEVEL_QUEUE, id, model().quantum(LEVEL_QUEUE, id));
    end
    settle_writes();
    $display("ring with slot 2 free now and then: %0d of 30 writes took slot 0", forced_slots - forced_start);

    // the same with slot 0 the one found free now and then
    return_rate = 100;
    doorbell_rate = 69;
    forced_start = forced_slots;
    for (int i = 0; i < 30; i++) begin
      int id;
      id = ids[random.range(0, ids.size() - 1)];
      ring_write(LEVEL_VF, id / 8, model().quantum(LEVEL_VF, id / 8));
    end
    settle_writes();
    $display("ring with slot 0 free now and then: %0d of 30 writes took slot 0", forced_slots - forced_start);

    // One free slot 2 in each frame around the end of a write's 32 frames of
    // waiting, twice over, because the copy moves by a frame with the clock
    // phase. A write that takes the free slot 2 leaves the next slot 0 to the
    // doorbell.
    doorbell_rate = 100;
    return_rate = 100;
    wait_frames(40);
    begin
      int taken_free;
      int taken_forced;
      taken_free = 0;
      taken_forced = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int offset = 18; offset <= 38; offset++) begin
          int id;
          longint forced_before;
          id = ids[random.range(0, ids.size() - 1)];
          forced_before = forced_slots;
          ring_write(LEVEL_QUEUE, id, model().quantum(LEVEL_QUEUE, id));
          return_gap_frame = frame + offset;
          wait_frames(offset + 42);
          if (forced_slots - forced_before > 1) fail("one ring write took more than one slot 0");
          if (forced_slots == forced_before) taken_free++;
          else taken_forced++;
        end
      end
      return_gap_frame = -1;
      $display("ring with one free slot 2 near the bound: %0d writes took it, %0d took slot 0", taken_free, taken_forced);
      if (taken_free == 0 || taken_forced == 0) fail("bench: free slot 2 sweep did not straddle the 32-frame bound");
    end

    // every new value landed on its own node
    quiesce();
    foreach (spare[i]) probe_node(LEVEL_QUEUE, spare[i]);
    for (int i = 0; i < 10; i++) probe_node(LEVEL_VF, queue_id(13, 4, 0) / 8 + i);
  endtask

  task automatic test_ring();
    bit flag;
    int id;
    bit got;
    ring_response_t response;
    start_bench();

    // status reads leave the flag, clear reload clears it
    expect_reload(1, "on the second read after reset");
    clear_reload();
    expect_reload(0, "on the second read after clear");

    // frames for other nodes pass with the hop count less one
    expect_forwarded(4'h1, 8'd1, LEVEL_QUEUE, 5, 777, 16'h0000);
    expect_forwarded(4'h2, 8'd1, 0, 0, 0, 16'h8100);
    expect_forwarded(4'h3, 8'd2, 0, 0, 0, 16'h0100);
    expect_forwarded(4'h1, 8'd255, LEVEL_TENANT, 3, 123, 16'h8000);
    expect_forwarded(4'h1, 8'd200, LEVEL_VF, 17, 99, 16'h0000);
    expect_reload(0, "after frames for other nodes");

    // frames for this node that it does not take
    expect_forwarded(4'h0, 8'd0, LEVEL_QUEUE, 5, 555, 16'h0000);
    expect_forwarded(4'h4, 8'd0, LEVEL_QUEUE, 5, 555, 16'h0000);
    expect_forwarded(4'hF, 8'd0, LEVEL_QUEUE, 5, 555, 16'h8000);
    expect_forwarded(4'h1, 8'd0, 3, 5, 555, 16'h0000);

    // writes at each level, with idle cycles between beats
    begin
      int wait_gap;
      for (wait_gap = 0; wait_gap < 3; wait_gap++) begin
        ring_transaction(4'h1, 8'd0, LEVEL_QUEUE, 5 + wait_gap, 2500 + wait_gap, wait_gap, 16'h0000, got, response);
        if (!got || !response.accepted) fail("write with idle beats not accepted");
        settle_writes();
      end
    end
    ring_write(LEVEL_TENANT, 3, 5000);
    ring_write(LEVEL_VF, 3 * 16 + 2, 7000);
    ring_write(LEVEL_QUEUE, queue_id(3, 2, 4), 2500);
    ring_write(LEVEL_QUEUE, 0, 1800);
    ring_write(LEVEL_VF, 0, 4400);
    ring_write(LEVEL_TENANT, 0, 6600);
    settle_writes();
    probe_node(LEVEL_QUEUE, 5);
    probe_node(LEVEL_QUEUE, 6);
    probe_node(LEVEL_TENANT, 3);
    probe_node(LEVEL_VF, 3 * 16 + 2);
    probe_node(LEVEL_QUEUE, queue_id(3, 2, 4));
    probe_node(LEVEL_QUEUE, 0);

    // cut frames pass unchanged and are never taken
    for (int beats = 1; beats < 4; beats++) begin
      ring_frame(4'h1, 8'd0, LEVEL_QUEUE, 5, 9000 + beats, 0, beats);
      ring_transaction(4'h2, 8'd0, 0, 0, 0, 0, 16'h0000, got, response);
      if (!got || !response.accepted || response.reload) fail("status frame after a cut frame not decoded");
      ring_frame(4'h3, 8'd0, 0, 0, 0, 1, beats);
      ring_transaction(4'h1, 8'd1, LEVEL_QUEUE, 5, 1, 0, 16'h0000, got, response);
      if (!got) fail("frame after a cut frame lost");
    end
    ring_tx.push_back('{valid: 1, start: 0, data: 16'h1000, frame_id: 0});
    ring_tx.push_back('{valid: 1, start: 0, data: 16'h0005, frame_id: 0});
    expect_reload(0, "after cut frames");

    // beats after a complete frame belong to no frame and pass unchanged
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) ring_frame(4'h2, 8'd0, 0, 0, 0, 0, 4);
      else if (kind == 1) ring_frame(4'h1, 8'd0, LEVEL_QUEUE, 5, 2600 + kind, 0, 4);
      else ring_frame(4'h3, 8'd0, 0, 0, 0, 1, 4);
      for (int extra = 0; extra < 3; extra++)
        ring_tx.push_back('{valid: 1, start: 0, data: extra == 2 ? 16'h0000 : 16'h2000 + 16'(extra), frame_id: 0});
      expect_reload(0, "after beats outside a frame");
      settle_writes();
    end
    settle_writes();
    probe_node(LEVEL_QUEUE, 5);

    // unaccepted write retried: the core holds the first write in reset
    core_reset_assert();
    repeat (20) @(cycle_done);
    ring_transaction(4'h1, 8'd0, LEVEL_QUEUE, 9, 3100, 0, 16'h0000, got, response);
    if (!got || !response.accepted) fail("write to a free holding register not accepted");
    ring_transaction(4'h1, 8'd0, LEVEL_QUEUE, 8, 4700, 0, 16'h0000, got, response);
    if (!got || response.accepted) fail("write accepted while the holding register was full");
    expect_reload(1, "with the core in reset");
    ring_clear();
    expect_reload(1, "after clear reload with the core in reset");
    core_reset_release(1);
    wait_running();
    ring_write(LEVEL_QUEUE, 8, 4700);
    settle_writes();
    clear_reload();
    probe_node(LEVEL_QUEUE, 9);
    probe_node(LEVEL_QUEUE, 8);

    // ring reset in each beat of a frame: later frames decode, cut frames never come back accepted
    for (int offset = 0; offset < 10; offset++) begin
      ring_write(LEVEL_QUEUE, 20, 1000 + offset);
      settle_writes();
      clear_reload();
      @(ring_cycle_done);
      ring_frame(4'h1, 8'd0, LEVEL_QUEUE, 20, 5000 + 100 * offset, offset / 5, 4);
      repeat (offset % 5) @(ring_cycle_done);
      ring_reset_then_status(4, flag);
      if (!flag) fail("reload flag clear after a ring reset inside a frame");
      ring_transaction(4'h2, 8'd1, 0, 0, 0, 0, 16'h0000, got, response);
      if (!got || response.taken) fail("frame for the next node after a ring reset not forwarded");
      ring_transaction(4'h1, 8'd0, LEVEL_QUEUE, 21, 1100 + offset, 0, 16'h0000, got, response);
      if (!got || !response.accepted) fail("write after a ring reset not decoded");
      settle_writes();
      clear_reload();
      probe_node(LEVEL_QUEUE, 20);
      expect_resolved("after a ring reset inside a write frame");
    end

    // the tail of a frame cut by a ring reset is dropped, the next frame decodes
    for (int offset = 0; offset < 10; offset++) begin
      ring_write(LEVEL_QUEUE, 20, 1200 + offset);
      settle_writes();
      clear_reload();
      ring_reset_keeping_tail(offset, flag);
      if (!flag) fail("reload flag clear after a ring reset inside a slow frame");
      settle_writes();
      clear_reload();
      probe_node(LEVEL_QUEUE, 20);
      expect_resolved("after a ring reset inside a slow write frame");
    end

    // a ring reset that cuts a status read leaves the flag set until clear reload
    clear_reload();
    for (int offset = 0; offset < 4; offset++) begin
      @(ring_cycle_done);
      ring_frame(4'h2, 8'd0, 0, 0, 0, 0, 4);
      repeat (offset) @(ring_cycle_done);
      ring_reset_then_status(4, flag);
      if (!flag) fail("reload flag lost to a ring reset that cut a status read");
      expect_reload(1, "on a second read after the cut status read");
      expect_reload(1, "on a third read after the cut status read");
      clear_reload();
    end

    // ring writes under full intake load
    ring_under_load();
    expect_reload(0, "at the end");
  endtask

  // BACK-PRESSURE, EXTREMES
  task automatic test_backpressure();
    int ids[$];
    int positive;
    int negative;
    int floor_queue;
    start_bench();
    clear_reload();
    ids = '{queue_id(1, 2, 0), queue_id(1, 2, 1), queue_id(4, 2, 0), queue_id(9, 2, 1), queue_id(9, 3, 7), queue_id(15, 15, 7)};
    load_tree(ids);

    // fill the output FIFO and drain it
    foreach (ids[i]) if (i < 4) activate(ids[i], 700);
    wait_frames(4);
    select_ready_rate = 0;
    wait_frames(20);
    if (max_fifo_seen != FIFO_DEPTH) fail($sformatf("output FIFO reached %0d words, not %0d", max_fifo_seen, FIFO_DEPTH));
    select_ready_rate = 100;
    wait_frames(10);
    for (int i = 0; i < 40; i++) begin
      select_ready_rate = i % 2 ? 100 : 0;
      wait_cycles(random.range(1, 16));
    end

    // random back-pressure with extreme lengths and differences
    traffic_queues = ids;
    length_profile = 1;
    return_profile = 1;
    empty_percent = 10;
    doorbell_rate = 100;
    return_rate = 100;
    foreach (ids[i]) pinned_queues.push_back(ids[i]);
    for (int rate = 10; rate <= 90; rate += 20) begin
      select_ready_rate = rate;
      wait_frames(500);
    end
    pinned_queues.delete();
    for (int i = 0; i < 40; i++) begin
      select_ready_rate = i % 2 ? 100 : random.range(0, 20);
      wait_cycles(random.range(1, 40));
    end
    quiesce();
    length_profile = 0;
    return_profile = 0;

    // deficits saturate upwards through returns
    positive = queue_id(6, 1, 3);
    ring_write(LEVEL_QUEUE, queue_id(6, 1, 4), 2000);
    settle_writes();
    for (int i = 0; i < 40; i++) return_pending.push_back(return_word(positive, 65535));
    wait_sources_drained();
    wait_frames(2);
    if (model().queue_deficit[positive] != DEFICIT_MAX || model().vf_deficit[positive / 8] != DEFICIT_MAX ||
        model().tenant_deficit[positive / 128] != DEFICIT_MAX)
      fail("bench: returns did not saturate the deficits");
    activate(positive, 65535);
    activate(queue_id(6, 1, 4), 1000);
    wait_frames(120);
    deactivate(positive);
    deactivate(queue_id(6, 1, 4));
    wait_idle();

    // and downwards, with the largest quantum to climb back
    negative = queue_id(7, 2, 1);
    floor_queue = queue_id(7, 2, 2);
    ring_write(LEVEL_QUEUE, negative, QUANTUM_MAX);
    ring_write(LEVEL_VF, negative / 8, QUANTUM_MAX);
    settle_writes();
    for (int i = 0; i < 40; i++) return_pending.push_back(return_word(negative, -65536));
    for (int i = 0; i < 40; i++) return_pending.push_back(return_word(floor_queue, -65536));
    wait_sources_drained();
    wait_frames(2);
    if (model().queue_deficit[negative] != DEFICIT_MIN || model().vf_deficit[negative / 8] != DEFICIT_MIN)
      fail("bench: returns did not saturate the deficits");
    activate(negative, 1500);
    activate(floor_queue, 65535);
    wait_frames(150);
    deactivate(negative);
    deactivate(floor_queue);
    wait_idle();

    // zero and largest head lengths side by side
    activate(queue_id(9, 2, 1), 0);
    activate(queue_id(9, 3, 7), 65535);
    activate(queue_id(1, 2, 0), 0);
    wait_frames(200);
    quiesce();
    expect_reload(0, "at the end");
  endtask

  // HAZARDS
  task automatic test_hazards();
    longint count;
    longint packets[$];
    int heavy;
    int light;
    bit seen;
    start_bench();
    clear_reload();

    // last current queue of a VF emptied while its sibling waits in the next round
    heavy = queue_id(6, 0, 0);
    light = queue_id(6, 0, 1);
    ring_write(LEVEL_QUEUE, heavy, 60000);
    ring_write(LEVEL_QUEUE, light, 100);
    settle_writes();
    activate(heavy, 1000);
    activate(light, 1000);
    wait_for_state(light, NEXT, heavy, CURRENT);
    deactivate(heavy);
    wait_frames(2);
    count = selections_taken;
    wait_frames(30);
    if (selections_taken - count < 29) fail("selections stopped after the last current queue of a VF was emptied");
    deactivate(light);
    wait_idle();

    // last current VF of a tenant emptied while a sibling VF waits
    ring_write(LEVEL_VF, 7 * 16, 60000);
    ring_write(LEVEL_VF, 7 * 16 + 1, 100);
    ring_write(LEVEL_QUEUE, queue_id(7, 0, 0), 60000);
    ring_write(LEVEL_QUEUE, queue_id(7, 1, 0), 60000);
    settle_writes();
    activate(queue_id(7, 0, 0), 1000);
    activate(queue_id(7, 1, 0), 1000);
    wait_for_vf_state(7 * 16 + 1, NEXT, 7 * 16, CURRENT);
    deactivate(queue_id(7, 0, 0));
    wait_frames(2);
    count = selections_taken;
    wait_frames(30);
    if (selections_taken - count < 29) fail("selections stopped after the last current VF of a tenant was emptied");
    deactivate(queue_id(7, 1, 0));
    wait_idle();

    // last current tenant emptied while a sibling tenant waits
    ring_write(LEVEL_TENANT, 8, 60000);
    ring_write(LEVEL_TENANT, 9, 100);
    ring_write(LEVEL_VF, 8 * 16, 60000);
    ring_write(LEVEL_VF, 9 * 16, 60000);
    ring_write(LEVEL_QUEUE, queue_id(8, 0, 0), 60000);
    ring_write(LEVEL_QUEUE, queue_id(9, 0, 0), 60000);
    settle_writes();
    activate(queue_id(8, 0, 0), 1000);
    activate(queue_id(9, 0, 0), 1000);
    wait_for_tenant_state(9, NEXT, 8, CURRENT);
    deactivate(queue_id(8, 0, 0));
    wait_frames(2);
    count = selections_taken;
    wait_frames(30);
    if (selections_taken - count < 29) fail("selections stopped after the last current tenant was emptied");
    deactivate(queue_id(9, 0, 0));
    wait_idle();

    // quanta 1500 and 100 with 1500-byte heads: one packet each per round
    heavy = queue_id(10, 0, 0);
    light = queue_id(10, 0, 1);
    ring_write(LEVEL_QUEUE, heavy, 1500);
    ring_write(LEVEL_QUEUE, light, 100);
    settle_writes();
    activate(heavy, 1500);
    activate(light, 1500);
    wait_frames(6);
    count_packets('{heavy, light}, 200, packets);
    if (packets[0] - packets[1] > 1 || packets[1] - packets[0] > 1) fail("quanta 1500 and 100 did not give 1:1 packets");
    deactivate(heavy);
    deactivate(light);
    wait_idle();

    // the light quantum's debt runs to the 22-bit limit and no further
    for (int i = 0; i < 33; i++) return_pending.push_back(return_word(light, -65536));
    wait_sources_drained();
    activate(heavy, 1500);
    activate(light, 1500);
    count_packets('{heavy, light}, 120, packets);
    if (packets[0] - packets[1] > 1 || packets[1] - packets[0] > 1) fail("a saturated deficit changed one packet per round");
    deactivate(heavy);
    deactivate(light);
    wait_idle();
    if (model().queue_deficit[light] != DEFICIT_MIN) fail("bench: deficit did not reach the lower limit");

    // a raised quantum climbs back from the full debt, one packet per round meanwhile
    ring_write(LEVEL_QUEUE, light, QUANTUM_MAX);
    settle_writes();
    activate(heavy, 1500);
    activate(light, 1500);
    wait_frames(80);
    deactivate(heavy);
    deactivate(light);
    wait_idle();

    // a queue activated in an active VF is picked in the current round
    heavy = queue_id(11, 0, 0);
    light = queue_id(11, 0, 3);
    ring_write(LEVEL_QUEUE, heavy, 60000);
    ring_write(LEVEL_QUEUE, light, 1000);
    settle_writes();
    activate(heavy, 500);
    wait_frames(10);
    select_log.delete();
    log_selections = 1;
    activate(light, 500);
    wait_frames(8);
    log_selections = 0;
    seen = 0;
    foreach (select_log[i])
      if (i < 4 && select_log[i][10:0] == light) seen = 1;
    if (!seen) fail("queue activated in an active VF waited for the next round");
    deactivate(heavy);
    deactivate(light);
    wait_idle();

    // a zero head length beside a backlogged sibling is charged 64
    heavy = queue_id(12, 0, 0);
    light = queue_id(12, 0, 1);
    ring_write(LEVEL_QUEUE, heavy, 1500);
    ring_write(LEVEL_QUEUE, light, 1500);
    settle_writes();
    activate(heavy, 0);
    activate(light, 1500);
    wait_frames(6);
    count_packets('{heavy, light}, 300, packets);
    if (packets[1] < 8) fail("backlogged sibling of a zero-length queue starved");
    if (queue_bytes[heavy] != 64 * packets[0]) fail("zero head length not charged as 64");
    deactivate(heavy);
    deactivate(light);
    wait_idle();

    // a queue emptied and refilled in the next round stays in the next round
    heavy = queue_id(13, 0, 0);
    light = queue_id(13, 0, 1);
    ring_write(LEVEL_QUEUE, heavy, 60000);
    ring_write(LEVEL_QUEUE, light, 100);
    settle_writes();
    activate(heavy, 1000);
    activate(light, 1000);
    wait_for_state(light, NEXT, heavy, CURRENT);
    deactivate(light);
    activate(light, 1000);
    wait_frames(3);
    if (model().queue_state[light] != NEXT) fail("bench: refilled queue not in the next round");
    select_log.delete();
    log_selections = 1;
    wait_frames(20);
    log_selections = 0;
    foreach (select_log[i])
      if (select_log[i][10:0] == light) fail("queue refilled in the next round was picked in the current round");
    deactivate(heavy);
    deactivate(light);
    wait_idle();

    // debt from returns is kept in full
    heavy = queue_id(14, 0, 0);
    light = queue_id(14, 0, 1);
    ring_write(LEVEL_QUEUE, heavy, 3000);
    ring_write(LEVEL_QUEUE, light, 3000);
    settle_writes();
    for (int i = 0; i < 3; i++) return_pending.push_back(return_word(heavy, -65536));
    wait_sources_drained();
    activate(heavy, 1500);
    activate(light, 1500);
    wait_frames(6);
    count_packets('{heavy, light}, 240, packets);
    if (packets[1] < 2 * packets[0] - 2) fail("queue in debt from returns served more than one packet per round");
    deactivate(heavy);
    deactivate(light);
    wait_idle();
  endtask

  // RANDOM
  task automatic test_random();
    int universe[$];
    start_bench();
    clear_reload();
    for (int i = 0; i < 36; i++)
      universe.push_back(queue_id(random.range(0, 15), i < 18 ? random.range(0, 3) : random.range(0, 15), random.range(0, 7)));
    random_quanta(universe, 40);
    for (int episode = 0; episode < 16; episode++) begin
      int kind;
      kind = random.range(0, 9);
      if (kind <= 3) begin
        random_traffic_start(universe);
        wait_frames(random.range(150, 700));
      end else if (kind == 4) begin
        quiesce();
        random_quanta(universe, random.range(4, 16));
      end else if (kind == 5) begin
        random_traffic_start(universe);
        wait_frames(random.range(20, 200));
        core_reset(random.range(4, 10));
        wait_running();
        expect_reload(1, "after a core reset");
        clear_reload();
      end else if (kind == 6) begin
        bit flag;
        int id;
        random_traffic_start(universe);
        wait_frames(random.range(20, 100));
        for (int s = 0; s < 2; s++) ring_frame(4'h2, 8'd0, 0, 0, 0, random.range(0, 2), 4);
        repeat (random.range(0, 8)) @(ring_cycle_done);
        ring_reset_then_status(random.range(4, 8), flag);
        if (!flag) fail("reload flag clear after a ring reset");
        clear_reload();
      end else if (kind == 7) begin
        random_traffic_start(universe);
        for (int i = 0; i < 30; i++) begin
          select_ready_rate = i % 2 ? random.range(50, 100) : 0;
          wait_cycles(random.range(1, 30));
        end
      end else if (kind == 8) begin
        random_traffic_start(universe);
        expect_reload(0, "in traffic");
        expect_forwarded(4'h1, 8'(random.range(1, 255)), random.range(0, 2), random.range(0, 2047), random.range(0, QUANTUM_MAX), 16'h0000);
        wait_frames(random.range(50, 200));
      end else begin
        quiesce();
        wait_cycles(random.range(10, 200));
      end
    end
    quiesce();
    expect_reload(0, "at the end");
  endtask

  // DISPATCH
  // about four times each run's length
  function automatic real watchdog_ns();
    if (test_name == "resets") return 4.0e5;
    if (test_name == "ring") return 1.5e5;
    if (test_name == "latency") return 2.0e4;
    return 1.0e5;
  endfunction

  // One process per test keeps each test's code in its own function.
  initial begin : workload_run
    wait (settings_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : latency_run
    wait (settings_ready);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin : neighbours_run
    wait (settings_ready);
    if (test_name == "neighbours") begin
      test_neighbours();
      finish_run();
    end
  end

  initial begin : shares_run
    wait (settings_ready);
    if (test_name == "shares") begin
      test_shares();
      finish_run();
    end
  end

  initial begin : resets_run
    wait (settings_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : ring_run
    wait (settings_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : backpressure_run
    wait (settings_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : hazards_run
    wait (settings_ready);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin : random_run
    wait (settings_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "neighbours", "shares", "resets", "ring", "backpressure", "hazards", "random"};
  endfunction
