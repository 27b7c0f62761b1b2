// =============================================================================
// reset_xcheck_tb.sv  Four-state output check across both resets
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_HALF     = 0.625;
  localparam realtime REG_HALF      = 5.0;
  localparam realtime REG_PHASE     = 0.3;
  localparam realtime SAMPLE_DELAY  = 0.4;
  localparam int      RESET_CYCLES  = 32;
  localparam int      INIT_TIMEOUT  = 400;
  localparam int      TRAFFIC       = 400;
  localparam int      ACK_TIMEOUT   = 64;
  localparam int      MAX_MESSAGES  = 20;
  localparam int      TENANT_STEP   = 73;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  // Every input holds a known value from time zero, so any X seen at an
  // output comes from state that has no reset.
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

  // The register clock is offset so that no sample falls on an edge of
  // either clock.
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF);
      clk_reg = 1'b0;
      #(REG_HALF);
    end
  end

  // ---------------------------------------------------------------------------
  // Failure log
  // ---------------------------------------------------------------------------

  int    problems = 0;
  string phase    = "power-up";

  task automatic report(input string text);
    problems++;
    if (problems <= MAX_MESSAGES) begin
      $display("XCHECK ERROR %0.3f ns [%s] %s", $realtime, phase, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output sampling
  // ---------------------------------------------------------------------------

  // Each domain is armed at the first edge of its clock that sees its reset
  // input low, which is when the reset synchronizer output asserts, and
  // stays armed for the rest of the run.
  logic core_armed    = 1'b0;
  logic reg_armed     = 1'b0;
  logic read_pending  = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_armed <= 1'b1;
    end
  end

  task automatic check_core;
    if (core_armed) begin
      if ($isunknown(enq_ready)) report($sformatf("X on enq_ready (%b)", enq_ready));
      if ($isunknown(grant_valid)) report($sformatf("X on grant_valid (%b)", grant_valid));
      if ($isunknown(scan_out[7:0])) report($sformatf("X on scan_out[7:0] (%b)", scan_out[7:0]));
      if (grant_valid === 1'b1 && $isunknown({grant_tenant, grant_bytes})) begin
        report($sformatf("X on grant_tenant/grant_bytes while grant_valid is high (%b %b)", grant_tenant, grant_bytes));
      end
    end
  endtask

  task automatic check_reg;
    if (reg_armed) begin
      if ($isunknown(reg_ack)) report($sformatf("X on reg_ack (%b)", reg_ack));
      if ($isunknown(scan_out[8])) report($sformatf("X on scan_out[8] (%b)", scan_out[8]));
      if (reg_ack === 1'b1 && read_pending && $isunknown(reg_rdata)) begin
        report($sformatf("X on reg_rdata while reg_ack is high after a read (%h)", reg_rdata));
      end
    end
  endtask

  always @(posedge clk_core) begin
    #(SAMPLE_DELAY);
    check_core();
  end

  always @(posedge clk_reg) begin
    #(SAMPLE_DELAY);
    check_reg();
  end

  // ---------------------------------------------------------------------------
  // Enqueue and grant traffic
  // ---------------------------------------------------------------------------

  logic traffic    = 1'b0;
  int   core_cycle = 0;
  int   enqueues   = 0;
  int   grants     = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
      enqueues <= enqueues + 1;
    end
    if (grant_valid === 1'b1 && grant_ready === 1'b1) begin
      grants <= grants + 1;
    end
  end

  // Sixteen tenants spread over all banks, with grant_ready low one cycle in four
  always @(negedge clk_core) begin
    enq_valid   <= traffic;
    enq_tenant  <= 10'((enqueues % 16) * TENANT_STEP);
    enq_bytes   <= 14'(64 + (enqueues % 7) * 300);
    grant_ready <= traffic && (core_cycle % 4 != 3);
  end

  // ---------------------------------------------------------------------------
  // Register traffic
  // ---------------------------------------------------------------------------

  int reads = 0;

  // Four-phase access from the register clock's falling edge. The requester
  // sits in the register domain, so it drops the request when that domain
  // is reset and the access is abandoned.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    if (!rst_reg_n) return;
    reg_write    <= write;
    reg_addr     <= address;
    reg_wdata    <= data;
    reg_req      <= 1'b1;
    read_pending <= !write;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && rst_reg_n && waited < ACK_TIMEOUT);
    if (rst_reg_n && reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack for address %h within %0d register cycles", address, ACK_TIMEOUT));
    end
    if (reg_ack === 1'b1 && !write) begin
      reads++;
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack === 1'b1 && waited < ACK_TIMEOUT);
    read_pending <= 1'b0;
  endtask

  // ID, STATUS, a tenant word through its bank and the enqueue counter
  always begin
    wait (traffic && rst_reg_n);
    register_access(1'b0, 16'h0000, 32'h0);
    register_access(1'b0, 16'h0008, 32'h0);
    register_access(1'b1, 16'h0200, 32'(TENANT_STEP));
    register_access(1'b0, 16'h0208, 32'h0);
    register_access(1'b0, 16'h0020, 32'h0);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The init sweep ends when enq_ready rises after a core reset
  task automatic wait_init;
    int cycles;
    cycles = 0;
    while (enq_ready !== 1'b1 && cycles < INIT_TIMEOUT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (enq_ready !== 1'b1) begin
      report($sformatf("enq_ready still low %0d cycles after reset release", INIT_TIMEOUT));
    end
  endtask

  // Outputs must have been exercised after every release, or the run proves nothing
  task automatic run_traffic;
    int grants_before;
    int reads_before;
    grants_before = grants;
    reads_before  = reads;
    traffic = 1'b1;
    repeat (TRAFFIC) @(posedge clk_core);
    if (grants == grants_before) report("no grant accepted in this phase");
    if (reads == reads_before) report("no register read acknowledged in this phase");
  endtask

  initial begin
    // Power-up, both resets together
    // The resets fall just after time zero, since the models of the
    // asynchronous capture flops act on an edge and miss a level held from
    // the start.
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_init();
    run_traffic();

    // Core reset alone in mid-traffic, between edges
    phase = "rst_core_n alone";
    #0.2;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    wait_init();
    run_traffic();

    // Register reset alone while a request is outstanding
    phase = "rst_reg_n alone";
    wait (reg_req === 1'b1);
    #1.1;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.3;
    rst_reg_n = 1'b1;
    run_traffic();

    // Both resets together in mid-traffic
    phase = "both resets";
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_init();
    run_traffic();

    phase = "end";
    if (!core_armed || !reg_armed) report("a reset never reached its clock edge");
    $display("XCHECK enqueues %0d grants %0d register reads %0d", enqueues, grants, reads);
    if (problems == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d problems", problems);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("XCHECK FAIL watchdog expired in phase %s", phase);
    $finish;
  end

endmodule
