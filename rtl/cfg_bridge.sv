// Configuration and status bridge, clk side

module cfg_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hrst_n,
  input  logic         scan_en,

  // configuration from the register block, held while cfg_req is high
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_lvq_en,
  input  logic         cfg_boq_en,
  input  logic         cfg_scb_en,
  input  logic [10:0]  cfg_lvq_limit,
  input  logic [8:0]   cfg_boq_limit,
  input  logic [8:0]   cfg_scb_limit,
  input  logic         cfg_inj_arm,
  input  logic [1:0]   cfg_inj_queue,
  input  logic [6:0]   cfg_inj_bit_a,
  input  logic [6:0]   cfg_inj_bit_b,
  input  logic         cfg_inj_double,

  // shadow configuration to the retire capture
  output logic         configured,
  output logic         lvq_en,
  output logic         boq_en,
  output logic         scb_en,
  output logic [10:0]  lvq_limit,
  output logic [8:0]   boq_limit,
  output logic [8:0]   scb_limit,
  output logic         inj_toggle,
  output logic [1:0]   inj_queue,
  output logic [6:0]   inj_bit_a,
  output logic [6:0]   inj_bit_b,
  output logic         inj_double,
  input  logic         inj_done_toggle,

  // state sampled by the snapshot
  input  logic [10:0]  lvq_count,
  input  logic [8:0]   boq_count,
  input  logic [8:0]   scb_count,
  input  logic [15:0]  lvq_ce_count,
  input  logic [15:0]  boq_ce_count,
  input  logic [15:0]  scb_ce_count,
  input  logic         fault,
  input  logic [8:1]   fault_kinds,
  input  logic [5:0]   l2_held,
  input  logic         link_ready,

  // status snapshot to the register block, held while sts_ack is high
  input  logic         sts_req,
  output logic         sts_ack,
  output logic [10:0]  sts_lvq_count,
  output logic [8:0]   sts_boq_count,
  output logic [8:0]   sts_scb_count,
  output logic [15:0]  sts_lvq_ce,
  output logic [15:0]  sts_boq_ce,
  output logic [15:0]  sts_scb_ce,
  output logic         sts_fault,
  output logic [8:1]   sts_fault_kinds,
  output logic [5:0]   sts_l2_held,
  output logic         sts_link_ready,
  output logic         sts_configured,
  output logic         sts_inj_pending
);

  // Synchronize the requests
  // Both handshakes reset with hresetn alone, like their hclk side. They keep running while rst_n is low,
  // so the held copy and the snapshot stay fresh through that reset.
  logic cfg_req_sync;
  logic sts_req_sync;

  sync_bits u_cfg_req_sync (
    .clk   (clk),
    .rst_n (hrst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_bits u_sts_req_sync (
    .clk   (clk),
    .rst_n (hrst_n),
    .d     (sts_req),
    .q     (sts_req_sync)
  );

  // Copy the configuration as its request rises
  logic cfg_copy;

  assign cfg_copy = cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!hrst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      lvq_en     <= 1'b0;
      boq_en     <= 1'b0;
      scb_en     <= 1'b0;
    end else if (cfg_copy) begin
      configured <= 1'b1;
      lvq_en     <= cfg_lvq_en;
      boq_en     <= cfg_boq_en;
      scb_en     <= cfg_scb_en;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_copy) begin
      lvq_limit  <= cfg_lvq_limit;
      boq_limit  <= cfg_boq_limit;
      scb_limit  <= cfg_scb_limit;
      inj_queue  <= cfg_inj_queue;
      inj_bit_a  <= cfg_inj_bit_a;
      inj_bit_b  <= cfg_inj_bit_b;
      inj_double <= cfg_inj_double;
    end
  end

  // Follow the arm toggle through every copy
  // rst_n cancels what the clk side has armed, but an arming copied while rst_n is low waits and is armed
  // as the reset ends, so it reaches the first entry written after the reset.
  logic inj_arm_seen;
  logic arm_change;
  logic arm_waiting;

  assign arm_change = cfg_copy && (cfg_inj_arm != inj_arm_seen);

  always_ff @(posedge clk) begin
    if (!hrst_n) begin
      inj_arm_seen <= 1'b0;
      arm_waiting  <= 1'b0;
    end else begin
      if (cfg_copy) begin
        inj_arm_seen <= cfg_inj_arm;
      end
      if (!rst_n) begin
        arm_waiting <= arm_waiting || arm_change;
      end else begin
        arm_waiting <= 1'b0;
      end
    end
  end

  // Arm an injection
  // The fields follow every copy, so a new arming replaces one that is still pending. The toggle flips one
  // cycle after the new fields, and only if the retire capture has taken the old injection by then, so an
  // old injection taken with the old fields at the copy edge still leaves the new one armed.
  logic inj_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_retry  <= 1'b0;
      inj_toggle <= 1'b0;
    end else if (!hrst_n) begin
      inj_retry  <= 1'b0;
      inj_toggle <= inj_done_toggle;
    end else begin
      inj_retry <= arm_change || arm_waiting;
      if (inj_retry && inj_toggle == inj_done_toggle) begin
        inj_toggle <= !inj_toggle;
      end
    end
  end

  // Take the snapshot as its request rises
  logic sts_copy;
  logic snapshot_clk;

  assign sts_copy = sts_req_sync && !sts_ack;

  always_ff @(posedge clk) begin
    if (!hrst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_sync;
    end
  end

  icg u_snapshot_gate (
    .clk         (clk),
    .enable      (sts_copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    sts_lvq_count   <= lvq_count;
    sts_boq_count   <= boq_count;
    sts_scb_count   <= scb_count;
    sts_lvq_ce      <= lvq_ce_count;
    sts_boq_ce      <= boq_ce_count;
    sts_scb_ce      <= scb_ce_count;
    sts_fault       <= fault;
    sts_fault_kinds <= fault_kinds;
    sts_l2_held     <= l2_held;
    sts_link_ready  <= link_ready;
    sts_configured  <= configured;
    sts_inj_pending <= arm_waiting || inj_retry || (inj_toggle != inj_done_toggle);
  end

endmodule
