// =============================================================================
// tb_register_port.svh  Register port tasks, tenant words and power-up
// =============================================================================

  // ---------------------------------------------------------------------------
  // Register monitor
  // ---------------------------------------------------------------------------

  longint      reg_cycle         = 0;
  bit          reg_ack_sampled   = 1'b0;
  logic [31:0] reg_rdata_sampled = '0;
  bit          reg_req_sampled   = 1'b0;
  bit          reg_read_pending  = 1'b0;
  realtime     reg_req_rise      = 0.0;
  realtime     reg_ack_rise      = 0.0;

  // Event counts at the rise of reg_req and of reg_ack, which bound a
  // counter read during traffic
  logic [31:0] snap_raise  [3];
  logic [31:0] snap_ack    [3];
  int          watch_tenant = 0;
  longint      watch_raise [2];
  longint      watch_ack   [2];

  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
    snap_ack     = '{mirror_enq, mirror_grants, mirror_bytes};
    watch_ack    = '{enq_total[watch_tenant], grant_total[watch_tenant]};
  end

  always @(posedge clk_reg) begin : reg_monitor
    reg_cycle++;
    check_reg_edge();
    reg_ack_sampled   = reg_ack;
    reg_rdata_sampled = reg_rdata;
    reg_req_sampled   = reg_req;
    update_reg_domain();
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  localparam int REG_ACK_LIMIT = 120;

  // Access time limit in ns, checked while nonzero
  realtime reg_direct_limit = 0.0;
  realtime reg_tenant_limit = 0.0;

  // Raises the request at once, so a caller at a drive point can raise it in
  // the first cycle after a reset
  task automatic reg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_write        = write;
    reg_addr         = address;
    reg_wdata        = data;
    reg_req          = 1'b1;
    reg_read_pending = !write;
    reg_req_rise     = $realtime;
    snap_raise       = '{mirror_enq, mirror_grants, mirror_bytes};
    watch_raise      = '{enq_total[watch_tenant], grant_total[watch_tenant]};
  endtask

  task automatic reg_await(input int limit, output bit acked, output logic [31:0] data);
    int waited = 0;
    acked = 1'b0;
    while (!acked && waited < limit) begin
      reg_point();
      waited++;
      acked = reg_ack_sampled;
    end
    data = reg_rdata_sampled;
  endtask

  task automatic reg_lower;
    int waited = 0;
    reg_req = 1'b0;
    do begin
      reg_point();
      waited++;
    end while (reg_ack_sampled && waited < REG_ACK_LIMIT);
    if (reg_ack_sampled) fail("reg_ack stays high after reg_req fell");
    reg_read_pending = 1'b0;
  endtask

  // Accesses that go through a bank, which the access-time bound allows longer
  function automatic bit tenant_access(input bit write, input logic [15:0] address);
    if (!write) return address == ADDR_WORD_LO;
    return address inside {ADDR_WEIGHT, ADDR_CLASS, ADDR_CREDIT, ADDR_DEFICIT};
  endfunction

  // Runs every access that reg_access queues. Keeping the handshake in one
  // process, rather than in a task expanded at each call, keeps the compiled
  // bench small.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  logic [31:0]  reg_results  [$];

  always begin : register_driver
    reg_request_t request;
    bit           acked;
    logic [31:0]  rdata;
    realtime      limit;
    wait (reg_requests.size() > 0);
    request = reg_requests[0];
    reg_point();
    reg_raise(request.write, request.address, request.data);
    reg_await(REG_ACK_LIMIT, acked, rdata);
    if (!acked) begin
      fail($sformatf("no reg_ack for %s of 0x%04h", request.write ? "write" : "read",
                     request.address));
    end
    limit = tenant_access(request.write, request.address) ? reg_tenant_limit : reg_direct_limit;
    if (acked && limit > 0.0 && reg_ack_rise - reg_req_rise > limit) begin
      fail($sformatf("access to 0x%04h took %0.1f ns, above %0.1f ns",
                     request.address, reg_ack_rise - reg_req_rise, limit));
    end
    reg_lower();
    reg_results.push_back(rdata);
    void'(reg_requests.pop_front());
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    reg_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    reg_requests.push_back(request);
    wait (reg_results.size() > 0);
    rdata = reg_results.pop_front();
  endtask

  task automatic reg_wr(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_rd(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, data, address, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tenant access
  // ---------------------------------------------------------------------------

  int selected_tenant = 0;

  task automatic tenant_select(input int tenant);
    if (selected_tenant != tenant) begin
      reg_wr(ADDR_TENANT_SEL, 32'(tenant));
      selected_tenant = tenant;
    end
  endtask

  task automatic tenant_read(input int tenant, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    tenant_select(tenant);
    reg_rd(ADDR_WORD_LO, low);
    reg_rd(ADDR_WORD_HI, high);
    word = {high, low};
  endtask

  task automatic tenant_weight(input int tenant, input int weight);
    tenant_select(tenant);
    reg_wr(ADDR_WEIGHT, 32'(weight));
    cfg_weight[tenant] = weight;
  endtask

  task automatic tenant_class(input int tenant, input int rate_class);
    tenant_select(tenant);
    reg_wr(ADDR_CLASS, 32'(rate_class));
    cfg_class[tenant] = rate_class;
  endtask

  task automatic tenant_credit(input int tenant, input int credit);
    tenant_select(tenant);
    reg_wr(ADDR_CREDIT, 32'(credit) & 32'h1FFFF);
  endtask

  task automatic tenant_setup(input int tenant, input int weight, input int rate_class,
                              input int credit);
    tenant_weight(tenant, weight);
    tenant_class(tenant, rate_class);
    tenant_credit(tenant, credit);
  endtask

  task automatic rate_class_write(input int index, input int increment, input int cap);
    reg_wr(ADDR_RATE_CLASS + 16'(4 * index), {16'(cap), 16'(increment)});
  endtask

  // ---------------------------------------------------------------------------
  // Tenant words
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] make_word(input longint backlog_bytes, input int credit,
                                            input int deficit, input int weight,
                                            input int rate_class);
    return {5'(rate_class), 5'(weight), 13'(deficit), 17'(credit), 24'(backlog_bytes)};
  endfunction

  function automatic int word_credit(input logic [63:0] word);
    return int'(signed'(word[40:24]));
  endfunction

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("backlog %0d credit %0d deficit %0d weight %0d class %0d",
                     word[23:0], word_credit(word), word[53:41], word[58:54], word[63:59]);
  endfunction

  task automatic expect_word(input int tenant, input logic [63:0] expected, input string what);
    logic [63:0] word;
    tenant_read(tenant, word);
    if (word !== expected) begin
      fail($sformatf("%s: tenant %0d word is %s, expected %s", what, tenant,
                     word_text(word), word_text(expected)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counters against the bench
  // ---------------------------------------------------------------------------

  // Called with the ports idle, so no event falls inside the accesses
  task automatic check_counters(input string what);
    reg_expect(ADDR_ENQ_COUNT,   mirror_enq,    {what, ", ENQ_COUNT"});
    reg_expect(ADDR_GRANT_COUNT, mirror_grants, {what, ", GRANT_COUNT"});
    reg_expect(ADDR_GRANT_BYTES, mirror_bytes,  {what, ", GRANT_BYTES"});
    reg_expect(ADDR_SAT_COUNT,   mirror_sat,    {what, ", SAT_COUNT"});
  endtask

  task automatic clear_counters;
    reg_wr(ADDR_ENQ_COUNT,   32'h0);
    reg_wr(ADDR_GRANT_COUNT, 32'h0);
    reg_wr(ADDR_GRANT_BYTES, 32'h0);
    reg_wr(ADDR_SAT_COUNT,   32'h0);
    reg_wr(ADDR_DROP_COUNT,  32'h0);
    mirror_enq    = '0;
    mirror_grants = '0;
    mirror_bytes  = '0;
    mirror_sat    = '0;
  endtask

  // Backlog field of each listed tenant against the bench, with no grant in flight
  task automatic check_backlogs(input int tenants [$], input string what);
    logic [63:0] word;
    foreach (tenants[i]) begin
      tenant_read(tenants[i], word);
      if (longint'(word[23:0]) != backlog[tenants[i]]) begin
        fail($sformatf("%s: tenant %0d backlog %0d, bench holds %0d", what, tenants[i],
                       word[23:0], backlog[tenants[i]]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tenant count
  // ---------------------------------------------------------------------------

  function automatic int high_tenant(input int offset);
    return tenant_count - 1 - offset;
  endfunction

  // An enqueue of 0 bytes, then the range bit of ERROR
  task automatic probe_range(input int tenant, output bit outside);
    logic [31:0] data;
    enq_push(tenant, 0);
    enq_wait_empty(100);
    core_wait(8);
    reg_rd(ADDR_ERROR, data);
    outside = data[1];
    if (outside) begin
      reg_wr(ADDR_ERROR, 32'h2);
      mirror_sat++;
    end
  endtask

  // The count is a multiple of 8 from 512 to 1,024, so ID 504 is always inside
  task automatic find_tenant_count;
    int low  = 504;
    int high = TENANT_IDS;
    bit outside;
    while (high - low > 8) begin
      int middle = (low + high) / 16 * 8;
      probe_range(middle, outside);
      if (outside) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    tenant_count = high;
    note($sformatf("design has %0d tenants", tenant_count));
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the tenant count probes");
  endtask

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  // Both resets fall between clock edges, so that the reset models see the
  // same assertion edge as the design. No output is judged before that edge.
  task automatic power_up;
    clear_tracking();
    ready_percent = 0;
    #(core_period * 0.9);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(REG_PERIOD * 3.0 + core_period * 0.3);
    rst_reg_n = 1'b1;
    #(core_period * 4.55);
    rst_core_n = 1'b1;
    wait_init_done();
    ready_percent = 100;
    reg_expect(ADDR_ID, ID_VALUE, "power-up");
    reg_expect(ADDR_STATUS, 32'h1, "power-up");
  endtask
