// =============================================================================
// replenish.sv  Epoch timer, sweep pointers and rate-class table
// =============================================================================

module replenish #(
  parameter int TENANTS = 1024
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      epoch_len,
  output logic             init_active,
  output logic [6:0]       init_row,
  output logic             init_done,
  output logic [7:0]       sweep_valid,
  output logic [7:0][6:0]  sweep_row,
  output logic [7:0]       sweep_urgent,
  input  logic [7:0]       sweep_ack,
  input  logic [7:0][4:0]  rc_index,
  output logic [7:0][15:0] rc_increment,
  output logic [7:0][15:0] rc_cap,
  input  logic             rc_wr_valid,
  input  logic [4:0]       rc_wr_index,
  input  logic [31:0]      rc_wr_data,
  input  logic [4:0]       rc_rd_index,
  output logic [31:0]      rc_rd_data,
  output logic [7:0]       overrun_events
);

  localparam int BANKS     = 8;
  localparam int ROWS      = TENANTS / BANKS;
  localparam int CLASSES   = 32;
  localparam int MIN_EPOCH = 16;

  // ---------------------------------------------------------------------------
  // Init sweep
  // ---------------------------------------------------------------------------

  // Every macro row is cleared, including rows above ROWS when TENANTS is
  // below 1024, so the counter always runs through 128 rows.
  logic [6:0] init_count;
  logic       init_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count    <= '0;
      init_finished <= 1'b0;
    end else if (!init_finished) begin
      init_count    <= init_count + 7'd1;
      init_finished <= (init_count == 7'd127);
    end
  end

  assign init_active = ~init_finished;
  assign init_row    = init_count;
  assign init_done   = init_finished;

  // ---------------------------------------------------------------------------
  // Epoch timer and pace
  // ---------------------------------------------------------------------------

  logic [15:0] epoch_length;
  logic [15:0] epoch_count;
  logic        epoch_wrap;
  logic [16:0] pace_sum;
  logic [16:0] pace_acc;
  logic [7:0]  pace_row;
  logic        pace_step;

  assign epoch_length = (epoch_len < 16'(MIN_EPOCH)) ? 16'(MIN_EPOCH) : epoch_len;
  assign epoch_wrap   = init_finished & (epoch_count >= epoch_length - 16'd1);

  // Pace advances ROWS times per epoch by accumulating ROWS every cycle,
  // and at most once a cycle, so it never passes ROWS.
  assign pace_sum  = pace_acc + 17'(ROWS);
  assign pace_step = (pace_sum >= {1'b0, epoch_length});

  // The first epoch starts when the init sweep ends
  always_ff @(posedge clk) begin
    if (!rst_n || !init_finished || epoch_wrap) begin
      epoch_count <= '0;
      pace_acc    <= '0;
      pace_row    <= '0;
    end else begin
      epoch_count <= epoch_count + 16'd1;
      pace_row    <= pace_row + 8'(pace_step);
      pace_acc    <= pace_step ? pace_sum - {1'b0, epoch_length} : pace_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep pointers
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_sweep
    logic       pass_active;
    logic       restart_pending;
    logic [6:0] row;
    logic       urgent;
    logic       overrun_q;
    logic       visit;
    logic       last_visit;
    logic       pass_open;
    logic       overrun;
    logic       pending_next;
    logic       active_next;
    logic [6:0] row_next;
    logic [8:0] row_margin;
    logic       behind;

    assign visit      = sweep_ack[b] & sweep_valid[b];
    assign last_visit = visit & (row == 7'(ROWS - 1));
    assign pass_open  = pass_active & ~last_visit;
    assign overrun    = epoch_wrap & pass_open;

    // Next pointer state
    // A pass still open at an epoch start finishes first, then the next pass
    // starts at once, so missed epochs collapse into one restart.
    always_comb begin
      pending_next = restart_pending | overrun;
      active_next  = pass_active;
      row_next     = row;
      if (visit) begin
        row_next = row + 7'd1;
      end
      if (last_visit) begin
        row_next     = '0;
        active_next  = pending_next | epoch_wrap;
        pending_next = 1'b0;
      end else if (epoch_wrap & ~pass_active) begin
        row_next    = '0;
        active_next = 1'b1;
      end
    end

    // Urgency
    // A bank that overran is behind by definition and stays urgent until its
    // open pass ends, although the pace of the new epoch starts again at 0.
    // At the epoch start the old pace is not compared, since the pace restarts
    // at 0 in the same edge as the pointer.
    assign row_margin = {2'b00, row_next} + 9'd2;
    assign behind     = (~epoch_wrap & ({1'b0, pace_row} > row_margin)) | pending_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row             <= '0;
        pass_active     <= 1'b1;
        restart_pending <= 1'b0;
        urgent          <= 1'b0;
        overrun_q       <= 1'b0;
      end else begin
        row             <= row_next;
        pass_active     <= active_next;
        restart_pending <= pending_next;
        urgent          <= active_next & behind;
        overrun_q       <= overrun;
      end
    end

    assign sweep_valid[b]    = init_finished & pass_active;
    assign sweep_row[b]      = row;
    assign sweep_urgent[b]   = init_finished & urgent;
    assign overrun_events[b] = overrun_q;
  end

  // ---------------------------------------------------------------------------
  // Rate-class table
  // ---------------------------------------------------------------------------

  logic [CLASSES-1:0][31:0] rate_table;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic        write_enable;
    logic        class_clk;
    logic [31:0] entry;

    assign write_enable = rc_wr_valid & (rc_wr_index == 5'(c));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= rc_wr_data;
      end
    end

    assign rate_table[c] = entry;
  end

  // Read ports
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic [31:0] selected;

    assign selected        = rate_table[rc_index[b]];
    assign rc_increment[b] = selected[15:0];
    assign rc_cap[b]       = selected[31:16];
  end

  assign rc_rd_data = rate_table[rc_rd_index];

endmodule
