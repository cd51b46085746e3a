package tx_scheduler_tb_pkg;

  localparam int TENANTS = 16;
  localparam int VFS = 256;
  localparam int QUEUES = 2048;
  localparam int FIFO_DEPTH = 4;
  localparam int DEFICIT_MAX = 2097151;
  localparam int DEFICIT_MIN = -2097152;
  localparam int QUANTUM_MAX = 1048575;

  // child state as {C bit, N bit}
  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] CURRENT = 2'b10;
  localparam bit [1:0] NEXT = 2'b01;
  localparam bit [1:0] IDLE_EXHAUSTED = 2'b11;

  localparam int LEVEL_TENANT = 0;
  localparam int LEVEL_VF = 1;
  localparam int LEVEL_QUEUE = 2;

  typedef struct {
    logic [31:0] word;
    longint      available;   // first cycle in which the word may be offered
  } expected_word_t;

  function automatic int saturate(longint value);
    if (value > DEFICIT_MAX) return DEFICIT_MAX;
    if (value < DEFICIT_MIN) return DEFICIT_MIN;
    return int'(value);
  endfunction

  function automatic bit is_active(bit [1:0] state);
    return state[1] ^ state[0];
  endfunction

  function automatic bit [1:0] join_state(bit [1:0] state);
    if (state == IDLE) return CURRENT;
    if (state == IDLE_EXHAUSTED) return NEXT;
    return state;
  endfunction

  function automatic bit [1:0] leave_state(bit [1:0] state);
    if (state == CURRENT) return IDLE;
    if (state == NEXT) return IDLE_EXHAUSTED;
    return state;
  endfunction

  // Exchange the bitmaps and return idle, exhausted children to idle.
  function automatic bit [1:0] swap_state(bit [1:0] state);
    return {state[0] & ~state[1], state[1] & ~state[0]};
  endfunction

  function automatic logic [31:0] doorbell_word(int queue_id, int length, bit empty);
    logic [31:0] word;
    word = '0;
    word[10:0] = queue_id[10:0];
    word[26:11] = length[15:0];
    word[27] = empty;
    return word;
  endfunction

  function automatic logic [31:0] return_word(int queue_id, int difference);
    logic [31:0] word;
    word = '0;
    word[10:0] = queue_id[10:0];
    word[27:11] = difference[16:0];
    return word;
  endfunction

  function automatic logic [31:0] selection_word(int queue_id, int length);
    logic [31:0] word;
    word = '0;
    word[10:0] = queue_id[10:0];
    word[26:11] = length[15:0];
    return word;
  endfunction

  function automatic int queue_id(int tenant, int vf, int queue);
    return tenant * 128 + vf * 8 + queue;
  endfunction

  // RANDOM SOURCE
  // xorshift64, so that a run repeats exactly from its seed whatever the
  // simulator does to $urandom.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // REFERENCE MODEL
  class scheduler_model;
    string       name;
    string       error;
    int          queue_deficit[QUEUES];
    int          queue_quantum[QUEUES];
    int          queue_length[QUEUES];
    bit [1:0]    queue_state[QUEUES];
    int          vf_deficit[VFS];
    int          vf_quantum[VFS];
    bit [1:0]    vf_state[VFS];
    int          vf_pointer[VFS];
    int          tenant_deficit[TENANTS];
    int          tenant_quantum[TENANTS];
    bit [1:0]    tenant_state[TENANTS];
    int          tenant_pointer[TENANTS];
    int          root_pointer;
    int          active_queues;
    expected_word_t expected[$];
    longint      starts;
    longint      drops;
    longint      moves;
    longint      swaps;
    longint      fifo_full_frames;

    function new(string name = "model");
      this.name = name;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < QUEUES; i++) begin
        queue_deficit[i] = 0;
        queue_quantum[i] = 0;
        queue_length[i] = 0;
        queue_state[i] = IDLE;
      end
      for (int i = 0; i < VFS; i++) begin
        vf_deficit[i] = 0;
        vf_quantum[i] = 0;
        vf_state[i] = IDLE;
        vf_pointer[i] = 0;
      end
      for (int i = 0; i < TENANTS; i++) begin
        tenant_deficit[i] = 0;
        tenant_quantum[i] = 0;
        tenant_state[i] = IDLE;
        tenant_pointer[i] = 0;
      end
      root_pointer = 0;
      active_queues = 0;
      expected.delete();
    endfunction

    function scheduler_model copy(string name);
      scheduler_model other;
      other = new(name);
      for (int i = 0; i < QUEUES; i++) begin
        other.queue_deficit[i] = queue_deficit[i];
        other.queue_quantum[i] = queue_quantum[i];
        other.queue_length[i] = queue_length[i];
        other.queue_state[i] = queue_state[i];
      end
      for (int i = 0; i < VFS; i++) begin
        other.vf_deficit[i] = vf_deficit[i];
        other.vf_quantum[i] = vf_quantum[i];
        other.vf_state[i] = vf_state[i];
        other.vf_pointer[i] = vf_pointer[i];
      end
      for (int i = 0; i < TENANTS; i++) begin
        other.tenant_deficit[i] = tenant_deficit[i];
        other.tenant_quantum[i] = tenant_quantum[i];
        other.tenant_state[i] = tenant_state[i];
        other.tenant_pointer[i] = tenant_pointer[i];
      end
      other.root_pointer = root_pointer;
      other.active_queues = active_queues;
      other.expected = expected;
      other.starts = starts;
      other.drops = drops;
      other.moves = moves;
      other.swaps = swaps;
      other.fifo_full_frames = fifo_full_frames;
      return other;
    endfunction

    function bit same_state(scheduler_model other);
      for (int i = 0; i < QUEUES; i++)
        if (queue_deficit[i] != other.queue_deficit[i] || queue_quantum[i] != other.queue_quantum[i] ||
            queue_length[i] != other.queue_length[i] || queue_state[i] != other.queue_state[i]) return 0;
      for (int i = 0; i < VFS; i++)
        if (vf_deficit[i] != other.vf_deficit[i] || vf_quantum[i] != other.vf_quantum[i] ||
            vf_state[i] != other.vf_state[i] || vf_pointer[i] != other.vf_pointer[i]) return 0;
      for (int i = 0; i < TENANTS; i++)
        if (tenant_deficit[i] != other.tenant_deficit[i] || tenant_quantum[i] != other.tenant_quantum[i] ||
            tenant_state[i] != other.tenant_state[i] || tenant_pointer[i] != other.tenant_pointer[i]) return 0;
      if (root_pointer != other.root_pointer) return 0;
      if (expected.size() != other.expected.size()) return 0;
      foreach (expected[i])
        if (expected[i] != other.expected[i]) return 0;
      return 1;
    endfunction

    // QUERIES
    function bit root_has_current();
      foreach (tenant_state[t])
        if (tenant_state[t] == CURRENT) return 1;
      return 0;
    endfunction

    function bit vf_has_active(int vf);
      for (int q = 0; q < 8; q++)
        if (is_active(queue_state[vf * 8 + q])) return 1;
      return 0;
    endfunction

    function bit tenant_has_active(int tenant);
      for (int v = 0; v < 16; v++)
        if (is_active(vf_state[tenant * 16 + v])) return 1;
      return 0;
    endfunction

    function int fifo_count(longint cycle);
      int count;
      count = 0;
      foreach (expected[i])
        if (expected[i].available <= cycle) count++;
      return count;
    endfunction

    function int quantum(int level, int index);
      if (level == LEVEL_TENANT) return tenant_quantum[index % TENANTS];
      if (level == LEVEL_VF) return vf_quantum[index % VFS];
      return queue_quantum[index % QUEUES];
    endfunction

    function int deficit(int level, int index);
      if (level == LEVEL_TENANT) return tenant_deficit[index % TENANTS];
      if (level == LEVEL_VF) return vf_deficit[index % VFS];
      return queue_deficit[index % QUEUES];
    endfunction

    function void write_quantum(int level, int index, int value);
      if (level == LEVEL_TENANT) tenant_quantum[index % TENANTS] = value;
      else if (level == LEVEL_VF) vf_quantum[index % VFS] = value;
      else if (level == LEVEL_QUEUE) queue_quantum[index % QUEUES] = value;
    endfunction

    // ROUND SWAPS
    function void settle_vf(int vf);
      bit has_current;
      bit has_next;
      has_current = 0;
      has_next = 0;
      for (int q = 0; q < 8; q++) begin
        if (queue_state[vf * 8 + q] == CURRENT) has_current = 1;
        if (queue_state[vf * 8 + q] == NEXT) has_next = 1;
      end
      if (!has_current && has_next) begin
        for (int q = 0; q < 8; q++)
          queue_state[vf * 8 + q] = swap_state(queue_state[vf * 8 + q]);
        swaps++;
      end
    endfunction

    function void settle_tenant(int tenant);
      bit has_current;
      bit has_next;
      has_current = 0;
      has_next = 0;
      for (int v = 0; v < 16; v++) begin
        if (vf_state[tenant * 16 + v] == CURRENT) has_current = 1;
        if (vf_state[tenant * 16 + v] == NEXT) has_next = 1;
      end
      if (!has_current && has_next) begin
        for (int v = 0; v < 16; v++)
          vf_state[tenant * 16 + v] = swap_state(vf_state[tenant * 16 + v]);
        swaps++;
      end
    endfunction

    function void settle_root();
      bit has_current;
      bit has_next;
      has_current = 0;
      has_next = 0;
      foreach (tenant_state[t]) begin
        if (tenant_state[t] == CURRENT) has_current = 1;
        if (tenant_state[t] == NEXT) has_next = 1;
      end
      if (!has_current && has_next) begin
        foreach (tenant_state[t])
          tenant_state[t] = swap_state(tenant_state[t]);
        swaps++;
      end
    endfunction

    // DOORBELL
    function void doorbell(logic [31:0] word);
      int  id;
      int  vf;
      int  tenant;
      bit  vf_was_active;
      bit  tenant_was_active;
      bit  queue_was_active;
      id = int'(word[10:0]);
      vf = id / 8;
      tenant = id / 128;
      queue_was_active = is_active(queue_state[id]);
      vf_was_active = is_active(vf_state[vf]);
      tenant_was_active = is_active(tenant_state[tenant]);

      if (!word[27]) begin
        queue_length[id] = int'(word[26:11]);
        queue_state[id] = join_state(queue_state[id]);
        if (!queue_was_active) active_queues++;
        if (!vf_was_active && vf_has_active(vf)) vf_state[vf] = join_state(vf_state[vf]);
        if (!tenant_was_active && tenant_has_active(tenant)) tenant_state[tenant] = join_state(tenant_state[tenant]);
      end else begin
        queue_state[id] = leave_state(queue_state[id]);
        if (queue_was_active) active_queues--;
        if (vf_was_active && !vf_has_active(vf)) vf_state[vf] = leave_state(vf_state[vf]);
        if (tenant_was_active && !tenant_has_active(tenant)) tenant_state[tenant] = leave_state(tenant_state[tenant]);
      end

      settle_vf(vf);
      settle_tenant(tenant);
      settle_root();
    endfunction

    // SELECTION
    function bit pick(output int tenant, output int vf, output int id);
      tenant = -1;
      vf = -1;
      id = -1;
      for (int i = 0; i < 16; i++) begin
        int t;
        t = (root_pointer + i) % 16;
        if (tenant_state[t] == CURRENT) begin
          tenant = t;
          break;
        end
      end
      if (tenant < 0) begin
        error = "pick found no current tenant";
        return 0;
      end
      for (int i = 0; i < 16; i++) begin
        int v;
        v = (tenant_pointer[tenant] + i) % 16;
        if (vf_state[tenant * 16 + v] == CURRENT) begin
          vf = tenant * 16 + v;
          break;
        end
      end
      if (vf < 0) begin
        error = $sformatf("pick found no current VF in tenant %0d", tenant);
        return 0;
      end
      for (int i = 0; i < 8; i++) begin
        int q;
        q = (vf_pointer[vf] + i) % 8;
        if (queue_state[vf * 8 + q] == CURRENT) begin
          id = vf * 8 + q;
          break;
        end
      end
      if (id < 0) begin
        error = $sformatf("pick found no current queue in VF 0x%02h", vf);
        return 0;
      end
      return 1;
    endfunction

    // Charge one node; the move uses the exact difference, the stored
    // deficit is saturated once.
    function bit charge(ref int node_deficit, input int node_quantum, input int length);
      longint exact;
      exact = longint'(node_deficit) - longint'(length);
      if (exact <= 0) begin
        node_deficit = saturate(exact + longint'(node_quantum));
        moves++;
        return 1;
      end
      node_deficit = saturate(exact);
      return 0;
    endfunction

    function bit commit(int tenant, int vf, int id, output logic [31:0] word);
      int length;
      word = '0;
      if (!is_active(queue_state[id])) begin
        drops++;
        return 0;
      end
      if (queue_state[id] != CURRENT || vf_state[vf] != CURRENT || tenant_state[tenant] != CURRENT)
        error = $sformatf("commit of queue 0x%03h off the current round", id);

      length = queue_length[id] == 0 ? 64 : queue_length[id];
      if (charge(queue_deficit[id], queue_quantum[id], length)) queue_state[id] = NEXT;
      if (charge(vf_deficit[vf], vf_quantum[vf], length)) vf_state[vf] = NEXT;
      if (charge(tenant_deficit[tenant], tenant_quantum[tenant], length)) tenant_state[tenant] = NEXT;

      root_pointer = (tenant + 1) % 16;
      tenant_pointer[tenant] = (vf % 16 + 1) % 16;
      vf_pointer[vf] = (id % 8 + 1) % 8;

      settle_vf(vf);
      settle_tenant(tenant);
      settle_root();
      word = selection_word(id, length);
      return 1;
    endfunction

    // RETURN
    function void return_bytes(logic [31:0] word);
      int id;
      int difference;
      id = int'(word[10:0]);
      difference = int'($signed(word[27:11]));
      queue_deficit[id] = saturate(longint'(queue_deficit[id]) + difference);
      vf_deficit[id / 8] = saturate(longint'(vf_deficit[id / 8]) + difference);
      tenant_deficit[id / 128] = saturate(longint'(tenant_deficit[id / 128]) + difference);
    endfunction

    // CONSISTENCY
    function string check_consistency();
      int count;
      count = 0;
      foreach (queue_state[i])
        if (is_active(queue_state[i])) count++;
      if (count != active_queues) return "active queue count";
      for (int vf = 0; vf < VFS; vf++) begin
        bit has_current;
        bit has_next;
        if (is_active(vf_state[vf]) != vf_has_active(vf)) return $sformatf("VF 0x%02h activity", vf);
        has_current = 0;
        has_next = 0;
        for (int q = 0; q < 8; q++) begin
          if (queue_state[vf * 8 + q] == CURRENT) has_current = 1;
          if (queue_state[vf * 8 + q] == NEXT) has_next = 1;
        end
        if (has_next && !has_current) return $sformatf("VF 0x%02h round not swapped", vf);
      end
      for (int t = 0; t < TENANTS; t++) begin
        bit has_current;
        bit has_next;
        if (is_active(tenant_state[t]) != tenant_has_active(t)) return $sformatf("tenant %0d activity", t);
        has_current = 0;
        has_next = 0;
        for (int v = 0; v < 16; v++) begin
          if (vf_state[t * 16 + v] == CURRENT) has_current = 1;
          if (vf_state[t * 16 + v] == NEXT) has_next = 1;
        end
        if (has_next && !has_current) return $sformatf("tenant %0d round not swapped", t);
      end
      return "";
    endfunction
  endclass

endpackage
