// =============================================================================
// tb_run_resets.svh  Core and register reset runs in mid-traffic
// =============================================================================

  // ---------------------------------------------------------------------------
  // Shared reset helpers
  // ---------------------------------------------------------------------------

  realtime init_end_time = 0.0;

  task automatic wait_core_release;
    int waited = 0;
    while (!core_dom_n && waited < 1000) begin
      core_point();
      waited++;
    end
  endtask

  task automatic wait_reg_release;
    int waited = 0;
    while (!reg_dom_n && waited < 100) begin
      reg_point();
      waited++;
    end
  endtask

  // Both edges of the pulse fall between clk_core edges
  task automatic core_reset_pulse(input int cycles);
    core_point();
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    if (cycles == 0) begin
      #(core_period * 0.2);
    end else begin
      #(core_period * cycles);
    end
    rst_core_n = 1'b1;
  endtask

  // Tenants that the traffic never touches, parked with weight 0, credit 0
  // and a class that the bench never writes, so that their backlog stays
  localparam int PARK_CLASS = 9;

  int parked_deficit [int];

  task automatic park_tenants(input int tenants [$]);
    foreach (tenants[i]) begin
      tenant_setup(tenants[i], 0, PARK_CLASS, 0);
      parked_deficit[tenants[i]] = $urandom_range(DEFICIT_MAX, 1);
      reg_wr(ADDR_DEFICIT, 32'(parked_deficit[tenants[i]]));
      enq_push(tenants[i], $urandom_range(ENQ_MAX, 1));
    end
    enq_wait_empty(100);
  endtask

  task automatic expect_reset_words(input int tenants [$], input string what);
    foreach (tenants[i]) expect_word(tenants[i], RESET_WORD, what);
  endtask

  // The read value must be the init state at some instant of the access
  task automatic expect_status_in_window(input string what);
    logic [31:0] data;
    realtime     raised;
    reg_rd(ADDR_STATUS, data);
    raised = reg_req_rise;
    if (init_pending || reg_ack_rise < init_end_time) begin
      if (data !== 32'h0) fail($sformatf("%s: STATUS 0x%08h during the init sweep", what, data));
    end else if (raised > init_end_time) begin
      if (data !== 32'h1) fail($sformatf("%s: STATUS 0x%08h after the init sweep", what, data));
    end else if (data !== 32'h0 && data !== 32'h1) begin
      fail($sformatf("%s: STATUS 0x%08h", what, data));
    end
  endtask

  always @(posedge enq_ready) begin
    if (init_pending) init_end_time = $realtime;
  end

  function automatic void traffic_without(input int excluded [$], input int count, input int first);
    int tenant;
    traffic_set.delete();
    for (int k = 0; traffic_set.size() < count; k++) begin
      tenant = (first + 37 * k) % tenant_count;
      if (!(tenant inside {excluded})) traffic_set.push_back(tenant);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // reset_core
  // ---------------------------------------------------------------------------

  task automatic run_reset_core;
    int          parked [$];
    logic [31:0] data;
    bit          acked;
    int          traffic [$];

    for (int k = 0; k < 8; k++) parked.push_back(high_tenant(k));
    traffic_without(parked, 96, 7);
    traffic = traffic_set;
    setup_rate_classes();
    reg_wr(ADDR_EPOCH_LEN, 32'd300);
    reg_wr(ADDR_SHIFT, 32'd6);
    for (int k = 0; k < 16; k++) begin
      tenant_setup(traffic[k], $urandom_range(31, 1), $urandom_range(7, 0), $urandom_range(9000, 1));
    end
    park_tenants(parked);

    traffic_on    = 1'b1;
    ready_percent = 80;
    fork
      traffic_source(70, 8000, 150_000);
    join_none
    core_wait(1500);

    // Long pulse, with a register write raised just before it and grants
    // waiting in the queue
    reg_point();
    reg_raise(1'b1, ADDR_SHIFT, 32'd3);
    core_reset_pulse(40);
    ready_percent = 100;
    reg_await(REG_ACK_LIMIT, acked, data);
    if (!acked) fail("register write pending across the core reset was never acknowledged");
    reg_lower();
    reg_expect(ADDR_SHIFT,     32'd3,   "write pending across the core reset");
    reg_expect(ADDR_EPOCH_LEN, 32'(EPOCH_RESET), "EPOCH_LEN after the core reset");
    reg_expect(ADDR_CONTROL,   32'd1,   "CONTROL after the core reset");
    reg_expect(ADDR_ERROR,     32'd0,   "ERROR after the core reset");
    reg_expect(ADDR_RATE_CLASS + 16'd4, 32'd0, "RATE_CLASS[1] after the core reset");
    wait_init_done();
    expect_reset_words(parked, "after the long core reset");

    ready_percent = 80;
    park_tenants(parked);
    core_wait(1200);

    // Pulse shorter than a period, with every port used in the first cycle
    // after the domain reset ends
    ready_percent = 70;
    core_reset_pulse(0);
    ready_percent = 100;
    wait_core_release();
    expect_status_in_window("first access after the short core reset");
    reg_expect(ADDR_SHIFT,     32'd5,   "SURPLUS_SHIFT after the short core reset");
    wait_init_done();
    expect_reset_words(parked, "after the short core reset");
    core_wait(800);

    traffic_on = 1'b0;
    wait_drained(20000);
    check_drained_state(traffic, "reset_core");
  endtask

  // ---------------------------------------------------------------------------
  // reset_reg
  // ---------------------------------------------------------------------------

  task automatic reg_reset_pulse(input realtime width);
    reg_point();
    #(REG_PERIOD * 0.31);
    rst_reg_n = 1'b0;
    #(width);
    rst_reg_n = 1'b1;
  endtask

  task automatic run_reset_reg;
    int          parked [$];
    int          traffic [$];
    logic [63:0] word;
    logic [31:0] data;
    bit          acked;
    longint      grants_before;
    int          busy [$];

    parked = '{high_tenant(0), high_tenant(1)};
    traffic_without(parked, 128, 9);
    traffic = traffic_set;
    setup_rate_classes();
    reg_wr(ADDR_EPOCH_LEN, 32'd777);
    for (int k = 0; k < 16; k++) begin
      tenant_weight(traffic[k], $urandom_range(31, 1));
    end
    park_tenants(parked);
    tenant_read(parked[0], word);

    traffic_on    = 1'b1;
    ready_percent = 90;
    fork
      traffic_source(70, 8000, 150_000);
    join_none
    core_wait(600);

    // Indirect read abandoned by a long reset, which resets the requester too
    grants_before = mirror_grants;
    reg_point();
    reg_raise(1'b0, ADDR_WORD_LO, 32'h0);
    reg_point();
    #(REG_PERIOD * 0.31);
    rst_reg_n        = 1'b0;
    reg_req          = 1'b0;
    reg_read_pending = 1'b0;
    #(REG_PERIOD * 6.2);
    rst_reg_n = 1'b1;
    if (mirror_grants == grants_before) fail("no grant transferred during the register reset");

    // First clk_reg cycle after the reset ends, then a read of the same tenant
    wait_reg_release();
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_await(REG_ACK_LIMIT, acked, data);
    if (!acked || data !== ID_VALUE) begin
      fail($sformatf("first access after the register reset: acknowledge %0b, ID 0x%08h", acked, data));
    end
    reg_lower();
    reg_expect(ADDR_WORD_LO, word[31:0], "tenant read after the abandoned one");
    reg_expect(ADDR_WORD_HI, word[63:32], "tenant read after the abandoned one");

    // Plain read held across a pulse shorter than a period
    core_wait(300);
    reg_point();
    reg_raise(1'b0, ADDR_EPOCH_LEN, 32'h0);
    reg_reset_pulse(REG_PERIOD * 0.4);
    reg_await(REG_ACK_LIMIT, acked, data);
    if (!acked) begin
      fail("read held across the short register reset was never acknowledged");
    end else if (data !== 32'd777) begin
      fail($sformatf("read held across the short register reset returned 0x%08h, expected 777", data));
    end
    reg_lower();

    // Field write of a busy tenant cut by a reset, where either weight keeps
    // the tenant eligible
    core_wait(300);
    selected_tenant = -1;
    tenant_select(traffic[3]);
    reg_point();
    reg_raise(1'b1, ADDR_WEIGHT, 32'd9);
    reg_point();
    reg_point();
    #(REG_PERIOD * 0.31);
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    #(REG_PERIOD * 3.3);
    rst_reg_n = 1'b1;
    wait_reg_release();
    reg_expect(ADDR_EPOCH_LEN, 32'd777, "EPOCH_LEN after the register resets");
    expect_word(parked[1], make_word(backlog[parked[1]], 0, parked_deficit[parked[1]], 0, PARK_CLASS),
                "parked tenant after the register resets");

    core_wait(400);

    // Indirect reads cut at each point of their way through the core, each
    // followed by reads that must return their own data. The other traffic
    // drains first, and a stream of small enqueues to surplus tenants of the
    // parked tenant's bank then fills that bank, so that each read waits for
    // its slot.
    traffic_on = 1'b0;
    wait_drained(20000, parked);
    for (int tenant = high_tenant(0) - 8; tenant > high_tenant(0) - 72; tenant -= 8) begin
      busy.push_back(tenant);
      tenant_weight(tenant, 2);
    end
    traffic_on = 1'b1;
    fork
      bank_stream(busy);
    join_none
    core_wait(100);
    tenant_select(parked[0]);
    for (int trial = 0; trial < 20; trial++) begin
      reg_point();
      reg_raise(1'b0, ADDR_WORD_LO, 32'h0);
      #(REG_PERIOD * 0.29 * trial);
      rst_reg_n        = 1'b0;
      reg_req          = 1'b0;
      reg_read_pending = 1'b0;
      #(REG_PERIOD * 1.7);
      rst_reg_n = 1'b1;
      wait_reg_release();
      reg_expect(ADDR_EPOCH_LEN, 32'd777, $sformatf("read after abandoned tenant read %0d", trial));
      reg_expect(ADDR_WORD_LO, word[31:0], $sformatf("tenant read after abandoned read %0d", trial));
    end
    traffic_on = 1'b0;
    wait_drained(20000, parked);
    check_drained_state(traffic, "reset_reg");

    // Indirect read held back by the init sweep and cut by a register reset.
    // The sweep keeps the read in the core until well after the register
    // domain is released, so the next request arrives while it is still there.
    core_reset_pulse(0);
    wait_core_release();
    reg_point();
    reg_raise(1'b0, ADDR_WORD_LO, 32'h0);
    reg_point();
    reg_point();
    #(REG_PERIOD * 0.31);
    rst_reg_n        = 1'b0;
    reg_req          = 1'b0;
    reg_read_pending = 1'b0;
    #(REG_PERIOD * 1.7);
    rst_reg_n = 1'b1;
    wait_reg_release();
    if (!init_pending) fail("init sweep over before the request that follows the register reset");
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_await(REG_ACK_LIMIT, acked, data);
    if (!acked || data !== ID_VALUE) begin
      fail($sformatf("read after a tenant read cut in the init sweep: acknowledge %0b, ID 0x%08h",
                     acked, data));
    end
    reg_lower();
    wait_init_done();
    expect_word(0, RESET_WORD, "tenant read after the one cut during the init sweep");
  endtask
