// AHB-Lite register block

module regblock #(
  parameter int LVQ_BANKS   = 5,
  parameter int L2_CREDITS  = 16,
  parameter int BOQ_CREDITS = 16
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  // AHB-Lite subordinate
  // A transfer is told from htrans[1] alone, and hwdata bits outside every field are ignored.
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // configuration to the clk side, held while cfg_req is high
  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic         cfg_lvq_en,
  output logic         cfg_boq_en,
  output logic         cfg_scb_en,
  output logic [10:0]  cfg_lvq_limit,
  output logic [8:0]   cfg_boq_limit,
  output logic [8:0]   cfg_scb_limit,
  output logic         cfg_inj_arm,
  output logic [1:0]   cfg_inj_queue,
  output logic [6:0]   cfg_inj_bit_a,
  output logic [6:0]   cfg_inj_bit_b,
  output logic         cfg_inj_double,

  // status snapshot from the clk side, held while sts_ack is high
  output logic         sts_req,
  input  logic         sts_ack,
  input  logic [10:0]  sts_lvq_count,
  input  logic [8:0]   sts_boq_count,
  input  logic [8:0]   sts_scb_count,
  input  logic [15:0]  sts_lvq_ce,
  input  logic [15:0]  sts_boq_ce,
  input  logic [15:0]  sts_scb_ce,
  input  logic         sts_fault,
  input  logic [8:1]   sts_fault_kinds,
  input  logic [5:0]   sts_l2_held,
  input  logic         sts_link_ready,
  input  logic         sts_configured,
  input  logic         sts_inj_pending,

  // error log record, held while log_req is high
  input  logic         log_req,
  output logic         log_ack,
  input  logic [3:0]   log_kind,
  input  logic         log_lane,
  input  logic [10:0]  log_seq,
  input  logic [8:0]   log_last_seq,
  input  logic [45:0]  log_a_addr,
  input  logic [63:0]  log_a_data,
  input  logic [7:0]   log_a_aux,
  input  logic [45:0]  log_b_addr,
  input  logic [63:0]  log_b_data,
  input  logic [7:0]   log_b_aux
);

  localparam int LVQ_CAPACITY = 128 * LVQ_BANKS;

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_LVQ_LIMIT     = 10'h002;
  localparam logic [9:0] WORD_BOQ_LIMIT     = 10'h003;
  localparam logic [9:0] WORD_SCB_LIMIT     = 10'h004;
  localparam logic [9:0] WORD_INJECT        = 10'h005;
  localparam logic [9:0] WORD_STATUS        = 10'h006;
  localparam logic [9:0] WORD_LVQ_COUNT     = 10'h007;
  localparam logic [9:0] WORD_BOQ_COUNT     = 10'h008;
  localparam logic [9:0] WORD_SCB_COUNT     = 10'h009;
  localparam logic [9:0] WORD_LVQ_CE        = 10'h00A;
  localparam logic [9:0] WORD_BOQ_CE        = 10'h00B;
  localparam logic [9:0] WORD_SCB_CE        = 10'h00C;
  localparam logic [9:0] WORD_L2_HELD       = 10'h00D;
  localparam logic [9:0] WORD_LOG_CTRL      = 10'h010;
  localparam logic [9:0] WORD_LOG_INFO      = 10'h011;
  localparam logic [9:0] WORD_LOG_A_ADDR_LO = 10'h012;
  localparam logic [9:0] WORD_LOG_A_ADDR_HI = 10'h013;
  localparam logic [9:0] WORD_LOG_A_DATA_LO = 10'h014;
  localparam logic [9:0] WORD_LOG_A_DATA_HI = 10'h015;
  localparam logic [9:0] WORD_LOG_B_ADDR_LO = 10'h016;
  localparam logic [9:0] WORD_LOG_B_ADDR_HI = 10'h017;
  localparam logic [9:0] WORD_LOG_B_DATA_LO = 10'h018;
  localparam logic [9:0] WORD_LOG_B_DATA_HI = 10'h019;

  localparam logic [31:0] ID_VALUE = {16'hDC01, 8'(L2_CREDITS), 4'(BOQ_CREDITS / 4), 4'(LVQ_BANKS)};

  // Accept a transfer at the end of its address phase
  logic       access;
  logic       legal;
  logic [9:0] access_word;

  assign access = hsel && htrans[1] && hready;
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign access_word = haddr[11:2];

  logic       write_pending;
  logic [9:0] write_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= access && legal && hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (access) begin
      write_word <= access_word;
    end
  end

  // Answer with two ERROR cycles for any other size or alignment
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (access && !legal) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  // Decode the write of the current data phase
  logic write_ctrl;
  logic write_lvq_limit;
  logic write_boq_limit;
  logic write_scb_limit;
  logic write_inject;
  logic arm_write;
  logic log_clear;

  assign write_ctrl      = write_pending && write_word == WORD_CTRL;
  assign write_lvq_limit = write_pending && write_word == WORD_LVQ_LIMIT;
  assign write_boq_limit = write_pending && write_word == WORD_BOQ_LIMIT;
  assign write_scb_limit = write_pending && write_word == WORD_SCB_LIMIT;
  assign write_inject    = write_pending && write_word == WORD_INJECT;
  assign arm_write       = write_inject && hwdata[31];
  assign log_clear       = write_pending && write_word == WORD_LOG_CTRL && hwdata[0];

  // Form the next value of every written register
  logic [2:0]  ctrl_q;
  logic [10:0] lvq_limit_q;
  logic [8:0]  boq_limit_q;
  logic [8:0]  scb_limit_q;
  logic [16:0] inject_q;
  logic [2:0]  ctrl_next;
  logic [10:0] lvq_limit_next;
  logic [8:0]  boq_limit_next;
  logic [8:0]  scb_limit_next;
  logic [16:0] inject_next;

  assign ctrl_next      = write_ctrl ? hwdata[2:0] : ctrl_q;
  assign lvq_limit_next = write_lvq_limit ? hwdata[10:0] : lvq_limit_q;
  assign boq_limit_next = write_boq_limit ? hwdata[8:0] : boq_limit_q;
  assign scb_limit_next = write_scb_limit ? hwdata[8:0] : scb_limit_q;
  assign inject_next    = write_inject ? hwdata[16:0] : inject_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q      <= 3'b111;
      lvq_limit_q <= 11'(LVQ_CAPACITY);
      boq_limit_q <= 9'd256;
      scb_limit_q <= 9'd256;
      inject_q    <= '0;
    end else begin
      ctrl_q      <= ctrl_next;
      lvq_limit_q <= lvq_limit_next;
      boq_limit_q <= boq_limit_next;
      scb_limit_q <= scb_limit_next;
      inject_q    <= inject_next;
    end
  end

  // Synchronize the acknowledgements and the log request
  logic cfg_ack_sync;
  logic sts_ack_sync;
  logic log_req_sync;

  sync_bits u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_bits u_sts_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (sts_ack),
    .q     (sts_ack_sync)
  );

  sync_bits u_log_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (log_req),
    .q     (log_req_sync)
  );

  // Repeat the configuration transfer
  // The held copy is loaded as the request rises, so a register written at any time reaches the clk side
  // with the next transfer.
  logic cfg_start;
  logic cfg_done;

  assign cfg_start = !cfg_req && !cfg_ack_sync;
  assign cfg_done = cfg_req && cfg_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_done) begin
      cfg_req <= 1'b0;
    end
  end

  // Flip the arm toggle at most once for each held copy
  // A second arming write before the copy is loaded only replaces the fields, so the clk side
  // sees one arming for both and never loses a flip.
  logic inj_arm_q;
  logic arm_flip;
  logic inj_arm_next;

  assign arm_flip = arm_write && (inj_arm_q == cfg_inj_arm);
  assign inj_arm_next = inj_arm_q ^ arm_flip;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      inj_arm_q <= 1'b0;
    end else begin
      inj_arm_q <= inj_arm_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_start) begin
      cfg_lvq_en     <= ctrl_next[0];
      cfg_boq_en     <= ctrl_next[1];
      cfg_scb_en     <= ctrl_next[2];
      cfg_lvq_limit  <= lvq_limit_next;
      cfg_boq_limit  <= boq_limit_next;
      cfg_scb_limit  <= scb_limit_next;
      cfg_inj_arm    <= inj_arm_next;
      cfg_inj_queue  <= inject_next[1:0];
      cfg_inj_bit_a  <= inject_next[8:2];
      cfg_inj_bit_b  <= inject_next[15:9];
      cfg_inj_double <= inject_next[16];
    end
  end

  // Repeat the status snapshot
  logic sts_start;
  logic sts_done;

  assign sts_start = !sts_req && !sts_ack_sync;
  assign sts_done = sts_req && sts_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      sts_req <= 1'b0;
    end else if (sts_start) begin
      sts_req <= 1'b1;
    end else if (sts_done) begin
      sts_req <= 1'b0;
    end
  end

  // Copy the snapshot into the readable status
  logic        status_clk;
  logic        status_valid_q;
  logic [10:0] lvq_count_q;
  logic [8:0]  boq_count_q;
  logic [8:0]  scb_count_q;
  logic [15:0] lvq_ce_q;
  logic [15:0] boq_ce_q;
  logic [15:0] scb_ce_q;
  logic        fault_q;
  logic [8:1]  fault_kinds_q;
  logic [5:0]  l2_held_q;
  logic        link_ready_q;
  logic        configured_q;
  logic        inj_pending_q;

  icg u_status_gate (
    .clk         (hclk),
    .enable      (sts_done),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    lvq_count_q   <= sts_lvq_count;
    boq_count_q   <= sts_boq_count;
    scb_count_q   <= sts_scb_count;
    lvq_ce_q      <= sts_lvq_ce;
    boq_ce_q      <= sts_boq_ce;
    scb_ce_q      <= sts_scb_ce;
    fault_q       <= sts_fault;
    fault_kinds_q <= sts_fault_kinds;
    l2_held_q     <= sts_l2_held;
    link_ready_q  <= sts_link_ready;
    configured_q  <= sts_configured;
    inj_pending_q <= sts_inj_pending;
  end

  // Status reads as zero until the first snapshot after hresetn
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_valid_q <= 1'b0;
    end else if (sts_done) begin
      status_valid_q <= 1'b1;
    end
  end

  // Track whether the snapshot tells the fate of the last arming
  // Only a snapshot requested after the clk side acknowledged the current arm toggle can show it
  // pending or applied. Until one arrives, INJECT bit 31 reads 1 from the write alone.
  logic arm_acked_q;
  logic arm_acked_next;
  logic arm_tracked_q;
  logic arm_known_q;
  logic arm_known_next;
  logic armed_next;

  always_comb begin
    arm_acked_next = arm_acked_q;
    if (arm_flip) begin
      arm_acked_next = 1'b0;
    end else if (cfg_done && cfg_inj_arm == inj_arm_q) begin
      arm_acked_next = 1'b1;
    end
  end

  // The snapshot reaches inj_pending_q at the end of its sts_done cycle, so the fate of the arming is known
  // from the cycle after. Taking it in the sts_done cycle itself read the previous snapshot's bit.
  logic sts_done_q;

  assign arm_known_next = !arm_flip && (arm_known_q || (sts_done_q && arm_tracked_q));
  assign armed_next = !arm_known_next || (status_valid_q && inj_pending_q);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      sts_done_q    <= 1'b0;
      arm_acked_q   <= 1'b1;
      arm_tracked_q <= 1'b0;
      arm_known_q   <= 1'b1;
    end else begin
      sts_done_q  <= sts_done;
      arm_acked_q <= arm_acked_next;
      if (arm_flip) begin
        arm_tracked_q <= 1'b0;
      end else if (sts_start) begin
        arm_tracked_q <= arm_acked_next;
      end
      arm_known_q <= arm_known_next;
    end
  end

  // Copy a waiting record into the readable log
  // A copy in the same cycle as a clear wins, so the clear acts first and no record is lost.
  logic        log_copy;
  logic        log_clk;
  logic        log_valid_q;
  logic        log_readable;
  logic [3:0]  log_kind_q;
  logic        log_lane_q;
  logic [10:0] log_seq_q;
  logic [8:0]  log_last_seq_q;
  logic [45:0] log_a_addr_q;
  logic [63:0] log_a_data_q;
  logic [7:0]  log_a_aux_q;
  logic [45:0] log_b_addr_q;
  logic [63:0] log_b_data_q;
  logic [7:0]  log_b_aux_q;

  assign log_copy = log_req_sync && !log_valid_q && !log_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      log_valid_q <= 1'b0;
      log_ack     <= 1'b0;
    end else begin
      if (log_copy) begin
        log_valid_q <= 1'b1;
      end else if (log_clear) begin
        log_valid_q <= 1'b0;
      end
      if (log_copy) begin
        log_ack <= 1'b1;
      end else if (!log_req_sync) begin
        log_ack <= 1'b0;
      end
    end
  end

  icg u_log_gate (
    .clk         (hclk),
    .enable      (log_copy),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_kind_q     <= log_kind;
    log_lane_q     <= log_lane;
    log_seq_q      <= log_seq;
    log_last_seq_q <= log_last_seq;
    log_a_addr_q   <= log_a_addr;
    log_a_data_q   <= log_a_data;
    log_a_aux_q    <= log_a_aux;
    log_b_addr_q   <= log_b_addr;
    log_b_data_q   <= log_b_data;
    log_b_aux_q    <= log_b_aux;
  end

  // The log reads as zero while empty, which also covers a clear in the current data phase.
  assign log_readable = log_valid_q && !log_clear;

  // Lay out the log words
  logic [31:0] log_info_word;
  logic [31:0] log_a_addr_lo_word;
  logic [31:0] log_a_addr_hi_word;
  logic [31:0] log_a_data_lo_word;
  logic [31:0] log_a_data_hi_word;
  logic [31:0] log_b_addr_lo_word;
  logic [31:0] log_b_addr_hi_word;
  logic [31:0] log_b_data_lo_word;
  logic [31:0] log_b_data_hi_word;

  assign log_info_word      = {log_last_seq_q, 4'b0, log_seq_q, 3'b0, log_lane_q, log_kind_q};
  assign log_a_addr_lo_word = log_a_addr_q[31:0];
  assign log_a_addr_hi_word = {8'b0, log_a_aux_q, 2'b0, log_a_addr_q[45:32]};
  assign log_a_data_lo_word = log_a_data_q[31:0];
  assign log_a_data_hi_word = log_a_data_q[63:32];
  assign log_b_addr_lo_word = log_b_addr_q[31:0];
  assign log_b_addr_hi_word = {8'b0, log_b_aux_q, 2'b0, log_b_addr_q[45:32]};
  assign log_b_data_lo_word = log_b_data_q[31:0];
  assign log_b_data_hi_word = log_b_data_q[63:32];

  // Select the read data of the address phase
  // Written registers are read from their next value, so a read right after a write returns it.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CTRL:          read_value[2:0] = ctrl_next;
      WORD_LVQ_LIMIT:     read_value[10:0] = lvq_limit_next;
      WORD_BOQ_LIMIT:     read_value[8:0] = boq_limit_next;
      WORD_SCB_LIMIT:     read_value[8:0] = scb_limit_next;
      WORD_INJECT:        read_value = {armed_next, 14'b0, inject_next};
      WORD_STATUS:        read_value[10:0] = {link_ready_q, configured_q, fault_kinds_q, fault_q};
      WORD_LVQ_COUNT:     read_value[10:0] = lvq_count_q;
      WORD_BOQ_COUNT:     read_value[8:0] = boq_count_q;
      WORD_SCB_COUNT:     read_value[8:0] = scb_count_q;
      WORD_LVQ_CE:        read_value[15:0] = lvq_ce_q;
      WORD_BOQ_CE:        read_value[15:0] = boq_ce_q;
      WORD_SCB_CE:        read_value[15:0] = scb_ce_q;
      WORD_L2_HELD:       read_value[5:0] = l2_held_q;
      WORD_LOG_CTRL:      read_value[0] = log_readable;
      WORD_LOG_INFO:      read_value = log_info_word;
      WORD_LOG_A_ADDR_LO: read_value = log_a_addr_lo_word;
      WORD_LOG_A_ADDR_HI: read_value = log_a_addr_hi_word;
      WORD_LOG_A_DATA_LO: read_value = log_a_data_lo_word;
      WORD_LOG_A_DATA_HI: read_value = log_a_data_hi_word;
      WORD_LOG_B_ADDR_LO: read_value = log_b_addr_lo_word;
      WORD_LOG_B_ADDR_HI: read_value = log_b_addr_hi_word;
      WORD_LOG_B_DATA_LO: read_value = log_b_data_lo_word;
      WORD_LOG_B_DATA_HI: read_value = log_b_data_hi_word;
      default:            read_value = '0;
    endcase

    // Hide status before the first snapshot and the log while it is empty
    if (!status_valid_q && access_word >= WORD_STATUS && access_word <= WORD_L2_HELD) begin
      read_value = '0;
    end
    if (!log_readable && access_word >= WORD_LOG_INFO && access_word <= WORD_LOG_B_DATA_HI) begin
      read_value = '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (access && !hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
