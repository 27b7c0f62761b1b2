// =============================================================================
// ivory_sch_tb.sv  Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module ivory_sch_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int          TENANT_IDS   = 1024;
  localparam int          BANKS        = 8;
  localparam longint      BACKLOG_MAX  = 64'd16777215;
  localparam int          GRANT_MAX    = 4096;
  localparam int          DEFICIT_MAX  = 4095;
  localparam int          ENQ_MAX      = 16383;
  localparam logic [63:0] RESET_WORD   = 64'h0040_0000_0000_0000;
  localparam int          EPOCH_RESET  = 512;
  localparam int          INIT_ROWS    = 128;
  localparam int          INIT_LIMIT   = 130;
  localparam int          LOOP_CYCLES  = 6;
  localparam int          LATENCY_MAX  = 13;

  // The register clock is offset by a non-integer phase, so that its edges
  // never meet those of clk_core.
  localparam realtime     REG_PERIOD   = 10.0;
  localparam realtime     REG_PHASE    = 3.71;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_EPOCH_LEN     = 16'h000C;
  localparam logic [15:0] ADDR_SHIFT         = 16'h0010;
  localparam logic [15:0] ADDR_ERROR         = 16'h0014;
  localparam logic [15:0] ADDR_ENQ_COUNT     = 16'h0020;
  localparam logic [15:0] ADDR_GRANT_COUNT   = 16'h0024;
  localparam logic [15:0] ADDR_GRANT_BYTES   = 16'h0028;
  localparam logic [15:0] ADDR_DROP_COUNT    = 16'h002C;
  localparam logic [15:0] ADDR_SAT_COUNT     = 16'h0030;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0034;
  localparam logic [15:0] ADDR_RATE_CLASS    = 16'h0100;
  localparam logic [15:0] ADDR_TENANT_SEL    = 16'h0200;
  localparam logic [15:0] ADDR_WORD_LO       = 16'h0208;
  localparam logic [15:0] ADDR_WORD_HI       = 16'h020C;
  localparam logic [15:0] ADDR_WEIGHT        = 16'h0210;
  localparam logic [15:0] ADDR_CLASS         = 16'h0214;
  localparam logic [15:0] ADDR_CREDIT        = 16'h0218;
  localparam logic [15:0] ADDR_DEFICIT       = 16'h021C;

  localparam logic [31:0] ID_VALUE           = 32'h4953_4348;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_reg     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_reg_n   = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic        enq_valid   = 1'b0;
  logic [9:0]  enq_tenant  = '0;
  logic [13:0] enq_bytes   = '0;
  logic        grant_ready = 1'b0;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [15:0] reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;

  wire  [8:0]  scan_out;
  wire         enq_ready;
  wire         grant_valid;
  wire  [9:0]  grant_tenant;
  wire  [12:0] grant_bytes;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  ivory_sch dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .enq_valid    (enq_valid),
    .enq_tenant   (enq_tenant),
    .enq_bytes    (enq_bytes),
    .enq_ready    (enq_ready),
    .grant_valid  (grant_valid),
    .grant_tenant (grant_tenant),
    .grant_bytes  (grant_bytes),
    .grant_ready  (grant_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     core_period    = 1.25;
  realtime core_edge_time = 0.0;
  realtime reg_edge_time  = 0.0;
  bit      clocks_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    clocks_running = 1'b1;
    #(core_period / 2.0);
    forever begin
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_edge_time = $realtime;
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // The design may be built for 512 to 1,024 tenants, which the bench finds
  // at power-up from the range error of enqueues to high tenant IDs.
  int tenant_count = TENANT_IDS;

  // ---------------------------------------------------------------------------
  // Failure log
  // ---------------------------------------------------------------------------

  string test_name = "";
  int    errors    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Bench parts
  // ---------------------------------------------------------------------------

  `include "tb_drivers.svh"
  `include "tb_register_port.svh"
  `include "tb_checks.svh"
  `include "tb_run_traffic.svh"
  `include "tb_run_one_bank.svh"
  `include "tb_run_resets.svh"
  `include "tb_run_registers.svh"
  `include "tb_run_review.svh"
  `include "tb_run_pick_order.svh"
  `include "tb_run_directed.svh"
  `include "tb_run_reg_reset.svh"

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  task automatic finish_run;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    wait (clocks_running);
    power_up();

    // The register run checks the reset values of the counters first
    if (test_name != "registers") find_tenant_count();

    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "backpressure":   run_backpressure();
      "reset_core": begin
        run_reset_core();
        run_reg_reset();
      end
      "reset_reg":      run_reset_reg();
      "registers":      run_registers();
      "limits":         run_limits();
      "review_pick":    run_review_pick();
      "review_share":   run_review_share();
      "review_hazards": run_review_hazards();
      "pick_order":     run_pick_order();
      "directed":       run_directed();
      default:          fail($sformatf("unknown run '%s'", test_name));
    endcase

    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  // The longest run takes about 90 us, and a run that hangs fails here
  localparam realtime WATCHDOG_NS = 120_000.0;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
