// =============================================================================
// ivory_sch.sv  Transmit bandwidth-guarantee scheduler top level
// =============================================================================

module ivory_sch #(
  parameter int TENANTS = 512
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        enq_valid,
  input  logic [9:0]  enq_tenant,
  input  logic [13:0] enq_bytes,
  output logic        enq_ready,
  output logic        grant_valid,
  output logic [9:0]  grant_tenant,
  output logic [12:0] grant_bytes,
  input  logic        grant_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  localparam int BANKS = 8;

  // ---------------------------------------------------------------------------
  // Resets and scan
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Chains are stitched by the flow, which drives scan_out and uses scan_in
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  // Enqueue head
  logic        head_valid;
  logic [9:0]  head_tenant;
  logic [13:0] head_bytes;
  logic        head_ack;
  logic [7:0]  enq_hold;
  logic        enq_event;
  logic        range_event;

  // Pick winner
  logic        pick_valid;
  logic [9:0]  pick_tenant;
  logic        pick_guar;
  logic        pick_allow;
  logic [7:0]  bank_hold;

  // Bitmaps
  logic [TENANTS-1:0] guar_bits;
  logic [TENANTS-1:0] surp_bits;

  // Init and sweep
  logic             init_active;
  logic [6:0]       init_row;
  logic             init_done;
  logic [7:0]       sweep_valid;
  logic [7:0][6:0]  sweep_row;
  logic [7:0]       sweep_urgent;
  logic [7:0]       sweep_ack;
  logic [7:0]       overrun_events;

  // Rate-class table
  logic [7:0][4:0]  rc_index;
  logic [7:0][15:0] rc_increment;
  logic [7:0][15:0] rc_cap;
  logic             rc_wr_valid;
  logic [4:0]       rc_wr_index;
  logic [31:0]      rc_wr_data;
  logic [4:0]       rc_rd_index;
  logic [31:0]      rc_rd_data;

  // Register tenant access
  logic             reg_tn_valid;
  logic [9:0]       reg_tn_tenant;
  logic [2:0]       reg_tn_op;
  logic [16:0]      reg_tn_data;
  logic             reg_tn_urgent;
  logic [7:0]       reg_hold;
  logic             reg_tn_ack;
  logic             reg_tn_done;
  logic [63:0]      reg_tn_word;

  // Configuration
  logic             sched_enable;
  logic [15:0]      epoch_len;
  logic [2:0]       surplus_shift;

  // Grant results
  logic             gnt_valid;
  logic [9:0]       gnt_tenant;
  logic [12:0]      gnt_bytes;
  logic             gnt_drop;
  logic             credit_ok;
  logic             accept_event;
  logic [12:0]      accept_bytes;
  logic             sat_event;
  logic [9:0]       sat_tenant;

  // Register crossing
  logic             req_flag;
  logic             req_write;
  logic [15:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             ack_flag;
  logic [31:0]      ack_rdata;

  // Per-bank outputs
  logic [7:0]        bank_enq_ack;
  logic [7:0]        bank_reg_tn_ack;
  logic [7:0]        bank_reg_tn_done;
  logic [7:0][63:0]  bank_reg_tn_word;
  logic [7:0]        bank_upd_valid;
  logic [7:0][6:0]   bank_upd_row;
  logic [7:0]        bank_upd_guar;
  logic [7:0]        bank_upd_surp;
  logic [7:0]        bank_gnt_valid;
  logic [7:0][9:0]   bank_gnt_tenant;
  logic [7:0][12:0]  bank_gnt_bytes;
  logic [7:0]        bank_gnt_drop;
  logic [7:0]        bank_sat_event;
  logic [7:0][9:0]   bank_sat_tenant;

  // ---------------------------------------------------------------------------
  // Enqueue ingress
  // ---------------------------------------------------------------------------

  enq_ingress #(
    .TENANTS (TENANTS)
  ) u_enq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .enq_valid    (enq_valid),
    .enq_tenant   (enq_tenant),
    .enq_bytes    (enq_bytes),
    .enq_ready    (enq_ready),
    .head_valid   (head_valid),
    .head_tenant  (head_tenant),
    .head_bytes   (head_bytes),
    .init_active  (init_active),
    .pick_valid   (pick_valid),
    .pick_bank    (pick_tenant[2:0]),
    .sweep_urgent (sweep_valid & sweep_urgent),
    .reg_urgent   (reg_tn_valid & reg_tn_urgent),
    .reg_bank     (reg_tn_tenant[2:0]),
    .head_ack     (head_ack),
    .enq_hold     (enq_hold),
    .enq_event    (enq_event),
    .range_event  (range_event)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_pipe #(
      .TENANTS (TENANTS),
      .BANK    (b)
    ) u_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .init_active   (init_active),
      .init_row      (init_row),
      .pick_valid    (pick_valid),
      .pick_tenant   (pick_tenant),
      .pick_guar     (pick_guar),
      .head_valid    (head_valid),
      .head_tenant   (head_tenant),
      .head_bytes    (head_bytes),
      .enq_ack       (bank_enq_ack[b]),
      .reg_tn_valid  (reg_tn_valid),
      .reg_tn_tenant (reg_tn_tenant),
      .reg_tn_op     (reg_tn_op),
      .reg_tn_data   (reg_tn_data),
      .reg_tn_urgent (reg_tn_urgent),
      .reg_tn_ack    (bank_reg_tn_ack[b]),
      .reg_tn_done   (bank_reg_tn_done[b]),
      .reg_tn_word   (bank_reg_tn_word[b]),
      .sweep_valid   (sweep_valid[b]),
      .sweep_row     (sweep_row[b]),
      .sweep_urgent  (sweep_urgent[b]),
      .sweep_ack     (sweep_ack[b]),
      .rc_index      (rc_index[b]),
      .rc_increment  (rc_increment[b]),
      .rc_cap        (rc_cap[b]),
      .surplus_shift (surplus_shift),
      .upd_valid     (bank_upd_valid[b]),
      .upd_row       (bank_upd_row[b]),
      .upd_guar      (bank_upd_guar[b]),
      .upd_surp      (bank_upd_surp[b]),
      .gnt_valid     (bank_gnt_valid[b]),
      .gnt_tenant    (bank_gnt_tenant[b]),
      .gnt_bytes     (bank_gnt_bytes[b]),
      .gnt_drop      (bank_gnt_drop[b]),
      .sat_event     (bank_sat_event[b]),
      .sat_tenant    (bank_sat_tenant[b])
    );
  end

  // Bank merge
  // Every bank drives zeros when idle, and at most one bank holds a grant,
  // an enqueue or a register access in any cycle, so plain ORs merge them.
  always_comb begin
    reg_tn_word = '0;
    gnt_tenant  = '0;
    gnt_bytes   = '0;
    sat_tenant  = '0;
    for (int b = 0; b < BANKS; b++) begin
      reg_tn_word = reg_tn_word | bank_reg_tn_word[b];
      gnt_tenant  = gnt_tenant | bank_gnt_tenant[b];
      gnt_bytes   = gnt_bytes | bank_gnt_bytes[b];
      sat_tenant  = sat_tenant | bank_sat_tenant[b];
    end
  end

  // The ingress and the head's bank decide the enqueue from the same inputs
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (head_ack == |bank_enq_ack);
    end
  end

  assign reg_tn_ack  = |bank_reg_tn_ack;
  assign reg_tn_done = |bank_reg_tn_done;
  assign gnt_valid   = |bank_gnt_valid;
  assign gnt_drop    = |bank_gnt_drop;
  assign sat_event   = |bank_sat_event;

  // ---------------------------------------------------------------------------
  // Eligibility bitmaps and pick
  // ---------------------------------------------------------------------------

  elig_bitmap #(
    .TENANTS (TENANTS)
  ) u_bitmap (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .upd_valid   (bank_upd_valid),
    .upd_row     (bank_upd_row),
    .upd_guar    (bank_upd_guar),
    .upd_surp    (bank_upd_surp),
    .pick_valid  (pick_valid),
    .pick_tenant (pick_tenant),
    .guar_bits   (guar_bits),
    .surp_bits   (surp_bits)
  );

  assign bank_hold  = enq_hold | sweep_urgent | reg_hold;
  assign pick_allow = sched_enable & init_done & credit_ok;

  pick_tree #(
    .TENANTS (TENANTS)
  ) u_pick (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .guar_bits   (guar_bits),
    .surp_bits   (surp_bits),
    .bank_hold   (bank_hold),
    .pick_allow  (pick_allow),
    .pick_valid  (pick_valid),
    .pick_tenant (pick_tenant),
    .pick_guar   (pick_guar)
  );

  // ---------------------------------------------------------------------------
  // Grant queue
  // ---------------------------------------------------------------------------

  grant_queue u_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .gnt_valid    (gnt_valid),
    .gnt_tenant   (gnt_tenant),
    .gnt_bytes    (gnt_bytes),
    .gnt_drop     (gnt_drop),
    .pick_valid   (pick_valid),
    .credit_ok    (credit_ok),
    .grant_valid  (grant_valid),
    .grant_tenant (grant_tenant),
    .grant_bytes  (grant_bytes),
    .grant_ready  (grant_ready),
    .accept_event (accept_event),
    .accept_bytes (accept_bytes)
  );

  // ---------------------------------------------------------------------------
  // Replenish
  // ---------------------------------------------------------------------------

  replenish #(
    .TENANTS (TENANTS)
  ) u_replenish (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .epoch_len      (epoch_len),
    .init_active    (init_active),
    .init_row       (init_row),
    .init_done      (init_done),
    .sweep_valid    (sweep_valid),
    .sweep_row      (sweep_row),
    .sweep_urgent   (sweep_urgent),
    .sweep_ack      (sweep_ack),
    .rc_index       (rc_index),
    .rc_increment   (rc_increment),
    .rc_cap         (rc_cap),
    .rc_wr_valid    (rc_wr_valid),
    .rc_wr_index    (rc_wr_index),
    .rc_wr_data     (rc_wr_data),
    .rc_rd_index    (rc_rd_index),
    .rc_rd_data     (rc_rd_data),
    .overrun_events (overrun_events)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  reg_bridge u_reg_bridge (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .req_flag  (req_flag),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_flag  (ack_flag),
    .ack_rdata (ack_rdata)
  );

  reg_block #(
    .TENANTS (TENANTS)
  ) u_reg_block (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_domain_rst_n (reg_rst_n),
    .req_flag         (req_flag),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_flag         (ack_flag),
    .ack_rdata        (ack_rdata),
    .sched_enable     (sched_enable),
    .epoch_len        (epoch_len),
    .surplus_shift    (surplus_shift),
    .init_done        (init_done),
    .rc_wr_valid      (rc_wr_valid),
    .rc_wr_index      (rc_wr_index),
    .rc_wr_data       (rc_wr_data),
    .rc_rd_index      (rc_rd_index),
    .rc_rd_data       (rc_rd_data),
    .reg_tn_valid     (reg_tn_valid),
    .reg_tn_tenant    (reg_tn_tenant),
    .reg_tn_op        (reg_tn_op),
    .reg_tn_data      (reg_tn_data),
    .reg_tn_urgent    (reg_tn_urgent),
    .reg_hold         (reg_hold),
    .reg_tn_ack       (reg_tn_ack),
    .reg_tn_done      (reg_tn_done),
    .reg_tn_word      (reg_tn_word),
    .enq_event        (enq_event),
    .range_event      (range_event),
    .accept_event     (accept_event),
    .accept_bytes     (accept_bytes),
    .drop_event       (gnt_drop),
    .sat_event        (sat_event),
    .sat_tenant       (sat_tenant),
    .overrun_events   (overrun_events)
  );

endmodule
