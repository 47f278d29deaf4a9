// donkey-chk reference model

package donkey_chk_ref_pkg;

  // register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_LVQ_LIMIT = 12'h008;
  localparam logic [11:0] REG_BOQ_LIMIT = 12'h00C;
  localparam logic [11:0] REG_SCB_LIMIT = 12'h010;
  localparam logic [11:0] REG_INJECT    = 12'h014;
  localparam logic [11:0] REG_STATUS    = 12'h018;
  localparam logic [11:0] REG_LVQ_COUNT = 12'h01C;
  localparam logic [11:0] REG_BOQ_COUNT = 12'h020;
  localparam logic [11:0] REG_SCB_COUNT = 12'h024;
  localparam logic [11:0] REG_LVQ_CE    = 12'h028;
  localparam logic [11:0] REG_BOQ_CE    = 12'h02C;
  localparam logic [11:0] REG_SCB_CE    = 12'h030;
  localparam logic [11:0] REG_L2_HELD   = 12'h034;
  localparam logic [11:0] REG_LOG_CTRL  = 12'h040;
  localparam logic [11:0] REG_LOG_INFO  = 12'h044;
  localparam logic [11:0] REG_LOG_A     = 12'h048;
  localparam logic [11:0] REG_LOG_B     = 12'h058;

  // queues
  localparam int Q_LVQ = 0;
  localparam int Q_BOQ = 1;
  localparam int Q_SCB = 2;

  // fault kinds
  localparam int KIND_STORE_MISMATCH = 1;
  localparam int KIND_SCB_UE         = 2;
  localparam int KIND_SCB_TAG        = 3;
  localparam int KIND_LOAD_MISMATCH  = 4;
  localparam int KIND_LVQ_UE         = 5;
  localparam int KIND_LVQ_TAG        = 6;
  localparam int KIND_BOQ_UE         = 7;
  localparam int KIND_BOQ_TAG        = 8;

  // where a fault is found
  localparam int SRC_SOUTH = 0;
  localparam int SRC_LVQ   = 1;
  localparam int SRC_BOQ   = 2;

  localparam int NEVER = 32'h3fff_ffff;

  typedef struct packed {
    logic [45:0] addr;
    logic [1:0]  size;
    logic [63:0] data;
  } load_t;

  typedef struct packed {
    logic [45:0] addr;
    logic [1:0]  size;
  } request_t;

  typedef struct packed {
    logic [47:0] target;
    logic        taken;
  } branch_t;

  typedef struct packed {
    logic [45:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
  } store_t;

  typedef struct packed {
    logic [45:0] addr;
    logic [7:0]  aux;
    logic [63:0] data;
  } copy_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic        lane;
    logic [10:0] seq;
    logic [8:0]  release_seq;
    copy_t       a;
    copy_t       b;
  } record_t;

  // byte mask to bit mask
  function automatic logic [63:0] byte_bits(logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic int popcount128(logic [127:0] value);
    int count = 0;
    for (int i = 0; i < 128; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // LOG_* register images of one record
  function automatic logic [31:0] record_word(record_t record, int index);
    case (index)
      0: return {record.release_seq, 4'b0, record.seq, 3'b0, record.lane, record.kind};
      1: return record.a.addr[31:0];
      2: return {8'b0, record.a.aux, 2'b0, record.a.addr[45:32]};
      3: return record.a.data[31:0];
      4: return record.a.data[63:32];
      5: return record.b.addr[31:0];
      6: return {8'b0, record.b.aux, 2'b0, record.b.addr[45:32]};
      7: return record.b.data[31:0];
      8: return record.b.data[63:32];
      default: return 32'b0;
    endcase
  endfunction

  // LOG_* words against one record, with either release figure
  function automatic bit record_fits(logic [31:0] words[9], record_t record, logic [8:0] figure_alt);
    record_t other = record;
    bit same = 1;
    bit same_alt = 1;
    other.release_seq = figure_alt;
    for (int i = 0; i < 9; i++) begin
      if (words[i] !== record_word(record, i)) same = 0;
      if (words[i] !== record_word(other, i)) same_alt = 0;
    end
    return same || same_alt;
  endfunction

  // queue of a fault kind
  function automatic int kind_queue(logic [3:0] kind);
    if (kind >= 1 && kind <= 3) return Q_SCB;
    if (kind >= 4 && kind <= 6) return Q_LVQ;
    return Q_BOQ;
  endfunction

  // xorshift source, independent of $urandom
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next64());
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      return int'(next64() >> 16);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Credits of one consumer buffer. Each received item is credited back after a
  // turnaround of tmin to tmax cycles, at most two a cycle; stall holds them,
  // except for credits granted one at a time.
  class credit_sink;
    string name;
    int    capacity;
    int    held;
    int    held_max;
    int    tmin;
    int    tmax;
    bit    stalled;
    int    overdue;
    int    grants;
    int    due[64];
    int    received;
    int    returned;

    function new(string sink_name, int sink_capacity);
      name = sink_name;
      capacity = sink_capacity;
      tmin = 1;
      tmax = 3;
      clear();
    endfunction

    function void clear();
      held = 0;
      held_max = 0;
      stalled = 0;
      overdue = 0;
      grants = 0;
      received = 0;
      returned = 0;
      foreach (due[i]) due[i] = 0;
    endfunction

    // take items, returns 0 when the buffer overflows
    function bit receive(int count, int cycle, random_source rng);
      bit fits = 1;
      for (int k = 0; k < count; k++) begin
        int turn = rng.range(tmin, tmax);
        int slot = -1;
        held++;
        received++;
        if (held > capacity) fits = 0;
        held_max = max2(held_max, held);
        for (int step = 0; step <= tmax - tmin; step++) begin
          int t = tmin + (turn - tmin + step) % (tmax - tmin + 1);
          if (slot < 0 && due[(cycle + t) % 64] < 2) slot = (cycle + t) % 64;
        end
        if (slot < 0) slot = (cycle + tmax) % 64;
        due[slot]++;
      end
      return fits;
    endfunction

    // credits returned in this cycle
    function int tick(int cycle);
      int ready = overdue + due[cycle % 64];
      int count;
      due[cycle % 64] = 0;
      if (stalled) begin
        count = (grants > 0 && ready > 0) ? 1 : 0;
        grants -= count;
      end else begin
        count = min2(2, ready);
      end
      overdue = ready - count;
      held -= count;
      returned += count;
      return count;
    endfunction
  endclass

  typedef struct {
    int q;
    int cycle;
    int value;
  } change_t;

  // register file as seen from AHB, with the clk-side arrival window
  class register_model;
    int          banks;
    int          l2_credits;
    int          boq_credits;
    logic [31:0] ctrl;
    logic [31:0] limit[3];
    logic [31:0] inject;
    bit          inject_armed;
    change_t     limit_changes[$];
    change_t     enable_changes[$];

    function new(int lvq_banks, int l2, int boq);
      banks = lvq_banks;
      l2_credits = l2;
      boq_credits = boq;
      reset(0);
    endfunction

    function int capacity(int q);
      return (q == Q_LVQ) ? 128 * banks : 256;
    endfunction

    function logic [31:0] id_value();
      return {16'hDC01, 8'(l2_credits), 4'(boq_credits / 4), 4'(banks)};
    endfunction

    function int effective_limit(int q, logic [31:0] value);
      int raw = (q == Q_LVQ) ? int'(value[10:0]) : int'(value[8:0]);
      return max2(6, min2(raw, capacity(q)));
    endfunction

    // hresetn: configuration back to reset values
    function void reset(int cycle);
      ctrl = 32'h7;
      limit[Q_LVQ] = 32'(capacity(Q_LVQ));
      limit[Q_BOQ] = 32'd256;
      limit[Q_SCB] = 32'd256;
      inject = 32'h0;
      inject_armed = 0;
      for (int q = 0; q < 3; q++) begin
        limit_changes.push_back('{q: q, cycle: cycle, value: effective_limit(q, limit[q])});
        enable_changes.push_back('{q: q, cycle: cycle, value: 1});
      end
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, int cycle);
      case (addr)
        REG_CTRL: begin
          ctrl = data & 32'h7;
          for (int q = 0; q < 3; q++) enable_changes.push_back('{q: q, cycle: cycle, value: int'(data[q])});
        end
        REG_LVQ_LIMIT, REG_BOQ_LIMIT, REG_SCB_LIMIT: begin
          int q = (addr == REG_LVQ_LIMIT) ? Q_LVQ : (addr == REG_BOQ_LIMIT) ? Q_BOQ : Q_SCB;
          limit[q] = data & ((q == Q_LVQ) ? 32'h7FF : 32'h1FF);
          limit_changes.push_back('{q: q, cycle: cycle, value: effective_limit(q, limit[q])});
        end
        REG_INJECT: begin
          inject = data & 32'h0001_FFFF;
          if (data[31]) inject_armed = 1;
        end
        default: ;
      endcase
    endfunction

    // expected read value of a register without clk-domain state
    function bit config_read(logic [11:0] addr, output logic [31:0] value);
      case (addr)
        REG_ID:        value = id_value();
        REG_CTRL:      value = ctrl;
        REG_LVQ_LIMIT: value = limit[Q_LVQ];
        REG_BOQ_LIMIT: value = limit[Q_BOQ];
        REG_SCB_LIMIT: value = limit[Q_SCB];
        REG_INJECT:    value = inject | {inject_armed, 31'b0};
        default: begin
          value = 32'b0;
          return 0;
        end
      endcase
      return 1;
    endfunction

    // largest limit the clk side may be using in the window
    function int limit_max(int q, int cycle, int window);
      int best = 0;
      int last_before = -1;
      foreach (limit_changes[i]) begin
        if (limit_changes[i].q != q) continue;
        if (limit_changes[i].cycle <= cycle - window) last_before = i;
        else if (limit_changes[i].cycle <= cycle) best = max2(best, limit_changes[i].value);
      end
      if (last_before >= 0) best = max2(best, limit_changes[last_before].value);
      return best;
    endfunction

    // q disabled over the whole window
    function bit disabled_over(int q, int cycle, int window);
      bit any_enable = 0;
      int last_before = -1;
      foreach (enable_changes[i]) begin
        if (enable_changes[i].q != q) continue;
        if (enable_changes[i].cycle <= cycle - window) last_before = i;
        else if (enable_changes[i].cycle <= cycle && enable_changes[i].value != 0) any_enable = 1;
      end
      if (last_before < 0 || enable_changes[last_before].value != 0) any_enable = 1;
      return !any_enable;
    endfunction

    // encode an INJECT write
    function logic [31:0] inject_word(int q, int bit_a, int bit_b, bit both, bit arm = 1'b1);
      return {arm, 14'b0, both, 7'(bit_b), 7'(bit_a), 2'(q)};
    endfunction

    // rst_n cancels an armed injection and keeps the fields
    function void cancel_injection();
      inject_armed = 0;
    endfunction
  endclass

  // one load, from both cores
  class load_entry;
    load_t       lead;
    int          lead_cycle = -1;
    request_t    trail;
    int          trail_cycle = -1;
    logic [127:0] flip = '0;
    int          out_cycle = -1;

    function bit corrupt();
      return popcount128(flip) >= 2;
    endfunction

    function bit mismatch();
      return trail.addr != lead.addr || trail.size != lead.size;
    endfunction

    function load_t as_read();
      load_t value = lead;
      value.data ^= flip[63:0];
      value.addr ^= flip[109:64];
      value.size ^= flip[111:110];
      return value;
    endfunction
  endclass

  class branch_entry;
    branch_t     lead;
    int          lead_cycle = -1;
    logic [127:0] flip = '0;
    int          out_cycle = -1;

    function bit corrupt();
      return popcount128(flip) >= 2;
    endfunction

    function branch_t as_read();
      branch_t value = lead;
      value.target ^= flip[47:0];
      value.taken ^= flip[48];
      return value;
    endfunction
  endclass

  class store_entry;
    store_t      lead;
    int          lead_cycle = -1;
    store_t      trail;
    int          trail_cycle = -1;
    int          trail_lane = 0;
    logic [127:0] flip = '0;
    int          compare_cycle = -1;
    int          compare_lane = 0;
    int          out_cycle = -1;

    function bit corrupt();
      return popcount128(flip) >= 2;
    endfunction

    function bit mismatch();
      logic [63:0] bits = byte_bits(lead.mask);
      return trail.addr != lead.addr || trail.mask != lead.mask ||
             ((trail.data ^ lead.data) & bits) != 64'b0;
    endfunction

    function store_t as_read();
      store_t value = lead;
      value.data ^= flip[63:0];
      value.addr ^= flip[109:64];
      value.mask ^= flip[117:110];
      return value;
    endfunction
  endclass

  // A store fault reaches the north band a cycle after it is found, but its
  // release figure counts the older stores of its cycle, which leave the
  // north edge a cycle later. A north fault's figure may or may not count a
  // store that left in the cycle the fault was found; figure_alt holds the
  // other reading.
  class fault_event;
    record_t    record;
    int         source;
    int         found_cycle;
    int         reach_cycle;
    int         figure_cycle;
    bit         figure_known;
    logic [8:0] figure_alt;
  endclass

  // Queues in program order, scoreboards and the fault and log state of one
  // design. Errors are collected in messages for the bench to report.
  class donkey_chk_model;
    int  banks;
    int  l2_credits;
    int  boq_credits;

    load_entry   loads[$];
    branch_entry branches[$];
    store_entry  stores[$];
    int  load_lead_count;
    int  load_trail_count;
    int  load_served;
    int  branch_lead_count;
    int  branch_pushed;
    int  store_lead_count;
    int  store_trail_count;
    int  store_released;
    int  store_compared;

    // checking modes
    bit  exact_branch;
    bit  exact_store;

    // injection waiting for its entry
    bit          inject_pending;
    int          inject_queue;
    logic [127:0] inject_flip;

    // fault state since rst_n
    int  ce_count[3];

    // lanes on which an entry with each single flipped bit was delivered
    bit  corrected_on[3][128][2];
    int  freeze_index;
    int  north_freeze_cycle;
    int  release_mark;
    bit [8:0] kinds_required;
    fault_event events[$];
    bit  fault_seen;
    int  fault_rise_cycle;

    // error log, kept over rst_n; any one of the choices may be held
    bit      log_armed;
    bit      log_expected;
    record_t log_choices[$];
    record_t maybe_choices[$];

    // figures
    int  load_latency_max;
    int  store_latency_max;

    // latency range since the last mark
    int  load_range[2];
    int  store_range[2];

    string messages[$];

    function new(int lvq_banks, int l2, int boq);
      banks = lvq_banks;
      l2_credits = l2;
      boq_credits = boq;
      exact_branch = 0;
      exact_store = 0;
      log_armed = 1;
      log_expected = 0;
      inject_pending = 0;
      inject_queue = 0;
      inject_flip = '0;
      load_latency_max = 0;
      store_latency_max = 0;
      mark_latency();
      reset_epoch();
    endfunction

    function void mark_latency();
      load_range = '{NEVER, 0};
      store_range = '{NEVER, 0};
    endfunction

    function void error(string text);
      messages.push_back(text);
    endfunction

    // rst_n: queues, pointers, fault state and counts start again
    function void reset_epoch();
      keep_overtaken();
      loads.delete();
      branches.delete();
      stores.delete();
      load_lead_count = 0;
      load_trail_count = 0;
      load_served = 0;
      branch_lead_count = 0;
      branch_pushed = 0;
      store_lead_count = 0;
      store_trail_count = 0;
      store_released = 0;
      store_compared = 0;
      foreach (ce_count[i]) ce_count[i] = 0;
      freeze_index = NEVER;
      north_freeze_cycle = NEVER;
      release_mark = 0;
      kinds_required = '0;
      events.delete();
      fault_seen = 0;
      fault_rise_cycle = NEVER;
    endfunction

    // sequence numbers
    function logic [10:0] lvq_seq(int n);
      int bank = n % banks;
      int row = (n / banks) % 128;
      int lap = (n / (128 * banks)) % 2;
      return {1'(lap), 7'(row), 3'(bank)};
    endfunction

    function logic [10:0] pair_seq(int n);
      return 11'(n % 512);
    endfunction

    // entry number of a sequence number, within two laps
    function int seq_entry(int q, logic [10:0] seq);
      if (q == Q_LVQ) return int'(seq[10]) * lvq_capacity() + int'(seq[9:3]) * banks + int'(seq[2:0]);
      return int'(seq[8:0]);
    endfunction

    function int lvq_capacity();
      return 128 * banks;
    endfunction

    function void arm_injection(int q, logic [127:0] flip);
      inject_pending = 1;
      inject_queue = q;
      inject_flip = flip;
    endfunction

    // rst_n or hresetn drops an armed injection
    function void cancel_injection();
      inject_pending = 0;
    endfunction

    function logic [127:0] take_injection(int q, int lane);
      if (inject_pending && inject_queue == q && lane == 0) begin
        inject_pending = 0;
        return inject_flip;
      end
      return '0;
    endfunction

    // entry creation in either order
    function load_entry load_at(int n);
      while (loads.size() <= n) begin
        load_entry entry = new();
        loads.push_back(entry);
      end
      return loads[n];
    endfunction

    function store_entry store_at(int n);
      while (stores.size() <= n) begin
        store_entry entry = new();
        stores.push_back(entry);
      end
      return stores[n];
    endfunction

    // leading core
    function void lead_load(int cycle, int lane, load_t value);
      load_entry entry = load_at(load_lead_count);
      entry.lead = value;
      entry.lead_cycle = cycle;
      entry.flip = take_injection(Q_LVQ, lane);
      load_lead_count++;
    endfunction

    function void lead_branch(int cycle, int lane, branch_t value);
      branch_entry entry = new();
      entry.lead = value;
      entry.lead_cycle = cycle;
      entry.flip = take_injection(Q_BOQ, lane);
      branches.push_back(entry);
      branch_lead_count++;
    endfunction

    function void lead_store(int cycle, int lane, store_t value);
      store_entry entry = store_at(store_lead_count);
      entry.lead = value;
      entry.lead_cycle = cycle;
      entry.flip = take_injection(Q_SCB, lane);
      if (entry.corrupt()) freeze_index = min2(freeze_index, store_lead_count);
      store_lead_count++;
      schedule_compares(cycle);
    endfunction

    // trailing core
    function void trail_request(int cycle, request_t value);
      load_entry entry = load_at(load_trail_count);
      entry.trail = value;
      entry.trail_cycle = cycle;
      load_trail_count++;
    endfunction

    function void trail_store(int cycle, int lane, store_t value);
      store_entry entry = store_at(store_trail_count);
      entry.trail = value;
      entry.trail_cycle = cycle;
      entry.trail_lane = lane;
      store_trail_count++;
      schedule_compares(cycle);
    endfunction

    // Compare cycles under free credits: two a cycle in order, and a trailing
    // store meets its leading copy in the head window from lead + 6. An SCB
    // error is found when its entry becomes the oldest, with or without its
    // trailing copy.
    function void schedule_compares(int cycle);
      while (store_compared < stores.size()) begin
        int n = store_compared;
        store_entry entry = stores[n];
        int previous = (n >= 1) ? stores[n-1].compare_cycle : -NEVER;
        int oldest;
        int when;
        int lane;
        if (entry.lead_cycle < 0 || n > freeze_index + 1) break;
        oldest = max2(entry.lead_cycle + 6, previous + 1);
        if (entry.trail_cycle < 0) begin
          if (n <= freeze_index && entry.corrupt() && cycle >= oldest + 1) begin
            entry.compare_cycle = oldest;
            entry.compare_lane = 0;
            south_fault(n, 0);
            store_compared++;
            continue;
          end
          break;
        end
        when = max2(max2(entry.trail_cycle + 1, entry.lead_cycle + 6), previous);
        if (n >= 2 && stores[n-2].compare_cycle == when) when++;
        lane = (when == previous) ? 1 : 0;

        // only a lane-1 neighbour of the first fault is still compared
        if (n > freeze_index) begin
          if (lane == 1 && when == stores[freeze_index].compare_cycle && (entry.mismatch() || entry.corrupt())) begin
            entry.compare_cycle = when;
            entry.compare_lane = 1;
            south_fault(n, 1);
          end
          store_compared++;
          break;
        end

        if (entry.corrupt() && lane == 0 && when > oldest) begin
          entry.compare_cycle = oldest;
          entry.compare_lane = 0;
          south_fault(n, 0);
        end else begin
          entry.compare_cycle = when;
          entry.compare_lane = lane;
          if (entry.mismatch() || entry.corrupt()) south_fault(n, 1);
        end
        store_compared++;
      end
    endfunction

    function void south_fault(int n, bit with_trail);
      store_entry entry = stores[n];
      fault_event fault = new();
      store_t value;
      freeze_index = min2(freeze_index, n);
      fault.source = SRC_SOUTH;
      fault.found_cycle = entry.compare_cycle;
      fault.reach_cycle = entry.compare_cycle + 1;
      fault.figure_cycle = entry.compare_cycle + 2;
      fault.figure_known = 0;
      fault.record = '0;
      fault.record.lane = 1'(entry.compare_lane);
      fault.record.seq = pair_seq(n);
      if (entry.corrupt()) begin
        value = entry.as_read();
        fault.record.kind = KIND_SCB_UE;
      end else begin
        value = entry.lead;
        fault.record.kind = KIND_STORE_MISMATCH;
      end
      fault.record.a = '{addr: value.addr, aux: value.mask, data: value.data};
      if (with_trail)
        fault.record.b = '{addr: entry.trail.addr, aux: entry.trail.mask, data: entry.trail.data};
      kinds_required[fault.record.kind] = 1;
      events.push_back(fault);
    endfunction

    // trail_lv lane
    function void check_value(int cycle, int lane, logic [63:0] data, logic error_flag);
      load_entry entry;
      int expect_cycle;
      bit expect_error;
      int n = load_served;
      if (n >= loads.size() || loads[n].trail_cycle < 0) begin
        error($sformatf("trail_lv lane %0d in cycle %0d with no open request (value %0d)", lane, cycle, n));
        return;
      end
      entry = loads[n];
      if (entry.lead_cycle < 0) begin
        error($sformatf("trail_lv lane %0d in cycle %0d: value %0d returned before its leading load", lane, cycle, n));
        load_served++;
        return;
      end
      expect_cycle = max2(entry.trail_cycle, entry.lead_cycle + 2) + 5;
      if (cycle != expect_cycle)
        error($sformatf("trail_lv value %0d in cycle %0d, expected in cycle %0d (request %0d, leading load %0d)",
                        n, cycle, expect_cycle, entry.trail_cycle, entry.lead_cycle));
      expect_error = entry.corrupt() || entry.mismatch();
      if (error_flag !== expect_error)
        error($sformatf("trail_lv_error[%0d] = %0b for value %0d in cycle %0d, expected %0b",
                        lane, error_flag, n, cycle, expect_error));
      else if (!expect_error && data !== entry.lead.data)
        error($sformatf("trail_lv_data lane %0d = %h for value %0d in cycle %0d, expected %h",
                        lane, data, n, cycle, entry.lead.data));
      if (popcount128(entry.flip) == 1) ce_count[Q_LVQ]++;
      if (expect_error) begin
        fault_event fault = new();
        load_t value = entry.corrupt() ? entry.as_read() : entry.lead;
        north_event(fault, cycle, SRC_LVQ);
        fault.record.kind = entry.corrupt() ? KIND_LVQ_UE : KIND_LOAD_MISMATCH;
        fault.record.lane = 1'(lane);
        fault.record.seq = lvq_seq(n);
        fault.record.a = '{addr: value.addr, aux: 8'(value.size), data: value.data};
        fault.record.b = '{addr: entry.trail.addr, aux: 8'(entry.trail.size), data: 64'b0};
        kinds_required[fault.record.kind] = 1;
        events.push_back(fault);
        north_freeze_cycle = min2(north_freeze_cycle, cycle);
      end
      entry.out_cycle = cycle;
      load_latency_max = max2(load_latency_max, cycle - entry.trail_cycle);
      load_range[0] = min2(load_range[0], cycle - entry.trail_cycle);
      load_range[1] = max2(load_range[1], cycle - entry.trail_cycle);
      load_served++;
    endfunction

    function void note_corrected(int q, logic [127:0] flip, int lane);
      ce_count[q]++;
      for (int i = 0; i < 128; i++) if (flip[i]) corrected_on[q][i][lane] = 1;
    endfunction

    // trail_br lane
    function void check_outcome(int cycle, int lane, logic [47:0] target, logic taken);
      branch_entry entry;
      branch_t expect_value;
      int n = branch_pushed;
      if (n >= branches.size()) begin
        error($sformatf("trail_br lane %0d in cycle %0d with no leading outcome left (outcome %0d, stale)",
                        lane, cycle, n));
        return;
      end
      entry = branches[n];
      if (cycle < entry.lead_cycle + 7)
        error($sformatf("outcome %0d pushed in cycle %0d, before lead + 7 (%0d)", n, cycle, entry.lead_cycle + 7));
      else if (exact_branch && cycle != entry.lead_cycle + 7)
        error($sformatf("outcome %0d pushed in cycle %0d, expected in cycle %0d", n, cycle, entry.lead_cycle + 7));
      expect_value = entry.corrupt() ? entry.as_read() : entry.lead;
      if (target !== expect_value.target || taken !== expect_value.taken)
        error($sformatf("trail_br lane %0d outcome %0d in cycle %0d: target %h taken %0b, expected %h %0b",
                        lane, n, cycle, target, taken, expect_value.target, expect_value.taken));
      if (popcount128(entry.flip) == 1) note_corrected(Q_BOQ, entry.flip, lane);
      if (entry.corrupt()) begin
        fault_event fault = new();
        north_event(fault, cycle, SRC_BOQ);
        fault.record.kind = KIND_BOQ_UE;
        fault.record.lane = 1'(lane);
        fault.record.seq = pair_seq(n);
        fault.record.a = '{addr: expect_value.target[45:0], aux: {5'b0, expect_value.target[47:46], expect_value.taken},
                           data: 64'b0};
        kinds_required[KIND_BOQ_UE] = 1;
        events.push_back(fault);
        north_freeze_cycle = min2(north_freeze_cycle, cycle);
      end
      entry.out_cycle = cycle;
      branch_pushed++;
    endfunction

    // l2_st lane
    function void check_release(int cycle, int lane, logic [45:0] addr, logic [63:0] data, logic [7:0] mask);
      store_entry entry;
      logic [63:0] bits;
      int n = store_released;
      if (n >= stores.size() || stores[n].lead_cycle < 0 || stores[n].trail_cycle < 0) begin
        error($sformatf("l2_st lane %0d in cycle %0d: store %0d released without both copies", lane, cycle, n));
        store_released++;
        return;
      end
      entry = stores[n];
      if (n >= freeze_index)
        error($sformatf("l2_st lane %0d in cycle %0d: store %0d released after the fault at store %0d",
                        lane, cycle, n, freeze_index));
      if (cycle > north_freeze_cycle)
        error($sformatf("l2_st lane %0d in cycle %0d: store %0d released after the north fault of cycle %0d",
                        lane, cycle, n, north_freeze_cycle));
      if (cycle < entry.trail_cycle + 3 || cycle < entry.lead_cycle + 8)
        error($sformatf("store %0d left in cycle %0d, too early (trailing %0d, leading %0d)",
                        n, cycle, entry.trail_cycle, entry.lead_cycle));
      else if (exact_store && entry.compare_cycle >= 0 && cycle != entry.compare_cycle + 2)
        error($sformatf("store %0d left in cycle %0d, expected in cycle %0d (trailing %0d, leading %0d)",
                        n, cycle, entry.compare_cycle + 2, entry.trail_cycle, entry.lead_cycle));
      bits = byte_bits(entry.lead.mask);
      if (addr !== entry.lead.addr || mask !== entry.lead.mask || ((data ^ entry.lead.data) & bits) != 64'b0)
        error($sformatf("l2_st lane %0d store %0d in cycle %0d: addr %h mask %h data %h, expected %h %h %h",
                        lane, n, cycle, addr, mask, data, entry.lead.addr, entry.lead.mask, entry.lead.data));
      if (popcount128(entry.flip) == 1) note_corrected(Q_SCB, entry.flip, lane);
      entry.out_cycle = cycle;
      store_latency_max = max2(store_latency_max, cycle - entry.trail_cycle);
      store_range[0] = min2(store_range[0], cycle - entry.trail_cycle);
      store_range[1] = max2(store_range[1], cycle - entry.trail_cycle);
      store_released++;
    endfunction

    // releases of this cycle are checked after this mark
    function void begin_cycle();
      release_mark = store_released;
    endfunction

    // A north fault reaches the north band when it is found, with the releases
    // of its cycle already checked.
    function void north_event(fault_event fault, int cycle, int source);
      fault.source = source;
      fault.found_cycle = cycle;
      fault.reach_cycle = cycle;
      fault.figure_cycle = cycle;
      fault.record = '0;
      fault.record.release_seq = pair_seq(store_released);
      fault.figure_alt = pair_seq(release_mark);
      fault.figure_known = 1;
    endfunction

    // release figure of store faults once the older stores of their cycle have left
    function void settle_figures(int cycle);
      foreach (events[i])
        if (!events[i].figure_known && events[i].figure_cycle <= cycle) begin
          events[i].record.release_seq = pair_seq(store_released);
          events[i].figure_alt = events[i].record.release_seq;
          events[i].figure_known = 1;
        end
    endfunction

    // cycle in which fault must rise, 3 after the first fault reaches the north band
    function int rise_cycle(output int first);
      int best = NEVER;
      first = -1;
      foreach (events[i])
        if (events[i].reach_cycle + 3 < best) begin
          best = events[i].reach_cycle + 3;
          first = i;
        end
      return best;
    endfunction

    // fault pin, once a cycle
    function void check_fault(int cycle, logic fault_pin);
      int first;
      int rise;
      schedule_compares(cycle);
      settle_figures(cycle);
      rise = rise_cycle(first);
      if (fault_pin && !fault_seen) begin
        fault_seen = 1;
        fault_rise_cycle = cycle;
        if (rise == NEVER)
          error($sformatf("fault rose in cycle %0d with no fault found", cycle));
        else if (cycle < rise)
          error($sformatf("fault rose in cycle %0d, expected in cycle %0d for kind %0d found in cycle %0d",
                          cycle, rise, events[first].record.kind, events[first].found_cycle));
        take_record();
      end
      if (!fault_pin && fault_seen)
        error($sformatf("fault fell in cycle %0d without rst_n", cycle));
      if (!fault_seen && cycle == rise)
        error($sformatf("fault still low in cycle %0d for kind %0d found in cycle %0d, expected high from this cycle",
                        cycle, events[first].record.kind, events[first].found_cycle));
    endfunction

    // fault a must be logged before fault b
    function bit logged_before(fault_event a, fault_event b);
      if (a.source == SRC_SOUTH && b.source == SRC_SOUTH)
        return a.found_cycle < b.found_cycle || (a.found_cycle == b.found_cycle && a.record.lane < b.record.lane);
      if (a.source != SRC_SOUTH && b.source != SRC_SOUTH) begin
        if (a.found_cycle != b.found_cycle) return a.found_cycle < b.found_cycle;
        if (a.source == b.source) return a.record.lane < b.record.lane;
        // LVQ lane 1 beside BOQ lane 0 meets both rules, so neither comes first
        return a.source == SRC_LVQ && a.record.lane <= b.record.lane;
      end

      // a north fault found in the store fault's cycle or the next may go either way
      if (a.source == SRC_SOUTH) return b.found_cycle >= a.found_cycle + 2;
      return a.found_cycle < b.found_cycle;
    endfunction

    // records of the faults that no other fault must precede
    function void first_records(ref record_t choices[$]);
      foreach (events[i]) begin
        bit beaten = 0;
        record_t value = events[i].record;
        foreach (events[j]) if (j != i && logged_before(events[j], events[i])) beaten = 1;
        if (beaten) continue;
        choices.push_back(value);
        if (events[i].figure_alt != value.release_seq) begin
          value.release_seq = events[i].figure_alt;
          choices.push_back(value);
        end
      end
    endfunction

    // log unit captures the first fault while armed
    function void take_record();
      if (!log_armed) return;
      log_choices = maybe_choices;
      maybe_choices.delete();
      first_records(log_choices);
      log_armed = 0;
      log_expected = 1;
    endfunction

    // an rst_n that overtakes a fault before fault rises may or may not lose it
    function void keep_overtaken();
      if (fault_seen || !log_armed || events.size() == 0) return;
      settle_figures(NEVER);
      first_records(maybe_choices);
    endfunction

    // log cleared by software or hresetn
    function void clear_log();
      log_expected = 0;
      log_armed = 1;
      log_choices.delete();
      maybe_choices.delete();
    endfunction

    // occupancy seen at quiet points
    function int occupancy(int q);
      case (q)
        Q_LVQ: return load_lead_count - min2(load_served, load_lead_count);
        Q_BOQ: return branch_lead_count - branch_pushed;
        default: return store_lead_count - store_released;
      endcase
    endfunction

    // every operation that can be delivered has been
    function bit drained();
      int releasable = min2(min2(store_lead_count, store_trail_count), freeze_index);
      if (north_freeze_cycle != NEVER) releasable = store_released;
      return load_served >= min2(load_lead_count, load_trail_count) &&
             branch_pushed >= branch_lead_count &&
             store_released >= releasable;
    endfunction

    function string pending_text();
      return $sformatf("loads %0d/%0d/%0d served, outcomes %0d/%0d pushed, stores %0d/%0d/%0d released",
                       load_served, load_lead_count, load_trail_count, branch_pushed, branch_lead_count,
                       store_released, store_lead_count, store_trail_count);
    endfunction
  endclass

endpackage
