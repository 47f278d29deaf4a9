// donkey-chk testbench

`timescale 1ns/1ps

module donkey_chk_tb;
  import donkey_chk_ref_pkg::*;

  localparam int P_LD  = 0;
  localparam int P_BR  = 1;
  localparam int P_ST  = 2;
  localparam int P_TLD = 3;
  localparam int P_TST = 4;
  localparam int NO_GATE = -1000000;
  localparam int GRACE = 6;
  localparam int BIG = 32'h3fff_ffff;

  // run options
  string test_name = "workload";
  string test_list[$];
  string link_misuse = "";
  int    seed = 1;
  real   period_ns = 1.0;
  int    expect_banks = 5;
  int    expect_l2_credits = 16;
  int    expect_boq_credits = 16;
  int    hclk_offset_ps = 101;
  string waiting_rule = "interface";
  string meeting_expect = "interface";
  int    meeting_skew = 0;

  // clocks, resets and test
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;

  // leading core
  logic [1:0]    lead_ld_valid = '0;
  logic [91:0]   lead_ld_addr = '0;
  logic [127:0]  lead_ld_data = '0;
  logic [3:0]    lead_ld_size = '0;
  logic          lead_ld_ready;
  logic [1:0]    lead_br_valid = '0;
  logic [95:0]   lead_br_target = '0;
  logic [1:0]    lead_br_taken = '0;
  logic          lead_br_ready;
  logic [1:0]    lead_st_valid = '0;
  logic [91:0]   lead_st_addr = '0;
  logic [127:0]  lead_st_data = '0;
  logic [15:0]   lead_st_mask = '0;
  logic          lead_st_ready;

  // trailing core
  logic [1:0]    trail_st_valid = '0;
  logic [91:0]   trail_st_addr = '0;
  logic [127:0]  trail_st_data = '0;
  logic [15:0]   trail_st_mask = '0;
  logic          trail_st_ready;
  logic [1:0]    trail_ld_valid = '0;
  logic [91:0]   trail_ld_addr = '0;
  logic [3:0]    trail_ld_size = '0;
  logic          trail_ld_ready;
  logic [1:0]    trail_lv_valid;
  logic [127:0]  trail_lv_data;
  logic [1:0]    trail_lv_error;
  logic [1:0]    trail_br_valid;
  logic [95:0]   trail_br_target;
  logic [1:0]    trail_br_taken;
  logic [1:0]    trail_br_credit = '0;

  // L2 slice and recovery controller
  logic [1:0]    l2_st_valid;
  logic [91:0]   l2_st_addr;
  logic [127:0]  l2_st_data;
  logic [15:0]   l2_st_mask;
  logic [1:0]    l2_credit = '0;
  logic          l2_link_rst_n = 1'b1;
  logic          fault;

  // AHB-Lite
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [2:0]    hburst = '0;
  logic [3:0]    hprot = 4'b0011;
  logic          hmastlock = 1'b0;
  logic          hready = 1'b1;
  logic [31:0]   hwdata = '0;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;

  donkey_chk dut (.*);

  // models
  random_source    rng;
  random_source    data_rng;
  donkey_chk_model model;
  register_model   regs;
  credit_sink      l2;
  credit_sink      trail_buffer;

  // bench state
  int  cycle = 0;
  int  hcycle = 0;
  int  error_count = 0;
  bit  checks_on = 1'b0;
  int  rst_request = 0;
  int  link_request = 0;
  int  rst_fall_cycle = 0;
  int  rst_rise_cycle = -1000;
  bit  epoch_cleared = 1'b1;
  int  hrst_fall_cycle = -1000;
  int  hrst_rise_cycle = -1000;
  bit  spurious_credits = 1'b0;
  bit  junk_lanes = 1'b0;
  bit  link_at_power_on = 1'b1;

  // link reset placed from the next fall of rst_n
  int  link_plan_offset = 0;
  int  link_plan_length = 0;
  int  link_start_cycle = -1;
  int  link_start_length = 0;

  // link reset rules
  bit  link_was_low = 1'b0;
  bit  rst_was_high = 1'b0;
  int  link_fall_cycle = -1000;
  int  link_rise_cycle = -1000;
  int  reset_leaves = 0;
  int  l2_grant_cycle = -1;

  // stores seen at the north edge
  int  north_leaves = 0;
  int  last_leave_cycle = -1000;

  // programs of both cores, indexed by entry since rst_n
  load_t    lead_ld_prog[$];
  request_t trail_ld_prog[$];
  branch_t  lead_br_prog[$];
  store_t   lead_st_prog[$];
  store_t   trail_st_prog[$];

  // drivers
  int  sent[5] = '{default: 0};
  bit  permit[5] = '{default: 1'b0};
  bit  ready_now[5] = '{default: 1'b0};
  int  rate[5] = '{default: 100};
  int  pair_rate[5] = '{default: 100};
  int  over_send[5] = '{default: 0};
  int  send_limit[5] = '{default: BIG};
  int  min_lead[5] = '{default: NO_GATE};
  bit  single_at[int];
  int  first_send_cycle[5] = '{default: -1};

  // ready history for the occupancy checks
  bit  ready_hist[5][64] = '{default: '{default: 1'b0}};
  int  sent_hist[5][64] = '{default: '{default: 0}};
  bit  exact_ready[3] = '{default: 1'b0};
  int  exact_base[3] = '{default: 0};
  int  ready_checks_from = BIG;

  // load values returned, for the trailing request queue
  localparam int REQUEST_PLACES = 12;
  int  values_returned = 0;
  int  returned_hist[64] = '{default: 0};

  // rates and wrap coverage
  int  rate_from = BIG;
  int  rate_to = BIG;
  int  rate_count[3] = '{default: 0};
  bit  wrap_lane_seen[5][2] = '{default: '{default: 1'b0}};

  // reporting
  function automatic void fail(string text);
    $display("BENCH FAIL [cycle %0d] %s", cycle, text);
    error_count++;
    if (error_count >= 40) finish_bench();
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void flush_messages();
    while (model.messages.size() > 0) fail(model.messages.pop_front());
  endfunction

  // a run may name several tests, separated by commas
  function automatic void split_tests();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > start) test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lvq_banks=%d", expect_banks));
    void'($value$plusargs("l2_credits=%d", expect_l2_credits));
    void'($value$plusargs("boq_credits=%d", expect_boq_credits));
    void'($value$plusargs("link_misuse=%s", link_misuse));
    void'($value$plusargs("waiting_rule=%s", waiting_rule));
    void'($value$plusargs("meeting_expect=%s", meeting_expect));
    void'($value$plusargs("meeting_skew=%d", meeting_skew));
    split_tests();
    foreach (test_list[i]) if (test_list[i] == "reset_min") link_at_power_on = 0;
    hclk_offset_ps = 101 + 2 * ((seed * 7919 + 13) % 397);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(real'(hclk_offset_ps) / 1000.0);
    forever #0.938 hclk = ~hclk;
  end

  always @(negedge hclk) hcycle <= hcycle + 1;

  // clk cycle of the last hclk edge, at which the register block samples an address phase
  int  hclk_edge_cycle = 0;

  always @(posedge hclk) hclk_edge_cycle = cycle;

  // single subordinate, so HREADY is its own HREADYOUT
  always @(negedge hclk) hready <= hreadyout;

  // ------------------------------------------------------------------
  // program generation

  function automatic load_t random_load();
    load_t value;
    value.addr = 46'(data_rng.next64());
    value.size = 2'(data_rng.range(0, 3));
    value.data = data_rng.next64();
    return value;
  endfunction

  function automatic void add_loads(int count);
    repeat (count) begin
      load_t value = random_load();
      lead_ld_prog.push_back(value);
      trail_ld_prog.push_back('{addr: value.addr, size: value.size});
    end
  endfunction

  function automatic void add_branches(int count);
    repeat (count) begin
      branch_t value;
      value.target = 48'(data_rng.next64());
      value.taken = data_rng.chance(50);
      lead_br_prog.push_back(value);
    end
  endfunction

  // trailing copies differ in unmasked bytes when vary is set
  function automatic void add_stores(int count, bit vary = 1'b0);
    repeat (count) begin
      store_t value;
      store_t copy;
      value.addr = 46'(data_rng.next64());
      value.mask = 8'(data_rng.range(1, 255));
      value.data = data_rng.next64();
      copy = value;
      if (vary) copy.data = (value.data & byte_bits(value.mask)) | (data_rng.next64() & ~byte_bits(value.mask));
      lead_st_prog.push_back(value);
      trail_st_prog.push_back(copy);
    end
  endfunction

  function automatic void add_traffic(int count, bit vary = 1'b0);
    add_loads(count);
    add_branches(count);
    add_stores(count, vary);
  endfunction

  function automatic int prog_size(int port);
    case (port)
      P_LD:    return lead_ld_prog.size();
      P_BR:    return lead_br_prog.size();
      P_ST:    return lead_st_prog.size();
      P_TLD:   return trail_ld_prog.size();
      default: return trail_st_prog.size();
    endcase
  endfunction

  function automatic void clear_programs();
    lead_ld_prog.delete();
    trail_ld_prog.delete();
    lead_br_prog.delete();
    lead_st_prog.delete();
    trail_st_prog.delete();
    single_at.delete();
    for (int p = 0; p < 5; p++) begin
      sent[p] = 0;
      permit[p] = 0;
      first_send_cycle[p] = -1;
    end
  endfunction

  // stores behind a south fault may wait for good once the queues fill
  function automatic bit all_sent();
    for (int p = 0; p < 5; p++) begin
      if ((p == P_ST || p == P_TST) && model.freeze_index != NEVER) continue;
      if (sent[p] < prog_size(p) && sent[p] < send_limit[p]) return 0;
    end
    return 1;
  endfunction

  // driver policies
  function automatic void full_rate();
    for (int p = 0; p < 5; p++) begin
      rate[p] = 100;
      pair_rate[p] = 100;
      over_send[p] = 0;
      send_limit[p] = BIG;
    end
    min_lead[P_TLD] = NO_GATE;
    min_lead[P_TST] = NO_GATE;
  endfunction

  function automatic void random_rates();
    for (int p = 0; p < 5; p++) begin
      rate[p] = rng.range(25, 100);
      pair_rate[p] = rng.range(30, 100);
      over_send[p] = rng.range(0, 60);
    end
  endfunction

  // ------------------------------------------------------------------
  // per-cycle driver and checker, all on the falling edge of clk

  // operations the port may present in this cycle
  function automatic int available(int port);
    int count = min2(prog_size(port), send_limit[port]) - sent[port];
    if (port == P_TLD || port == P_TST) begin
      int gated = 0;
      for (int k = 0; k < min2(count, 2); k++) begin
        int m = sent[port] + k;
        int lead_cycle = -1;
        if (port == P_TLD && m < model.loads.size()) lead_cycle = model.loads[m].lead_cycle;
        if (port == P_TST && m < model.stores.size()) lead_cycle = model.stores[m].lead_cycle;
        if (min_lead[port] == NO_GATE || (lead_cycle >= 0 && lead_cycle <= cycle - min_lead[port]))
          gated = k + 1;
        else
          break;
      end
      count = gated;
    end
    return max2(count, 0);
  endfunction

  // cycles in which a port sends one operation alone
  function automatic int single_key(int port, int index);
    return port * 16'hFFFF + index;
  endfunction

  function automatic void send_alone(int port, int index);
    single_at[single_key(port, index)] = 1'b1;
  endfunction

  function automatic int send_count(int port);
    int count = available(port);
    int pick;
    if (!rst_n || !permit[port] || count == 0) return 0;
    if (single_at.exists(single_key(port, sent[port]))) begin
      single_at.delete(single_key(port, sent[port]));
      return 1;
    end
    if (single_at.exists(single_key(port, sent[port] + 1))) count = 1;
    if (!ready_now[port] && rng.chance(over_send[port])) return min2(count, 2);
    if (!rng.chance(rate[port])) return 0;
    pick = (count >= 2 && rng.chance(pair_rate[port])) ? 2 : 1;
    return pick;
  endfunction

  function automatic void note_wrap(int port, int index, int lane);
    int capacity = (port == P_LD || port == P_TLD) ? model.lvq_capacity() : 256;
    if (index > 0 && index % capacity == 0) wrap_lane_seen[port][lane] = 1;
  endfunction

  function automatic void drive_leading();
    int count;

    // loads
    count = send_count(P_LD);
    lead_ld_valid = '0;
    if (junk_lanes) begin
      lead_ld_addr = {data_rng.next64(), data_rng.next64()};
      lead_ld_data = {data_rng.next64(), data_rng.next64()};
      lead_ld_size = 4'(data_rng.next32());
    end
    for (int lane = 0; lane < count; lane++) begin
      load_t value = lead_ld_prog[sent[P_LD]];
      lead_ld_addr[lane*46 +: 46] = value.addr;
      lead_ld_data[lane*64 +: 64] = value.data;
      lead_ld_size[lane*2 +: 2] = value.size;
      lead_ld_valid[lane] = 1'b1;
      note_wrap(P_LD, sent[P_LD], lane);
      model.lead_load(cycle, lane, value);
      sent[P_LD]++;
    end

    // branch outcomes
    count = send_count(P_BR);
    lead_br_valid = '0;
    if (junk_lanes) begin
      lead_br_target = {data_rng.next64(), data_rng.next64()};
      lead_br_taken = 2'(data_rng.next32());
    end
    for (int lane = 0; lane < count; lane++) begin
      branch_t value = lead_br_prog[sent[P_BR]];
      lead_br_target[lane*48 +: 48] = value.target;
      lead_br_taken[lane] = value.taken;
      lead_br_valid[lane] = 1'b1;
      note_wrap(P_BR, sent[P_BR], lane);
      model.lead_branch(cycle, lane, value);
      sent[P_BR]++;
    end

    // stores
    count = send_count(P_ST);
    lead_st_valid = '0;
    if (junk_lanes) begin
      lead_st_addr = {data_rng.next64(), data_rng.next64()};
      lead_st_data = {data_rng.next64(), data_rng.next64()};
      lead_st_mask = 16'(data_rng.next32());
    end
    for (int lane = 0; lane < count; lane++) begin
      store_t value = lead_st_prog[sent[P_ST]];
      lead_st_addr[lane*46 +: 46] = value.addr;
      lead_st_data[lane*64 +: 64] = value.data;
      lead_st_mask[lane*8 +: 8] = value.mask;
      lead_st_valid[lane] = 1'b1;
      note_wrap(P_ST, sent[P_ST], lane);
      model.lead_store(cycle, lane, value);
      sent[P_ST]++;
    end
  endfunction

  function automatic void drive_trailing();
    int count;

    // load requests
    count = send_count(P_TLD);
    trail_ld_valid = '0;
    if (junk_lanes) begin
      trail_ld_addr = {data_rng.next64(), data_rng.next64()};
      trail_ld_size = 4'(data_rng.next32());
    end
    for (int lane = 0; lane < count; lane++) begin
      request_t value = trail_ld_prog[sent[P_TLD]];
      trail_ld_addr[lane*46 +: 46] = value.addr;
      trail_ld_size[lane*2 +: 2] = value.size;
      trail_ld_valid[lane] = 1'b1;
      note_wrap(P_TLD, sent[P_TLD], lane);
      model.trail_request(cycle, value);
      sent[P_TLD]++;
    end

    // stores
    count = send_count(P_TST);
    trail_st_valid = '0;
    if (junk_lanes) begin
      trail_st_addr = {data_rng.next64(), data_rng.next64()};
      trail_st_data = {data_rng.next64(), data_rng.next64()};
      trail_st_mask = 16'(data_rng.next32());
    end
    for (int lane = 0; lane < count; lane++) begin
      store_t value = trail_st_prog[sent[P_TST]];
      trail_st_addr[lane*46 +: 46] = value.addr;
      trail_st_data[lane*64 +: 64] = value.data;
      trail_st_mask[lane*8 +: 8] = value.mask;
      trail_st_valid[lane] = 1'b1;
      note_wrap(P_TST, sent[P_TST], lane);
      model.trail_store(cycle, lane, value);
      sent[P_TST]++;
    end
  endfunction

  function automatic logic [1:0] credit_bits(int count);
    if (count >= 2) return 2'b11;
    if (count == 1) return rng.chance(50) ? 2'b01 : 2'b10;
    return 2'b00;
  endfunction

  // outputs of this cycle against the model
  function automatic void check_outputs();
    bit in_reset = (rst_fall_cycle > rst_rise_cycle) || (cycle <= rst_rise_cycle);
    bit after_grace = in_reset && cycle >= rst_fall_cycle + GRACE;
    bit fits;
    int count;

    if (trail_lv_valid == 2'b10) fail("trail_lv_valid lane 1 without lane 0");
    if (trail_br_valid == 2'b10) fail("trail_br_valid lane 1 without lane 0");
    if (l2_st_valid == 2'b10) fail("l2_st_valid lane 1 without lane 0");

    // nothing leaves while the block is in reset
    if (after_grace) begin
      if (trail_lv_valid != 0 || trail_br_valid != 0 || l2_st_valid != 0)
        fail($sformatf("output valid during rst_n (lv %b br %b l2 %b)", trail_lv_valid, trail_br_valid, l2_st_valid));
      if (lead_ld_ready || lead_br_ready || lead_st_ready || trail_ld_ready || trail_st_ready)
        fail($sformatf("ready high during rst_n (ld %b br %b st %b tld %b tst %b)", lead_ld_ready, lead_br_ready,
                       lead_st_ready, trail_ld_ready, trail_st_ready));
    end

    // released stores and the L2 buffer, first so that a north fault of this cycle counts them
    model.begin_cycle();
    count = 0;
    if (!l2_link_rst_n && l2_st_valid != 0) fail("l2_st_valid while l2_link_rst_n is low");
    for (int lane = 0; lane < 2; lane++)
      if (l2_st_valid[lane] && !after_grace) begin
        model.check_release(cycle, lane, l2_st_addr[lane*46 +: 46], l2_st_data[lane*64 +: 64], l2_st_mask[lane*8 +: 8]);
        if (cycle >= rate_from && cycle < rate_to) rate_count[2]++;
        count++;
      end
    if (l2_st_valid != 0 && after_grace) count = (l2_st_valid == 2'b11) ? 2 : 1;
    if (in_reset) reset_leaves += (l2_st_valid == 2'b11) ? 2 : (l2_st_valid != 0) ? 1 : 0;
    if (l2_st_valid != 0) begin
      north_leaves += (l2_st_valid == 2'b11) ? 2 : 1;
      last_leave_cycle = cycle;
    end
    fits = l2.receive(count, cycle, rng);
    if (!fits)
      fail($sformatf("L2 buffer overflow: %0d stores held, %0d credits", l2.held, l2.capacity));

    // load values
    for (int lane = 0; lane < 2; lane++)
      if (trail_lv_valid[lane] && !after_grace) begin
        model.check_value(cycle, lane, trail_lv_data[lane*64 +: 64], trail_lv_error[lane]);
        if (!in_reset) values_returned++;
        if (cycle >= rate_from && cycle < rate_to) rate_count[0]++;
      end

    // branch outcomes and the trailing core's buffer
    count = 0;
    for (int lane = 0; lane < 2; lane++)
      if (trail_br_valid[lane] && !after_grace) begin
        model.check_outcome(cycle, lane, trail_br_target[lane*48 +: 48], trail_br_taken[lane]);
        if (cycle >= rate_from && cycle < rate_to) rate_count[1]++;
        count++;
      end
    if (in_reset) count = 0;
    fits = trail_buffer.receive(count, cycle, rng);
    if (!fits)
      fail($sformatf("trailing branch buffer overflow: %0d outcomes held, %0d credits", trail_buffer.held,
                     trail_buffer.capacity));

    // fault pin
    if (!in_reset) model.check_fault(cycle, fault);
  endfunction

  // A link reset must be at least 2 cycles long and lie inside rst_n, from
  // 4 cycles after its fall to 4 cycles before its rise.
  function automatic void link_rule(string text);
    fail({"link reset rule: ", text});
  endfunction

  function automatic void check_link_rules();
    bit low = !l2_link_rst_n;
    if (low && !link_was_low) begin
      link_fall_cycle = cycle;
      if (!rst_n && cycle < rst_fall_cycle + 4)
        link_rule($sformatf("l2_link_rst_n fell %0d cycles after rst_n, at least 4 needed", cycle - rst_fall_cycle));
    end
    if (low && rst_n && (!link_was_low || !rst_was_high))
      link_rule("l2_link_rst_n low while rst_n is high");
    if (!low && link_was_low) begin
      link_rise_cycle = cycle;
      if (cycle - link_fall_cycle < 2)
        link_rule($sformatf("l2_link_rst_n low for %0d cycle, at least 2 needed", cycle - link_fall_cycle));
    end
    if (rst_n && !rst_was_high && !low && link_fall_cycle >= rst_fall_cycle && cycle - link_rise_cycle < 4)
      link_rule($sformatf("l2_link_rst_n rose %0d cycles before rst_n, at least 4 needed", cycle - link_rise_cycle));
    link_was_low = low;
    rst_was_high = rst_n;
  endfunction

  // readies against the limits and enables in force
  function automatic void check_readies();
    int k = cycle - 4;
    if (cycle < ready_checks_from) return;
    for (int q = 0; q < 3; q++) begin
      int presented = sent_hist[q][(k - 2) % 64];
      int freed;
      int limit = regs.limit_max(q, k, 30);
      case (q)
        Q_LVQ:   freed = min2(sent_hist[P_TLD][k % 64], presented);
        Q_BOQ:   freed = model.branch_pushed;
        default: freed = min2(sent_hist[P_TST][k % 64], presented);
      endcase
      if (ready_hist[q][k % 64] && limit - (presented - freed) < 6)
        fail($sformatf("lead ready %0d high in cycle %0d with at least %0d of limit %0d occupied",
                       q, k, presented - freed, limit));
      if (ready_hist[q][k % 64] && regs.disabled_over(q, k, 30))
        fail($sformatf("lead ready %0d high in cycle %0d while the queue is disabled", q, k));
      if (exact_ready[q]) begin
        int occupied = sent_hist[q][(cycle - 2) % 64] - exact_base[q];
        bit expect_ready = regs.effective_limit(q, regs.limit[q]) - occupied >= 6;
        if (ready_now[q] != expect_ready)
          fail($sformatf("lead ready %0d = %0b in cycle %0d with %0d occupied of limit %0d, expected %0b",
                         q, ready_now[q], cycle, occupied, regs.effective_limit(q, regs.limit[q]), expect_ready));
      end
    end
  endfunction

  // A request issues 4 cycles before its value and leaves the queue at the
  // edge that registers the ready of the next cycle, so the ready of cycle
  // k+1 counts the requests presented up to k-1 less those issued up to k.
  function automatic void check_request_ready();
    int k = cycle - 4;
    int taken = sent_hist[P_TLD][(k - 1) % 64] - returned_hist[cycle % 64];
    bit expect_ready = REQUEST_PLACES - taken >= 6;
    if (cycle < ready_checks_from + 8) return;
    if (ready_hist[P_TLD][(k + 1) % 64] != expect_ready)
      fail($sformatf("trail_ld_ready %0b in cycle %0d with %0d of %0d request places taken, expected %0b",
                     ready_hist[P_TLD][(k + 1) % 64], k + 1, taken, REQUEST_PLACES, expect_ready));
  endfunction

  always @(negedge clk) begin : per_cycle
    int count;
    cycle = cycle + 1;

    // sample
    ready_now[P_LD] = lead_ld_ready;
    ready_now[P_BR] = lead_br_ready;
    ready_now[P_ST] = lead_st_ready;
    ready_now[P_TLD] = trail_ld_ready;
    ready_now[P_TST] = trail_st_ready;

    if (checks_on) begin
      check_outputs();
      for (int p = 0; p < 5; p++) ready_hist[p][cycle % 64] = ready_now[p];
      returned_hist[cycle % 64] = values_returned;
      check_readies();
      check_request_ready();
    end

    // rst_n and the link reset
    if (rst_request > 0) begin
      if (rst_n) begin
        rst_fall_cycle = cycle;
        epoch_cleared = 0;
        ready_checks_from = BIG;
        clear_programs();
        regs.cancel_injection();
        model.cancel_injection();
        if (link_plan_length > 0) begin
          link_start_cycle = cycle + link_plan_offset;
          link_start_length = link_plan_length;
          link_plan_length = 0;
        end
      end
      rst_n = 1'b0;
      rst_request--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      rst_rise_cycle = cycle;
      ready_checks_from = cycle + 8;
    end
    if (!epoch_cleared && cycle >= rst_fall_cycle + GRACE) begin
      model.reset_epoch();
      trail_buffer.clear();
      values_returned = 0;
      epoch_cleared = 1;
    end
    if (cycle == link_start_cycle) link_request = link_start_length;
    if (link_request > 0) begin
      l2_link_rst_n = 1'b0;
      link_request--;
    end else begin
      l2_link_rst_n = 1'b1;
    end
    check_link_rules();

    // credits
    if (cycle == l2_grant_cycle) l2.grants++;
    if (!l2_link_rst_n) begin
      l2.clear();
      l2_credit = '0;
    end else begin
      l2_credit = credit_bits(l2.tick(cycle));
    end
    if (!rst_n) begin
      trail_buffer.clear();
      trail_br_credit = spurious_credits ? 2'(rng.next32()) : 2'b00;
    end else begin
      trail_br_credit = credit_bits(trail_buffer.tick(cycle));
    end

    // operations
    drive_leading();
    drive_trailing();
    for (int p = 0; p < 5; p++) begin
      if (first_send_cycle[p] < 0 && sent[p] > 0) first_send_cycle[p] = cycle;
      sent_hist[p][cycle % 64] = sent[p];
      permit[p] = rst_n && ready_now[p];
    end

    if (checks_on) flush_messages();
  end

  // ------------------------------------------------------------------
  // AHB-Lite manager

  class ahb_op;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size = 3'd2;
    logic [1:0]  trans = 2'b10;
    bit          select = 1'b1;
    logic [31:0] wdata;
    bit          expect_error;
    logic [31:0] rdata;
    bit          resp;
    bit          error_first;
    int          wait_cycles;
    int          sample_cycle;
    bit          done;
  endclass

  function automatic ahb_op make_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                                    logic [2:0] size = 3'd2, bit expect_error = 1'b0);
    ahb_op op = new();
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = size;
    op.expect_error = expect_error;
    return op;
  endfunction

  function automatic ahb_op idle_op();
    ahb_op op = new();
    op.write = 0;
    op.addr = '0;
    op.trans = 2'b00;
    op.wdata = '0;
    op.expect_error = 0;
    return op;
  endfunction

  function automatic void finish_op(ahb_op op);
    bit transfer = op.select && op.trans[1];
    op.done = 1;
    if (op.expect_error) begin
      if (!op.resp || !op.error_first)
        fail($sformatf("AHB %s %h size %0d: expected a two-cycle ERROR, got resp %0b first %0b",
                       op.write ? "write" : "read", op.addr, op.size, op.resp, op.error_first));
    end else begin
      if (op.resp || op.error_first || op.wait_cycles != 0)
        fail($sformatf("AHB %s %h: resp %0b, %0d wait cycles, expected zero-wait OKAY",
                       op.write ? "write" : "read", op.addr, op.resp, op.wait_cycles));
      if (transfer && op.write) regs.write(op.addr, op.wdata, cycle);
    end
  endfunction

  // one process owns the bus and serves batches in order
  class ahb_batch;
    ahb_op ops[$];
    int    reset_cycles;
    bit    done;
  endclass

  ahb_batch ahb_requests[$];

  // pipelined transfers, address phase of one beside the data phase of the last
  task automatic serve_batch(ahb_batch batch);
    ahb_op address_op = null;
    ahb_op data_op = null;
    bit accepted = 1'b0;
    int next = 0;
    int guard = 0;

    // fabric reset first, transfers from its first cycle
    if (batch.reset_cycles > 0) begin
      hresetn = 1'b0;
      hrst_fall_cycle = cycle;
      regs.reset(cycle);
      model.clear_log();
      model.cancel_injection();
      repeat (batch.reset_cycles) @(negedge hclk);
      hresetn = 1'b1;
      hrst_rise_cycle = cycle;
    end

    while (next < batch.ops.size() || address_op != null || data_op != null) begin
      if (guard > 0) @(negedge hclk);
      if (accepted && address_op != null) begin
        data_op = address_op;
        data_op.sample_cycle = hclk_edge_cycle;
        address_op = null;
      end

      // data phase
      if (data_op != null) begin
        hwdata = data_op.wdata;
        if (hreadyout) begin
          data_op.rdata = hrdata;
          data_op.resp = hresp;
          finish_op(data_op);
          data_op = null;
        end else if (hresp) begin
          data_op.error_first = 1;
        end else begin
          data_op.wait_cycles++;
        end
      end

      // address phase
      if (address_op == null && next < batch.ops.size() && (hreadyout || data_op == null))
        address_op = batch.ops[next++];
      if (address_op != null && !(data_op != null && data_op.error_first && !hreadyout)) begin
        hsel = address_op.select;
        haddr = address_op.addr;
        htrans = address_op.trans;
        hwrite = address_op.write;
        hsize = address_op.size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      accepted = hreadyout;
      if (++guard > 2000) begin
        fail("AHB transfers did not complete");
        break;
      end
    end
    if (guard > 0) begin
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
    batch.done = 1;
  endtask

  initial begin : ahb_server
    forever begin
      @(negedge hclk);
      while (ahb_requests.size() > 0) serve_batch(ahb_requests.pop_front());
    end
  end

  task automatic ahb_post(ahb_op ops[$], int reset_cycles = 0);
    ahb_batch batch = new();
    batch.ops = ops;
    batch.reset_cycles = reset_cycles;
    batch.done = 0;
    ahb_requests.push_back(batch);
    while (!batch.done) @(negedge hclk);
  endtask

  task automatic ahb_run(ahb_op ops[$]);
    ahb_post(ops);
  endtask

  // Sequences and tests live in a class, whose methods Verilator keeps out of
  // line. Timed module tasks would be copied into every caller.
  class sequencer;

    task ahb_write(logic [11:0] addr, logic [31:0] data);
      ahb_op ops[$];
      ops.push_back(make_op(1, addr, data));
      ahb_run(ops);
    endtask

    task ahb_read(logic [11:0] addr, output logic [31:0] data);
      ahb_op ops[$];
      ops.push_back(make_op(0, addr));
      ahb_run(ops);
      data = ops[0].rdata;
    endtask

    task expect_read(logic [11:0] addr, logic [31:0] expect_value, string what,
                               logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      ahb_read(addr, value);
      if ((value & mask) !== (expect_value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expect_value, mask));
    endtask

    // ------------------------------------------------------------------
    // sequences shared by the tests

    task wait_clk(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_hclk(int count);
      repeat (count) @(negedge hclk);
    endtask

    // every ready in the mask rises within 40 cycles of the reset's end
    task wait_configured(bit [4:0] mask = 5'b11111);
      int deadline = max2(rst_rise_cycle, hrst_rise_cycle) + 42;
      forever begin
        bit [4:0] up = {trail_st_ready, trail_ld_ready, lead_st_ready, lead_br_ready, lead_ld_ready};
        if ((up & mask) == mask) break;
        if (cycle > deadline) begin
          fail($sformatf("readies %b not up %0d cycles after rst_n (expected %b)", up, cycle - rst_rise_cycle, mask));
          break;
        end
        @(posedge clk);
      end
    endtask

    task pulse_rst(int low_cycles, bit configure = 1'b1, bit [4:0] mask = 5'b11111);
      @(posedge clk);
      rst_request = low_cycles;
      while (rst_request > 0 || !rst_n) @(posedge clk);
      if (configure) wait_configured(mask);
    endtask

    // link reset from the given cycle of the next rst_n
    task plan_link(int offset, int length);
      link_plan_offset = offset;
      link_plan_length = length;
    endtask

    task pulse_hresetn(int low_cycles, ahb_op first[$] = {});
      ahb_post(first, low_cycles);
    endtask

    task start_bench();
      logic [31:0] id;
      rng = new(longint'(seed));
      data_rng = new(longint'(seed) * 31 + 7);
      model = new(expect_banks, expect_l2_credits, expect_boq_credits);
      regs = new(expect_banks, expect_l2_credits, expect_boq_credits);
      l2 = new("L2", expect_l2_credits);
      trail_buffer = new("trailing branch buffer", expect_boq_credits);
      $display("bench: test %s, seed %0d, clk %0.3f ns, hclk 1.876 ns from %0d ps, %0d banks, %0d L2 and %0d BOQ credits",
               test_name, seed, period_ns, hclk_offset_ps, expect_banks, expect_l2_credits, expect_boq_credits);

      // first link reset inside rst_n, fabric reset beside it
      rst_request = 20;
      if (link_at_power_on) begin
        link_start_cycle = 4;
        link_start_length = 12;
      end
      fork
        begin
          repeat (6) @(negedge hclk);
          hresetn = 1'b1;
        end
      join_none
      wait_clk(10);
      checks_on = 1;
      while (rst_request > 0 || !rst_n) @(posedge clk);
      wait_configured();

      // configuration from ID
      ahb_read(REG_ID, id);
      if (id !== regs.id_value())
        fail($sformatf("ID reads %h, expected %h", id, regs.id_value()));
      note($sformatf("configured, ID %h", id));
    endtask

    task drain(int max_cycles, string what);
      int start = cycle;
      while (!(all_sent() && model.drained())) begin
        if (cycle - start > max_cycles) begin
          fail($sformatf("%s: not drained after %0d cycles: %s", what, max_cycles, model.pending_text()));
          return;
        end
        @(posedge clk);
      end
      wait_clk(4);
    endtask

    // status, counts and credits once everything has settled
    task check_quiet(string what, bit counts = 1'b1);
      logic [31:0] value;
      wait_clk(60);
      ahb_read(REG_STATUS, value);
      if (value[0] !== model.fault_seen)
        fail($sformatf("%s: STATUS fault %0b, expected %0b", what, value[0], model.fault_seen));
      if (value[8:1] !== model.kinds_required[8:1])
        fail($sformatf("%s: STATUS kinds %b, expected %b", what, value[8:1], model.kinds_required[8:1]));
      if (value[10:9] !== 2'b11 || value[31:11] !== '0)
        fail($sformatf("%s: STATUS %h, expected configured and link ready", what, value));
      expect_read(REG_LVQ_CE, 32'(model.ce_count[Q_LVQ]), {what, " LVQ_CE"});
      expect_read(REG_BOQ_CE, 32'(model.ce_count[Q_BOQ]), {what, " BOQ_CE"});
      expect_read(REG_SCB_CE, 32'(model.ce_count[Q_SCB]), {what, " SCB_CE"});
      expect_read(REG_L2_HELD, 32'(l2.held), {what, " L2_HELD"});
      if (counts) begin
        expect_read(REG_LVQ_COUNT, 32'(model.occupancy(Q_LVQ)), {what, " LVQ_COUNT"});
        expect_read(REG_BOQ_COUNT, 32'(model.occupancy(Q_BOQ)), {what, " BOQ_COUNT"});
        if (model.freeze_index == NEVER && model.north_freeze_cycle == NEVER)
          expect_read(REG_SCB_COUNT, 32'(model.occupancy(Q_SCB)), {what, " SCB_COUNT"});
      end
    endtask

    // log record over AHB
    task read_record(output logic [31:0] words[9]);
      ahb_op ops[$];
      ops.push_back(make_op(0, REG_LOG_INFO));
      for (int i = 0; i < 8; i++) ops.push_back(make_op(0, REG_LOG_A + 12'(4 * i)));
      ahb_run(ops);
      for (int i = 0; i < 9; i++) words[i] = ops[i].rdata;
    endtask

    task wait_log(string what, int max_hcycles = 300);
      logic [31:0] value;
      for (int i = 0; i < max_hcycles; i += 4) begin
        ahb_read(REG_LOG_CTRL, value);
        if (value[0]) return;
        wait_hclk(2);
      end
      fail($sformatf("%s: no log record after %0d hclk cycles", what, max_hcycles));
    endtask

    // the record must match one of the model's choices in every word
    task check_record(string what);
      logic [31:0] words[9];
      int best = 0;
      int best_wrong = 10;
      wait_log(what);
      read_record(words);
      if (!model.log_expected || model.log_choices.size() == 0) begin
        fail($sformatf("%s: log holds kind %0d lane %0d, no record expected", what, words[0][3:0], words[0][4]));
        return;
      end
      foreach (model.log_choices[c]) begin
        int wrong = 0;
        for (int i = 0; i < 9; i++) if (words[i] !== record_word(model.log_choices[c], i)) wrong++;
        if (wrong < best_wrong) begin
          best = c;
          best_wrong = wrong;
        end
      end
      if (best_wrong == 0) begin
        note($sformatf("%s: log holds kind %0d lane %0d, entry %h, release figure %h", what, words[0][3:0], words[0][4],
                       words[0][18:8], words[0][31:23]));
        return;
      end
      for (int i = 0; i < 9; i++) begin
        logic [31:0] expect_word = record_word(model.log_choices[best], i);
        if (words[i] !== expect_word)
          fail($sformatf("%s: log word %0d (%h) reads %h, expected %h (nearest of %0d choices)", what, i,
                         REG_LOG_INFO + 12'(4 * i), words[i], expect_word, model.log_choices.size()));
      end
    endtask

    task clear_log();
      ahb_write(REG_LOG_CTRL, 32'h1);
      model.clear_log();
      expect_read(REG_LOG_CTRL, 32'h0, "log after clear");
    endtask

    task wait_fault(string what, int max_cycles = 200);
      int start = cycle;
      while (!fault) begin
        if (cycle - start > max_cycles) begin
          fail($sformatf("%s: fault did not rise", what));
          return;
        end
        @(posedge clk);
      end
    endtask

    // arm an injection while its queue is idle and let the clk side take it
    task inject(int queue, int bit_a, int bit_b = -1);
      logic [127:0] flip = '0;
      int limit_bits = (queue == Q_BOQ) ? 64 : 128;
      flip[bit_a % limit_bits] ^= 1'b1;
      if (bit_b >= 0) flip[bit_b % limit_bits] ^= 1'b1;
      ahb_write(REG_INJECT, regs.inject_word(queue, bit_a, (bit_b >= 0) ? bit_b : 0, bit_b >= 0));
      expect_read(REG_INJECT, regs.inject_word(queue, bit_a, (bit_b >= 0) ? bit_b : 0, bit_b >= 0), "INJECT armed");
      wait_clk(40);
      model.arm_injection(queue, flip);
    endtask

    task expect_injection_done(string what);
      wait_clk(60);
      regs.inject_armed = 0;
      expect_read(REG_INJECT, {1'b0, regs.inject[30:0]}, {what, " INJECT applied"});
    endtask

    // arm one bit for the next entry, short of the read-back in inject
    task arm_bit(int queue, int position);
      logic [127:0] flip = '0;
      flip[position] = 1'b1;
      ahb_write(REG_INJECT, regs.inject_word(queue, position, 0, 0));
      wait_clk(26);
      model.arm_injection(queue, flip);
    endtask

    task wait_applied(string what);
      logic [31:0] value;
      for (int i = 0; i < 40; i++) begin
        ahb_read(REG_INJECT, value);
        if (!value[31]) begin
          regs.inject_armed = 0;
          return;
        end
      end
      fail($sformatf("%s: INJECT still armed", what));
    endtask

    task wait_sent(int port);
      while (sent[port] < prog_size(port)) @(posedge clk);
    endtask

    // Outcomes queue up behind stalled credits and are then pushed two a
    // cycle from the head, so an entry an odd number of places behind the
    // first queued one leaves on lane 1.
    task boq_sweep(int lane);
      note($sformatf("BOQ single-bit sweep on lane %0d", lane));
      full_rate();
      trail_buffer.tmin = 1;
      trail_buffer.tmax = 1;

      // forget earlier corrections
      foreach (model.corrected_on[Q_BOQ][position]) model.corrected_on[Q_BOQ][position][lane] = 0;

      // use up the push's credits
      trail_buffer.stalled = 1;
      add_branches(trail_buffer.capacity);
      for (int c = 0; c < 200 && trail_buffer.held < trail_buffer.capacity; c++) @(posedge clk);
      wait_clk(10);

      // one outcome alone to set the lane
      if (lane == 1) begin
        add_branches(1);
        wait_sent(P_BR);
      end

      // one injected pair per bit
      for (int position = 0; position < 64; position++) begin
        arm_bit(Q_BOQ, position);
        add_branches(2);
        wait_sent(P_BR);
        wait_applied($sformatf("BOQ bit %0d", position));
      end

      trail_buffer.stalled = 0;
      drain(800, "BOQ sweep");
      trail_buffer.tmin = 1;
      trail_buffer.tmax = 3;
      for (int position = 0; position < 64; position++)
        if (!model.corrected_on[Q_BOQ][position][lane])
          fail($sformatf("BOQ entry with bit %0d flipped not delivered corrected on lane %0d", position, lane));
    endtask

    // one store value repeated, as a loop would retire it
    function void add_repeated_stores(int count);
      store_t value;
      value.addr = 46'h0123_4567_89A8;
      value.mask = 8'hFF;
      value.data = 64'hFEED_FACE_0BAD_F00D;
      repeat (count) begin
        lead_st_prog.push_back(value);
        trail_st_prog.push_back(value);
      end
    endfunction

    // stores with every byte compared, so that a data bit shows at the L2
    task add_full_stores(int count);
      add_stores(count);
      for (int i = lead_st_prog.size() - count; i < lead_st_prog.size(); i++) begin
        lead_st_prog[i].mask = 8'hFF;
        trail_st_prog[i].mask = 8'hFF;
      end
    endtask

    // Leading stores queue up behind held trailing stores, past a full head
    // window, and are then compared two a cycle from the head.
    task scb_sweep(int lane, int first, int last);
      note($sformatf("SCB single-bit sweep of bits %0d to %0d on lane %0d", first, last, lane));
      full_rate();
      send_limit[P_TST] = sent[P_TST];

      // forget earlier corrections
      foreach (model.corrected_on[Q_SCB][position]) model.corrected_on[Q_SCB][position][lane] = 0;

      // fill the head window
      add_full_stores(8);
      wait_sent(P_ST);
      wait_clk(10);

      // one store alone to set the lane
      if (lane == 1) begin
        add_full_stores(1);
        wait_sent(P_ST);
      end

      // one injected pair per bit
      for (int position = first; position <= last; position++) begin
        arm_bit(Q_SCB, position);
        add_full_stores(2);
        wait_sent(P_ST);
        wait_applied($sformatf("SCB bit %0d", position));
      end

      send_limit[P_TST] = BIG;
      drain(800, "SCB sweep");
      for (int position = first; position <= last; position++)
        if (!model.corrected_on[Q_SCB][position][lane])
          fail($sformatf("SCB entry with bit %0d flipped not released corrected on lane %0d", position, lane));
    endtask

    // Fill the L2 with stalled credits: exactly L2_CREDITS stores must leave.
    task credit_audit(string what);
      int start_held;
      note($sformatf("%s: L2 credit audit", what));
      drain(400, {what, " before audit"});
      l2.stalled = 1;
      start_held = l2.held;
      full_rate();
      trail_buffer.stalled = 1;
      add_stores(l2.capacity + 8);
      add_branches(trail_buffer.capacity + 8);
      wait_clk(80);
      if (l2.held != l2.capacity)
        fail($sformatf("%s: L2 holds %0d stores with credits stalled, expected %0d (held %0d before)", what, l2.held,
                       l2.capacity, start_held));
      if (trail_buffer.held != trail_buffer.capacity)
        fail($sformatf("%s: trailing core holds %0d outcomes with credits stalled, expected %0d", what,
                       trail_buffer.held, trail_buffer.capacity));
      expect_read(REG_L2_HELD, 32'(l2.capacity), {what, " L2_HELD full"});
      l2.stalled = 0;
      trail_buffer.stalled = 0;
      drain(400, {what, " after audit"});
    endtask

    // trailing copies and releases run loose behind the leading core
    task short_burst(string what, int count = 40);
      full_rate();
      min_lead[P_TLD] = 3;
      min_lead[P_TST] = 6;
      add_traffic(count, 1);
      drain(count + 200, what);
    endtask

    // random traffic phase with back-pressure
    task random_phase(int count, int max_cycles);
      int start = cycle;
      random_rates();
      case (rng.range(0, 4))
        0: begin min_lead[P_TLD] = NO_GATE; min_lead[P_TST] = NO_GATE; end
        1: begin min_lead[P_TLD] = 0; min_lead[P_TST] = 0; end
        2: begin min_lead[P_TLD] = 2; min_lead[P_TST] = 5; end
        3: begin min_lead[P_TLD] = rng.range(0, 30); min_lead[P_TST] = rng.range(0, 30); end
        default: begin min_lead[P_TLD] = rng.range(1, 8); min_lead[P_TST] = rng.range(3, 12); end
      endcase
      l2.tmin = 1;
      l2.tmax = rng.range(1, 3);
      trail_buffer.tmin = 1;
      trail_buffer.tmax = rng.range(1, 3);
      add_traffic(count, 1);
      while (!all_sent() && cycle - start < max_cycles) @(posedge clk);
    endtask

    bit background_on = 1'b0;
    bit background_done = 1'b1;

    // random stalls of both credit consumers
    task stall_noise();
      while (background_on) begin
        wait_clk(rng.range(5, 60));
        if (rng.chance(40)) l2.stalled = 1;
        if (rng.chance(30)) trail_buffer.stalled = 1;
        wait_clk(rng.range(1, 25));
        l2.stalled = 0;
        trail_buffer.stalled = 0;
      end
    endtask

    // limit and enable writes during traffic
    task config_noise();
      while (background_on) begin
        int q = rng.range(0, 2);
        int capacity = regs.capacity(q);
        int value;
        wait_hclk(rng.range(30, 90));
        case (rng.range(0, 7))
          0: value = 0;
          1: value = rng.range(1, 5);
          2: value = 6;
          3: value = rng.range(7, 40);
          4: value = capacity;
          5: value = (q == Q_LVQ) ? 2047 : 511;
          default: value = rng.range(40, capacity);
        endcase
        ahb_write(REG_LVQ_LIMIT + 12'(4 * q), 32'(value));
        if (rng.chance(15)) begin
          ahb_write(REG_CTRL, 32'h7 & ~(32'h1 << rng.range(0, 2)));
          wait_hclk(rng.range(10, 40));
          ahb_write(REG_CTRL, 32'h7);
        end
      end
    endtask

    task restore_config();
      ahb_write(REG_CTRL, 32'h7);
      ahb_write(REG_LVQ_LIMIT, 32'(regs.capacity(Q_LVQ)));
      ahb_write(REG_BOQ_LIMIT, 32'd256);
      ahb_write(REG_SCB_LIMIT, 32'd256);
    endtask

    // ------------------------------------------------------------------
    // tests

    task test_workload();
      int warm = 200;
      int window = 3000;
      int start;
      real rates[3];
      note("sustained traffic at two a cycle on every port");
      full_rate();
      min_lead[P_TLD] = 64;
      min_lead[P_TST] = 64;
      model.exact_branch = 1;
      model.exact_store = 1;
      add_traffic(2 * (warm + window + 100));
      start = cycle;
      rate_from = start + warm;
      rate_to = rate_from + window;
      wait_clk(warm);
      note($sformatf("measuring %0d cycles", window));
      status_reads(window / 500);
      while (cycle < rate_to) @(posedge clk);
      note("draining");
      drain(400, "workload");
      check_quiet("workload");
      for (int i = 0; i < 3; i++) rates[i] = real'(rate_count[i]) / real'(window);
      $display("FIGURE load_latency_max %0d", model.load_latency_max);
      $display("FIGURE store_latency_max %0d", model.store_latency_max);
      $display("FIGURE loads_per_cycle %0.3f", rates[0]);
      $display("FIGURE branches_per_cycle %0.3f", rates[1]);
      $display("FIGURE stores_per_cycle %0.3f", rates[2]);
      $display("FIGURE window_start_ns %0.1f", real'(rate_from) * period_ns);
      $display("FIGURE window_end_ns %0.1f", real'(rate_to) * period_ns);
      if (model.load_latency_max > 6) fail($sformatf("load latency %0d above 6", model.load_latency_max));
      if (model.store_latency_max > 4) fail($sformatf("store latency %0d above 4", model.store_latency_max));
      if (rates[0] < 2.0) fail($sformatf("%0.3f loads a cycle, below 2.0", rates[0]));
      if (rates[1] < 2.0) fail($sformatf("%0.3f branch outcomes a cycle, below 2.0", rates[1]));
      if (rates[2] < 2.0) fail($sformatf("%0.3f stores a cycle, below 2.0", rates[2]));
    endtask

    // status reads spread over the measured window
    task status_reads(int count);
      logic [31:0] value;
      for (int i = 0; i < count; i++) begin
        wait_clk(400);
        ahb_read(REG_STATUS, value);
        if (value[0] !== 1'b0) fail($sformatf("STATUS %h shows a fault during the workload", value));
        ahb_read(REG_LVQ_COUNT, value);
        if (value > 32'(model.lvq_capacity())) fail($sformatf("LVQ_COUNT %0d above capacity", value));
      end
    endtask

    task test_random();
      junk_lanes = 1;
      background_on = 1;
      fork
        stall_noise();
        config_noise();
      join_none
      for (int phase = 0; phase < 6; phase++) begin
        note($sformatf("phase %0d", phase));
        random_phase(rng.range(150, 350), 700);
      end
      background_on = 0;
      wait_clk(200);
      restore_config();
      l2.stalled = 0;
      trail_buffer.stalled = 0;
      note("draining");
      drain(1500, "random");
      check_quiet("random");
    endtask

    task fault_case(string what);
      note(what);
      pulse_rst(20);
      clear_log();
      full_rate();
      min_lead[P_TLD] = 8;
      min_lead[P_TST] = 10;
      l2.tmin = 1;
      l2.tmax = 3;
    endtask

    // stores that must not leave once the fault is in
    task younger_stores(string what);
      wait_clk(8);
      add_stores(6);
      drain(200, {what, " younger stores"});
    endtask

    task test_faults();
      int n;

      // correctable errors of each queue
      note("correctable errors");
      full_rate();
      min_lead[P_TLD] = 8;
      min_lead[P_TST] = 10;
      add_traffic(10);
      drain(200, "warm-up");
      inject(Q_LVQ, 17);
      add_loads(6);
      drain(200, "LVQ data bit");
      expect_injection_done("LVQ data bit");
      inject(Q_LVQ, 122);
      add_loads(6);
      drain(200, "LVQ check bit");
      inject(Q_BOQ, 20);
      add_branches(6);
      drain(200, "BOQ target bit");
      expect_injection_done("BOQ target bit");
      inject(Q_BOQ, 63);
      add_branches(6);
      drain(200, "BOQ parity bit");
      inject(Q_SCB, 70);
      add_stores(6);
      drain(200, "SCB address bit");
      expect_injection_done("SCB address bit");
      inject(Q_SCB, 127);
      add_stores(6);
      drain(200, "SCB parity bit");
      inject(Q_LVQ, 111);
      add_loads(6);
      drain(200, "LVQ size bit");
      check_quiet("correctable errors");
      if (model.ce_count[Q_LVQ] != 3 || model.ce_count[Q_BOQ] != 2 || model.ce_count[Q_SCB] != 2)
        fail($sformatf("correctable errors %0d %0d %0d seen, expected 3 2 2", model.ce_count[Q_LVQ],
                       model.ce_count[Q_BOQ], model.ce_count[Q_SCB]));

      // LVQ uncorrectable, lap 0, after released stores
      fault_case("LVQ uncorrectable error");
      add_stores(30);
      add_loads(37);
      drain(300, "LVQ ue lead-in");
      inject(Q_LVQ, 3, 70);
      add_loads(8);
      wait_fault("LVQ ue");
      younger_stores("LVQ ue");
      check_record("LVQ ue");
      check_quiet("LVQ ue");

      // address mismatch on lane 1 in lap 1
      fault_case("trailing load address mismatch, lap 1");
      n = model.lvq_capacity() + 13;
      add_stores(4);
      add_loads(n + 6);
      trail_ld_prog[n].addr[17] ^= 1'b1;
      wait_fault("address mismatch", 900);
      younger_stores("address mismatch");
      check_record("address mismatch");
      check_quiet("address mismatch");

      // size mismatch on lane 0
      fault_case("trailing load size mismatch");
      add_loads(20);
      trail_ld_prog[12].size ^= 2'b01;
      wait_fault("size mismatch");
      drain(200, "size mismatch");
      check_record("size mismatch");
      check_quiet("size mismatch");

      // two north faults in one cycle
      fault_case("size mismatch on lane 0 beside an uncorrectable error on lane 1");
      add_loads(21);
      send_limit[P_TLD] = 20;
      drain(200, "pair lead-in");
      inject(Q_LVQ, 5, 9);
      add_loads(6);
      trail_ld_prog[20].size ^= 2'b10;
      wait_clk(12);
      send_limit[P_TLD] = BIG;
      wait_fault("north pair");
      drain(200, "north pair");
      check_record("north pair");
      check_quiet("north pair");

      // uncorrectable error and mismatch of one load
      fault_case("uncorrectable error and address mismatch on one load");
      add_loads(8);
      drain(200, "ue and mismatch lead-in");
      inject(Q_LVQ, 64, 100);
      add_loads(6);
      trail_ld_prog[8].addr[0] ^= 1'b1;
      wait_fault("ue and mismatch");
      drain(200, "ue and mismatch");
      check_record("ue and mismatch");
      check_quiet("ue and mismatch");

      // BOQ uncorrectable, pushed as read
      fault_case("BOQ uncorrectable error");
      add_branches(9);
      drain(200, "BOQ ue lead-in");
      inject(Q_BOQ, 10, 48);
      add_branches(7);
      wait_fault("BOQ ue");
      younger_stores("BOQ ue");
      check_record("BOQ ue");
      check_quiet("BOQ ue");

      // LVQ and BOQ faults in one cycle, the outcome pushed 7 cycles after its lead
      fault_case("load address mismatch beside a BOQ uncorrectable error");
      add_loads(5);
      add_branches(4);
      send_limit[P_TLD] = 4;
      drain(200, "LVQ and BOQ lead-in");
      trail_ld_prog[4].addr[5] ^= 1'b1;
      inject(Q_BOQ, 12, 30);
      add_branches(4);
      while (model.branches.size() < 5) @(posedge clk);
      n = model.branches[4].lead_cycle;
      while (cycle < n + 1) @(posedge clk);
      send_limit[P_TLD] = BIG;
      wait_fault("LVQ and BOQ");
      drain(200, "LVQ and BOQ");
      begin
        int found[3] = '{-1, -1, -1};
        foreach (model.events[i])
          if (found[model.events[i].source] < 0) found[model.events[i].source] = model.events[i].found_cycle;
        if (found[SRC_LVQ] < 0 || found[SRC_LVQ] != found[SRC_BOQ])
          fail($sformatf("LVQ fault found in cycle %0d and BOQ fault in cycle %0d, meant for one cycle",
                         found[SRC_LVQ], found[SRC_BOQ]));
      end
      check_record("LVQ and BOQ");
      check_quiet("LVQ and BOQ");

      // SCB uncorrectable, found at the head before its trailing copy
      fault_case("SCB uncorrectable error on lane 0");
      add_stores(6);
      drain(200, "SCB ue lead-in");
      inject(Q_SCB, 5, 100);
      send_limit[P_TST] = 6;
      add_stores(6);
      wait_fault("SCB ue lane 0");
      wait_clk(10);
      send_limit[P_TST] = BIG;
      drain(200, "SCB ue lane 0");
      check_record("SCB ue lane 0");
      check_quiet("SCB ue lane 0");

      // SCB uncorrectable on lane 1, compared beside its older store
      fault_case("SCB uncorrectable error on lane 1");
      add_stores(11);
      send_limit[P_TST] = 10;
      drain(200, "SCB ue lane 1 lead-in");
      inject(Q_SCB, 80, 81);
      add_stores(5);
      wait_clk(12);
      send_limit[P_TST] = BIG;
      wait_fault("SCB ue lane 1");
      drain(200, "SCB ue lane 1");
      check_record("SCB ue lane 1");
      check_quiet("SCB ue lane 1");

      // The flipped tag bit makes a tag error too, which the uncorrectable
      // error outranks. The faulty entry takes each place of the head window.
      for (int offset = 0; offset < 8; offset++) begin
        string what = $sformatf("SCB ue and tag on lane 1 at store %0d", 9 + offset);
        fault_case(what);
        add_stores(9 + offset);
        send_limit[P_TST] = 8 + offset;
        drain(200, {what, " lead-in"});
        inject(Q_SCB, 118, 40);
        add_stores(5);
        wait_clk(12);
        send_limit[P_TST] = BIG;
        wait_fault(what);
        drain(200, what);
        check_record(what);
        check_quiet(what);
      end

      // store mismatch beside an SCB error in one cycle
      fault_case("store mismatch on lane 0 beside an SCB error on lane 1");
      add_stores(9);
      send_limit[P_TST] = 8;
      drain(200, "south pair lead-in");
      inject(Q_SCB, 30, 31);
      add_stores(5);
      trail_st_prog[8].addr[3] ^= 1'b1;
      wait_clk(12);
      send_limit[P_TST] = BIG;
      wait_fault("south pair");
      drain(200, "south pair");
      check_record("south pair");
      check_quiet("south pair");

      // plain store address mismatch
      fault_case("store address mismatch");
      add_stores(12);
      trail_st_prog[4].addr[40] ^= 1'b1;
      wait_fault("store mismatch");
      drain(200, "store mismatch");
      check_record("store mismatch");
      check_quiet("store mismatch");
      pulse_rst(20);
    endtask

    task store_fault_case(string what, int count, int index_a, int index_b = -1, int index_c = -1);
      fault_case(what);
      l2.tmin = 3;
      l2.tmax = 3;
      wait_clk(10);
      l2.stalled = 0;
      add_stores(count, 1);
      case (rng.range(0, 2))
        0: trail_st_prog[index_a].data ^= byte_bits(lead_st_prog[index_a].mask) & {8{8'h10}};
        1: trail_st_prog[index_a].mask ^= 8'h80;
        default: trail_st_prog[index_a].addr[5] ^= 1'b1;
      endcase
      if (index_b >= 0) trail_st_prog[index_b].mask ^= 8'h01;
      if (index_c >= 0) trail_st_prog[index_c].data ^= byte_bits(lead_st_prog[index_c].mask);
      wait_fault(what);
      l2.stalled = 1;
      add_stores(8, 1);
      drain(300, what);
      check_release_at_fault(what);
      check_record(what);
      check_quiet(what);
    endtask

    // The stores older than the first south fault must still be leaving two a
    // cycle when it is found, or the release figure is not put to the test.
    task check_release_at_fault(string what);
      int first = -1;
      int found;
      int n;
      int left[3] = '{0, 0, 0};
      foreach (model.events[i])
        if (model.events[i].source == SRC_SOUTH &&
            (first < 0 || model.events[i].found_cycle < model.events[first].found_cycle))
          first = i;
      if (first < 0) begin
        fail($sformatf("%s: no store fault found", what));
        return;
      end
      found = model.events[first].found_cycle;
      n = int'(model.events[first].record.seq);
      for (int i = 0; i < n; i++) begin
        int out = model.stores[i].out_cycle;
        if (out < 0 || out > found + 2)
          fail($sformatf("%s: store %0d, older than the fault at store %0d found in cycle %0d, left in cycle %0d",
                         what, i, n, found, out));
        else if (out >= found) left[out - found]++;
      end
      note($sformatf("%s: %0d, %0d and %0d older stores left in cycles %0d to %0d", what, left[0], left[1], left[2],
                     found, found + 2));
      if (left[0] != 2 || left[1] != 2)
        fail($sformatf("%s: release path not at two a cycle when the fault was found", what));
    endtask

    // The stores behind a store fault are neither compared nor freed, so they
    // stay in SCB_COUNT and count against the SCB limit. An SCB error behind
    // them never becomes the oldest unreleased entry, so its kind stays clear.
    task frozen_occupancy();
      string what = "stores behind a store mismatch";
      int limit = 24;
      int freed;
      int filled;
      fault_case(what);
      l2.stalled = 0;
      ahb_write(REG_SCB_LIMIT, 32'(limit));

      // mismatch with four matching stores behind it
      add_stores(12, 1);
      trail_st_prog[7].addr[9] ^= 1'b1;
      wait_fault(what);
      freed = model.freeze_index + 1;

      // uncorrectable entry next, then leading stores past the limit
      inject(Q_SCB, 5, 100);
      send_limit[P_TST] = 12;
      exact_base[Q_SCB] = freed;
      exact_ready[Q_SCB] = 1;
      add_stores(limit + 10);
      wait_clk(40);
      exact_ready[Q_SCB] = 0;
      wait_applied(what);
      filled = sent[P_ST] - freed;
      note($sformatf("%s: %0d stores held after the fault at store %0d", what, filled, freed - 1));
      if (filled > limit || filled < limit - 5)
        fail($sformatf("%s: SCB holds %0d stores after the fault, expected %0d to %0d", what, filled, limit - 5,
                       limit));

      // occupancy and kinds once settled
      check_record(what);
      check_quiet(what);
      expect_read(REG_SCB_COUNT, 32'(model.store_lead_count - freed), {what, " SCB_COUNT"});
      ahb_write(REG_SCB_LIMIT, 32'd256);
    endtask

    task test_store_faults();
      full_rate();
      add_stores(12, 1);
      drain(200, "lead-in");
      store_fault_case("store mismatch on lane 0", 16, 10);
      store_fault_case("store mismatch on lane 1", 20, 15);
      store_fault_case("store mismatch on both lanes", 24, 20, 21);
      store_fault_case("back-to-back store mismatches", 20, 6, 7, 8);
      frozen_occupancy();
      pulse_rst(20);
      l2.stalled = 0;
      credit_audit("store faults");
    endtask

    task test_reset_main();
      int held;

      // rst_n alone while the L2 holds credits
      note("rst_n in mid-traffic with L2 back-pressure");
      full_rate();
      junk_lanes = 1;
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 6;
      l2.tmin = 2;
      l2.tmax = 3;
      add_traffic(400, 1);
      wait_clk(60);
      l2.stalled = 1;
      wait_clk(30);
      held = l2.held;
      note($sformatf("L2 holds %0d credits at rst_n", held));
      if (held < 4) fail($sformatf("L2 holds only %0d credits before rst_n", held));
      spurious_credits = 1;
      fork
        begin
          wait_clk(8);
          l2.stalled = 0;
          wait_clk(3);
          l2.stalled = 1;
        end
      join_none
      pulse_rst(24);
      spurious_credits = 0;
      note($sformatf("L2 holds %0d credits after rst_n", l2.held));
      wait_clk(20);
      l2.stalled = 0;
      credit_audit("rst_n alone");

      // rst_n and hresetn overlapping in three orders
      for (int order = 0; order < 3; order++) begin
        note($sformatf("rst_n overlapping hresetn, order %0d", order));
        add_traffic(120, 1);
        wait_clk(40);
        l2.stalled = 1;
        wait_clk(10);
        fork
          begin
            wait_clk(4);
            pulse_rst(26, 0);
          end
          begin
            case (order)
              0: begin
                wait_clk(12);
                pulse_hresetn(6);
              end
              1: pulse_hresetn(12);
              default: begin
                wait_clk(8);
                pulse_hresetn(20);
              end
            endcase
          end
        join
        wait_hclk(4);
        wait_configured();
        restore_config();
        wait_clk(30);
        l2.stalled = 0;
        credit_audit($sformatf("overlap %0d", order));
      end

      // link reset inside rst_n clears the held count
      note("link reset with the L2 slice");
      add_stores(60, 1);
      wait_clk(20);
      l2.stalled = 1;
      wait_clk(20);
      plan_link(4, 6);
      pulse_rst(20);
      l2.stalled = 0;
      credit_audit("link reset");

      // first permitted cycle after rst_n
      note("accesses in the first cycle that ready permits");
      full_rate();
      fork
        begin
          wait_clk(5);
          add_traffic(30, 1);
        end
      join_none
      pulse_rst(20, 0);
      wait_configured();
      wait_clk(3);
      for (int p = 0; p < 5; p++) begin
        int rise = -1;
        for (int c = rst_rise_cycle; c <= cycle && rise < 0; c++) if (ready_hist[p][c % 64]) rise = c;
        if (first_send_cycle[p] != rise + 1)
          fail($sformatf("port %0d first sent in cycle %0d, ready rose in cycle %0d", p, first_send_cycle[p], rise));
      end
      drain(300, "first-cycle accesses");
      check_quiet("first-cycle accesses");

      // rst_n in each cycle of the log transfer
      for (int offset = 0; offset < 16; offset++) begin
        note($sformatf("rst_n %0d cycles after fault", offset));
        pulse_rst(16);
        clear_log();
        full_rate();
        min_lead[P_TLD] = 4;
        add_loads(6);
        trail_ld_prog[2 + offset % 3].addr[9] ^= 1'b1;
        wait_fault("log transfer");
        wait_clk(offset);
        pulse_rst(16);
        check_record($sformatf("rst_n %0d cycles after fault", offset));
      end
      pulse_rst(16);
      check_quiet("after rst_n behind faults");

      rst_after_store_fault();
      credits_at_reset_end();
      check_quiet("reset_main end");
    endtask

    // A store fault's record takes two more cycles to complete; an rst_n in
    // that time may drop it, and the load fault after the reset is then logged.
    task rst_after_store_fault();
      for (int offset = 0; offset < 10; offset++) begin
        int start;
        note($sformatf("rst_n %0d cycles after a store fault is found", offset));
        pulse_rst(16);
        pulse_hresetn(4);
        wait_configured();
        full_rate();
        min_lead[P_TST] = NO_GATE;
        add_stores(10, 1);
        trail_st_prog[6].data ^= byte_bits(lead_st_prog[6].mask);
        send_limit[P_TST] = 6;
        wait_clk(30);

        // the held store is presented in the next cycle and compared in the one after
        start = cycle;
        send_limit[P_TST] = BIG;
        fork
          begin
            @(posedge clk);
            if (model.events.size() == 0 || model.events[0].found_cycle != start + 2)
              fail($sformatf("store fault not found in cycle %0d as meant", start + 2));
          end
        join_none
        wait_clk(offset);
        pulse_rst(16);
        if (rst_fall_cycle != start + 2 + offset)
          fail($sformatf("rst_n fell in cycle %0d, meant for cycle %0d", rst_fall_cycle, start + 2 + offset));
        min_lead[P_TLD] = 4;
        add_loads(6);
        trail_ld_prog[2].addr[11] ^= 1'b1;
        wait_fault("load fault after rst_n");
        drain(200, "load fault after rst_n");
        check_record($sformatf("rst_n %0d cycles after a store fault", offset));
      end
      pulse_hresetn(4);
      pulse_rst(16);
    endtask

    // one credit returned in each cycle around the end of rst_n, with the L2 full
    task credits_at_reset_end();
      for (int offset = -5; offset < 3; offset++) begin
        note($sformatf("one L2 credit returned %0d cycles from the end of rst_n", offset));
        full_rate();
        min_lead[P_TST] = 6;
        add_stores(40, 1);
        wait_clk(20);
        l2.stalled = 1;
        wait_clk(40);
        if (l2.held != l2.capacity) fail($sformatf("L2 holds %0d stores before rst_n, expected %0d", l2.held, l2.capacity));

        // rst_n is low from two cycles after the call for 16 cycles
        l2_grant_cycle = cycle + 18 + offset;
        pulse_rst(16);
        if (rst_rise_cycle != l2_grant_cycle - offset)
          fail($sformatf("rst_n rose in cycle %0d, meant for cycle %0d", rst_rise_cycle, l2_grant_cycle - offset));
        wait_clk(20);
        l2.stalled = 0;
        credit_audit($sformatf("credit %0d cycles from the end of rst_n", offset));
      end
      l2_grant_cycle = -1;
    endtask

    task test_reset_fabric();
      int n;
      int rise_ld;
      int rise_br;

      // configuration that hresetn must undo
      note("hresetn alone during traffic");
      full_rate();
      min_lead[P_TLD] = NO_GATE;
      min_lead[P_TST] = 6;
      ahb_write(REG_LVQ_LIMIT, 32'd40);
      ahb_write(REG_CTRL, 32'h5);
      wait_clk(40);
      send_limit[P_TLD] = 0;
      add_traffic(300, 1);
      wait_clk(80);
      if (lead_br_ready) fail("lead_br_ready high with the BOQ disabled");
      if (sent[P_LD] > 40 || sent[P_LD] < 35) fail($sformatf("%0d loads taken with LVQ_LIMIT 40", sent[P_LD]));

      // reset and a transfer in its first cycle
      begin
        ahb_op ops[$];
        ops.push_back(make_op(1, REG_SCB_LIMIT, 32'h0AB));
        ops.push_back(make_op(0, REG_SCB_LIMIT));
        pulse_hresetn(6, ops);
        if (ops[1].rdata !== 32'h0AB) fail($sformatf("SCB_LIMIT reads %h after a write in the first cycle", ops[1].rdata));
      end
      rise_ld = -1;
      rise_br = -1;
      for (int c = 0; c < 60; c++) begin
        if (rise_ld < 0 && lead_ld_ready) rise_ld = cycle;
        if (rise_br < 0 && lead_br_ready) rise_br = cycle;
        @(posedge clk);
      end
      if (rise_ld < 0 || rise_ld > hrst_rise_cycle + 27)
        fail($sformatf("lead_ld_ready back in cycle %0d, hresetn ended in cycle %0d", rise_ld, hrst_rise_cycle));
      if (rise_br < 0 || rise_br > hrst_rise_cycle + 27)
        fail($sformatf("lead_br_ready back in cycle %0d, hresetn ended in cycle %0d", rise_br, hrst_rise_cycle));
      expect_read(REG_CTRL, 32'h7, "CTRL after hresetn");
      expect_read(REG_LVQ_LIMIT, 32'(regs.capacity(Q_LVQ)), "LVQ_LIMIT after hresetn");
      expect_read(REG_BOQ_LIMIT, 32'd256, "BOQ_LIMIT after hresetn");
      expect_read(REG_INJECT, 32'h0, "INJECT after hresetn");
      ahb_write(REG_SCB_LIMIT, 32'd256);
      send_limit[P_TLD] = BIG;
      drain(800, "hresetn traffic");
      check_quiet("hresetn traffic");

      // log cleared by hresetn, then the log works again
      note("hresetn clears the log");
      n = trail_ld_prog.size() + 5;
      add_loads(10);
      trail_ld_prog[n].size ^= 2'b11;
      wait_fault("log before hresetn");
      drain(200, "log before hresetn");
      check_record("log before hresetn");
      pulse_hresetn(5);
      for (int i = 0; i < 10; i++) expect_read(REG_LOG_CTRL + 12'(4 * i), 32'h0, "log after hresetn");
      wait_clk(60);
      check_quiet("status after hresetn");
      pulse_rst(20);
      add_loads(10);
      trail_ld_prog[7].addr[30] ^= 1'b1;
      wait_fault("log after hresetn");
      drain(200, "log after hresetn");
      check_record("log after hresetn");
      pulse_rst(20);
      short_burst("after fabric reset");
      check_quiet("after fabric reset");

      unconfigured_readies();
      hresetn_across_store_fault();
      raw_reset();
      pulse_rst(20);
      short_burst("after hresetn across store faults");
      check_quiet("reset_fabric end");
    endtask

    // Without hresetn high the block cannot be configured, so only
    // trail_ld_ready may rise after rst_n.
    task unconfigured_readies();
      int rise_tld = -1;
      bit early = 0;
      note("rst_n ending while hresetn holds the register block");
      full_rate();
      min_lead[P_TLD] = NO_GATE;
      min_lead[P_TST] = NO_GATE;
      fork
        pulse_hresetn(48);
        begin
          wait_clk(6);
          pulse_rst(16, 0);
          add_traffic(20);
          while (!hresetn) begin
            if (trail_ld_ready && rise_tld < 0) rise_tld = cycle;
            if (!early && (trail_st_ready || lead_ld_ready || lead_br_ready || lead_st_ready)) begin
              fail($sformatf("ready high %0d cycles after rst_n while hresetn is low (tst %b ld %b br %b st %b)",
                             cycle - rst_rise_cycle, trail_st_ready, lead_ld_ready, lead_br_ready, lead_st_ready));
              early = 1;
            end
            @(posedge clk);
          end
        end
      join
      note($sformatf("trail_ld_ready rose %0d cycles after rst_n, hresetn ended %0d cycles after it",
                     rise_tld - rst_rise_cycle, hrst_rise_cycle - rst_rise_cycle));
      if (rise_tld < 0 || rise_tld > rst_rise_cycle + 40)
        fail($sformatf("trail_ld_ready not up within 40 cycles of rst_n with hresetn low (rose in cycle %0d, rst_n in %0d)",
                       rise_tld, rst_rise_cycle));
      if (sent[P_TLD] == 0) fail("no trailing load request taken before the block was configured");
      wait_configured();
      drain(300, "traffic after configuration");
      check_quiet("traffic after configuration");
    endtask

    // test_mode takes rst_n past its synchronizer
    task raw_reset();
      note("rst_n with test_mode high");
      wait_clk(4);
      test_mode = 1'b1;
      pulse_rst(20);
      short_burst("test_mode burst");
      credit_audit("test_mode");
      check_quiet("test_mode");
      test_mode = 1'b0;
    endtask

    // fault must rise on time whatever hresetn does to the log unit
    task hresetn_across_store_fault();
      logic [31:0] value;
      for (int offset = 0; offset < 12; offset++) begin
        note($sformatf("hresetn %0d cycles after a mismatched trailing store", offset));
        pulse_rst(16);
        pulse_hresetn(4);
        wait_configured();
        full_rate();
        min_lead[P_TST] = 6;
        add_stores(8, 1);
        trail_st_prog[5].addr[2] ^= 1'b1;
        while (model.stores.size() < 6 || model.stores[5].trail_cycle < 0) @(posedge clk);
        wait_clk(offset);
        pulse_hresetn(4);
        wait_fault("store fault across hresetn");
        drain(200, "store fault across hresetn");
        ahb_read(REG_LOG_CTRL, value);
        note(value[0] ? "log holds a record" : "log empty");
        if (value[0]) check_record($sformatf("record after hresetn at offset %0d", offset));
        check_quiet($sformatf("hresetn at offset %0d", offset), 0);
      end
    endtask

    task test_reset_min();
      random_start();

      // each reset alone and together at its minimum
      note("rst_n of 16 cycles from random traffic");
      junk_lanes = 1;
      random_phase(200, 150);
      pulse_rst(16);
      short_burst("after rst_n minimum");
      credit_audit("after rst_n minimum");

      note("hresetn of 4 hclk cycles during traffic");
      random_phase(200, 80);
      ahb_write(REG_BOQ_LIMIT, 32'd20);
      pulse_hresetn(4);
      expect_read(REG_BOQ_LIMIT, 32'd256, "BOQ_LIMIT after hresetn minimum");
      drain(800, "hresetn minimum");
      short_burst("after hresetn minimum");

      note("both resets at their minimum");
      random_phase(200, 80);
      fork
        pulse_rst(16, 0);
        pulse_hresetn(4);
      join
      wait_configured();
      short_burst("after both minimum");
      credit_audit("after both minimum");

      // rst_n from each phase of a configuration transfer
      for (int offset = 0; offset < 24; offset++) begin
        ahb_write(REG_CTRL, 32'h3);
        wait_clk(offset);
        pulse_rst(16, 1, 5'b11011);
        wait_clk(40);
        if (lead_st_ready) fail($sformatf("rst_n at offset %0d: lead_st_ready high with the SCB disabled", offset));
        ahb_write(REG_CTRL, 32'h7);
        wait_clk(27);
        if (!lead_st_ready) fail($sformatf("rst_n at offset %0d: lead_st_ready low after enable", offset));
        short_burst($sformatf("rst_n at offset %0d", offset), 12);
      end

      // hresetn from each phase of a configuration or status transfer
      for (int offset = 0; offset < 14; offset++) begin
        logic [31:0] value;
        ahb_write(REG_CTRL, 32'h0);
        wait_clk(30);
        if (lead_ld_ready || lead_br_ready || lead_st_ready)
          fail($sformatf("hresetn at offset %0d: ready high with every queue disabled", offset));
        ahb_read(REG_STATUS, value);
        wait_hclk(offset);
        pulse_hresetn(4);
        wait_clk(27);
        if (!(lead_ld_ready && lead_br_ready && lead_st_ready))
          fail($sformatf("hresetn at offset %0d: readies not back 27 cycles after the reset", offset));
        short_burst($sformatf("hresetn at offset %0d", offset), 12);
      end
      check_quiet("reset_min end");
    endtask

    // The bench gave no link reset at power-on, so the held L2 count starts as
    // the flip-flops came up. The south must start from the clamped figure.
    // Credit bits that came up high in the pipeline may have been counted
    // after the figure was taken, hence the allowance of four below it.
    task random_start();
      logic [31:0] held;
      int figure;
      int figure_low;
      note("held L2 count from power-on, without a link reset");
      wait_clk(60);
      ahb_read(REG_L2_HELD, held);
      figure = max2(0, min2(l2.capacity, l2.capacity - int'(held[5:0])));
      figure_low = max2(0, min2(l2.capacity, l2.capacity - int'(held[5:0]) - 4));
      note($sformatf("L2_HELD reads %0d, so the south starts with %0d credits", held, figure));
      full_rate();
      min_lead[P_TST] = 6;
      l2.stalled = 1;
      add_stores(3 * l2.capacity, 1);
      wait_clk(200);
      note($sformatf("L2 took %0d stores before the first link reset", l2.held));
      if (l2.held > figure || l2.held < figure_low)
        fail($sformatf("L2 took %0d stores from a held count of %0d, expected %0d to %0d", l2.held, held, figure_low,
                       figure));
      plan_link(4, 6);
      pulse_rst(20);
      l2.stalled = 0;
      credit_audit("after the first link reset");
      check_quiet("after the first link reset");
    endtask

    // Pairs are sent with gaps, so that no queue or credit holds them back and
    // every trailing copy is sent exactly min_lead cycles after its leading copy.
    task paced_latency(int port, int lead, int expected);
      int first = sent[port];
      int range[2];
      string kind = (port == P_TLD) ? "load" : "store";
      note($sformatf("%ss paced at lead %0d", kind, lead));
      min_lead[port] = lead;
      model.mark_latency();
      for (int i = 0; i < 12; i++) begin
        if (port == P_TLD) add_loads(2);
        else add_stores(2);
        wait_sent(port == P_TLD ? P_LD : P_ST);
        wait_clk(6);
      end
      drain(200, $sformatf("%ss paced at lead %0d", kind, lead));

      // leads as meant
      for (int n = first; n < sent[port]; n++) begin
        int lead_cycle = (port == P_TLD) ? model.loads[n].lead_cycle : model.stores[n].lead_cycle;
        int trail_cycle = (port == P_TLD) ? model.loads[n].trail_cycle : model.stores[n].trail_cycle;
        if (trail_cycle - lead_cycle != lead) begin
          fail($sformatf("%s %0d sent %0d cycles after its leading copy, meant for lead %0d", kind, n,
                         trail_cycle - lead_cycle, lead));
          break;
        end
      end

      range = (port == P_TLD) ? model.load_range : model.store_range;
      note($sformatf("%s latency at lead %0d: %0d to %0d", kind, lead, range[0], range[1]));
      if (range[0] != expected || range[1] != expected)
        fail($sformatf("%s latency %0d to %0d at lead %0d, expected exactly %0d", kind, range[0], range[1], lead,
                       expected));
    endtask

    task test_lead();
      int lap = model.lvq_capacity();
      int low;

      // one lap of every queue, so that a stale read shows
      note("one lap of every queue");
      full_rate();
      min_lead[P_TLD] = 20;
      min_lead[P_TST] = 20;
      add_loads(lap);
      add_branches(256);
      add_stores(256);
      drain(lap + 200, "first lap");
      model.exact_branch = 1;
      model.exact_store = 1;

      // loads at the smallest lead and below it
      note("loads at lead 2");
      min_lead[P_TLD] = 2;
      model.mark_latency();
      add_loads(200);
      drain(300, "load lead 2");
      note($sformatf("load latency %0d to %0d", model.load_range[0], model.load_range[1]));
      if (model.load_range[0] != 5 || model.load_range[1] != 5)
        fail($sformatf("load latency %0d to %0d at lead 2, expected exactly 5", model.load_range[0], model.load_range[1]));
      for (int lead = 1; lead >= 0; lead--) begin
        note($sformatf("loads at lead %0d", lead));
        min_lead[P_TLD] = lead;
        add_loads(40);
        drain(200, "short load lead");
      end
      for (int lead = 2; lead >= 0; lead--) paced_latency(P_TLD, lead, 7 - lead);

      note("trailing load requests before their leading loads");
      min_lead[P_TLD] = NO_GATE;
      send_limit[P_LD] = sent[P_LD];
      add_loads(20);
      low = 0;
      for (int c = 0; c < 30; c++) begin
        @(posedge clk);
        if (!trail_ld_ready) low++;
      end
      if (low == 0) fail("trail_ld_ready never fell with requests waiting for their loads");
      send_limit[P_LD] = BIG;
      drain(200, "requests first");

      // one load committed a cycle, so requests issue one a cycle
      note("trailing load requests ahead of single leading loads");
      min_lead[P_TLD] = NO_GATE;
      pair_rate[P_LD] = 0;
      add_loads(60);
      low = 0;
      for (int c = 0; c < 40; c++) begin
        @(posedge clk);
        if (!trail_ld_ready) low++;
      end
      if (low == 0) fail("trail_ld_ready never fell with requests issuing one a cycle");
      drain(300, "single leading loads");
      pair_rate[P_LD] = 100;

      // stores at the smallest lead and below it
      note("stores at lead 5");
      min_lead[P_TST] = 5;
      model.mark_latency();
      add_stores(200);
      drain(300, "store lead 5");
      note($sformatf("store latency %0d to %0d", model.store_range[0], model.store_range[1]));
      if (model.store_range[0] != 3 || model.store_range[1] != 3)
        fail($sformatf("store latency %0d to %0d at lead 5, expected exactly 3", model.store_range[0], model.store_range[1]));
      for (int lead = 5; lead >= 0; lead--) paced_latency(P_TST, lead, 8 - lead);
      model.exact_store = 0;
      for (int lead = 3; lead >= 0; lead -= 3) begin
        note($sformatf("stores at lead %0d", lead));
        min_lead[P_TST] = lead;
        add_stores(40);
        drain(200, "short store lead");
      end
      note("trailing stores before their leading stores");
      min_lead[P_TST] = NO_GATE;
      send_limit[P_ST] = sent[P_ST];
      add_stores(20);
      low = 0;
      for (int c = 0; c < 30; c++) begin
        @(posedge clk);
        if (!trail_st_ready) low++;
      end
      if (low == 0) fail("trail_st_ready never fell with stores waiting for their leading copies");
      send_limit[P_ST] = BIG;
      drain(200, "stores first");

      // A loop that stores one value leaves stale head-window entries equal
      // to the trailing store that waits, which must still wait.
      note("repeated stores before their leading copies");
      min_lead[P_TST] = 6;
      add_repeated_stores(16);
      drain(200, "repeated stores");
      min_lead[P_TST] = NO_GATE;
      send_limit[P_ST] = sent[P_ST];
      add_repeated_stores(16);
      wait_clk(30);
      if (model.store_released != sent[P_ST])
        fail($sformatf("%0d stores released with %0d leading copies sent", model.store_released, sent[P_ST]));
      send_limit[P_ST] = BIG;
      drain(200, "repeated stores first");
      model.exact_store = 1;
      min_lead[P_TST] = 5;
      add_stores(20);
      drain(200, "store lead 5 again");

      // branch outcomes into an empty BOQ, singly and in pairs
      note("branch outcomes from an empty BOQ");
      for (int i = 0; i < 12; i++) begin
        add_branches((i % 3 == 0) ? 1 : 2);
        drain(60, "single outcome");
        wait_clk(rng.range(0, 6));
      end
      add_branches(100);
      drain(200, "outcome burst");

      // every BOQ codeword bit corrected on both lanes
      model.exact_branch = 0;
      boq_sweep(0);
      boq_sweep(1);
      check_quiet("lead end");
    endtask

    task test_wrap();
      int lap = model.lvq_capacity();
      int lead_singles[3] = '{0, lap + 61, 2 * lap + 121};
      int pair_singles[4] = '{0, 301, 801, 1301};
      int store_singles[4] = '{0, 333, 777, 1211};
      note($sformatf("pointer wraps, LVQ lap %0d", lap));
      full_rate();
      min_lead[P_TLD] = 16;
      min_lead[P_TST] = 16;
      foreach (lead_singles[i]) send_alone(P_LD, lead_singles[i]);
      send_alone(P_TLD, lap + 30);
      foreach (pair_singles[i]) send_alone(P_BR, pair_singles[i]);
      foreach (store_singles[i]) send_alone(P_ST, store_singles[i]);
      send_alone(P_TST, 514);
      send_alone(P_TST, 1026);
      add_loads(3 * lap + 150);
      add_branches(8 * 256 + 100);
      add_stores(8 * 256 + 100);
      drain(5 * lap, "wraps");
      for (int p = 0; p < 5; p++)
        if (!wrap_lane_seen[p][0] || !wrap_lane_seen[p][1])
          fail($sformatf("port %0d wrapped only on lanes %b", p, {wrap_lane_seen[p][1], wrap_lane_seen[p][0]}));
      check_quiet("wraps");

      // every SCB codeword bit corrected on both lanes
      for (int lane = 0; lane < 2; lane++) begin
        scb_sweep(lane, 0, 63);
        scb_sweep(lane, 64, 127);
      end
      check_quiet("SCB sweep");
    endtask

    // fill every leading queue from empty against one limit
    task limit_round(int value);
      int expect_fill[3];
      note($sformatf("limit %0d", value));
      ahb_write(REG_LVQ_LIMIT, 32'(value == -1 ? regs.capacity(Q_LVQ) : value));
      ahb_write(REG_BOQ_LIMIT, 32'(value == -1 ? 256 : value));
      ahb_write(REG_SCB_LIMIT, 32'(value == -1 ? 256 : value));
      wait_clk(40);
      send_limit[P_TLD] = sent[P_TLD];
      send_limit[P_TST] = sent[P_TST];

      // use up the branch credits so that no BOQ entry is freed
      trail_buffer.stalled = 1;
      add_branches(trail_buffer.capacity);
      for (int c = 0; c < 40 + 8 * trail_buffer.capacity && trail_buffer.held < trail_buffer.capacity; c++)
        @(posedge clk);
      wait_clk(20);
      if (trail_buffer.held != trail_buffer.capacity)
        fail($sformatf("trailing core holds %0d outcomes, expected %0d", trail_buffer.held, trail_buffer.capacity));
      for (int q = 0; q < 3; q++) begin
        exact_base[q] = sent[q];
        exact_ready[q] = 1;
        expect_fill[q] = regs.effective_limit(q, regs.limit[q]);
      end
      add_loads(expect_fill[Q_LVQ] + 10);
      add_branches(expect_fill[Q_BOQ] + 10);
      add_stores(expect_fill[Q_SCB] + 10);
      wait_clk(expect_fill[Q_LVQ] / 2 + 30);
      for (int q = 0; q < 3; q++) begin
        int filled = sent[q] - exact_base[q];
        exact_ready[q] = 0;
        if (filled > expect_fill[q] || filled < expect_fill[q] - 5)
          fail($sformatf("queue %0d took %0d operations against limit %0d", q, filled, expect_fill[q]));
      end
      wait_clk(20);
      expect_read(REG_LVQ_COUNT, 32'(model.occupancy(Q_LVQ)), "LVQ_COUNT at the limit");
      expect_read(REG_SCB_COUNT, 32'(model.occupancy(Q_SCB)), "SCB_COUNT at the limit");
      send_limit[P_TLD] = BIG;
      send_limit[P_TST] = BIG;
      trail_buffer.stalled = 0;
      drain(800, $sformatf("limit %0d", value));
      wait_clk(30);
    endtask

    task test_limits();
      int values[7] = '{1, 2, 3, 6, 7, -1, 2047};
      full_rate();
      min_lead[P_TLD] = NO_GATE;
      min_lead[P_TST] = NO_GATE;
      foreach (values[i]) limit_round(values[i]);
      restore_config();

      // limits written below the occupancy while traffic runs
      note("limits below the occupancy");
      wait_clk(40);
      send_limit[P_TLD] = sent[P_TLD];
      send_limit[P_TST] = sent[P_TST];
      trail_buffer.stalled = 1;
      add_traffic(300);
      wait_clk(120);
      ahb_write(REG_LVQ_LIMIT, 32'd100);
      ahb_write(REG_BOQ_LIMIT, 32'd30);
      ahb_write(REG_SCB_LIMIT, 32'd50);
      wait_clk(30);
      rate[P_TLD] = 10;
      rate[P_TST] = 10;
      send_limit[P_TLD] = BIG;
      send_limit[P_TST] = BIG;
      trail_buffer.stalled = 0;
      trail_buffer.tmin = 6;
      trail_buffer.tmax = 12;
      drain(3000, "limits below occupancy");
      trail_buffer.tmin = 1;
      trail_buffer.tmax = 3;
      restore_config();
      check_quiet("limits end");
    endtask

    task test_regs();
      logic [31:0] value;
      logic [31:0] words[9];
      ahb_op ops[$];

      // reset values
      note("reset values");
      expect_read(REG_ID, regs.id_value(), "ID");
      expect_read(REG_CTRL, 32'h7, "CTRL reset");
      expect_read(REG_LVQ_LIMIT, 32'(regs.capacity(Q_LVQ)), "LVQ_LIMIT reset");
      expect_read(REG_BOQ_LIMIT, 32'd256, "BOQ_LIMIT reset");
      expect_read(REG_SCB_LIMIT, 32'd256, "SCB_LIMIT reset");
      expect_read(REG_INJECT, 32'h0, "INJECT reset");
      for (int i = 0; i < 10; i++) expect_read(REG_LOG_CTRL + 12'(4 * i), 32'h0, "log reset");
      check_quiet("reset state");

      // read and write, then a read in the next transfer
      note("read and write");
      for (int i = 0; i < 4; i++) begin
        logic [31:0] pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h5555_5555 : (i == 2) ? 32'hAAAA_AAAA : 32'h0;
        ops.delete();
        ops.push_back(make_op(1, REG_LVQ_LIMIT, pattern));
        ops.push_back(make_op(0, REG_LVQ_LIMIT));
        ops.push_back(make_op(1, REG_BOQ_LIMIT, ~pattern));
        ops.push_back(make_op(0, REG_BOQ_LIMIT));
        ops.push_back(make_op(1, REG_SCB_LIMIT, pattern ^ 32'h0F0));
        ops.push_back(make_op(0, REG_SCB_LIMIT));
        ops.push_back(make_op(1, REG_CTRL, pattern));
        ops.push_back(make_op(0, REG_CTRL));
        ops.push_back(make_op(1, REG_INJECT, pattern & 32'h7FFF_FFFF));
        ops.push_back(make_op(0, REG_INJECT));
        ahb_run(ops);
        for (int k = 1; k < ops.size(); k += 2) begin
          logic [31:0] expect_value;
          void'(regs.config_read(ops[k].addr, expect_value));
          if (ops[k].rdata !== expect_value)
            fail($sformatf("register %h reads %h after writing %h, expected %h", ops[k].addr, ops[k].rdata,
                           ops[k-1].wdata, expect_value));
        end
      end
      restore_config();
      ahb_write(REG_INJECT, 32'h0);

      // read-only and unmapped addresses
      note("read-only and unmapped addresses");
      ops.delete();
      ops.push_back(make_op(1, REG_ID, 32'h0));
      ops.push_back(make_op(0, REG_ID));
      ops.push_back(make_op(1, REG_LVQ_CE, 32'hFFFF));
      ops.push_back(make_op(0, REG_LVQ_CE));
      ops.push_back(make_op(1, 12'h038, 32'hFFFF_FFFF));
      ops.push_back(make_op(0, 12'h038));
      ops.push_back(make_op(1, 12'h03C, 32'h1234_5678));
      ops.push_back(make_op(0, 12'h03C));
      ops.push_back(make_op(1, 12'h068, 32'hFFFF_FFFF));
      ops.push_back(make_op(0, 12'h068));
      ops.push_back(make_op(0, 12'h100));
      ops.push_back(make_op(0, 12'hFFC));
      ahb_run(ops);
      if (ops[1].rdata !== regs.id_value()) fail($sformatf("ID reads %h after a write", ops[1].rdata));
      if (ops[3].rdata !== 32'h0) fail($sformatf("LVQ_CE reads %h after a write", ops[3].rdata));
      for (int k = 5; k < ops.size(); k += 2)
        if (ops[k].rdata !== 32'h0) fail($sformatf("unmapped %h reads %h", ops[k].addr, ops[k].rdata));
      if (ops[10].rdata !== 32'h0) fail($sformatf("unmapped %h reads %h", ops[10].addr, ops[10].rdata));

      // byte, halfword and unaligned accesses
      note("ERROR responses");
      ops.delete();
      ops.push_back(make_op(1, REG_CTRL, 32'h0, 3'd0, 1));
      ops.push_back(idle_op());
      ops.push_back(make_op(0, REG_CTRL));
      ops.push_back(make_op(1, REG_LVQ_LIMIT + 12'd2, 32'h0, 3'd1, 1));
      ops.push_back(idle_op());
      ops.push_back(make_op(1, REG_BOQ_LIMIT + 12'd1, 32'h0, 3'd2, 1));
      ops.push_back(idle_op());
      ops.push_back(make_op(0, REG_ID, 32'h0, 3'd0, 1));
      ops.push_back(idle_op());
      ops.push_back(make_op(1, REG_LOG_CTRL + 12'd2, 32'h0, 3'd1, 1));
      ops.push_back(idle_op());
      ops.push_back(make_op(0, REG_LVQ_LIMIT));
      ops.push_back(make_op(0, REG_BOQ_LIMIT));
      ahb_run(ops);
      if (ops[2].rdata !== 32'h7) fail($sformatf("CTRL reads %h after a byte write", ops[2].rdata));
      if (ops[11].rdata !== 32'(regs.capacity(Q_LVQ))) fail($sformatf("LVQ_LIMIT reads %h after a halfword write", ops[11].rdata));
      if (ops[12].rdata !== 32'd256) fail($sformatf("BOQ_LIMIT reads %h after an unaligned write", ops[12].rdata));

      // transfers that carry nothing
      note("idle and unselected transfers");
      ops.delete();
      begin
        ahb_op op = make_op(1, REG_SCB_LIMIT, 32'h11);
        op.trans = 2'b00;
        ops.push_back(op);
        op = make_op(1, REG_SCB_LIMIT, 32'h33);
        op.select = 0;
        ops.push_back(op);
        ops.push_back(make_op(0, REG_SCB_LIMIT));
      end
      ahb_run(ops);
      if (ops[2].rdata !== 32'd256) fail($sformatf("SCB_LIMIT reads %h after transfers with no effect", ops[2].rdata));

      // injection replaced before it applied, then armed afresh
      note("injection re-armed");
      full_rate();
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 8;
      add_traffic(6);
      drain(200, "injection lead-in");
      ahb_write(REG_INJECT, regs.inject_word(Q_LVQ, 1, 2, 1));
      ahb_write(REG_INJECT, regs.inject_word(Q_BOQ, 7, 0, 0));
      wait_clk(40);
      model.arm_injection(Q_BOQ, 128'h80);
      add_loads(10);
      drain(200, "loads after re-arm");
      expect_read(REG_INJECT, regs.inject_word(Q_BOQ, 7, 0, 0), "INJECT still armed");
      add_branches(4);
      drain(200, "branches after re-arm");
      expect_injection_done("re-armed injection");
      inject(Q_LVQ, 9);
      add_loads(4);
      drain(200, "first LVQ injection");
      expect_injection_done("first LVQ injection");
      inject(Q_LVQ, 11);
      add_loads(4);
      drain(200, "second LVQ injection");
      expect_injection_done("second LVQ injection");
      check_quiet("injections");
      if (model.ce_count[Q_LVQ] != 2 || model.ce_count[Q_BOQ] != 1)
        fail($sformatf("%0d LVQ and %0d BOQ correctable errors, expected 2 and 1", model.ce_count[Q_LVQ],
                       model.ce_count[Q_BOQ]));

      // a write with bit 31 clear changes the fields and neither arms nor cancels
      note("INJECT written with bit 31 clear");
      ahb_write(REG_INJECT, regs.inject_word(Q_LVQ, 3, 70, 1, 0));
      expect_read(REG_INJECT, regs.inject_word(Q_LVQ, 3, 70, 1, 0), "INJECT fields without arming");
      wait_clk(40);
      add_loads(6);
      drain(200, "loads after fields without arming");
      inject(Q_LVQ, 21);
      ahb_write(REG_INJECT, regs.inject_word(Q_LVQ, 27, 0, 0, 0));
      expect_read(REG_INJECT, regs.inject_word(Q_LVQ, 27, 0, 0), "INJECT still armed after new fields");
      wait_clk(40);
      add_loads(6);
      drain(200, "loads after new fields");
      expect_injection_done("injection armed before new fields");

      // equal indices flip one bit twice
      note("equal bit indices");
      inject(Q_LVQ, 40, 40);
      add_loads(4);
      drain(200, "LVQ equal indices");
      expect_injection_done("LVQ equal indices");
      inject(Q_BOQ, 5, 69);
      add_branches(4);
      drain(200, "BOQ indices equal modulo 64");
      expect_injection_done("BOQ indices equal modulo 64");
      inject(Q_SCB, 90, 90);
      add_stores(4);
      drain(200, "SCB equal indices");
      expect_injection_done("SCB equal indices");
      check_quiet("equal indices");
      if (model.ce_count[Q_LVQ] != 3 || model.ce_count[Q_BOQ] != 1 || model.ce_count[Q_SCB] != 0)
        fail($sformatf("correctable errors %0d %0d %0d after equal indices, expected 3 1 0", model.ce_count[Q_LVQ],
                       model.ce_count[Q_BOQ], model.ce_count[Q_SCB]));

      // Two flipped bits would show as an uncorrectable error if a reset let
      // the injection through.
      note("rst_n cancels an armed injection");
      inject(Q_LVQ, 3, 70);
      pulse_rst(20);
      wait_clk(60);
      expect_read(REG_INJECT, regs.inject_word(Q_LVQ, 3, 70, 1, 0), "INJECT after rst_n");
      add_loads(6);
      drain(200, "loads after rst_n");
      note("hresetn cancels an armed injection");
      inject(Q_BOQ, 10, 48);
      pulse_hresetn(4);
      expect_read(REG_INJECT, 32'h0, "INJECT after hresetn");
      wait_clk(60);
      add_traffic(6);
      drain(200, "traffic after hresetn");
      check_quiet("cancelled injections");

      // log clear in each cycle around the arrival of a waiting record
      note("log clear beside a new record");
      pulse_rst(20);
      clear_log();
      min_lead[P_TLD] = 4;
      add_loads(6);
      trail_ld_prog[3].addr[1] ^= 1'b1;
      check_record("first record");
      for (int offset = 0; offset < 10; offset++) begin
        pulse_rst(16);
        model.log_armed = 1;
        full_rate();
        min_lead[P_TLD] = 4;
        add_loads(8);
        trail_ld_prog[offset % 7].size ^= 2'b01;
        wait_fault("record behind a full log");
        wait_hclk(offset);
        ahb_write(REG_LOG_CTRL, 32'h1);
        check_record($sformatf("record with clear at offset %0d", offset));
      end
      pulse_rst(20);
      check_quiet("regs end");
    endtask

    // Stores stream towards a slow L2 as rst_n falls, or have filled it
    // when full is set. The L2 keeps its credits until the link reset
    // clears it, and must then take exactly L2_CREDITS stores.
    task link_case(string what, int low_cycles, int offset, int length, bit full);
      int held;
      note($sformatf("%s: rst_n %0d cycles, l2_link_rst_n from cycle %0d for %0d", what, low_cycles, offset, length));
      full_rate();
      min_lead[P_TST] = 6;
      l2.tmin = 3;
      l2.tmax = 3;
      add_stores(160, 1);
      wait_clk(40);
      if (full) begin
        l2.stalled = 1;
        wait_clk(16);
      end
      held = l2.held;
      note($sformatf("L2 holds %0d credits at rst_n", held));
      if (held < 4) fail($sformatf("%s: L2 holds only %0d credits before rst_n", what, held));
      if (full && held != l2.capacity)
        fail($sformatf("%s: L2 holds %0d credits with its credits stalled, expected %0d", what, held, l2.capacity));
      plan_link(offset, length);
      reset_leaves = 0;
      fork
        begin
          while (rst_n) @(posedge clk);
          l2.stalled = 1;
        end
      join_none
      pulse_rst(low_cycles);
      note($sformatf("%0d stores left the north edge after rst_n fell", reset_leaves));
      if (link_rise_cycle < rst_fall_cycle)
        fail($sformatf("%s: no link reset inside rst_n", what));
      l2.tmin = 1;
      l2.tmax = 3;
      credit_audit(what);
      check_quiet(what);
    endtask

    // misplace the first pulse on request, so that the rule check fires
    task link_misplaced(int low_cycles, inout int offset, inout int length);
      case (link_misuse)
        "":        ;
        "short":   length = 1;
        "early":   offset = 3;
        "late":    offset = low_cycles - 3 - length;
        "outside": begin
          offset = low_cycles - 1;
          length = 3;
        end
        default:   fail($sformatf("unknown link_misuse %s", link_misuse));
      endcase
      if (link_misuse != "") note($sformatf("link reset misplaced on purpose (%s)", link_misuse));
    endtask

    task test_link();
      int offset = 4;
      int length = 2;
      link_misplaced(16, offset, length);

      // shortest pulse at both ends of the shortest rst_n
      link_case("shortest pulse, earliest start", 16, offset, length, 0);
      link_case("shortest pulse, latest end", 16, 16 - 4 - 2, 2, 0);
      link_case("shortest pulse, earliest start, L2 full", 16, 4, 2, 1);
      link_case("shortest pulse, latest end, L2 full", 16, 16 - 4 - 2, 2, 1);
      link_case("whole allowed window", 16, 4, 16 - 8, 1);

      // shortest pulse at every other place
      for (int place = 5; place < 16 - 4 - 2; place++)
        link_case($sformatf("shortest pulse from cycle %0d", place), 16, place, 2, place % 2);

      // a longer rst_n, and hresetn across the link reset
      link_case("shortest pulse, latest end of a long rst_n", 40, 40 - 4 - 2, 2, 0);
      fork
        link_case("link reset beside hresetn", 24, 4, 2, 0);
        begin
          while (rst_n) @(posedge clk);
          wait_clk(3);
          pulse_hresetn(6);
        end
      join
      wait_configured();
      restore_config();
      check_quiet("after hresetn across the link reset");

      held_survives();
    endtask

    // Without a link reset the held count must come through either reset.
    task held_survives();
      int held;
      note("held L2 count through rst_n and hresetn without a link reset");
      full_rate();
      min_lead[P_TST] = 6;
      drain(400, "held count lead-in");
      wait_clk(20);
      l2.stalled = 1;
      add_stores(11, 1);
      drain(200, "held count fill");
      held = l2.held;
      if (held != 11) fail($sformatf("L2 holds %0d stores, expected 11", held));
      wait_clk(60);
      expect_read(REG_L2_HELD, 32'(held), "L2_HELD before the resets");

      // two credits returned while rst_n is low
      fork
        pulse_rst(16);
        begin
          wait_clk(6);
          l2.grants = 2;
        end
      join
      wait_clk(60);
      expect_read(REG_L2_HELD, 32'(l2.held), "L2_HELD after rst_n");
      if (l2.held != held - 2) fail($sformatf("L2 holds %0d stores after returning 2 of %0d", l2.held, held));

      pulse_hresetn(4);
      wait_configured();
      wait_clk(60);
      expect_read(REG_L2_HELD, 32'(l2.held), "L2_HELD after hresetn");

      fork
        pulse_rst(16, 0);
        pulse_hresetn(6);
      join
      wait_configured();
      wait_clk(60);
      expect_read(REG_L2_HELD, 32'(l2.held), "L2_HELD after both resets");

      // the L2 still holds its stores, so only the rest of the credits may be used
      credit_audit("held count survives");
      check_quiet("held count survives");
    endtask

    // The L2 is filled with its credits stalled and a backlog of matched
    // stores waits at the compare. Its credits come back from 5 cycles before
    // rst_n falls, so stores stream north two a cycle as the reset arrives
    // while the L2 still holds 6 credits. The pulse must clear the held count
    // without letting any store taken before the reset reach the L2 after its
    // link reset.
    task link_reset_case(string what, int low_cycles, int offset, int length);
      int fall_held;
      int fall_taken;
      int base;
      int released;
      int warm = 100;
      int window = 200;
      real rates[3];
      note($sformatf("%s: rst_n %0d cycles, l2_link_rst_n from cycle %0d for %0d", what, low_cycles, offset, length));
      if (length != 2 || (offset != 4 && offset + length != low_cycles - 4))
        fail($sformatf("%s: link reset from cycle %0d for %0d of %0d is not at a limit of the rule", what, offset,
                       length, low_cycles));

      // fill the L2 and queue matched stores behind it
      full_rate();
      min_lead[P_TST] = 6;
      l2.tmin = 3;
      l2.tmax = 3;
      l2.stalled = 1;
      add_stores(l2.capacity + 24, 1);
      wait_clk(60);
      if (l2.held != l2.capacity)
        fail($sformatf("%s: L2 holds %0d stores with its credits stalled, expected %0d", what, l2.held, l2.capacity));

      // return the credits, then apply rst_n with the planned pulse
      plan_link(offset, length);
      reset_leaves = 0;
      @(posedge clk);
      l2.stalled = 0;
      wait_clk(5);
      rst_request = low_cycles;
      while (rst_n) @(posedge clk);

      // take stock as rst_n falls
      fall_held = l2.held;
      fall_taken = 0;
      foreach (model.stores[n])
        if (model.stores[n].trail_cycle >= 0 && model.stores[n].out_cycle < 0) fall_taken++;
      note($sformatf("rst_n fell with %0d credits held by the L2 and %0d taken stores not yet out", fall_held,
                     fall_taken));
      if (fall_held < 4) fail($sformatf("%s: L2 holds only %0d credits when rst_n falls", what, fall_held));
      if (fall_taken < 8) fail($sformatf("%s: only %0d taken stores are not out when rst_n falls", what, fall_taken));
      while (rst_request > 0 || !rst_n) @(posedge clk);
      wait_configured();

      // compare the pulse with the plan
      note($sformatf("l2_link_rst_n low in cycles %0d to %0d, rst_n low in cycles %0d to %0d", link_fall_cycle,
                     link_rise_cycle - 1, rst_fall_cycle, rst_rise_cycle - 1));
      if (link_fall_cycle != rst_fall_cycle + offset || link_rise_cycle != link_fall_cycle + length ||
          rst_rise_cycle != rst_fall_cycle + low_cycles)
        fail($sformatf("%s: link reset in cycles %0d to %0d of rst_n %0d to %0d, planned from %0d for %0d of %0d",
                       what, link_fall_cycle, link_rise_cycle - 1, rst_fall_cycle, rst_rise_cycle - 1, offset,
                       length, low_cycles));

      // check that no store taken before the reset reaches the fresh L2
      wait_clk(40);
      note($sformatf("%0d stores left after rst_n fell, the last in cycle %0d, and %0d were dropped", reset_leaves,
                     last_leave_cycle, fall_taken - reset_leaves));
      if (reset_leaves < 2 || fall_taken - reset_leaves < 2)
        fail($sformatf("%s: %0d of %0d taken stores left after rst_n fell, too few for a store in flight", what,
                       reset_leaves, fall_taken));
      if (last_leave_cycle >= link_fall_cycle)
        fail($sformatf("%s: a store left in cycle %0d, after l2_link_rst_n fell in cycle %0d", what, last_leave_cycle,
                       link_fall_cycle));
      if (l2.received != 0)
        fail($sformatf("%s: the L2 received %0d stores after its link reset", what, l2.received));
      expect_read(REG_L2_HELD, 32'd0, {what, " L2_HELD after the link reset"});

      // count the stores that leave against a stalled L2
      note("credits stalled, L2_CREDITS stores may leave");
      base = north_leaves;
      l2.stalled = 1;
      add_stores(l2.capacity + 8, 1);
      wait_clk(100);
      released = north_leaves - base;
      note($sformatf("%0d stores left with the L2's credits stalled", released));
      if (released != l2.capacity || l2.held != l2.capacity)
        fail($sformatf("%s: %0d stores left and the L2 holds %0d with its credits stalled, expected %0d", what,
                       released, l2.held, l2.capacity));
      expect_read(REG_L2_HELD, 32'(l2.capacity), {what, " L2_HELD with credits stalled"});
      l2.stalled = 0;
      l2.tmin = 1;
      l2.tmax = 3;
      drain(300, {what, " stalled stores"});

      // measure sustained traffic on every port
      note($sformatf("measuring %0d cycles of traffic", window));
      full_rate();
      min_lead[P_TLD] = 64;
      min_lead[P_TST] = 64;
      model.exact_store = 1;
      model.mark_latency();
      rate_count = '{default: 0};
      add_traffic(2 * (warm + window + 100));
      rate_from = cycle + warm;
      rate_to = rate_from + window;
      while (cycle < rate_to) @(posedge clk);
      drain(400, {what, " traffic"});
      model.exact_store = 0;
      rate_from = BIG;
      rate_to = BIG;
      for (int i = 0; i < 3; i++) rates[i] = real'(rate_count[i]) / real'(window);
      note($sformatf("%0.3f loads, %0.3f outcomes and %0.3f stores a cycle, stores out in %0d to %0d cycles",
                     rates[0], rates[1], rates[2], model.store_range[0], model.store_range[1]));
      for (int i = 0; i < 3; i++)
        if (rates[i] < 2.0) fail($sformatf("%s: %0.3f operations a cycle on port %0d, below 2.0", what, rates[i], i));
      if (model.store_range[1] > 4) fail($sformatf("%s: store latency %0d above 4", what, model.store_range[1]));
      if (l2.held_max > l2.capacity)
        fail($sformatf("%s: the L2 held up to %0d stores, %0d credits", what, l2.held_max, l2.capacity));
      check_quiet(what);
    endtask

    // place the shortest pulse at the earliest start and at the latest end
    task test_link_reset();
      int offset = 4;
      int length = 2;
      link_misplaced(16, offset, length);
      link_reset_case("earliest start, shortest rst_n", 16, offset, length);
      link_reset_case("latest end, shortest rst_n", 16, 16 - 4 - 2, 2);
      link_reset_case("earliest start, long rst_n", 32, 4, 2);
      link_reset_case("latest end, long rst_n", 32, 32 - 4 - 2, 2);
    endtask

    // The arming write is followed by back-to-back reads, so that every hclk
    // cycle of the configuration and status transfers after it is read once.
    task test_inject_poll();
      int corrected = model.ce_count[Q_LVQ];
      ahb_op ops[$];
      note("INJECT polled while each injection waits");
      for (int round = 0; round < 8; round++) begin
        logic [31:0] word = regs.inject_word(Q_LVQ, 13 + 7 * round, 0, 0);
        logic [127:0] flip = '0;
        int wrong = 0;
        int first_wrong = -1;
        flip[13 + 7 * round] = 1'b1;
        wait_hclk(round);
        ops.delete();
        ops.push_back(make_op(1, REG_INJECT, word));
        for (int i = 0; i < 96; i++) ops.push_back(make_op(0, REG_INJECT));
        ahb_run(ops);
        for (int i = 1; i < ops.size(); i++)
          if (ops[i].rdata !== word) begin
            wrong++;
            if (first_wrong < 0) first_wrong = i;
          end
        if (wrong > 0)
          fail($sformatf("round %0d: INJECT read other than %h in %0d of 96 reads while armed, first %h at read %0d",
                         round, word, wrong, ops[first_wrong].rdata, first_wrong));
        else
          note($sformatf("round %0d: INJECT read %h on all 96 reads while armed", round, word));
        model.arm_injection(Q_LVQ, flip);
        add_loads(4);
        drain(200, $sformatf("polled injection %0d", round));
        wait_applied($sformatf("polled injection %0d", round));
      end
      check_quiet("polled injections");
      if (model.ce_count[Q_LVQ] != corrected + 8)
        fail($sformatf("%0d LVQ correctable errors from 8 polled injections", model.ce_count[Q_LVQ] - corrected));
    endtask

    // Configuration written once must be back in force after every rst_n,
    // with no write from software, whatever the phase of the repeated transfer.
    task test_reset_config();
      note("BOQ disabled and LVQ_LIMIT 64, then a fault and rst_n alone");
      ahb_write(REG_CTRL, 32'h5);
      ahb_write(REG_LVQ_LIMIT, 32'd64);
      wait_clk(40);
      for (int offset = 0; offset < 18; offset += 3) begin
        int n = trail_ld_prog.size();
        int filled;
        note($sformatf("rst_n %0d cycles after the fault's drain", offset));

        // fault with the written configuration in force
        full_rate();
        min_lead[P_TLD] = 4;
        add_loads(6);
        trail_ld_prog[n + 3].addr[9] ^= 1'b1;
        wait_fault("load mismatch before rst_n");
        drain(200, "load mismatch before rst_n");
        wait_clk(offset);
        pulse_rst(16, 1, 5'b11101);

        // registers as written, BOQ still off
        expect_read(REG_CTRL, 32'h5, "CTRL after rst_n");
        expect_read(REG_LVQ_LIMIT, 32'd64, "LVQ_LIMIT after rst_n");
        for (int c = 0; c < 40; c++) begin
          if (lead_br_ready) begin
            fail($sformatf("lead_br_ready high %0d cycles after rst_n with the BOQ disabled", cycle - rst_rise_cycle));
            break;
          end
          @(posedge clk);
        end

        // fill the LVQ from empty with the trailing requests held
        send_limit[P_TLD] = sent[P_TLD];
        exact_base[Q_LVQ] = sent[P_LD];
        exact_ready[Q_LVQ] = 1;
        add_loads(80);
        wait_clk(80);
        exact_ready[Q_LVQ] = 0;
        filled = sent[P_LD] - exact_base[Q_LVQ];
        note($sformatf("LVQ took %0d loads after rst_n", filled));
        if (filled > 64 || filled < 59)
          fail($sformatf("LVQ took %0d loads after rst_n against LVQ_LIMIT 64", filled));
        wait_clk(20);
        expect_read(REG_LVQ_COUNT, 32'(model.occupancy(Q_LVQ)), "LVQ_COUNT at the limit after rst_n");
        send_limit[P_TLD] = BIG;
        drain(400, "loads after rst_n");
      end
      restore_config();
      wait_clk(40);
      check_quiet("reset_config end");
    endtask

    // Write CTRL or LVQ_LIMIT while rst_n is low, before_rise cycles before
    // its rise, or before_fall cycles before it falls when that is above 0.
    // The leading core then offers two loads in every cycle that ready permits.
    task write_round(int round, int low_cycles, int before_rise, int before_fall, bit limit_write);
      logic [11:0] addr = limit_write ? REG_LVQ_LIMIT : REG_CTRL;
      logic [31:0] data = limit_write ? 32'd6 : 32'h6;
      string what = $sformatf("round %0d, CTRL 0x6", round);
      int write_cycle = -1;
      int high_cycles = 0;
      int first_high = -1;
      int taken;

      if (limit_write) what = $sformatf("round %0d, LVQ_LIMIT 6", round);
      wait_hclk(round);
      if (!lead_ld_ready) fail($sformatf("%s: lead_ld_ready low before the round", what));

      // write and reset
      if (before_fall > 0) begin
        ahb_write(addr, data);
        write_cycle = cycle;
        wait_clk(before_fall - 1);
      end
      fork
        pulse_rst(low_cycles, 0);
        begin
          while (rst_n) @(posedge clk);
          if (before_fall <= 0) begin
            while (cycle < rst_fall_cycle + low_cycles - before_rise - 4) @(posedge clk);
            ahb_write(addr, data);
            write_cycle = cycle;
          end
          while (cycle < rst_fall_cycle + GRACE) @(posedge clk);
          full_rate();
          send_limit[P_TLD] = 0;
          add_loads(40);
        end
      join
      if (before_fall > 0) begin
        note($sformatf("%s: written %0d cycles before rst_n fell, rst_n low %0d cycles", what,
                       rst_fall_cycle - write_cycle, low_cycles));
        if (rst_fall_cycle - write_cycle > 8)
          fail($sformatf("%s: written %0d cycles before rst_n fell, meant for the last few", what,
                         rst_fall_cycle - write_cycle));
      end else begin
        note($sformatf("%s: written %0d cycles before rst_n rose, rst_n low %0d cycles", what,
                       rst_rise_cycle - write_cycle, low_cycles));
        if (write_cycle < rst_fall_cycle || rst_rise_cycle - write_cycle < 27 || rst_rise_cycle - write_cycle > 67)
          fail($sformatf("%s: written %0d cycles before rst_n rose, meant for 27 to 67 while it is low", what,
                         rst_rise_cycle - write_cycle));
      end

      // loads taken as the block comes out of reset
      fork
        wait_configured(5'b11110);
        for (int c = 0; c < 80; c++) begin
          @(negedge clk);
          if (lead_ld_ready) begin
            high_cycles++;
            if (first_high < 0) first_high = cycle - rst_rise_cycle;
          end
        end
      join
      taken = sent[P_LD];
      if (high_cycles == 0)
        note($sformatf("%s: lead_ld_ready stayed low after rst_n, %0d loads taken", what, taken));
      else
        note($sformatf("%s: lead_ld_ready high in %0d cycles from %0d cycles after rst_n rose, %0d loads taken", what,
                       high_cycles, first_high, taken));
      if (!limit_write && (high_cycles > 0 || taken > 0))
        fail($sformatf({"%s: LVQ disabled while rst_n was low, but lead_ld_ready high in %0d cycles from %0d cycles ",
                        "after the rise, %0d loads taken"}, what, high_cycles, first_high, taken));
      if (limit_write && (taken > 6 || taken < 1))
        fail($sformatf("%s: %0d loads taken after rst_n against LVQ_LIMIT 6 written while it was low", what, taken));
      if (limit_write && (first_high < 0 || first_high > 40))
        fail($sformatf("%s: lead_ld_ready rose %0d cycles after rst_n, expected within 40", what, first_high));
      expect_read(addr, data, {what, " after rst_n"});

      // defaults again
      if (limit_write) ahb_write(REG_LVQ_LIMIT, 32'(regs.capacity(Q_LVQ)));
      else ahb_write(REG_CTRL, 32'h7);
      send_limit[P_TLD] = BIG;
      drain(400, {what, " loads"});
      wait_clk(40);
    endtask

    // configuration written while rst_n is low, and just before it falls
    task test_reset_write();
      int lengths[6] = '{60, 100, 73, 88, 95, 64};
      int ahead[6] = '{29, 65, 45, 33, 60, 52};
      note("configuration written while rst_n is low");
      full_rate();
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 6;
      for (int round = 0; round < 6; round++) write_round(round, lengths[round], ahead[round], 0, round % 2);
      note("configuration written just before rst_n falls");
      for (int round = 6; round < 16; round++) write_round(round, 60 + 7 * round % 40, 0, 1 + round % 4, round % 2);
      check_quiet("reset_write end");
    endtask

    // Status reads while rst_n is low must show the reset state once the
    // reset and a snapshot have had their time.
    task status_round(int round, int low_cycles);
      localparam int SETTLED = 44;
      logic [11:0] addrs[8] = '{REG_STATUS, REG_LVQ_COUNT, REG_BOQ_COUNT, REG_SCB_COUNT, REG_LVQ_CE, REG_BOQ_CE,
                                REG_SCB_CE, REG_L2_HELD};
      string names[8] = '{"STATUS", "LVQ_COUNT", "BOQ_COUNT", "SCB_COUNT", "LVQ_CE", "BOQ_CE", "SCB_CE", "L2_HELD"};
      logic [31:0] previous[8];
      int wrong[8] = '{default: 0};
      int first_wrong[8] = '{default: -1};
      logic [31:0] wrong_value[8];
      int late_reads = 0;
      int last_stale = -1;
      int start;
      int n;
      string what = $sformatf("round %0d", round);
      note($sformatf("%s: load fault with queues and the L2 holding entries, then rst_n for %0d cycles", what,
                     low_cycles));

      // corrected stores held by the L2 and corrected outcomes
      full_rate();
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 6;
      l2.stalled = 1;
      inject(Q_SCB, 70 + round);
      add_stores(4 + round, 1);
      drain(200, {what, " stores"});
      inject(Q_BOQ, 20 + round);
      add_branches(4);
      drain(200, {what, " outcomes"});

      // a corrected load and a load fault
      inject(Q_LVQ, 17 + round);
      n = trail_ld_prog.size();
      add_loads(8);
      trail_ld_prog[n + 5].addr[9] ^= 1'b1;
      wait_fault({what, " load mismatch"});
      drain(200, {what, " load mismatch"});

      // entries that stay in every queue
      send_limit[P_TLD] = sent[P_TLD];
      send_limit[P_TST] = sent[P_TST];
      trail_buffer.stalled = 1;
      add_loads(10);
      add_branches(trail_buffer.capacity + 6);
      add_stores(5);
      wait_clk(100);
      foreach (addrs[i]) ahb_read(addrs[i], previous[i]);
      note($sformatf("%s: before rst_n STATUS %h, counts %0d %0d %0d, CE %0d %0d %0d, L2_HELD %0d", what, previous[0],
                     previous[1], previous[2], previous[3], previous[4], previous[5], previous[6], previous[7]));
      if (previous[0][0] !== 1'b1 || previous[0][KIND_LOAD_MISMATCH] !== 1'b1 || previous[0][9] !== 1'b1)
        fail($sformatf("%s: STATUS %h before rst_n, expected fault, kind %0d and configured", what, previous[0],
                       KIND_LOAD_MISMATCH));
      for (int i = 1; i < 7; i++)
        if (previous[i] == 0) fail($sformatf("%s: %s reads 0 before rst_n, so its reset cannot show", what, names[i]));
      if (previous[7] !== 32'(l2.held) || l2.held == 0)
        fail($sformatf("%s: L2_HELD %0d before rst_n, the L2 holds %0d", what, previous[7], l2.held));

      // reads from before the fall to the rise
      start = cycle;
      fork
        pulse_rst(low_cycles, 0);
        while (rst_fall_cycle < start || !rst_n) begin
          ahb_op ops[$];
          foreach (addrs[i]) ops.push_back(make_op(0, addrs[i]));
          ahb_run(ops);
          foreach (ops[i]) begin
            int age = ops[i].sample_cycle - rst_fall_cycle;
            logic [31:0] expect_value = (i == 7) ? 32'(l2.held) : 32'h0;
            if (rst_fall_cycle < start || ops[i].sample_cycle >= rst_fall_cycle + low_cycles) continue;
            if (ops[i].rdata !== expect_value) last_stale = max2(last_stale, age);
            if (age < SETTLED) continue;
            late_reads++;
            if (ops[i].rdata !== expect_value) begin
              wrong[i]++;
              if (first_wrong[i] < 0) begin
                first_wrong[i] = age;
                wrong_value[i] = ops[i].rdata;
              end
            end
          end
        end
      join
      note($sformatf("%s: %0d reads from %0d cycles after rst_n fell, last read other than the reset state at %0d",
                     what, late_reads, SETTLED, last_stale));
      if (late_reads < 8 * 3)
        fail($sformatf("%s: only %0d register reads while rst_n was low", what, late_reads));
      foreach (addrs[i])
        if (wrong[i] > 0)
          fail($sformatf("%s: %s reads %h %0d cycles after rst_n fell, expected %h (reset state), %0d such reads", what,
                         names[i], wrong_value[i], first_wrong[i], (i == 7) ? 32'(l2.held) : 32'h0, wrong[i]));

      // traffic again
      l2.stalled = 0;
      trail_buffer.stalled = 0;
      wait_configured();
      short_burst({what, " after rst_n"}, 20);
      check_quiet({what, " after rst_n"});
    endtask

    task test_reset_status();
      int lengths[3] = '{150, 128, 170};
      note("status read throughout rst_n");
      for (int round = 0; round < 3; round++) begin
        wait_hclk(2 * round);
        status_round(round, lengths[round]);
      end
    endtask

    // An arming write while rst_n is low applies to the first entry written
    // after the reset, once. Two flipped bits show which entry took it.
    task arm_round(string what, int queue, int low_cycles, int write_from, bit twice);
      logic [31:0] word = regs.inject_word(queue, 4 + write_from % 50, 90 - write_from % 30, 1);
      logic [31:0] other = regs.inject_word(Q_LVQ, 30, 31, 1);
      logic [127:0] flip = '0;
      int width = (queue == Q_BOQ) ? 64 : 128;
      int write_cycle = -1;
      flip[(4 + write_from % 50) % width] = 1'b1;
      flip[(90 - write_from % 30) % width] = 1'b1;

      // arm while rst_n is low
      fork
        pulse_rst(low_cycles, 0);
        begin
          while (rst_n) @(posedge clk);
          while (cycle < rst_fall_cycle + write_from) @(posedge clk);
          if (twice) ahb_write(REG_INJECT, other);
          ahb_write(REG_INJECT, word);
          write_cycle = cycle;
          if (cycle + 12 < rst_fall_cycle + low_cycles) expect_read(REG_INJECT, word, {what, " INJECT during rst_n"});
        end
      join
      model.arm_injection(queue, flip);
      note($sformatf("%s: INJECT %h written %0d cycles after rst_n fell and %0d before it rose", what, word,
                     write_cycle - rst_fall_cycle, rst_rise_cycle - write_cycle));
      if (write_cycle >= rst_rise_cycle)
        fail($sformatf("%s: INJECT written %0d cycles after rst_n rose, meant while it is low", what,
                       write_cycle - rst_rise_cycle));

      // armed until an entry is written
      expect_read(REG_INJECT, word, {what, " INJECT after rst_n"});
      wait_configured();
      wait_clk(30);
      expect_read(REG_INJECT, word, {what, " INJECT before traffic"});

      // the first entry takes both bits and no other entry does
      full_rate();
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 6;
      case (queue)
        Q_LVQ:   add_loads(6);
        Q_BOQ:   add_branches(6);
        default: add_stores(6);
      endcase
      if (twice) add_loads(6);
      wait_fault(what);
      drain(300, what);
      expect_injection_done(what);
      foreach (model.events[i])
        note($sformatf("%s: fault kind %0d on entry %0d", what, model.events[i].record.kind,
                       model.events[i].record.seq));
      if (model.events.size() != 1)
        fail($sformatf("%s: %0d faults after the reset, expected one on the first entry", what, model.events.size()));
    endtask

    // An arming write in the last cycles before rst_n falls may be cancelled
    // or applied to the first entry after the reset, but not both or twice.
    task arm_before_fall(int round, int distance, int low_cycles);
      logic [31:0] word = regs.inject_word(Q_LVQ, 20 + distance, 0, 0);
      logic [31:0] first_count;
      logic [31:0] later_count;
      logic [31:0] value;
      int write_cycle;
      string what = $sformatf("edge round %0d", round);

      ahb_write(REG_INJECT, word);
      write_cycle = cycle;
      wait_clk(distance - 1);
      pulse_rst(low_cycles);
      note($sformatf("%s: INJECT %h written %0d cycles before rst_n fell", what, word, rst_fall_cycle - write_cycle));

      // one load, then more
      full_rate();
      min_lead[P_TLD] = 4;
      add_loads(1);
      drain(200, {what, " first load"});
      wait_clk(60);
      ahb_read(REG_LVQ_CE, first_count);
      ahb_read(REG_INJECT, value);
      if (value[31]) fail($sformatf("%s: INJECT %h still armed after the first load", what, value));
      add_loads(6);
      drain(200, {what, " later loads"});
      wait_clk(60);
      ahb_read(REG_LVQ_CE, later_count);
      if (first_count == 1) note($sformatf("%s: applied to the first load after the reset", what));
      else note($sformatf("%s: cancelled", what));
      if (first_count > 1 || later_count != first_count)
        fail($sformatf("%s: LVQ_CE %0d after the first load and %0d after six more, expected 0 or 1 for both", what,
                       first_count, later_count));
      if (rst_fall_cycle - write_cycle >= 24 && first_count != 0)
        fail($sformatf("%s: applied after the reset though written %0d cycles before it", what,
                       rst_fall_cycle - write_cycle));
      model.ce_count[Q_LVQ] += int'(first_count[15:0]);
      regs.inject_armed = 0;
    endtask

    task test_reset_inject();
      int distances[9] = '{1, 2, 3, 4, 5, 7, 10, 15, 23};
      note("INJECT armed while rst_n is low");
      arm_round("LVQ, early", Q_LVQ, 40, 1, 0);
      arm_round("BOQ, early", Q_BOQ, 56, 3, 0);
      arm_round("LVQ, middle", Q_LVQ, 60, 30, 0);
      arm_round("SCB, middle", Q_SCB, 48, 22, 0);
      arm_round("BOQ, replacing an LVQ arming in the middle", Q_BOQ, 70, 31, 1);
      arm_round("LVQ, late", Q_LVQ, 50, 50 - 9, 0);
      arm_round("BOQ, late", Q_BOQ, 64, 64 - 8, 0);
      arm_round("SCB, late", Q_SCB, 80, 80 - 7, 0);
      pulse_rst(20);
      check_quiet("armed in rst_n");

      note("INJECT armed in the last cycles before rst_n falls");
      foreach (distances[i]) arm_before_fall(i, distances[i], 30);
      check_quiet("reset_inject end");
    endtask

    // ------------------------------------------------------------------
    // records behind a full log

    // faults of the test, each with its run and the clears before it
    fault_event kept_faults[$];
    string      kept_labels[$];
    int         kept_runs[$];
    int         kept_clears[$];
    int         record_run = 0;
    int         record_clears = 0;
    int         clear_cycle = -1;
    int         judged_last = -1;
    logic [8:0] judged_figure;

    task new_run(string what);
      pulse_rst(20);
      record_run++;
      note($sformatf("%s: run %0d after rst_n", what, record_run));
    endtask

    // A clear by software may let a waiting record in at once, so LOG_CTRL is not read back here.
    task software_clear();
      ahb_write(REG_LOG_CTRL, 32'h1);
      model.clear_log();
      record_clears++;
      clear_cycle = cycle;
    endtask

    // Keep the fault numbered count in this run once it is found.
    task keep_fault(string label, int count, output int index);
      int start = cycle;
      fault_event found;
      index = -1;
      while (model.events.size() < count) begin
        if (cycle - start > 400) begin
          fail($sformatf("%s not found within 400 cycles", label));
          return;
        end
        @(posedge clk);
      end
      found = model.events[count - 1];
      kept_faults.push_back(found);
      kept_labels.push_back(label);
      kept_runs.push_back(record_run);
      kept_clears.push_back(record_clears);
      index = kept_faults.size() - 1;
      note($sformatf("%s found in cycle %0d: kind %0d lane %0d, entry %h", label, found.found_cycle,
                     found.record.kind, found.record.lane, found.record.seq));
    endtask

    function int known_record(logic [31:0] words[9]);
      foreach (kept_faults[i])
        if (record_fits(words, kept_faults[i].record, kept_faults[i].figure_alt)) return i;
      return -1;
    endfunction

    function string record_name(int index, logic [31:0] words[9]);
      if (index >= 0) return kept_labels[index];
      return $sformatf("no fault of the test (kind %0d lane %0d, entry %h, release figure %h)", words[0][3:0],
                       words[0][4], words[0][18:8], words[0][31:23]);
    endfunction

    task expect_record(string what, int expected, output logic [31:0] words[9], output int found);
      read_record(words);
      found = known_record(words);
      if (found != expected)
        fail($sformatf("%s: log holds %s, expected %s", what, record_name(found, words), kept_labels[expected]));
    endtask

    // Return the hclk cycle of the first read that gives LOG_CTRL[0] as 1.
    task poll_log(string what, output int first_hcycle);
      logic [31:0] value;
      int start = hcycle;
      first_hcycle = -1;
      while (hcycle - start < 300) begin
        ahb_read(REG_LOG_CTRL, value);
        if (value[0]) begin
          first_hcycle = hcycle;
          return;
        end
        wait_hclk(2);
      end
      fail($sformatf("%s: no record within 300 hclk cycles", what));
    endtask

    task expect_empty(string what, int hcycles);
      logic [31:0] value;
      logic [31:0] words[9];
      int start = hcycle;
      while (hcycle - start < hcycles) begin
        ahb_read(REG_LOG_CTRL, value);
        if (value[0]) begin
          read_record(words);
          fail($sformatf("%s: log holds %s, expected no record", what, record_name(known_record(words), words)));
          return;
        end
        wait_hclk(2);
      end
    endtask

    // The rule of the interface, section Registers, against the record read before this one. Each test decides
    // in one direction only, and meant names the conclusion that the round is built for.
    task judge_record(string what, int index, logic [31:0] words[9], int first_hcycle, string meant);
      logic [31:0] status;
      logic [8:0] figure = words[0][31:23];
      bit since_reset = 0;
      bit status_fault;
      bit later_run;
      bit waited;
      string verdict;
      int previous = judged_last;
      logic [8:0] previous_figure = judged_figure;
      foreach (kept_runs[i]) if (kept_runs[i] == record_run) since_reset = 1;

      // read STATUS at least 24 hclk cycles after the record appeared
      while (hcycle < first_hcycle + 24) wait_hclk(1);
      ahb_read(REG_STATUS, status);
      if (status[0] !== since_reset)
        fail($sformatf("%s: STATUS[0] reads %0b %0d hclk cycles after the record appeared, expected %0b", what,
                       status[0], hcycle - first_hcycle, since_reset));
      judged_last = index;
      judged_figure = figure;
      if (previous < 0) begin
        note($sformatf("%s: %s is the first record read, with none before it to judge against", what,
                       kept_labels[index]));
        return;
      end

      // apply both tests
      status_fault = (waiting_rule == "inverted") ? !status[0] : status[0];
      later_run = figure != previous_figure;
      waited = !status_fault && clear_cycle > rst_rise_cycle;
      verdict = "undecidable";
      if (later_run && waited) verdict = "later run, waited";
      else if (later_run) verdict = "later run";
      else if (waited) verdict = "waited";
      note($sformatf("%s: %s has release figure %h against %h of %s, STATUS[0] %0b, so the rule says %s", what,
                     kept_labels[index], figure, previous_figure, kept_labels[previous], status[0], verdict));
      if (verdict != meant)
        fail($sformatf("%s: the rule says %s for %s, the round is built for %s", what, verdict, kept_labels[index],
                       meant));

      // check the conclusions against what the bench knows
      if (later_run && kept_runs[index] <= kept_runs[previous])
        fail($sformatf("%s: %s was found in run %0d, not after %s of run %0d", what, kept_labels[index],
                       kept_runs[index], kept_labels[previous], kept_runs[previous]));
      if (waited && (kept_runs[index] >= record_run || kept_clears[index] >= record_clears))
        fail($sformatf("%s: %s was found in run %0d after %0d clears, so it did not wait (run %0d, %0d clears)",
                       what, kept_labels[index], kept_runs[index], kept_clears[index], record_run, record_clears));
      if (!later_run && !waited && !since_reset)
        fail($sformatf("%s: undecidable, yet no fault was found since rst_n", what));

      // check that a waiting record follows the record read before it
      if (waited && !later_run) begin
        int queue = kind_queue(kept_faults[index].record.kind);
        if (kept_runs[index] != kept_runs[previous] ||
            kept_faults[index].found_cycle <= kept_faults[previous].found_cycle)
          fail($sformatf("%s: %s is not a fault of the run of %s found after it", what, kept_labels[index],
                         kept_labels[previous]));
        if (queue == kind_queue(kept_faults[previous].record.kind) &&
            model.seq_entry(queue, words[0][18:8]) <= model.seq_entry(queue, kept_faults[previous].record.seq))
          fail($sformatf("%s: entry %h of %s does not come after entry %h of %s", what, words[0][18:8],
                         kept_labels[index], kept_faults[previous].record.seq, kept_labels[previous]));
      end
    endtask

    // Start a run with the log cleared and the given number of stores released.
    task round_start(string what, int stores);
      new_run(what);
      software_clear();
      expect_empty({what, " before its first fault"}, 20);
      full_rate();
      min_lead[P_TLD] = 4;
      min_lead[P_TST] = 6;
      add_stores(stores, 1);
      drain(300, {what, " stores"});
    endtask

    // A and B in one run, C while B waits, and D after the recovery when fault_after is set
    task waiting_round(int round, int stores, bit fault_after, string meant_a);
      string what = $sformatf("round %0d", round);
      logic [31:0] words[9];
      logic [31:0] status;
      int a;
      int b;
      int c;
      int d;
      int copied;
      int first;
      int found;

      // release stores, then find A
      round_start(what, stores);
      add_loads(16);
      trail_ld_prog[3].addr[7] ^= 1'b1;
      trail_ld_prog[12].size ^= 2'b10;
      send_limit[P_TLD] = 10;
      wait_fault({what, " A"});
      keep_fault($sformatf("A of round %0d", round), 1, a);
      poll_log({what, " A"}, copied);
      expect_record({what, " A in the readable log"}, a, words, found);

      // find B once the log unit is armed again, then C while B waits
      wait_clk(60);
      send_limit[P_TLD] = BIG;
      keep_fault($sformatf("B of round %0d", round), 2, b);
      drain(200, {what, " B"});
      inject(Q_BOQ, 10, 48);
      add_branches(4);
      keep_fault($sformatf("C of round %0d", round), 3, c);
      wait_applied({what, " C"});
      drain(200, {what, " C"});
      check_quiet({what, " A, B and C"}, 0);
      ahb_read(REG_STATUS, status);
      if (!fault || status[0] !== 1'b1 || status[kept_faults[c].record.kind] !== 1'b1)
        fail($sformatf("%s: fault %0b and STATUS %h after C of kind %0d", what, fault, status,
                       kept_faults[c].record.kind));
      expect_record({what, " A while B waits"}, a, words, found);

      // recover, and find D in the new run while B still waits
      new_run({what, " recovery"});
      if (fault_after) begin
        add_loads(8);
        trail_ld_prog[2].addr[13] ^= 1'b1;
        wait_fault({what, " D"});
        keep_fault($sformatf("D of round %0d", round), 1, d);
        drain(200, {what, " D"});
        wait_clk(40);
      end

      // read A, clear the log and read B
      expect_record({what, " A after the recovery"}, a, words, found);
      if (found >= 0) judge_record({what, " A"}, found, words, copied, meant_a);
      software_clear();
      poll_log({what, " B after the clear"}, first);
      if (first >= 0) begin
        expect_record({what, " B after the clear"}, b, words, found);
        if (found >= 0 && fault_after) judge_record({what, " B"}, found, words, first, "undecidable");
        if (found >= 0 && !fault_after) judge_record({what, " B"}, found, words, first, "waited");
      end

      // check that C and D never reach the log
      software_clear();
      expect_empty({what, " after B"}, 200);
    endtask

    // Log one fault found after the clear of a new run.
    task new_record_round(int round, int stores, string meant);
      string what = $sformatf("round %0d", round);
      logic [31:0] words[9];
      int e;
      int first;
      int found;
      round_start(what, stores);
      add_loads(10);
      trail_ld_prog[5].addr[21] ^= 1'b1;
      wait_fault({what, " E"});
      keep_fault($sformatf("E of round %0d", round), 1, e);
      drain(200, {what, " E"});
      poll_log({what, " E"}, first);
      if (first < 0) return;
      expect_record({what, " E"}, e, words, found);
      if (found >= 0) judge_record({what, " E"}, found, words, first, meant);
    endtask

    // Rounds 1 and 2 keep B waiting behind A over the recovery, with STATUS[0] at 0 and at 1 when B is read.
    // Rounds 3 and 4 log a new fault after the clear, with a release figure other than the last one and the same.
    task test_waiting_record();
      note("records behind a full log, judged by the rule of the interface");
      waiting_round(1, 20, 0, "");
      waiting_round(2, 26, 1, "later run");
      new_record_round(3, 12, "later run");
      new_record_round(4, 12, "undecidable");
      new_run("waiting_record end");
      software_clear();
      expect_empty("waiting_record end", 60);
      check_quiet("waiting_record end");
    endtask

    // ------------------------------------------------------------------
    // a store fault and a north fault at the log together

    int meeting_count[4] = '{default: 0};
    int meeting_lead = -1;

    function string offset_name(int offset);
      if (offset < 0) return $sformatf("d-%0d", -offset);
      if (offset > 0) return $sformatf("d+%0d", offset);
      return "d";
    endfunction

    // Let stores 0 and 1 and loads 0 to 3 go first. Then present the mismatched store on store_lane and the loads
    // up to north_lane, the last of them mismatched when north is set.
    task meeting_run(string what, int store_lane, int north_lane, bit north, int lead, int offset,
                     output int store_cycle, output int load_cycle);
      int store = 2 + store_lane;
      int load = 4 + north_lane;
      int start;
      pulse_rst(16);
      ahb_write(REG_LOG_CTRL, 32'h1);
      model.clear_log();
      full_rate();
      min_lead[P_TLD] = NO_GATE;
      min_lead[P_TST] = NO_GATE;
      add_stores(6, 1);
      add_loads(8);
      trail_st_prog[store].addr[5] ^= 1'b1;
      if (north) trail_ld_prog[load].addr[9] ^= 1'b1;
      send_limit[P_TST] = 2;
      send_limit[P_TLD] = 4;
      drain(200, {what, " lead-in"});
      wait_clk(4);

      // present both in their planned cycles
      start = cycle;
      store_cycle = start + 12;
      load_cycle = store_cycle + lead + offset - 5 + meeting_skew;
      while (cycle < max2(store_cycle, load_cycle)) begin
        if (cycle == store_cycle - 1) send_limit[P_TST] = store + 1;
        if (cycle == load_cycle - 1) send_limit[P_TLD] = load + 1;
        @(posedge clk);
      end
      if (model.stores[store].trail_cycle != store_cycle)
        fail($sformatf("%s: store %0d presented in cycle %0d, meant for cycle %0d", what, store,
                       model.stores[store].trail_cycle, store_cycle));
      if (model.loads[load].trail_cycle != load_cycle)
        fail($sformatf("%s: load request %0d presented in cycle %0d, meant for cycle %0d", what, load,
                       model.loads[load].trail_cycle, load_cycle));
      wait_fault(what);
    endtask

    // The store fault alone gives its finding cycle d, since fault rises 4 cycles after it. The north fault is
    // found when its trail_lv_valid is high, and fault rises 3 cycles after that.
    task band_meeting(int offset, int store_lane, int north_lane);
      string what = $sformatf("store fault on lane %0d, load fault on lane %0d at %s", store_lane, north_lane,
                              offset_name(offset));
      logic [31:0] words[9];
      logic [31:0] status;
      int store_cycle;
      int load_cycle;
      int lead;
      int found;
      int north_found;
      int rise;
      fault_event south_fault;
      fault_event north_fault;
      bit south_logged;
      bit north_logged;
      bit made = 1;
      string allowed;
      string logged;

      // time the store fault alone
      meeting_run({what, ", store fault alone"}, store_lane, north_lane, 0, 1, offset, store_cycle, load_cycle);
      found = model.fault_rise_cycle - 4;
      lead = found - store_cycle;
      note($sformatf("%s: fault rose in cycle %0d for the store fault alone, found in cycle %0d, %0d after its store",
                     what, model.fault_rise_cycle, found, lead));
      if (meeting_lead < 0) meeting_lead = lead;
      if (lead != meeting_lead)
        fail($sformatf("%s: store fault found %0d cycles after its store, %0d in the first meeting", what, lead,
                       meeting_lead));
      drain(200, {what, " store fault alone"});

      // make both faults
      meeting_run(what, store_lane, north_lane, 1, lead, offset, store_cycle, load_cycle);
      drain(200, what);
      wait_clk(10);
      found = store_cycle + lead;
      rise = model.fault_rise_cycle;
      south_fault = null;
      north_fault = null;
      foreach (model.events[i]) begin
        if (model.events[i].source == SRC_SOUTH && south_fault == null) south_fault = model.events[i];
        if (model.events[i].source == SRC_LVQ && north_fault == null) north_fault = model.events[i];
      end
      if (south_fault == null || north_fault == null) begin
        fail($sformatf("%s: %0d faults found, expected a store fault and a load fault", what, model.events.size()));
        return;
      end
      north_found = north_fault.found_cycle;
      note($sformatf("%s: store fault found in cycle %0d, load fault in cycle %0d, fault rose in cycle %0d", what,
                     found, north_found, rise));

      // check the offset of the meeting
      if (north_found - found != offset) begin
        fail($sformatf("%s: made at %s, meant for %s", what, offset_name(north_found - found), offset_name(offset)));
        made = 0;
      end
      if (rise != min2(found + 4, north_found + 3)) begin
        fail($sformatf("%s: fault rose in cycle %0d, expected %0d for faults found in cycles %0d and %0d", what, rise,
                       min2(found + 4, north_found + 3), found, north_found));
        made = 0;
      end

      // check the record, either fault where the order is free and otherwise the first found
      case (offset)
        -1: allowed = "load";
        2: allowed = "store";
        default: allowed = "either";
      endcase
      if (meeting_expect == "other" && offset == -1) allowed = "store";
      if (meeting_expect == "other" && offset == 2) allowed = "load";
      wait_log(what);
      read_record(words);
      south_logged = record_fits(words, south_fault.record, south_fault.figure_alt);
      north_logged = record_fits(words, north_fault.record, north_fault.figure_alt);
      logged = "store";
      if (north_logged) logged = "load";
      if (!south_logged && !north_logged)
        fail($sformatf("%s: log holds kind %0d lane %0d, entry %h, release figure %h, the record of neither fault",
                       what, words[0][3:0], words[0][4], words[0][18:8], words[0][31:23]));
      else if ((allowed == "load" && !north_logged) || (allowed == "store" && !south_logged))
        fail($sformatf("%s: log holds the %s fault, expected the %s fault", what, logged, allowed));
      else if (allowed == "either")
        note($sformatf("%s: log holds the %s fault, either allowed", what, logged));
      else
        note($sformatf("%s: log holds the %s fault, the first found", what, logged));

      // check both kinds
      wait_clk(40);
      ahb_read(REG_STATUS, status);
      if (status[0] !== 1'b1 || status[KIND_STORE_MISMATCH] !== 1'b1 || status[KIND_LOAD_MISMATCH] !== 1'b1)
        fail($sformatf("%s: STATUS %h, expected fault and kinds %0d and %0d", what, status, KIND_STORE_MISMATCH,
                       KIND_LOAD_MISMATCH));
      check_quiet(what, 0);
      if (made) meeting_count[offset + 1]++;
    endtask

    task test_band_meeting();
      int offsets[4] = '{-1, 0, 1, 2};
      note("store faults meeting load faults at the log, at d-1 to d+2");
      for (int lanes = 0; lanes < 4; lanes++)
        foreach (offsets[k]) band_meeting(offsets[k], lanes % 2, lanes / 2);
      $display("band_meeting: meetings made at d-1: %0d, d: %0d, d+1: %0d, d+2: %0d", meeting_count[0],
               meeting_count[1], meeting_count[2], meeting_count[3]);
      foreach (meeting_count[k])
        if (meeting_count[k] == 0) fail($sformatf("band_meeting: no meeting made at %s", offset_name(k - 1)));
      pulse_rst(16);
      ahb_write(REG_LOG_CTRL, 32'h1);
      model.clear_log();
      check_quiet("band_meeting end");
    endtask

    // defaults again before the next test of a run
    task next_test();
      junk_lanes = 0;
      spurious_credits = 0;
      test_mode = 1'b0;
      full_rate();
      l2.stalled = 0;
      l2.tmin = 1;
      l2.tmax = 3;
      trail_buffer.stalled = 0;
      trail_buffer.tmin = 1;
      trail_buffer.tmax = 3;
      model.exact_branch = 0;
      model.exact_store = 0;
      pulse_hresetn(4);
      pulse_rst(20);
      check_quiet("between tests");
    endtask

  endclass

  // ------------------------------------------------------------------
  // run

  sequencer sequences;

  initial begin
    int watchdog_cycles;
    #0.001;
    sequences = new();
    sequences.start_bench();
    watchdog_cycles = (test_name == "workload") ? 8000 : 40000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
    join_none
    foreach (test_list[i]) begin
      if (i > 0) begin
        $display("bench: next test %s", test_list[i]);
        sequences.next_test();
      end
      case (test_list[i])
        "workload":     sequences.test_workload();
        "random":       sequences.test_random();
        "faults":       sequences.test_faults();
        "store_faults": sequences.test_store_faults();
        "reset_main":   sequences.test_reset_main();
        "reset_fabric": sequences.test_reset_fabric();
        "reset_min":    sequences.test_reset_min();
        "lead":         sequences.test_lead();
        "wrap":         sequences.test_wrap();
        "limits":       sequences.test_limits();
        "regs":         sequences.test_regs();
        "link":         sequences.test_link();
        "link_reset":   sequences.test_link_reset();
        "reset_config": sequences.test_reset_config();
        "reset_write":  sequences.test_reset_write();
        "reset_status": sequences.test_reset_status();
        "reset_inject": sequences.test_reset_inject();
        "inject_poll":  sequences.test_inject_poll();
        "waiting_record": sequences.test_waiting_record();
        "band_meeting": sequences.test_band_meeting();
        default:        fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    repeat (10) @(posedge clk);
    flush_messages();
    note($sformatf("done after %0d cycles", cycle));
    finish_bench();
  end

  // ------------------------------------------------------------------
  // protocol assertions

  property lane_order(logic [1:0] valid);
    @(posedge clk) disable iff (!checks_on) valid != 2'b10;
  endproperty

  assert property (lane_order(trail_lv_valid)) else $error("trail_lv_valid lane 1 without lane 0");
  assert property (lane_order(trail_br_valid)) else $error("trail_br_valid lane 1 without lane 0");
  assert property (lane_order(l2_st_valid)) else $error("l2_st_valid lane 1 without lane 0");

  assert property (@(posedge clk) disable iff (!checks_on || !rst_n) $fell(fault) |-> 1'b0)
    else $error("fault fell without rst_n");

  assert property (@(posedge hclk) disable iff (!checks_on || !hresetn) !hreadyout |-> hresp)
    else $error("hreadyout low without an ERROR response");

endmodule
