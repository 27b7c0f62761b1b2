// =============================================================================
// tb_drivers.svh  Port drivers, monitors and tenant accounting
// =============================================================================

  // ---------------------------------------------------------------------------
  // Drive points
  // ---------------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge, and monitors sample
  // at the edge, so stimulus and sampling never meet.
  task automatic core_point;
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_point();
  endtask

  task automatic reg_point;
    @(posedge clk_reg);
    #(REG_PERIOD / 4.0);
  endtask

  // ---------------------------------------------------------------------------
  // Tenant accounting
  // ---------------------------------------------------------------------------

  longint      backlog       [TENANT_IDS];
  longint      enq_total     [TENANT_IDS];
  longint      grant_total   [TENANT_IDS];
  longint      grant_number  [TENANT_IDS];
  longint      last_grant    [TENANT_IDS];
  int          cfg_weight    [TENANT_IDS];
  int          cfg_class     [TENANT_IDS];
  bit          latency_armed [TENANT_IDS];
  longint      latency_start [TENANT_IDS];

  // Exact grant sizes expected of scripted tenants, in order, and for timed
  // cases the edge of each grant counted from the first enqueue transfer
  int          expected_grants [TENANT_IDS][$];
  int          expected_edges  [TENANT_IDS][$];
  bit          grants_scripted [TENANT_IDS];
  int          expected_left   = 0;
  int          fixed_size      [TENANT_IDS];
  bit          timed_armed     = 1'b0;
  longint      timed_origin    = 0;

  // Surplus-only tenants whose every grant is held to the visit formula
  bit          visit_checked   [TENANT_IDS];
  int          visit_deficit   [TENANT_IDS];
  int          visit_shift     = 5;
  longint      recent_edge     [TENANT_IDS][$];
  int          recent_bytes    [TENANT_IDS][$];

  longint      core_cycle      = 0;
  int          eligible_count  = 0;
  longint      total_backlog   = 0;
  bit          enq_fire        = 1'b0;

  // Mirrors of the event counters, cleared together with the registers
  logic [31:0] mirror_enq      = '0;
  logic [31:0] mirror_grants   = '0;
  logic [31:0] mirror_bytes    = '0;
  logic [31:0] mirror_sat      = '0;

  // Grant rate over cycles with eight or more eligible tenants
  bit          rate_measure    = 1'b0;
  longint      rate_cycles     = 0;
  longint      rate_grants     = 0;

  // Enqueue to first grant
  bit          latency_track   = 1'b0;
  longint      latency_count   = 0;
  longint      latency_max     = 0;
  longint      latency_min     = 0;

  // Grants of one tenant at least a loop apart while the port never stalls
  bit          spacing_armed   = 1'b0;
  longint      spacing_min     = 0;

  function automatic void clear_tracking;
    for (int t = 0; t < TENANT_IDS; t++) begin
      backlog[t]       = 0;
      enq_total[t]     = 0;
      grant_total[t]   = 0;
      grant_number[t]  = 0;
      last_grant[t]    = -1000;
      cfg_weight[t]    = 1;
      cfg_class[t]     = 0;
      latency_armed[t] = 1'b0;
      latency_start[t] = 0;
      grants_scripted[t] = 1'b0;
      expected_grants[t].delete();
      expected_edges[t].delete();
      fixed_size[t]      = 0;
      visit_checked[t]   = 1'b0;
      visit_deficit[t]   = 0;
      recent_edge[t].delete();
      recent_bytes[t].delete();
    end
    expected_left  = 0;
    eligible_count = 0;
    total_backlog  = 0;
    mirror_enq     = '0;
    mirror_grants  = '0;
    mirror_bytes   = '0;
    mirror_sat     = '0;
  endfunction

  function automatic void set_backlog(input int tenant, input longint value);
    if (backlog[tenant] == 0 && value != 0) eligible_count++;
    if (backlog[tenant] != 0 && value == 0) eligible_count--;
    total_backlog   = total_backlog - backlog[tenant] + value;
    backlog[tenant] = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Surplus visit check
  // ---------------------------------------------------------------------------

  // An enqueue may still be on its way to the bank when a grant of its tenant
  // reads the word. With grant_ready high, bytes that transferred this many
  // edges before the grant are in the word it read.
  localparam int SETTLE_EDGES = 24;

  // A surplus-only tenant gets min(backlog, 4096, allowance) bytes per visit.
  // The full visit is required whenever the bytes known to be in the word
  // cover it, and the deficit follows from the size seen.
  function automatic void check_visit(input int tenant, input int bytes);
    int     allowance = visit_deficit[tenant] + (cfg_weight[tenant] << visit_shift);
    int     full      = (allowance > GRANT_MAX) ? GRANT_MAX : allowance;
    longint settled   = backlog[tenant];

    while (recent_edge[tenant].size() > 0
           && core_cycle - recent_edge[tenant][0] > SETTLE_EDGES) begin
      void'(recent_edge[tenant].pop_front());
      void'(recent_bytes[tenant].pop_front());
    end
    foreach (recent_bytes[tenant][i]) settled -= recent_bytes[tenant][i];

    if (bytes > full || (settled >= longint'(full) && bytes != full)) begin
      fail($sformatf("surplus grant of %0d bytes to tenant %0d, expected %0d (deficit %0d, shift %0d)",
                     bytes, tenant, full, visit_deficit[tenant], visit_shift));
    end
    visit_deficit[tenant] = (allowance - bytes > DEFICIT_MAX) ? DEFICIT_MAX : allowance - bytes;
  endfunction

  // A grant leaves the word before the port, so it can never exceed what the
  // bench has enqueued and not yet seen granted.
  function automatic void account_grant(input int tenant, input int bytes);
    if (visit_checked[tenant]) check_visit(tenant, bytes);
    if (longint'(bytes) > backlog[tenant]) begin
      fail($sformatf("grant of %0d bytes to tenant %0d exceeds its backlog of %0d",
                     bytes, tenant, backlog[tenant]));
      set_backlog(tenant, 0);
    end else begin
      set_backlog(tenant, backlog[tenant] - bytes);
    end

    if (spacing_armed && core_cycle - last_grant[tenant] < LOOP_CYCLES) begin
      fail($sformatf("tenant %0d granted at edges %0d and %0d, closer than the %0d-cycle loop",
                     tenant, last_grant[tenant], core_cycle, LOOP_CYCLES));
    end
    if (spacing_armed && last_grant[tenant] >= 0) begin
      if (spacing_min == 0 || core_cycle - last_grant[tenant] < spacing_min) begin
        spacing_min = core_cycle - last_grant[tenant];
      end
    end
    last_grant[tenant] = core_cycle;

    if (latency_armed[tenant]) begin
      longint cycles = core_cycle - latency_start[tenant];
      latency_armed[tenant] = 1'b0;
      latency_count++;
      if (cycles > latency_max) latency_max = cycles;
      if (latency_min == 0 || cycles < latency_min) latency_min = cycles;
      if (cycles > LATENCY_MAX) begin
        fail($sformatf("first grant of tenant %0d after %0d cycles, above %0d",
                       tenant, cycles, LATENCY_MAX));
      end
    end

    if (fixed_size[tenant] != 0 && bytes != fixed_size[tenant]) begin
      fail($sformatf("grant of %0d bytes to tenant %0d, expected a full visit of %0d",
                     bytes, tenant, fixed_size[tenant]));
    end
    if (grants_scripted[tenant]) begin
      if (expected_grants[tenant].size() == 0) begin
        fail($sformatf("unexpected grant of %0d bytes to tenant %0d", bytes, tenant));
      end else begin
        int expected = expected_grants[tenant].pop_front();
        int at       = expected_edges[tenant].pop_front();
        expected_left--;
        if (bytes != expected) begin
          fail($sformatf("grant %0d of tenant %0d carries %0d bytes, expected %0d",
                         grant_number[tenant] + 1, tenant, bytes, expected));
        end
        if (at != 0 && core_cycle - timed_origin != longint'(at)) begin
          fail($sformatf("grant %0d of tenant %0d at edge %0d, expected at edge %0d",
                         grant_number[tenant] + 1, tenant, core_cycle - timed_origin, at));
        end
      end
    end

    grant_total[tenant]  += bytes;
    grant_number[tenant] += 1;
    mirror_grants++;
    mirror_bytes += bytes;
  endfunction

  function automatic void account_enqueue(input int tenant, input int bytes);
    longint sum = backlog[tenant] + bytes;
    if (tenant >= tenant_count) begin
      mirror_enq++;
      mirror_sat++;
      return;
    end
    if (latency_track && backlog[tenant] == 0 && bytes > 0) begin
      latency_armed[tenant] = 1'b1;
      latency_start[tenant] = core_cycle;
    end
    if (sum > BACKLOG_MAX) begin
      sum = BACKLOG_MAX;
      mirror_sat++;
    end
    set_backlog(tenant, sum);
    enq_total[tenant] += bytes;
    mirror_enq++;
    if (visit_checked[tenant]) begin
      recent_edge[tenant].push_back(core_cycle);
      recent_bytes[tenant].push_back(bytes);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin : core_monitor
    bit enq_now;
    bit grant_now;
    core_cycle++;
    enq_now   = enq_valid && enq_ready;
    grant_now = grant_valid && grant_ready;

    check_core_edge();

    if (rate_measure && grant_ready && eligible_count >= 8) begin
      rate_cycles++;
      if (grant_now) rate_grants++;
    end

    // A grant never carries bytes enqueued at the same edge
    if (grant_now) account_grant(int'(grant_tenant), int'(grant_bytes));
    if (enq_now)   account_enqueue(int'(enq_tenant), int'(enq_bytes));
    if (enq_now && timed_armed) begin
      timed_origin = core_cycle;
      timed_armed  = 1'b0;
    end
    if (enq_now)   grants_blocked = 1'b0;
    if (grant_valid && !grant_ready) spacing_armed = 1'b0;

    enq_fire = enq_now;
    update_core_domain();
  end

  // ---------------------------------------------------------------------------
  // Enqueue driver
  // ---------------------------------------------------------------------------

  typedef struct {
    int tenant;
    int bytes;
    int idle;
  } enq_item_t;

  enq_item_t enq_queue [$];
  int        enq_idle_left = 0;
  int        enq_idle_next = 0;

  // The request holds until it transfers, also across a core reset
  always begin : enqueue_driver
    enq_item_t item;
    core_point();
    if (!enq_valid || enq_fire) begin
      if (enq_valid) enq_idle_left = enq_idle_next;
      enq_valid = 1'b0;
      if (enq_idle_left > 0) begin
        enq_idle_left--;
      end else if (enq_queue.size() > 0) begin
        item          = enq_queue.pop_front();
        enq_valid     = 1'b1;
        enq_tenant    = 10'(item.tenant);
        enq_bytes     = 14'(item.bytes);
        enq_idle_next = item.idle;
      end
    end
  end

  function automatic void enq_push(input int tenant, input int bytes, input int idle = 0);
    enq_item_t item;
    item.tenant = tenant;
    item.bytes  = bytes;
    item.idle   = idle;
    enq_queue.push_back(item);
  endfunction

  function automatic bit enq_busy;
    return enq_valid || enq_queue.size() > 0;
  endfunction

  task automatic enq_wait_empty(input int limit);
    int waited = 0;
    while (enq_busy() && waited < limit) begin
      core_point();
      waited++;
    end
    if (enq_busy()) begin
      fail($sformatf("enqueue port stuck for %0d cycles with %0d requests waiting",
                     limit, enq_queue.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Grant ready driver
  // ---------------------------------------------------------------------------

  int ready_percent = 0;

  always begin : grant_ready_driver
    core_point();
    grant_ready = ($urandom_range(99) < ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  function automatic int first_backlogged(input int kept [$]);
    for (int t = 0; t < TENANT_IDS; t++) begin
      if (backlog[t] != 0 && !(t inside {kept})) return t;
    end
    return 0;
  endfunction

  function automatic longint backlog_sum(input int tenants [$]);
    longint sum = 0;
    foreach (tenants[i]) sum += backlog[tenants[i]];
    return sum;
  endfunction

  // Waits until the bench holds no backlog beyond that of the kept tenants,
  // which the caller has parked with no way to be granted
  task automatic wait_drained(input int limit, input int kept [$] = '{});
    int     waited = 0;
    longint target = backlog_sum(kept);
    enq_wait_empty(limit);
    while (total_backlog != target && waited < limit) begin
      core_point();
      waited++;
    end
    if (total_backlog != target) begin
      int t = first_backlogged(kept);
      fail($sformatf("%0d bytes not granted after %0d cycles, tenant %0d holds %0d",
                     total_backlog - target, limit, t, backlog[t]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scripted grants
  // ---------------------------------------------------------------------------

  // An edge of 0 leaves the time of the grant free
  function automatic void expect_grant(input int tenant, input int bytes, input int at = 0);
    grants_scripted[tenant] = 1'b1;
    expected_grants[tenant].push_back(bytes);
    expected_edges[tenant].push_back(at);
    expected_left++;
  endfunction

  // Surplus visits of a tenant, whose sizes depend on its own word alone,
  // from the operation table of the specification. Returns the final deficit.
  function automatic int plan_surplus(input int tenant, input longint bytes, input int deficit,
                                      input int weight, input int shift);
    longint left = bytes;
    while (left > 0) begin
      int allowance = deficit + (weight << shift);
      int size      = allowance;
      if (size > GRANT_MAX) size = GRANT_MAX;
      if (longint'(size) > left) size = int'(left);
      if (size == 0) break;
      expect_grant(tenant, size);
      left    -= size;
      deficit  = allowance - size;
      if (deficit > DEFICIT_MAX) deficit = DEFICIT_MAX;
    end
    return deficit;
  endfunction

  // Guaranteed grants of a tenant with weight 0, returning the final credit
  function automatic int plan_guaranteed(input int tenant, input longint bytes, input int credit);
    longint left = bytes;
    while (left > 0 && credit > 0) begin
      int size = (left > GRANT_MAX) ? GRANT_MAX : int'(left);
      expect_grant(tenant, size);
      left   -= size;
      credit -= size;
    end
    return credit;
  endfunction

  task automatic wait_expected(input int limit, input string what);
    int waited = 0;
    while (expected_left != 0 && waited < limit) begin
      core_point();
      waited++;
    end
    if (expected_left != 0) begin
      for (int t = 0; t < TENANT_IDS; t++) begin
        if (expected_grants[t].size() != 0) begin
          fail($sformatf("%s: tenant %0d still expects %0d grants, next of %0d bytes", what, t,
                         expected_grants[t].size(), expected_grants[t][0]));
        end
      end
      expected_left = 0;
      for (int t = 0; t < TENANT_IDS; t++) begin
        expected_grants[t].delete();
        expected_edges[t].delete();
      end
    end
  endtask
