// =============================================================================
// tb_run_reg_reset.svh  Register accesses cut by a core reset
// =============================================================================

  // ---------------------------------------------------------------------------
  // Cut helpers
  // ---------------------------------------------------------------------------

  localparam int          CUT_TENANT    = 13;
  localparam int          CUT_BYTES     = 1000;
  localparam int          CUT_SHIFT     = 2;
  localparam logic [31:0] WORD_HI_RESET = 32'h0;

  realtime cut_release   = 0.0;
  int      cut_after [2] = '{0, 0};

  // Falls 0.4 of a period after the given clk_core edge and stays low for 1.25
  // to 2.5 ns, so that both edges of the pulse fall between clk_core edges
  task automatic cut_pulse(input int edge_count);
    repeat (edge_count) @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    #(core_period * (1.0 + 0.5 * (edge_count % 3)));
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    cut_release = $realtime;
  endtask

  // Undisturbed access time, in clk_core periods
  task automatic cut_span(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output int span, output logic [31:0] rdata);
    bit acked;
    reg_point();
    reg_raise(write, address, data);
    reg_await(REG_ACK_LIMIT, acked, rdata);
    if (!acked) fail($sformatf("no reg_ack for the access to 0x%04h without reset", address));
    reg_lower();
    span = int'((reg_ack_rise - reg_req_rise) / core_period) + 1;
  endtask

  // A tenant access with the core reset falling at the given edge after
  // reg_req rises. It is late when reg_ack rose after the end of the init
  // sweep, which only an access performed after the reset can do.
  task automatic cut_access(input bit write, input int edge_count, input logic [31:0] data,
                            input string where, output bit late, output realtime ack_after,
                            output logic [31:0] rdata);
    bit acked;

    reg_point();
    reg_raise(write, write ? ADDR_DEFICIT : ADDR_WORD_LO, data);
    fork
      cut_pulse(edge_count);
      begin
        reg_await(REG_ACK_LIMIT, acked, rdata);
        reg_lower();
      end
    join

    if (!acked) fail($sformatf("%s: no reg_ack", where));
    ack_after = reg_ack_rise - cut_release;
    late      = ack_after > core_period * INIT_ROWS;
    if (late) cut_after[write]++;
  endtask

  // The read is either complete before the reset, with the backlog, or
  // performed after the init sweep on the reset word. TENANT_WORD_HI tells
  // which, since the reset clears its latch.
  task automatic cut_read(input int edge_count);
    string       where = $sformatf("tenant read cut at edge %0d", edge_count);
    bit          late;
    realtime     ack_after;
    logic [31:0] data;

    wait_init_done();
    reg_wr(ADDR_CONTROL, 32'h0);
    tenant_select(CUT_TENANT);
    enq_push(CUT_TENANT, CUT_BYTES);
    enq_wait_empty(100);
    core_wait(8);

    cut_access(1'b0, edge_count, 32'h0, where, late, ack_after, data);
    if (!late && data !== 32'(CUT_BYTES)) begin
      fail($sformatf("%s: reg_rdata 0x%08h with reg_ack %0.3f ns from the core reset release, before the end of the init sweep, expected 0x%08h",
                     where, data, ack_after, CUT_BYTES));
    end
    if (late && data !== RESET_WORD[31:0]) begin
      fail($sformatf("%s: reg_rdata 0x%08h with reg_ack %0.3f ns from the core reset release, expected 0x%08h",
                     where, data, ack_after, RESET_WORD[31:0]));
    end

    reg_wr(ADDR_SHIFT, 32'(CUT_SHIFT));
    reg_expect(ADDR_SHIFT, 32'(CUT_SHIFT), {where, ", SURPLUS_SHIFT written next"});
    reg_expect(ADDR_WORD_HI, late ? RESET_WORD[63:32] : WORD_HI_RESET, {where, ", TENANT_WORD_HI"});
  endtask

  // TENANT_SEL is 0 after the reset, so a write performed after it lands in
  // tenant 0
  task automatic cut_write(input int edge_count);
    string       where   = $sformatf("deficit write cut at edge %0d", edge_count);
    int          deficit = 1200 + edge_count;
    bit          late;
    realtime     ack_after;
    logic [31:0] data;

    wait_init_done();
    tenant_select(CUT_TENANT);

    cut_access(1'b1, edge_count, 32'(deficit), where, late, ack_after, data);

    reg_wr(ADDR_SHIFT, 32'(CUT_SHIFT));
    reg_expect(ADDR_SHIFT, 32'(CUT_SHIFT), {where, ", SURPLUS_SHIFT written next"});
    wait_init_done();
    expect_word(0, late ? make_word(0, 0, deficit, 1, 0) : RESET_WORD,
                $sformatf("%s, reg_ack %0.3f ns from the core reset release", where, ack_after));
    expect_word(CUT_TENANT, RESET_WORD, where);
  endtask

  // ---------------------------------------------------------------------------
  // reg_reset
  // ---------------------------------------------------------------------------

  task automatic run_reg_reset;
    int          read_span;
    int          write_span;
    int          last_edge;
    logic [31:0] data;

    // Access times without reset
    reg_wr(ADDR_CONTROL, 32'h0);
    tenant_select(CUT_TENANT);
    enq_push(CUT_TENANT, CUT_BYTES);
    enq_wait_empty(100);
    core_wait(8);
    cut_span(1'b0, ADDR_WORD_LO, 32'h0, read_span, data);
    if (data !== 32'(CUT_BYTES)) begin
      fail($sformatf("tenant read without reset returned 0x%08h, expected 0x%08h", data, CUT_BYTES));
    end
    cut_span(1'b1, ADDR_DEFICIT, 32'd77, write_span, data);
    core_reset_pulse(1);

    // Reset falls at every clk_core edge from the request to reg_ack
    last_edge = ((read_span > write_span) ? read_span : write_span) + 2;
    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      cut_read(edge_count);
      cut_write(edge_count);
    end
    note($sformatf("%0d points, reads performed after the reset at %0d, writes at %0d",
                   last_edge, cut_after[0], cut_after[1]));
  endtask
