diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "tx_scheduler",
   "files": [
-    "rtl/tx_scheduler_pkg.sv",
-    "rtl/synchronizer.sv",
-    "rtl/reset_synchronizer.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_2p_128x64.sv",
-    "rtl/sram_2p_64x64.sv",
-    "rtl/read_pair.sv",
-    "rtl/slot_sequencer.sv",
-    "rtl/tenant_state.sv",
-    "rtl/tenant_picker.sv",
-    "rtl/queue_picker.sv",
-    "rtl/vf_bank_group.sv",
-    "rtl/queue_bank_group.sv",
-    "rtl/commit_unit.sv",
-    "rtl/select_output.sv",
-    "rtl/ring_node.sv",
-    "rtl/ring_bridge.sv",
-    "rtl/tx_scheduler.sv"
+    "build/eco/rtl/tx_scheduler_pkg.sv",
+    "build/eco/rtl/synchronizer.sv",
+    "build/eco/rtl/reset_synchronizer.sv",
+    "build/eco/rtl/clock_gate.sv",
+    "build/eco/rtl/sram_2p_128x64.sv",
+    "build/eco/rtl/sram_2p_64x64.sv",
+    "build/eco/rtl/read_pair.sv",
+    "build/eco/rtl/slot_sequencer.sv",
+    "build/eco/rtl/tenant_state.sv",
+    "build/eco/rtl/tenant_picker.sv",
+    "build/eco/rtl/queue_picker.sv",
+    "build/eco/rtl/vf_bank_group.sv",
+    "build/eco/rtl/queue_bank_group.sv",
+    "build/eco/rtl/commit_unit.sv",
+    "build/eco/rtl/select_output.sv",
+    "build/eco/rtl/ring_node.sv",
+    "build/eco/rtl/ring_bridge.sv",
+    "build/eco/rtl/tx_scheduler.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,10 +48,10 @@
   "bench": {
     "top": "tx_scheduler_tb",
     "files": [
-      "tb/tx_scheduler_tb.sv"
+      "build/eco/tb/tx_scheduler_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/eco/tb"
     ],
     "data": [],
     "seconds": 40,
@@ -65,13 +65,14 @@
       "+test=ring",
       "+test=backpressure",
       "+test=hazards",
+      "+test=charge",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/tx_scheduler_model.py",
+  "model": "build/eco/model/tx_scheduler_model.py",
   "macros": [
     "fakeregfile_128x64",
     "fakeregfile_64x64"
diff --git a/model/test_tx_scheduler_model.py b/model/test_tx_scheduler_model.py
index 0743a78..54bfd8c 100644
--- a/model/test_tx_scheduler_model.py
+++ b/model/test_tx_scheduler_model.py
@@ -8,6 +8,7 @@ from tx_scheduler_model import (
     DEFICIT_MIN,
     IDLE,
     IDLE_EXHAUSTED,
+    MINIMUM_FRAME_LENGTH,
     NEXT,
     QUEUE,
     TENANT,
@@ -349,6 +350,68 @@ def test_zero_length_charged_as_64():
     assert scheduler.lengths[queue] == 0
 
 
+# CHARGED LENGTH
+
+CHARGES = [(0, 64), (1, 64), (63, 64), (64, 64), (65, 65), (65535, 65535)]
+
+
+@pytest.mark.parametrize("head, charged", CHARGES)
+def test_short_heads_charged_as_minimum_frame(head, charged):
+    scheduler = Scheduler()
+    queue, sibling, cousin = queue_id(5, 2, 3), queue_id(5, 2, 6), queue_id(5, 9, 0)
+    set_path_quanta(scheduler, queue, 1000)
+
+    # Deficits of 140000, 141000 and 143000 keep every node in its round
+    for difference in (65535, 65535, 8930):
+        scheduler.apply_return(queue, difference)
+    scheduler.apply_return(sibling, 1000)
+    scheduler.apply_return(cousin, 2000)
+    scheduler.doorbell(queue, head, False)
+
+    assert scheduler.select() == (queue, charged)
+    assert path_deficits(scheduler, queue) == (140000 - charged, 141000 - charged, 143000 - charged)
+    assert scheduler.child_state(QUEUE, queue) == CURRENT
+
+    scheduler.apply_return(queue, charged - head)
+    assert path_deficits(scheduler, queue) == (140000 - head, 141000 - head, 143000 - head)
+
+    assert scheduler.select() == (queue, charged)
+    assert path_deficits(scheduler, queue) == (140000 - head - charged, 141000 - head - charged, 143000 - head - charged)
+    assert scheduler.child_state(QUEUE, queue) == CURRENT
+    assert scheduler.lengths[queue] == head
+
+
+@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
+@pytest.mark.parametrize(
+    "head, charged, deficit, moves",
+    [
+        (0, 64, 64, True),
+        (1, 64, 64, True),
+        (63, 64, 64, True),
+        (64, 64, 64, True),
+        (65, 65, 64, True),
+        (1, 64, 65, False),
+        (63, 64, 65, False),
+        (64, 64, 65, False),
+        (65, 65, 65, True),
+        (65, 65, 66, False),
+    ],
+)
+def test_exhausted_at_minimum_frame(level, head, charged, deficit, moves):
+    scheduler = sibling_pair(level, 1000, 1500)
+    first, _ = SIBLINGS[level]
+    scheduler.apply_return(first, deficit)
+    scheduler.doorbell(first, head, False)
+
+    assert scheduler.select() == (first, charged)
+    if moves:
+        assert states(scheduler, level) == (NEXT, CURRENT)
+        assert scheduler.deficits[level][node(level, first)] == deficit - charged + 1000
+    else:
+        assert states(scheduler, level) == (CURRENT, CURRENT)
+        assert scheduler.deficits[level][node(level, first)] == deficit - charged
+
+
 # RETURNS
 
 def test_returns_at_three_levels():
@@ -622,7 +685,7 @@ def test_random_run_keeps_rounds_consistent():
         fifo_words = generator.choice([0, 0, 0, 2, 3, 4])
         doorbell = None
         if generator.random() < 0.4:
-            doorbell = (generator.choice(queues), generator.choice([0, 64, 1500, 9000]), generator.random() < 0.4)
+            doorbell = (generator.choice(queues), generator.choice([0, 1, 63, 64, 65, 1500, 9000]), generator.random() < 0.4)
         ret = None
         if generator.random() < 0.3:
             ret = (generator.choice(queues), generator.randint(-2000, 2000))
@@ -640,7 +703,7 @@ def test_random_run_keeps_rounds_consistent():
             length = scheduler.lengths[picked]
             if doorbell is not None and doorbell[0] == picked:
                 length = doorbell[1]
-            expected = (picked, length or 64)
+            expected = (picked, max(length, MINIMUM_FRAME_LENGTH))
             if doorbell is not None and doorbell[0] == picked and doorbell[2]:
                 expected = None
 
diff --git a/model/tx_scheduler_model.py b/model/tx_scheduler_model.py
index 0fca613..ebc41f1 100644
--- a/model/tx_scheduler_model.py
+++ b/model/tx_scheduler_model.py
@@ -17,7 +17,7 @@ QUANTUM_MAX = (1 << 20) - 1
 LENGTH_MAX = (1 << 16) - 1
 DIFFERENCE_MIN = -(1 << 16)
 DIFFERENCE_MAX = (1 << 16) - 1
-ZERO_LENGTH_CHARGE = 64
+MINIMUM_FRAME_LENGTH = 64
 FIFO_DEPTH = 4
 
 IDLE = "idle"
@@ -170,7 +170,7 @@ class Scheduler:
         )
 
     def charged_length(self, queue_id):
-        return self.lengths[queue_id] or ZERO_LENGTH_CHARGE
+        return max(self.lengths[queue_id], MINIMUM_FRAME_LENGTH)
 
     # SELECTION
     def pick(self):
diff --git a/tb/tx_scheduler_model.svh b/tb/tx_scheduler_model.svh
index 6e6660c..b609fc5 100644
--- a/tb/tx_scheduler_model.svh
+++ b/tb/tx_scheduler_model.svh
@@ -7,6 +7,7 @@ package tx_scheduler_tb_pkg;
   localparam int DEFICIT_MAX = 2097151;
   localparam int DEFICIT_MIN = -2097152;
   localparam int QUANTUM_MAX = 1048575;
+  localparam int MINIMUM_FRAME_LENGTH = 64;
 
   // child state as {C bit, N bit}
   localparam bit [1:0] IDLE = 2'b00;
@@ -407,7 +408,7 @@ package tx_scheduler_tb_pkg;
       if (queue_state[id] != CURRENT || vf_state[vf] != CURRENT || tenant_state[tenant] != CURRENT)
         error = $sformatf("commit of queue 0x%03h off the current round", id);
 
-      length = queue_length[id] == 0 ? 64 : queue_length[id];
+      length = queue_length[id] < MINIMUM_FRAME_LENGTH ? MINIMUM_FRAME_LENGTH : queue_length[id];
       if (charge(queue_deficit[id], queue_quantum[id], length)) queue_state[id] = NEXT;
       if (charge(vf_deficit[vf], vf_quantum[vf], length)) vf_state[vf] = NEXT;
       if (charge(tenant_deficit[tenant], tenant_quantum[tenant], length)) tenant_state[tenant] = NEXT;
diff --git a/tb/tx_scheduler_tb.sv b/tb/tx_scheduler_tb.sv
index 48d73e7..1e40a39 100644
--- a/tb/tx_scheduler_tb.sv
+++ b/tb/tx_scheduler_tb.sv
@@ -183,6 +183,7 @@ module tx_scheduler_tb;
   int          doorbell_rate = 0;      // percent of cycles a generated doorbell is offered
   int          return_rate = 0;
   int          select_ready_rate = 100;
+  int          select_credit = -1;     // words still to take, or -1 to follow select_ready_rate
   int          traffic_queues[$];
   int          pinned_queues[$];       // never emptied by the generator
   int          empty_percent = 10;
@@ -506,7 +507,7 @@ module tx_scheduler_tb;
         if ((slot == 0 && !s_dv) || (slot == 2 && !s_rv)) last_free_frame = frame;
 
         // selection word and handshake
-        if (s_sv && (s_sd[31:27] != 0 || s_sd[26:11] == 0))
+        if (s_sv && (s_sd[31:27] != 0 || s_sd[26:11] < MINIMUM_FRAME_LENGTH))
           fail($sformatf("malformed selection word 0x%08h", s_sd));
         if (previous_run && previous_select_valid && !previous_select_ready && (!s_sv || s_sd !== previous_select_data))
           fail($sformatf("selection 0x%08h withdrawn or changed before it was taken", previous_select_data));
@@ -568,16 +569,21 @@ module tx_scheduler_tb;
             if (message == "") survivors.push_back(candidates[i]);
             else if (first_message == "") first_message = message;
           end
-          if (survivors.size() == 0) fail(first_message);
-          if (survivors.size() < candidates.size()) begin
-            note($sformatf("%0d of %0d reference states left", survivors.size(), candidates.size()));
-            if (survivors.size() == 1) resolutions++;
+          // Keep the states on a failure, so that the sources can still read one.
+          if (survivors.size() == 0) begin
+            fail(first_message);
+          end else begin
+            if (survivors.size() < candidates.size()) begin
+              note($sformatf("%0d of %0d reference states left", survivors.size(), candidates.size()));
+              if (survivors.size() == 1) resolutions++;
+            end
+            candidates = survivors;
           end
-          candidates = survivors;
         end
 
         if (select_taken) begin
           selections_taken++;
+          if (select_credit > 0) select_credit--;
           recent_selections.push_back(s_sd);
           if (recent_selections.size() > 32) void'(recent_selections.pop_front());
           if (measure_shares) begin
@@ -627,7 +633,8 @@ module tx_scheduler_tb;
       end
 
       // select sink
-      next_select_ready = random.chance(select_ready_rate);
+      if (select_credit >= 0) next_select_ready = select_credit > 0;
+      else next_select_ready = random.chance(select_ready_rate);
       next_scan_in = 8'(random.next());
 
       // Inputs change shortly after the edge, because flops behind clock
diff --git a/tb/tx_scheduler_tests.svh b/tb/tx_scheduler_tests.svh
index 31addf9..17b6367 100644
--- a/tb/tx_scheduler_tests.svh
+++ b/tb/tx_scheduler_tests.svh
@@ -1165,6 +1165,124 @@
     wait_idle();
   endtask
 
+  // CHARGED LENGTH
+  // Take words until the given number of selections has been committed. With
+  // a queue active the FIFO refills at one selection a frame after the
+  // takes, and then holds 4 more selections than were taken.
+  task automatic take_until(input int committed);
+    int guard;
+    select_credit = committed - 4 - select_log.size();
+    if (select_credit < 0) fail("bench: more words taken than wanted");
+    guard = 0;
+    while (select_credit > 0) begin
+      @(cycle_done);
+      if (++guard > 1000) fail("selection words stopped");
+    end
+    wait_frames(6);
+  endtask
+
+  // Queues a and b split at the level under test, and every other node on
+  // their paths is the only active child of its parent, so only that level
+  // orders them. The order lists the selections after a's doorbell: A for a
+  // and B for b, with "+" or "-" where a return of +1 or -1 on a is applied
+  // with the scheduler held by a full FIFO.
+  task automatic charge_case(input int a, input int b, input int head, input int charged, input int preset,
+                             input string order);
+    string expected;
+    string where;
+    int committed;
+    select_log.delete();
+    log_selections = 1;
+    select_credit = 0;
+    if (preset != 0) return_pending.push_back(return_word(a, preset));
+    activate(b, 1500);
+    wait_frames(8);
+    activate(a, head);
+    wait_sources_drained();
+    wait_frames(2);
+
+    expected = "BBBB";
+    committed = 4;
+    for (int i = 0; i < order.len(); i++) begin
+      if (order[i] == "A" || order[i] == "B") begin
+        expected = {expected, order.substr(i, i)};
+        committed++;
+      end else if (order[i] == "+" || order[i] == "-") begin
+        take_until(committed);
+        return_pending.push_back(return_word(a, order[i] == "+" ? 1 : -1));
+        wait_sources_drained();
+        wait_frames(2);
+      end
+    end
+    take_until(committed);
+
+    // drain
+    deactivate(a);
+    deactivate(b);
+    wait_sources_drained();
+    wait_frames(2);
+    select_credit = 4;
+    wait_idle();
+    select_credit = -1;
+    log_selections = 0;
+
+    // order and charged lengths
+    where = $sformatf("queue 0x%03h with head %0d from deficit %0d", a, head, preset);
+    if (select_log.size() != expected.len())
+      fail($sformatf("%s: %0d selections, expected %0d", where, select_log.size(), expected.len()));
+    for (int k = 0; k < expected.len() && k < select_log.size(); k++) begin
+      logic [31:0] word;
+      word = expected[k] == "A" ? selection_word(a, charged) : selection_word(b, 1500);
+      if (select_log[k] !== word)
+        fail($sformatf("%s: selection %0d is %s, expected %s", where, k, describe(select_log[k]), describe(word)));
+    end
+  endtask
+
+  // Node a of each case has quantum 5L and b has 0, so b takes one selection
+  // per round, and a round that follows one ended by a starts with b. From
+  // deficit 0, a moves on its first selection with 4L, then 4 selections end
+  // at exactly 0 and leave 5L, then 5. A return of +1 makes 6 and leaves
+  // 4L+1, and a return of -1 then makes 4. From deficit 64 a head of 63 to
+  // 65 exhausts a on its first selection. From 65 a head of 63 or 64 takes
+  // two, and so does a head of 65 from 66.
+  task automatic test_charge();
+    int heads[13] = '{0, 1, 63, 64, 65, 65535, 63, 64, 65, 63, 64, 65, 65};
+    int charged[13] = '{64, 64, 64, 64, 65, 65535, 64, 64, 65, 64, 64, 65, 65};
+    int presets[13] = '{0, 0, 0, 0, 0, 0, 64, 64, 64, 65, 65, 65, 66};
+    string orders[13] = '{"AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAA BAAAAA + BAAAAAA - BAAAA BAAAAA",
+                          "AB ABAAAA BAAAAA",
+                          "AB ABAAAA BAAAAA",
+                          "AB ABAAAA BAAAAA",
+                          "ABA BAAAAA BAAAAA",
+                          "ABA BAAAAA BAAAAA",
+                          "AB ABAAAA BAAAAA",
+                          "ABA BAAAAA BAAAAA"};
+    start_bench();
+    clear_reload();
+
+    // quanta
+    for (int c = 0; c < 13; c++) begin
+      ring_write(LEVEL_TENANT, c, 5 * charged[c]);
+      ring_write(LEVEL_VF, 14 * 16 + c, 5 * charged[c]);
+      ring_write(LEVEL_QUEUE, queue_id(13, c, 1), 5 * charged[c]);
+    end
+    settle_writes();
+
+    // tenant, VF and queue level
+    for (int c = 0; c < 13; c++)
+      charge_case(queue_id(c, 0, 0), queue_id(15, 0, 0), heads[c], charged[c], presets[c], orders[c]);
+    for (int c = 0; c < 13; c++)
+      charge_case(queue_id(14, c, 0), queue_id(14, 15, 0), heads[c], charged[c], presets[c], orders[c]);
+    for (int c = 0; c < 13; c++)
+      charge_case(queue_id(13, c, 1), queue_id(13, c, 0), heads[c], charged[c], presets[c], orders[c]);
+    expect_reload(0, "at the end");
+  endtask
+
   // RANDOM
   task automatic test_random();
     int universe[$];
@@ -1293,6 +1411,14 @@
     end
   end
 
+  initial begin : charge_run
+    wait (settings_ready);
+    if (test_name == "charge") begin
+      test_charge();
+      finish_run();
+    end
+  end
+
   initial begin : random_run
     wait (settings_ready);
     if (test_name == "random") begin
@@ -1302,5 +1428,5 @@
   end
 
   function automatic bit known_test(string name);
-    return name inside {"workload", "latency", "neighbours", "shares", "resets", "ring", "backpressure", "hazards", "random"};
+    return name inside {"workload", "latency", "neighbours", "shares", "resets", "ring", "backpressure", "hazards", "charge", "random"};
   endfunction
