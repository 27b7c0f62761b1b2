// =============================================================================
// bank_pipe.sv  Tenant word read-modify-write pipeline, one bank
// =============================================================================

module bank_pipe #(
  parameter int TENANTS = 1024,
  parameter int BANK    = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [6:0]  init_row,
  input  logic        pick_valid,
  input  logic [9:0]  pick_tenant,
  input  logic        pick_guar,
  input  logic        head_valid,
  input  logic [9:0]  head_tenant,
  input  logic [13:0] head_bytes,
  output logic        enq_ack,
  input  logic        reg_tn_valid,
  input  logic [9:0]  reg_tn_tenant,
  input  logic [2:0]  reg_tn_op,
  input  logic [16:0] reg_tn_data,
  input  logic        reg_tn_urgent,
  output logic        reg_tn_ack,
  output logic        reg_tn_done,
  output logic [63:0] reg_tn_word,
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_row,
  input  logic        sweep_urgent,
  output logic        sweep_ack,
  output logic [4:0]  rc_index,
  input  logic [15:0] rc_increment,
  input  logic [15:0] rc_cap,
  input  logic [2:0]  surplus_shift,
  output logic        upd_valid,
  output logic [6:0]  upd_row,
  output logic        upd_guar,
  output logic        upd_surp,
  output logic        gnt_valid,
  output logic [9:0]  gnt_tenant,
  output logic [12:0] gnt_bytes,
  output logic        gnt_drop,
  output logic        sat_event,
  output logic [9:0]  sat_tenant
);

  import ivory_pkg::*;

  localparam int          ROW_W   = $clog2(TENANTS) - 3;
  localparam logic [2:0]  BANK_ID = BANK[2:0];

  // Operation one-hot positions
  localparam int OP_GRANT_G = 0;
  localparam int OP_GRANT_S = 1;
  localparam int OP_ENQ     = 2;
  localparam int OP_SWEEP   = 3;
  localparam int OP_READ    = 4;
  localparam int OP_WEIGHT  = 5;
  localparam int OP_CLASS   = 6;
  localparam int OP_CREDIT  = 7;
  localparam int OP_DEFICIT = 8;
  localparam int OP_INIT    = 9;
  localparam int OPS        = 10;

  // ===========================================================================
  // B0  Arbitration and read address
  // ===========================================================================

  logic             pick_here;
  logic             head_here;
  logic             reg_here;
  logic             take_grant;
  logic             take_enq;
  logic             take_reg;
  logic             take_sweep;
  logic             b0_start;
  logic [OPS-1:0]   b0_op;
  logic [ROW_W-1:0] b0_row;
  logic [16:0]      b0_operand;
  logic [ROW_W-1:0] pick_row;

  assign pick_here = pick_valid & (pick_tenant[2:0] == BANK_ID);
  assign head_here = head_valid & (head_tenant[2:0] == BANK_ID);
  assign reg_here  = reg_tn_valid & (reg_tn_tenant[2:0] == BANK_ID);
  assign pick_row  = pick_tenant[ROW_W+2:3];

  // Priority: grant, urgent sweep, urgent register access, enqueue,
  // register access, sweep. Nothing but reset words during the init sweep.
  always_comb begin
    take_grant = 1'b0;
    take_enq   = 1'b0;
    take_reg   = 1'b0;
    take_sweep = 1'b0;
    if (!init_active) begin
      if (pick_here) begin
        take_grant = 1'b1;
      end else if (sweep_valid && sweep_urgent) begin
        take_sweep = 1'b1;
      end else if (reg_here && reg_tn_urgent) begin
        take_reg = 1'b1;
      end else if (head_here) begin
        take_enq = 1'b1;
      end else if (reg_here) begin
        take_reg = 1'b1;
      end else if (sweep_valid) begin
        take_sweep = 1'b1;
      end
    end
  end

  assign enq_ack    = take_enq;
  assign reg_tn_ack = take_reg;
  assign sweep_ack  = take_sweep;
  assign b0_start   = init_active | take_grant | take_enq | take_reg | take_sweep;

  // Operation decode
  always_comb begin
    b0_op              = '0;
    b0_op[OP_GRANT_G]  = take_grant & pick_guar;
    b0_op[OP_GRANT_S]  = take_grant & ~pick_guar;
    b0_op[OP_ENQ]      = take_enq;
    b0_op[OP_SWEEP]    = take_sweep;
    b0_op[OP_INIT]     = init_active;
    if (take_reg) begin
      case (reg_tn_op)
        TN_READ:    b0_op[OP_READ]    = 1'b1;
        TN_WEIGHT:  b0_op[OP_WEIGHT]  = 1'b1;
        TN_CLASS:   b0_op[OP_CLASS]   = 1'b1;
        TN_CREDIT:  b0_op[OP_CREDIT]  = 1'b1;
        TN_DEFICIT: b0_op[OP_DEFICIT] = 1'b1;
        default:    b0_op[OP_READ]    = 1'b1;
      endcase
    end
  end

  // Row and operand
  logic [ROW_W-1:0] head_row;
  logic [ROW_W-1:0] reg_row;
  logic [ROW_W-1:0] visit_row;
  logic [ROW_W-1:0] clear_row;

  assign head_row  = head_tenant[ROW_W+2:3];
  assign reg_row   = reg_tn_tenant[ROW_W+2:3];
  assign visit_row = sweep_row[ROW_W-1:0];
  assign clear_row = init_row[ROW_W-1:0];

  always_comb begin
    b0_row = clear_row;
    if (take_grant) begin
      b0_row = pick_row;
    end else if (take_enq) begin
      b0_row = head_row;
    end else if (take_reg) begin
      b0_row = reg_row;
    end else if (take_sweep) begin
      b0_row = visit_row;
    end
  end

  assign b0_operand = take_enq ? {3'b000, head_bytes} : reg_tn_data;

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  logic                 b1_clk;
  logic                 b2_clk;
  logic                 b3_clk;
  logic                 wb_clk;

  logic                 b1_valid;
  logic [OPS-1:0]       b1_op;
  logic [ROW_W-1:0]     b1_row;
  logic [16:0]          b1_operand;

  logic                 b2_valid;
  logic [OPS-1:0]       b2_op;
  logic [ROW_W-1:0]     b2_row;
  logic [16:0]          b2_operand;
  logic [CLASS_LSB-1:0] b2_word;
  logic [13:0]          b2_allowance;
  logic [4:0]           b2_class;
  logic                 b2_forward;

  logic                 b3_valid;
  logic [ROW_W-1:0]     b3_row;
  logic [63:0]          b3_word;
  logic [13:0]          b3_allowance;
  logic [12:0]          b3_size;
  logic                 b3_guar;
  logic                 b3_surp;
  logic                 b3_shadowed;
  logic                 b3_nongrant;
  logic                 b3_update;
  logic                 b3_grant;
  logic                 b3_drop;
  logic                 b3_reg;
  logic                 b3_saturated;

  logic                 wb_valid;
  logic [ROW_W-1:0]     wb_row;
  logic [63:0]          wb_word;

  clock_gate u_b1_gate (
    .clk     (clk),
    .enable  (b0_start),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (b1_clk)
  );

  clock_gate u_b2_gate (
    .clk     (clk),
    .enable  (b1_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (b2_clk)
  );

  clock_gate u_b3_gate (
    .clk     (clk),
    .enable  (b2_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (b3_clk)
  );

  clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (b3_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  // ===========================================================================
  // B1  Read word and forwarding from the two oldest writes
  // ===========================================================================

  logic [63:0] ram_rdata;
  logic        b1_init;
  logic        b1_hit_b3;
  logic        b1_hit_wb;
  logic        b1_forward;
  logic [63:0] b1_word;
  logic [12:0] b1_quantum;
  logic [13:0] b1_allowance;
  logic [4:0]  b1_class;

  tenant_ram u_ram (
    .clk   (clk),
    .ren   (b0_start & ~init_active),
    .raddr (7'(b0_row)),
    .rdata (ram_rdata),
    .wen   (b3_valid),
    .waddr (7'(b3_row)),
    .wdata (b3_word)
  );

  // The write landing at the read edge returns unknown data from the macro,
  // so its word is kept one more cycle in the wb registers.
  assign b1_init    = b1_op[OP_INIT];
  assign b1_hit_b3  = b3_valid & (b3_row == b1_row);
  assign b1_hit_wb  = wb_valid & (wb_row == b1_row);
  assign b1_forward = b2_valid & (b2_row == b1_row) & ~b1_init;

  always_comb begin
    if (b1_init) begin
      b1_word = RESET_WORD;
    end else if (b1_hit_b3) begin
      b1_word = b3_word;
    end else if (b1_hit_wb) begin
      b1_word = wb_word;
    end else begin
      b1_word = ram_rdata;
    end
  end

  // Surplus allowance, prepared here to keep it out of B2
  assign b1_quantum   = {8'd0, b1_word[WEIGHT_LSB +: WEIGHT_W]} << surplus_shift;
  assign b1_allowance = {1'b0, b1_word[DEFICIT_LSB +: DEFICIT_W]} + {1'b0, b1_quantum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      b1_valid <= b0_start;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      wb_valid <= b3_valid;
    end
  end

  always_ff @(posedge b1_clk) begin
    b1_op      <= b0_op;
    b1_row     <= b0_row;
    b1_operand <= b0_operand;
  end

  always_ff @(posedge b2_clk) begin
    b2_op        <= b1_op;
    b2_row       <= b1_row;
    b2_operand   <= b1_operand;
    b2_word      <= b1_word[CLASS_LSB-1:0];
    b2_allowance <= b1_allowance;
    b2_class     <= b1_class;
    b2_forward   <= b1_forward;
  end

  // ===========================================================================
  // B2  Word update
  // ===========================================================================

  logic [CLASS_LSB-1:0] word;
  logic [13:0]          allowance;
  logic [BACKLOG_W-1:0] backlog;
  logic [CREDIT_W-1:0]  credit;
  logic [DEFICIT_W-1:0] deficit;
  logic [WEIGHT_W-1:0]  weight;
  logic [CLASS_W-1:0]   rate_class;

  // Forward from the op one ahead, now in the write register
  assign word       = b2_forward ? b3_word[CLASS_LSB-1:0] : b2_word;
  assign allowance  = b2_forward ? b3_allowance : b2_allowance;
  assign backlog    = word[BACKLOG_LSB +: BACKLOG_W];
  assign credit     = word[CREDIT_LSB +: CREDIT_W];
  assign deficit    = word[DEFICIT_LSB +: DEFICIT_W];
  assign weight     = word[WEIGHT_LSB +: WEIGHT_W];
  assign rate_class = b2_class;
  assign rc_index   = b2_class;

  // Common terms
  logic backlog_zero;
  logic backlog_large;
  logic backlog_above_max;
  logic credit_positive;

  assign backlog_zero      = (backlog == '0);
  assign backlog_large     = |backlog[BACKLOG_W-1:12];
  assign backlog_above_max = |backlog[BACKLOG_W-1:13] | (backlog[12] & |backlog[11:0]);
  assign credit_positive   = ~credit[CREDIT_W-1] & |credit[CREDIT_W-2:0];

  // Guaranteed grant
  logic                 guar_take;
  logic [12:0]          guar_size;
  logic [BACKLOG_W-1:0] guar_backlog;
  logic [CREDIT_W-1:0]  guar_credit_large;
  logic [CREDIT_W-1:0]  guar_credit_small;
  logic [CREDIT_W-1:0]  guar_credit;
  logic                 guar_credit_left;

  assign guar_take         = credit_positive & ~backlog_zero;
  assign guar_size         = backlog_large ? 13'(GRANT_MAX) : {1'b0, backlog[11:0]};
  assign guar_backlog      = backlog_large ? backlog - 24'(GRANT_MAX) : '0;
  assign guar_credit_large = credit - 17'(GRANT_MAX);
  assign guar_credit_small = credit - {5'd0, backlog[11:0]};
  assign guar_credit       = backlog_large ? guar_credit_large : guar_credit_small;
  assign guar_credit_left  = backlog_large ? (credit > 17'(GRANT_MAX)) : (credit[15:0] > {4'd0, backlog[11:0]});

  // Surplus grant
  // Size is min(backlog, 4096, allowance). The three compares and the
  // remainders are formed side by side and selected at the end.
  logic                 surp_take;
  logic                 allowance_within_max;
  logic                 allowance_within_backlog;
  logic                 allowance_below_backlog;
  logic                 allowance_fits;
  logic [BACKLOG_W-1:0] backlog_less_allowance;
  logic [13:0]          rest_large;
  logic [13:0]          rest_small;
  logic [13:0]          rest;
  logic [DEFICIT_W-1:0] rest_clipped;
  logic [12:0]          surp_size;
  logic [BACKLOG_W-1:0] surp_backlog;
  logic [DEFICIT_W-1:0] surp_deficit;
  logic                 surp_backlog_left;

  assign surp_take                = ~backlog_zero & (allowance != '0);
  assign allowance_within_max     = (allowance <= 14'(GRANT_MAX));
  assign allowance_within_backlog = ({10'd0, allowance} <= backlog);
  assign allowance_below_backlog  = ({10'd0, allowance} < backlog);
  assign allowance_fits           = allowance_within_max & allowance_within_backlog;
  assign backlog_less_allowance   = backlog - {10'd0, allowance};
  assign rest_large               = allowance - 14'(GRANT_MAX);
  assign rest_small               = allowance - {2'b00, backlog[11:0]};
  assign rest                     = backlog_large ? rest_large : rest_small;
  assign rest_clipped             = (rest > 14'(DEFICIT_MAX)) ? 13'(DEFICIT_MAX) : rest[12:0];
  assign surp_size                = allowance_fits ? allowance[12:0] : guar_size;
  assign surp_backlog             = allowance_fits ? backlog_less_allowance : guar_backlog;
  assign surp_deficit             = allowance_fits ? '0 : rest_clipped;
  assign surp_backlog_left        = allowance_fits ? allowance_below_backlog : backlog_above_max;

  // Sweep visit
  // The cap is compared before and after the increment in parallel, the
  // second as the sign of cap - credit - increment.
  logic                 below_cap;
  logic [CREDIT_W-1:0]  raised;
  logic signed [17:0]   cap_slack;
  logic                 over_cap;
  logic [CREDIT_W-1:0]  sweep_credit;
  logic                 sweep_credit_left;
  logic                 raised_positive;

  assign below_cap       = credit[CREDIT_W-1] | (credit[15:0] < rc_cap);
  assign raised          = credit + {1'b0, rc_increment};
  assign cap_slack       = {2'b00, rc_cap} - {credit[CREDIT_W-1], credit} - {2'b00, rc_increment};
  assign over_cap        = (cap_slack < 18'sd0);
  assign raised_positive = ~raised[CREDIT_W-1] & (raised != '0);

  always_comb begin
    if (!below_cap) begin
      sweep_credit = credit;
    end else if (over_cap) begin
      sweep_credit = {1'b0, rc_cap};
    end else begin
      sweep_credit = raised;
    end
  end

  always_comb begin
    if (!below_cap) begin
      sweep_credit_left = credit_positive;
    end else if (over_cap) begin
      sweep_credit_left = (rc_cap != '0);
    end else begin
      sweep_credit_left = raised_positive;
    end
  end

  // Enqueue
  logic [BACKLOG_W:0]   enq_sum;
  logic                 enq_saturated;
  logic [BACKLOG_W-1:0] enq_backlog;

  assign enq_sum       = {1'b0, backlog} + {11'd0, b2_operand[13:0]};
  assign enq_saturated = enq_sum[BACKLOG_W];
  assign enq_backlog   = enq_saturated ? BACKLOG_W'(BACKLOG_MAX) : enq_sum[BACKLOG_W-1:0];

  // Register field writes
  logic [DEFICIT_W-1:0] set_deficit;
  logic                 set_credit_left;

  assign set_deficit     = b2_operand[12] ? 13'(DEFICIT_MAX) : b2_operand[12:0];
  assign set_credit_left = ~b2_operand[CREDIT_W-1] & (b2_operand[CREDIT_W-2:0] != '0);

  // New word
  logic                 op_enq;
  logic                 op_sweep;
  logic                 op_credit;
  logic                 op_deficit;
  logic                 op_weight;
  logic                 op_class;
  logic                 grant_op;
  logic                 take_guar;
  logic                 take_surp;
  logic [BACKLOG_W-1:0] new_backlog;
  logic [CREDIT_W-1:0]  new_credit;
  logic [DEFICIT_W-1:0] new_deficit;
  logic [WEIGHT_W-1:0]  new_weight;
  logic [CLASS_W-1:0]   new_class;
  logic [DEFICIT_W-1:0] kept_deficit;
  logic [63:0]          new_word;

  assign op_enq     = b2_op[OP_ENQ];
  assign op_sweep   = b2_op[OP_SWEEP];
  assign op_credit  = b2_op[OP_CREDIT];
  assign op_deficit = b2_op[OP_DEFICIT];
  assign op_weight  = b2_op[OP_WEIGHT];
  assign op_class   = b2_op[OP_CLASS];
  assign grant_op   = b2_op[OP_GRANT_G] | b2_op[OP_GRANT_S];
  assign take_guar  = b2_op[OP_GRANT_G] & guar_take;
  assign take_surp  = b2_op[OP_GRANT_S] & surp_take;

  always_comb begin
    new_backlog = backlog;
    if (op_enq) begin
      new_backlog = enq_backlog;
    end else if (take_guar) begin
      new_backlog = guar_backlog;
    end else if (take_surp) begin
      new_backlog = surp_backlog;
    end
  end

  always_comb begin
    new_credit = credit;
    if (take_guar) begin
      new_credit = guar_credit;
    end else if (op_sweep) begin
      new_credit = sweep_credit;
    end else if (op_credit) begin
      new_credit = b2_operand[CREDIT_W-1:0];
    end
  end

  assign kept_deficit = op_deficit ? set_deficit : deficit;
  assign new_deficit  = take_surp ? surp_deficit : kept_deficit;
  assign new_weight   = op_weight ? b2_operand[WEIGHT_W-1:0] : weight;
  assign new_class    = op_class ? b2_operand[CLASS_W-1:0] : rate_class;
  assign new_word     = {new_class, new_weight, new_deficit, new_credit, new_backlog};

  // Rate class of the op one behind, registered for it because the
  // rate-class table is read across the die within B2
  assign b1_class = b1_forward ? new_class : b1_word[CLASS_LSB +: CLASS_W];

  // Allowance of the new word for a surplus pick one behind. It leaves out
  // a surplus grant's own deficit, because one tenant is never picked in two
  // adjacent slots.
  logic [12:0] new_quantum;
  logic [13:0] new_allowance;

  assign new_quantum   = {8'd0, new_weight} << surplus_shift;
  assign new_allowance = {1'b0, kept_deficit} + {1'b0, new_quantum};

  // Eligibility of the new word
  // Formed per operation beside the arithmetic, so that no zero test
  // follows the final field select.
  logic backlog_left;
  logic credit_left;
  logic weight_left;
  logic bytes_nonzero;

  assign bytes_nonzero = (b2_operand[13:0] != '0);

  always_comb begin
    backlog_left = ~backlog_zero;
    if (op_enq) begin
      backlog_left = ~backlog_zero | bytes_nonzero;
    end else if (take_guar) begin
      backlog_left = backlog_above_max;
    end else if (take_surp) begin
      backlog_left = surp_backlog_left;
    end
  end

  always_comb begin
    credit_left = credit_positive;
    if (take_guar) begin
      credit_left = guar_credit_left;
    end else if (op_sweep) begin
      credit_left = sweep_credit_left;
    end else if (op_credit) begin
      credit_left = set_credit_left;
    end
  end

  assign weight_left = (new_weight != '0);

  // Set suppression
  // A non-grant op must not set the bits of a tenant whose grant is picked
  // and not yet written. A grant now in B1 or B0 is one stage further on
  // when this op reaches B3, and the pick register is checked there.
  logic shadow_b1;
  logic shadow_b0;

  assign shadow_b1 = b1_valid & (b1_op[OP_GRANT_G] | b1_op[OP_GRANT_S]) & (b1_row == b2_row);
  assign shadow_b0 = take_grant & (pick_row == b2_row);

  always_ff @(posedge b3_clk) begin
    b3_row       <= b2_row;
    b3_word      <= new_word;
    b3_allowance <= new_allowance;
    b3_size      <= take_guar ? guar_size : surp_size;
    b3_guar      <= backlog_left & credit_left;
    b3_surp      <= backlog_left & weight_left;
    b3_shadowed  <= ~grant_op & (shadow_b1 | shadow_b0);
    b3_nongrant  <= ~grant_op;
  end

  // Result flags, loaded every cycle so that they clear on a bubble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_update    <= 1'b0;
      b3_grant     <= 1'b0;
      b3_drop      <= 1'b0;
      b3_reg       <= 1'b0;
      b3_saturated <= 1'b0;
    end else begin
      b3_update    <= b2_valid & ~b2_op[OP_INIT];
      b3_grant     <= b2_valid & (take_guar | take_surp);
      b3_drop      <= b2_valid & grant_op & ~(take_guar | take_surp);
      b3_reg       <= b2_valid & |b2_op[OP_DEFICIT:OP_READ];
      b3_saturated <= b2_valid & op_enq & enq_saturated;
    end
  end

  // ===========================================================================
  // B3  Write-back, bitmap update and results
  // ===========================================================================

  logic       pick_shadow;
  logic       suppress;
  logic [9:0] b3_tenant;

  assign pick_shadow = pick_here & (pick_row == b3_row) & b3_nongrant;
  assign suppress    = b3_shadowed | pick_shadow;
  assign b3_tenant   = 10'({b3_row, BANK_ID});

  assign upd_valid   = b3_update;
  assign upd_row     = 7'(b3_row);
  assign upd_guar    = b3_guar & ~suppress;
  assign upd_surp    = b3_surp & ~suppress;

  assign gnt_valid   = b3_grant;
  assign gnt_drop    = b3_drop;
  assign gnt_tenant  = b3_tenant & {10{b3_grant | b3_drop}};
  assign gnt_bytes   = b3_size & {13{b3_grant}};

  assign sat_event   = b3_saturated;
  assign sat_tenant  = b3_tenant & {10{b3_saturated}};

  assign reg_tn_done = b3_reg;
  assign reg_tn_word = b3_word & {64{b3_reg}};

  // Written word, kept for the read that coincides with its write
  always_ff @(posedge wb_clk) begin
    wb_row  <= b3_row;
    wb_word <= b3_word;
  end

endmodule
