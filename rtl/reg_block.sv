// =============================================================================
// reg_block.sv  Register map, counters and indirect tenant access
// =============================================================================

module reg_block
  import ivory_pkg::*;
#(
  parameter int TENANTS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_domain_rst_n,
  input  logic        req_flag,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_flag,
  output logic [31:0] ack_rdata,
  output logic        sched_enable,
  output logic [15:0] epoch_len,
  output logic [2:0]  surplus_shift,
  input  logic        init_done,
  output logic        rc_wr_valid,
  output logic [4:0]  rc_wr_index,
  output logic [31:0] rc_wr_data,
  output logic [4:0]  rc_rd_index,
  input  logic [31:0] rc_rd_data,
  output logic        reg_tn_valid,
  output logic [9:0]  reg_tn_tenant,
  output logic [2:0]  reg_tn_op,
  output logic [16:0] reg_tn_data,
  output logic        reg_tn_urgent,
  output logic [7:0]  reg_hold,
  input  logic        reg_tn_ack,
  input  logic        reg_tn_done,
  input  logic [63:0] reg_tn_word,
  input  logic        enq_event,
  input  logic        range_event,
  input  logic        accept_event,
  input  logic [12:0] accept_bytes,
  input  logic        drop_event,
  input  logic        sat_event,
  input  logic [9:0]  sat_tenant,
  input  logic [7:0]  overrun_events
);

  localparam int TW = $clog2(TENANTS);

  // Register addresses
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_EPOCH_LEN      = 16'h000C;
  localparam logic [15:0] ADDR_SURPLUS_SHIFT  = 16'h0010;
  localparam logic [15:0] ADDR_ERROR          = 16'h0014;
  localparam logic [15:0] ADDR_TENANT_SEL     = 16'h0200;
  localparam logic [15:0] ADDR_TENANT_WORD_LO = 16'h0208;
  localparam logic [15:0] ADDR_TENANT_WORD_HI = 16'h020C;
  localparam logic [15:0] ADDR_TENANT_WEIGHT  = 16'h0210;
  localparam logic [15:0] ADDR_TENANT_CLASS   = 16'h0214;
  localparam logic [15:0] ADDR_TENANT_CREDIT  = 16'h0218;
  localparam logic [15:0] ADDR_TENANT_DEFICIT = 16'h021C;

  localparam logic [31:0] ID_VALUE = 32'h4953_4348;

  // Counters, at 0x0020 + 4 * index
  localparam int COUNTERS    = 6;
  localparam int CNT_ENQ     = 0;
  localparam int CNT_GRANT   = 1;
  localparam int CNT_BYTES   = 2;
  localparam int CNT_DROP    = 3;
  localparam int CNT_SAT     = 4;
  localparam int CNT_OVERRUN = 5;

  // Access states
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TN_QUEUED,
    TN_ISSUED,
    DRAIN,
    ACKED
  } access_state_t;

  // ---------------------------------------------------------------------------
  // Crossing from the register clock
  // ---------------------------------------------------------------------------

  // The handshake side of this unit lives through a core reset alone, so an
  // acknowledge that has risen stays up until the bridge has taken it, and an
  // access not yet acknowledged is performed once after the reset. Its flops
  // are cleared by the register domain reset instead.
  logic req_sync;
  logic reg_alive;
  logic both_reset;

  sync_2ff u_reg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_domain_rst_n),
    .q     (reg_alive)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (reg_alive),
    .d     (req_flag),
    .q     (req_sync)
  );

  assign both_reset = ~rst_n & ~reg_alive;

  // Command copy
  // The held request is copied once under the synchronized flag, so a new
  // request taken after a reset of the register domain cannot reach an
  // abandoned tenant operation that is still in its bank.
  access_state_t state;
  logic          capture;
  logic          cmd_clk;
  logic          cmd_write;
  logic [15:0]   cmd_addr;
  logic [31:0]   cmd_wdata;

  assign capture = (state == IDLE) & req_sync & reg_alive & rst_n;

  // Held data without reset, so the gate takes no reset term
  clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (capture),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= req_write;
    cmd_addr  <= req_addr;
    cmd_wdata <= req_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       is_rate_class;
  logic       is_counter;
  logic [2:0] counter_index;
  logic       tenant_read;
  logic       tenant_write;
  logic       is_tenant_op;
  logic [2:0] tenant_op;
  logic       local_access;
  logic       local_write;

  assign is_rate_class = (cmd_addr[15:7] == 9'h002) & (cmd_addr[1:0] == 2'b00);
  assign counter_index = cmd_addr[4:2];
  assign is_counter    = (cmd_addr[15:5] == 11'h001) & (counter_index < 3'(COUNTERS)) & (cmd_addr[1:0] == 2'b00);

  // Tenant operations
  always_comb begin
    tenant_op    = TN_READ;
    tenant_read  = 1'b0;
    tenant_write = 1'b0;
    case (cmd_addr)
      ADDR_TENANT_WORD_LO: begin
        tenant_read = 1'b1;
      end
      ADDR_TENANT_WEIGHT: begin
        tenant_op    = TN_WEIGHT;
        tenant_write = 1'b1;
      end
      ADDR_TENANT_CLASS: begin
        tenant_op    = TN_CLASS;
        tenant_write = 1'b1;
      end
      ADDR_TENANT_CREDIT: begin
        tenant_op    = TN_CREDIT;
        tenant_write = 1'b1;
      end
      ADDR_TENANT_DEFICIT: begin
        tenant_op    = TN_DEFICIT;
        tenant_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign is_tenant_op = cmd_write ? tenant_write : tenant_read;

  assign local_access = (state == DECODE) & ~is_tenant_op & reg_alive & rst_n;
  assign local_write  = local_access & cmd_write;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  logic       tn_done_ok;
  logic [5:0] wait_count;
  logic       urgent;
  logic       ack_q;

  assign tn_done_ok = (state == TN_ISSUED) & reg_tn_done & reg_alive & rst_n;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      state <= IDLE;
      ack_q <= 1'b0;
    end else if (!rst_n) begin
      // Core reset alone
      // An access not yet acknowledged starts again from its decode once the
      // reset ends, and a raised acknowledge waits for the request to fall.
      // Without a request behind it, a state left from power-up or scan is
      // dropped, so that the core reset alone brings this side to rest.
      case (state)
        IDLE: begin
          ack_q <= 1'b0;
        end
        DECODE,
        TN_QUEUED,
        TN_ISSUED: begin
          if (req_sync) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
          end
          ack_q <= 1'b0;
        end
        ACKED: begin
          if (!req_sync) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack_q <= 1'b0;
        end
      endcase
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!reg_alive) begin
            state <= IDLE;
          end else if (!is_tenant_op) begin
            state <= ACKED;
            ack_q <= 1'b1;
          end else if (init_done) begin
            state <= TN_QUEUED;
          end
        end
        TN_QUEUED: begin
          if (!reg_alive) begin
            state <= IDLE;
          end else if (reg_tn_ack) begin
            state <= TN_ISSUED;
          end
        end
        TN_ISSUED: begin
          if (tn_done_ok) begin
            state <= ACKED;
            ack_q <= 1'b1;
          end else if (!reg_alive && reg_tn_done) begin
            state <= IDLE;
          end else if (!reg_alive) begin
            state <= DRAIN;
          end
        end
        // An abandoned operation completes in its bank without an acknowledge
        DRAIN: begin
          if (reg_tn_done) begin
            state <= IDLE;
          end
        end
        ACKED: begin
          if (!req_sync || !reg_alive) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack_q <= 1'b0;
        end
      endcase
    end
  end

  assign ack_flag = ack_q;

  // Urgency after 32 refused cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state != TN_QUEUED) begin
      wait_count <= '0;
    end else if (!reg_tn_ack && !wait_count[5]) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  assign urgent = (state == TN_QUEUED) & wait_count[5];

  // ---------------------------------------------------------------------------
  // Tenant access requests
  // ---------------------------------------------------------------------------

  logic          tenant_sel_write;
  logic          tenant_sel_clk;
  logic [TW-1:0] tenant_sel;

  assign tenant_sel_write = local_write & (cmd_addr == ADDR_TENANT_SEL);

  clock_gate u_tenant_sel_gate (
    .clk     (clk),
    .enable  (tenant_sel_write),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (tenant_sel_clk)
  );

  always_ff @(posedge tenant_sel_clk) begin
    if (!rst_n) begin
      tenant_sel <= '0;
    end else begin
      tenant_sel <= cmd_wdata[TW-1:0];
    end
  end

  assign reg_tn_valid  = (state == TN_QUEUED);
  assign reg_tn_tenant = 10'(tenant_sel);
  assign reg_tn_op     = tenant_op;
  assign reg_tn_data   = cmd_wdata[16:0];
  assign reg_tn_urgent = urgent;
  assign reg_hold      = urgent ? (8'd1 << tenant_sel[2:0]) : 8'd0;

  // High half of the last indirect read
  logic        word_hi_load;
  logic        word_hi_clk;
  logic [31:0] word_hi;

  assign word_hi_load = tn_done_ok & (tenant_op == TN_READ);

  clock_gate u_word_hi_gate (
    .clk     (clk),
    .enable  (word_hi_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (word_hi_clk)
  );

  always_ff @(posedge word_hi_clk) begin
    if (!rst_n) begin
      word_hi <= '0;
    end else begin
      word_hi <= reg_tn_word[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic epoch_write;
  logic epoch_clk;

  assign epoch_write = local_write & (cmd_addr == ADDR_EPOCH_LEN);

  clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (epoch_write),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch_len <= 16'd512;
    end else begin
      epoch_len <= cmd_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_enable  <= 1'b1;
      surplus_shift <= 3'd5;
    end else begin
      if (local_write && cmd_addr == ADDR_CONTROL) begin
        sched_enable <= cmd_wdata[0];
      end
      if (local_write && cmd_addr == ADDR_SURPLUS_SHIFT) begin
        surplus_shift <= cmd_wdata[2:0];
      end
    end
  end

  // Rate-class table
  assign rc_wr_valid = local_write & is_rate_class;
  assign rc_wr_index = cmd_addr[6:2];
  assign rc_wr_data  = cmd_wdata;
  assign rc_rd_index = cmd_addr[6:2];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // Events are registered here first, because the grant port and the banks
  // sit far from this unit.
  logic        enq_q;
  logic        range_q;
  logic        accept_q;
  logic [12:0] accept_bytes_q;
  logic        drop_q;
  logic        sat_q;
  logic [9:0]  sat_tenant_q;
  logic [3:0]  overrun_q;
  logic [3:0]  overrun_sum;

  always_comb begin
    overrun_sum = '0;
    for (int b = 0; b < 8; b++) begin
      overrun_sum = overrun_sum + 4'(overrun_events[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_q          <= 1'b0;
      range_q        <= 1'b0;
      accept_q       <= 1'b0;
      accept_bytes_q <= '0;
      drop_q         <= 1'b0;
      sat_q          <= 1'b0;
      sat_tenant_q   <= '0;
      overrun_q      <= '0;
    end else begin
      enq_q          <= enq_event;
      range_q        <= range_event;
      accept_q       <= accept_event;
      accept_bytes_q <= accept_event ? accept_bytes : 13'd0;
      drop_q         <= drop_event;
      sat_q          <= sat_event;
      sat_tenant_q   <= sat_tenant;
      overrun_q      <= overrun_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Error register
  // ---------------------------------------------------------------------------

  // A saturation in the cycle of a clearing write wins, so no event is lost.
  logic       error_write;
  logic       sat_sticky;
  logic       range_sticky;
  logic       sat_clear;
  logic       error_tenant_load;
  logic       error_tenant_clk;
  logic [9:0] error_tenant;

  assign error_write       = local_write & (cmd_addr == ADDR_ERROR);
  assign sat_clear         = error_write & cmd_wdata[0];
  assign error_tenant_load = (sat_q & (~sat_sticky | sat_clear)) | (sat_clear & ~sat_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_sticky   <= 1'b0;
      range_sticky <= 1'b0;
    end else begin
      sat_sticky   <= sat_q | (sat_sticky & ~sat_clear);
      range_sticky <= range_q | (range_sticky & ~(error_write & cmd_wdata[1]));
    end
  end

  clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_tenant_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (error_tenant_clk)
  );

  always_ff @(posedge error_tenant_clk) begin
    if (!rst_n) begin
      error_tenant <= '0;
    end else begin
      error_tenant <= sat_q ? sat_tenant_q : 10'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clearing write and an event in the same cycle leave the counter at the
  // event's own amount.
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_add;

  assign counter_add[CNT_ENQ]     = 32'(enq_q);
  assign counter_add[CNT_GRANT]   = 32'(accept_q);
  assign counter_add[CNT_BYTES]   = 32'(accept_bytes_q);
  assign counter_add[CNT_DROP]    = 32'(drop_q);
  assign counter_add[CNT_SAT]     = 32'(sat_q) + 32'(range_q);
  assign counter_add[CNT_OVERRUN] = 32'(overrun_q);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        update;
    logic        count_clk;
    logic [31:0] count;

    assign clear  = local_write & is_counter & (counter_index == 3'(i));
    assign update = clear | (counter_add[i] != 32'd0);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (update),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= (clear ? 32'd0 : count) + counter_add[i];
      end
    end

    assign counter[i] = count;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_rate_class) begin
      read_data = rc_rd_data;
    end else if (is_counter) begin
      read_data = counter[counter_index];
    end else begin
      case (cmd_addr)
        ADDR_ID:             read_data = ID_VALUE;
        ADDR_CONTROL:        read_data = {31'd0, sched_enable};
        ADDR_STATUS:         read_data = {31'd0, init_done};
        ADDR_EPOCH_LEN:      read_data = {16'd0, epoch_len};
        ADDR_SURPLUS_SHIFT:  read_data = {29'd0, surplus_shift};
        ADDR_ERROR:          read_data = {6'd0, error_tenant, 14'd0, range_sticky, sat_sticky};
        ADDR_TENANT_SEL:     read_data = 32'(tenant_sel);
        ADDR_TENANT_WORD_HI: read_data = word_hi;
        default:             read_data = '0;
      endcase
    end
  end

  // Held for the register clock, so no reset and no reset term in its gate.
  // It loads only at the edge at which the acknowledge rises.
  logic ack_data_load;
  logic ack_data_clk;

  assign ack_data_load = local_access | tn_done_ok;

  clock_gate u_ack_data_gate (
    .clk     (clk),
    .enable  (ack_data_load),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    if (cmd_write) begin
      ack_rdata <= '0;
    end else if (state == TN_ISSUED) begin
      ack_rdata <= reg_tn_word[31:0];
    end else begin
      ack_rdata <= read_data;
    end
  end

endmodule
