// Readies after rst_n falls

`timescale 1ns/1ps

module ready_reset_tb;

  localparam int L2_CREDITS   = 16;
  localparam int NSIG         = 8;
  localparam int NREADY       = 5;
  localparam int RESET_CYCLES = 16;
  localparam int BEFORE       = 4;
  localparam int TRAIL_LD_LAG = 4;
  localparam int TRAIL_ST_LAG = 8;
  localparam int CONFIG_LIMIT = 42;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_LVQ_LIMIT = 12'h008;
  localparam logic [11:0] REG_BOQ_LIMIT = 12'h00C;
  localparam logic [11:0] REG_SCB_LIMIT = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h018;
  localparam logic [11:0] REG_LVQ_COUNT = 12'h01C;
  localparam logic [11:0] REG_BOQ_COUNT = 12'h020;
  localparam logic [11:0] REG_SCB_COUNT = 12'h024;
  localparam logic [11:0] REG_L2_HELD   = 12'h034;

  // outputs under test, readies first
  string names[NSIG] = '{"lead_ld_ready", "lead_br_ready", "lead_st_ready", "trail_st_ready", "trail_ld_ready",
                         "trail_lv_valid", "trail_br_valid", "l2_st_valid"};
  // stated counts of the interface
  int stated[NSIG] = '{3, 3, 3, 3, 4, 4, 4, 4};
  // phases of the fall, in ps after a rising edge of the 1000 ps clk
  int offsets[13] = '{1, 50, 125, 250, 375, 499, 500, 501, 625, 750, 875, 950, 999};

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

  // clk 1.0 ns with rising edges at 0.5 + k ns; hclk 1.876 ns, asynchronous
  initial forever #0.5 clk = ~clk;

  initial begin
    #0.101;
    forever #0.938 hclk = ~hclk;
  end

  // single subordinate, so HREADY is its own HREADYOUT
  always @(negedge hclk) hready <= hreadyout;

  // ------------------------------------------------------------------
  // reporting

  int errors = 0;
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // the first 40 failures are shown, the rest only counted
  function automatic void fail(string text);
    if (errors < 40) $display("ready_reset: FAIL %s", text);
    if (errors == 40) $display("ready_reset: FAIL further failures are counted, not shown");
    errors++;
  endfunction

  // ------------------------------------------------------------------
  // time and cycles: cycle k runs from the rising edge at 500 + 1000 k ps to the next

  // $realtime goes through a variable, since Verilator 5.046 truncates it to whole ns inside an expression
  function automatic longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic int cycle_of(longint t_ps);
    return int'((t_ps - 500) / 1000);
  endfunction

  // ------------------------------------------------------------------
  // programs: every field is a function of the epoch (one per reset) and the entry index

  function automatic logic [63:0] mix(int epoch, int kind, int index);
    logic [63:0] x;
    x = {16'(epoch), 8'(kind), 8'hA5, 32'(index)};
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [45:0] ld_addr(int e, int i);  return mix(e, 0, i)[45:0]; endfunction
  function automatic logic [1:0]  ld_size(int e, int i);  return mix(e, 1, i)[1:0]; endfunction
  function automatic logic [63:0] ld_data(int e, int i);  return mix(e, 2, i); endfunction
  function automatic logic [47:0] br_target(int e, int i); return mix(e, 3, i)[47:0]; endfunction
  function automatic logic        br_taken(int e, int i); return mix(e, 4, i)[0]; endfunction
  function automatic logic [45:0] st_addr(int e, int i);  return mix(e, 5, i)[45:0]; endfunction
  function automatic logic [63:0] st_data(int e, int i);  return mix(e, 6, i); endfunction
  function automatic logic [7:0]  st_mask(int e, int i);  return mix(e, 7, i)[7:0] | 8'h01; endfunction

  function automatic logic [63:0] byte_bits(logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // ------------------------------------------------------------------
  // bench state

  int  epoch = 0;
  bit  traffic_on = 1'b0;
  // senders: what each port has presented in this epoch
  int  ld_sent = 0;
  int  br_sent = 0;
  int  st_sent = 0;
  int  tld_sent = 0;
  int  tst_sent = 0;
  int  ld_cycle[$];
  int  st_cycle[$];
  bit  permit[NREADY] = '{default: 1'b0};
  // receivers: the next entry expected on each output stream
  int  lv_next = 0;
  int  br_next = 0;
  int  l2_next = 0;
  // trailing core's branch credits, due cycles; the L2's credits, due cycles
  int  br_credit_due[$];
  int  l2_credit_due[$];
  int  l2_held = 0;

  // reset plan: the fall at a planned time, the rise at the negedge of a planned cycle
  longint fall_ps = -1;
  int  fall_cycle = -1000;
  int  rise_cycle = -1000;
  bit  high_at[NSIG][BEFORE + RESET_CYCLES + 1];  // cycle r at index r + BEFORE
  bit  ring[NSIG][64];                            // cycle c at index c % 64
  int  window_sent[NREADY];
  int  window_out[3];

  // results over all phases: the last cycle seen high
  int  last_high[NSIG][$];

  function automatic bit in_reset(int c);
    return fall_ps >= 0 && now_ps() >= fall_ps && c < rise_cycle;
  endfunction

  // ------------------------------------------------------------------
  // per-cycle sampling, checking and driving, on the falling edge of clk

  always @(negedge clk) begin : per_cycle
    int c;
    bit s[NSIG];
    bit reset_now;
    bit permitted_late;
    int n;

    c = cycle_of(now_ps());
    reset_now = in_reset(c);
    permitted_late = reset_now && c > fall_cycle;

    // sample this cycle's registered outputs
    s[0] = lead_ld_ready;
    s[1] = lead_br_ready;
    s[2] = lead_st_ready;
    s[3] = trail_st_ready;
    s[4] = trail_ld_ready;
    s[5] = trail_lv_valid != 2'b00;
    s[6] = trail_br_valid != 2'b00;
    s[7] = l2_st_valid != 2'b00;
    if (trace) $display("trace %0d t %f rst_n %b: %b%b%b%b%b %b%b%b lv %b br %b l2 %b sent %0d %0d %0d %0d %0d", c, $realtime, rst_n, s[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7],
                        trail_lv_valid, trail_br_valid, l2_st_valid, ld_sent, br_sent, st_sent, tld_sent, tst_sent);
    for (int i = 0; i < NSIG; i++) ring[i][c % 64] = s[i];

    // outputs in order: anything after a reset's fall continues the old program
    if (trail_lv_valid == 2'b10 || trail_br_valid == 2'b10 || l2_st_valid == 2'b10)
      fail($sformatf("lane 1 valid without lane 0 in cycle %0d", c));
    if (fault) fail($sformatf("fault high in cycle %0d without a fault", c));
    for (int k = 0; k < 2; k++) begin
      if (trail_lv_valid[k]) begin
        if (trail_lv_data[64*k +: 64] !== ld_data(epoch, lv_next) || trail_lv_error[k])
          fail($sformatf("cycle %0d: load value lane %0d is %h error %b, expected entry %0d of epoch %0d, %h", c, k,
                         trail_lv_data[64*k +: 64], trail_lv_error[k], lv_next, epoch, ld_data(epoch, lv_next)));
        lv_next++;
        if (reset_now) window_out[0]++;
      end
      if (trail_br_valid[k]) begin
        if (trail_br_target[48*k +: 48] !== br_target(epoch, br_next) || trail_br_taken[k] !== br_taken(epoch, br_next))
          fail($sformatf("cycle %0d: outcome lane %0d is %h %b, expected entry %0d of epoch %0d", c, k,
                         trail_br_target[48*k +: 48], trail_br_taken[k], br_next, epoch));
        br_next++;
        if (reset_now) window_out[1]++;
        else br_credit_due.push_back(c + 1);
      end
      if (l2_st_valid[k]) begin
        logic [7:0] mask;
        mask = st_mask(epoch, l2_next);
        if (l2_st_addr[46*k +: 46] !== st_addr(epoch, l2_next) || l2_st_mask[8*k +: 8] !== mask ||
            (l2_st_data[64*k +: 64] & byte_bits(mask)) !== (st_data(epoch, l2_next) & byte_bits(mask)))
          fail($sformatf("cycle %0d: store lane %0d is %h %h %h, expected entry %0d of epoch %0d, %h %h %h", c, k,
                         l2_st_addr[46*k +: 46], l2_st_mask[8*k +: 8], l2_st_data[64*k +: 64], l2_next, epoch,
                         st_addr(epoch, l2_next), mask, st_data(epoch, l2_next)));
        l2_next++;
        l2_held++;
        if (reset_now) window_out[2]++;
        l2_credit_due.push_back(c + 1);
      end
    end
    if (l2_held > L2_CREDITS) fail($sformatf("cycle %0d: the L2 holds %0d stores, %0d credits", c, l2_held, L2_CREDITS));

    // the rise: a new epoch with fresh programs, and a trailing core fresh from its reset
    if (c == rise_cycle) begin
      rst_n = 1'b1;
      epoch++;
      ld_sent = 0;
      br_sent = 0;
      st_sent = 0;
      tld_sent = 0;
      tst_sent = 0;
      ld_cycle.delete();
      st_cycle.delete();
      lv_next = 0;
      br_next = 0;
      l2_next = 0;
      br_credit_due.delete();
      reset_now = 1'b0;
      permitted_late = 1'b0;
    end

    // credits: the L2 returns each one a cycle later, also in reset; the trailing core only out of reset
    n = 0;
    while (l2_credit_due.size() > 0 && l2_credit_due[0] <= c && n < 2) begin
      void'(l2_credit_due.pop_front());
      n++;
    end
    l2_credit = (n == 2) ? 2'b11 : (n == 1) ? 2'b01 : 2'b00;
    l2_held -= n;
    n = 0;
    if (reset_now) br_credit_due.delete();
    while (br_credit_due.size() > 0 && br_credit_due[0] <= c && n < 2) begin
      void'(br_credit_due.pop_front());
      n++;
    end
    trail_br_credit = (n == 2) ? 2'b11 : (n == 1) ? 2'b01 : 2'b00;

    // present two of each kind wherever the ready of the last cycle permits it, in reset too
    lead_ld_valid = '0;
    lead_br_valid = '0;
    lead_st_valid = '0;
    trail_ld_valid = '0;
    trail_st_valid = '0;
    if (traffic_on) begin
      if (permit[0]) begin
        for (int k = 0; k < 2; k++) begin
          lead_ld_addr[46*k +: 46] = ld_addr(epoch, ld_sent);
          lead_ld_size[2*k +: 2] = ld_size(epoch, ld_sent);
          lead_ld_data[64*k +: 64] = ld_data(epoch, ld_sent);
          lead_ld_valid[k] = 1'b1;
          ld_cycle.push_back(c);
          ld_sent++;
        end
        if (permitted_late) window_sent[0] += 2;
      end
      if (permit[1]) begin
        for (int k = 0; k < 2; k++) begin
          lead_br_target[48*k +: 48] = br_target(epoch, br_sent);
          lead_br_taken[k] = br_taken(epoch, br_sent);
          lead_br_valid[k] = 1'b1;
          br_sent++;
        end
        if (permitted_late) window_sent[1] += 2;
      end
      if (permit[2]) begin
        for (int k = 0; k < 2; k++) begin
          lead_st_addr[46*k +: 46] = st_addr(epoch, st_sent);
          lead_st_data[64*k +: 64] = st_data(epoch, st_sent);
          lead_st_mask[8*k +: 8] = st_mask(epoch, st_sent);
          lead_st_valid[k] = 1'b1;
          st_cycle.push_back(c);
          st_sent++;
        end
        if (permitted_late) window_sent[2] += 2;
      end
      if (permit[3]) begin
        for (int k = 0; k < 2; k++)
          if (tst_sent < st_sent && st_cycle[tst_sent] <= c - TRAIL_ST_LAG && (k == 0 || trail_st_valid[0])) begin
            trail_st_addr[46*k +: 46] = st_addr(epoch, tst_sent);
            trail_st_data[64*k +: 64] = st_data(epoch, tst_sent);
            trail_st_mask[8*k +: 8] = st_mask(epoch, tst_sent);
            trail_st_valid[k] = 1'b1;
            tst_sent++;
            if (permitted_late) window_sent[3]++;
          end
      end
      if (permit[4]) begin
        for (int k = 0; k < 2; k++)
          if (tld_sent < ld_sent && ld_cycle[tld_sent] <= c - TRAIL_LD_LAG && (k == 0 || trail_ld_valid[0])) begin
            trail_ld_addr[46*k +: 46] = ld_addr(epoch, tld_sent);
            trail_ld_size[2*k +: 2] = ld_size(epoch, tld_sent);
            trail_ld_valid[k] = 1'b1;
            tld_sent++;
            if (permitted_late) window_sent[4]++;
          end
      end
    end
    for (int p = 0; p < NREADY; p++) permit[p] = s[p];
  end

  // ------------------------------------------------------------------
  // AHB-Lite manager, one transfer at a time

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    if (!hreadyout || hresp) fail($sformatf("AHB %s %h: no zero-wait OKAY", write ? "write" : "read", addr));
    rdata = hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_transfer(1'b0, addr, 32'h0, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // ------------------------------------------------------------------
  // sequences

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // every ready up within the interface's 40 cycles of the reset's end, with the bench's margin of 2
  task automatic wait_readies(string what);
    int start = cycle_of(now_ps());
    forever begin
      @(negedge clk);
      if (lead_ld_ready && lead_br_ready && lead_st_ready && trail_st_ready && trail_ld_ready) break;
      if (cycle_of(now_ps()) - start > CONFIG_LIMIT) begin
        fail($sformatf("%s: readies not all up %0d cycles after rst_n rose", what, CONFIG_LIMIT));
        break;
      end
    end
  endtask

  // after a reset, with no traffic yet: counts, held credits and status as after a clean reset
  task automatic check_clean(string what);
    wait_cycles(48);
    expect_read(REG_LVQ_COUNT, 32'h0, {what, " LVQ_COUNT"});
    expect_read(REG_BOQ_COUNT, 32'h0, {what, " BOQ_COUNT"});
    expect_read(REG_SCB_COUNT, 32'h0, {what, " SCB_COUNT"});
    expect_read(REG_L2_HELD, 32'(l2_held), {what, " L2_HELD"});
    expect_read(REG_STATUS, 32'h0000_0600, {what, " STATUS (configured, link ready, no fault)"});
  endtask

  // full traffic until every output has run for a while in the new epoch
  task automatic run_traffic(string what, int cycles);
    traffic_on = 1'b1;
    wait_cycles(cycles);
    if (lv_next < cycles || br_next < cycles || l2_next < cycles)
      fail($sformatf("%s: only %0d values, %0d outcomes and %0d stores in %0d cycles of full traffic", what, lv_next,
                     br_next, l2_next, cycles));
  endtask

  // one fall of rst_n at offset ps after a rising edge, held low for the minimum length
  task automatic run_phase(int index, int offset);
    string what = $sformatf("phase %0d of %0d, rst_n falling %0d ps after the edge", index + 1, $size(offsets), offset);
    string line;
    foreach (window_sent[p]) window_sent[p] = 0;
    foreach (window_out[p]) window_out[p] = 0;
    for (int i = 0; i < NSIG; i++)
      for (int r = 0; r <= BEFORE + RESET_CYCLES; r++) high_at[i][r] = 1'b0;

    // the fall, planned before the edge so that the drivers never race it
    @(posedge clk);
    if (trace) $display("run_phase: posedge at %f ns, clk %b", $realtime, clk);
    fall_ps = now_ps() + offset;
    fall_cycle = cycle_of(fall_ps);
    rise_cycle = fall_cycle + RESET_CYCLES;
    #(real'(offset) / 1000.0);
    rst_n = 1'b0;
    if (now_ps() != fall_ps) fail($sformatf("rst_n fell at %0d ps, planned for %0d ps", now_ps(), fall_ps));
    while (cycle_of(now_ps()) <= rise_cycle) @(negedge clk);
    traffic_on = 1'b0;
    for (int i = 0; i < NSIG; i++)
      for (int r = -BEFORE; r <= RESET_CYCLES; r++) high_at[i][r + BEFORE] = ring[i][(fall_cycle + r) % 64];

    // judge every output of this phase
    line = "";
    for (int i = 0; i < NSIG; i++) begin
      int last = -BEFORE - 1;
      bit was_high = 1'b1;
      for (int r = -BEFORE; r < 0; r++) if (!high_at[i][r + BEFORE]) was_high = 1'b0;
      for (int r = 0; r < RESET_CYCLES; r++) if (high_at[i][r + BEFORE]) last = r;
      last_high[i].push_back(last);
      line = {line, $sformatf(" %s %0d", names[i], last)};
      if (!was_high)
        fail($sformatf("%s: %s not high in all of the %0d cycles before rst_n fell, so the run cannot show its fall",
                       what, names[i], BEFORE));
      for (int r = stated[i]; r < RESET_CYCLES; r++)
        if (high_at[i][r + BEFORE]) begin
          fail($sformatf("%s high in cycle %0d after rst_n fell %0d ps after the edge, stated low from cycle %0d",
                         names[i], r, offset, stated[i]));
          break;
        end
      if (stated[i] >= 1 && stated[i] <= RESET_CYCLES && !high_at[i][stated[i] - 1 + BEFORE])
        fail($sformatf("%s already low in cycle %0d after rst_n fell %0d ps after the edge: the stated %0d cycles is not the worst case",
                       names[i], stated[i] - 1, offset, stated[i]));
    end
    $display("ready_reset: %s: last cycle high (cycle 0 holds the fall):%s", what, line);
    $display("ready_reset: %s: presented from cycle 1 on, under readies of cycle 0 or later: %0d loads, %0d outcomes, %0d stores, %0d trailing stores, %0d requests; out while rst_n was low: %0d values, %0d outcomes, %0d stores",
             what, window_sent[0], window_sent[1], window_sent[2], window_sent[3], window_sent[4], window_out[0],
             window_out[1], window_out[2]);
    if (window_sent[0] == 0 || window_sent[1] == 0 || window_sent[2] == 0 || window_sent[3] == 0 || window_sent[4] == 0)
      fail($sformatf("%s: some port presented nothing from cycle 1 on, so no transfer was there to discard", what));

    // the block comes back with nothing left from before the reset
    wait_readies(what);
    check_clean(what);
    run_traffic(what, 80);
  endtask

  initial begin : sequencer
    string table_line;
    // take a wrong stated count for the failing runs
    foreach (names[i]) void'($value$plusargs({"stated_", names[i], "=%d"}, stated[i]));
    $display("ready_reset: stated counts:%s", $sformatf(" lead_ld_ready %0d, lead_br_ready %0d, lead_st_ready %0d, trail_st_ready %0d, trail_ld_ready %0d, trail_lv_valid %0d, trail_br_valid %0d, l2_st_valid %0d",
             stated[0], stated[1], stated[2], stated[3], stated[4], stated[5], stated[6], stated[7]));

    // power-on: rst_n for 20 cycles with the link reset inside it, hresetn for 6 hclk cycles
    fork
      begin
        repeat (6) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        wait_cycles(4);
        l2_link_rst_n = 1'b0;
        wait_cycles(12);
        l2_link_rst_n = 1'b1;
      end
    join
    wait_cycles(4);
    rst_n = 1'b1;

    // configuration over AHB-Lite: enables and limits, read back, then the status
    expect_read(REG_ID, 32'hDC01_1045, "ID");
    ahb_write(REG_CTRL, 32'h7);
    ahb_write(REG_LVQ_LIMIT, 32'd128);
    ahb_write(REG_BOQ_LIMIT, 32'd64);
    ahb_write(REG_SCB_LIMIT, 32'd64);
    expect_read(REG_CTRL, 32'h7, "CTRL");
    expect_read(REG_LVQ_LIMIT, 32'd128, "LVQ_LIMIT");
    expect_read(REG_BOQ_LIMIT, 32'd64, "BOQ_LIMIT");
    expect_read(REG_SCB_LIMIT, 32'd64, "SCB_LIMIT");
    wait_readies("power-on");
    check_clean("power-on");
    run_traffic("power-on", 80);
    $display("ready_reset: configured, traffic running on every port");

    foreach (offsets[p]) run_phase(p, offsets[p]);

    // summary: worst case over the phases against the stated count
    $display("ready_reset: output          stated  last cycle high at each phase");
    for (int i = 0; i < NSIG; i++) begin
      int worst = -BEFORE - 1;
      table_line = "";
      foreach (last_high[i][p]) begin
        table_line = {table_line, $sformatf(" %0d", last_high[i][p])};
        if (last_high[i][p] > worst) worst = last_high[i][p];
      end
      $display("ready_reset: %-15s %6d %s (worst %0d, so high in at most %0d cycles)", names[i], stated[i], table_line,
               worst, worst + 1);
    end
    if (errors == 0) begin
      $display("ready_reset: PASS, %0d phases, every output low by its stated cycle and high up to it", $size(offsets));
      $finish;
    end else begin
      $display("ready_reset: FAIL, %0d errors", errors);
      $fatal(1, "ready_reset: FAIL");
    end
  end

  // a hang would leave no verdict
  initial begin
    #20000;
    $display("ready_reset: FAIL, time limit reached");
    $fatal(1, "ready_reset: FAIL");
  end

endmodule
