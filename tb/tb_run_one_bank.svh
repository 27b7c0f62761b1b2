// =============================================================================
// tb_run_one_bank.svh  Grant rate with every eligible tenant in one bank
// =============================================================================

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Twelve tenants of bank 3, weight 31 at shift 7, so every visit is one
  // grant of 3,968 bytes. The loaded backlog of 128 enqueues per tenant
  // outlasts 6,000 counted cycles at any rate up to one grant per cycle.
  localparam int     ONE_BANK          = 3;
  localparam int     ONE_BANK_TENANTS  = 12;
  localparam int     ONE_BANK_WEIGHT   = 31;
  localparam int     ONE_BANK_SHIFT    = 7;
  localparam int     ONE_BANK_CYCLES   = 6000;
  localparam int     ONE_BANK_LOAD     = 128;
  localparam int     ONE_BANK_WARMUP   = 64;
  localparam int     ONE_BANK_LIMIT    = 20000;
  localparam longint ONE_BANK_KEEP     = 4 * ENQ_MAX;

  int one_bank_set [$];

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------

  // Counts grants over the next ONE_BANK_CYCLES cycles in which eight or more
  // tenants are eligible and grant_ready is high
  task automatic one_bank_measure(input string what, output real rate);
    int waited = 0;
    rate_cycles  = 0;
    rate_grants  = 0;
    rate_measure = 1'b1;
    while (rate_cycles < ONE_BANK_CYCLES && waited < ONE_BANK_LIMIT) begin
      core_point();
      waited++;
    end
    rate_measure = 1'b0;
    if (rate_cycles < ONE_BANK_CYCLES) begin
      fail($sformatf("%s: only %0d of %0d cycles with eight eligible tenants", what, rate_cycles,
                     ONE_BANK_CYCLES));
    end
    rate = (rate_cycles == 0) ? 0.0 : real'(rate_grants) / real'(rate_cycles);
    note($sformatf("%s: %0d grants in %0d cycles with eight or more eligible tenants, over %0d cycles",
                   what, rate_grants, rate_cycles, waited));
  endtask

  // Keeps every tenant of the set backlogged with enqueues of 16,383 bytes,
  // taken in turn, while its backlog is below four of them
  task automatic one_bank_source;
    int next = 0;
    while (traffic_on) begin
      core_point();
      for (int tries = 0; tries < ONE_BANK_TENANTS && enq_queue.size() < 2; tries++) begin
        int tenant = one_bank_set[next];
        next = (next + 1) % ONE_BANK_TENANTS;
        if (backlog[tenant] < ONE_BANK_KEEP) enq_push(tenant, ENQ_MAX);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic one_bank_phases(output real loaded_rate, output real enqueued_rate);
    one_bank_set.delete();
    for (int k = 0; k < ONE_BANK_TENANTS; k++) begin
      one_bank_set.push_back(ONE_BANK + BANKS * k);
      tenant_weight(ONE_BANK + BANKS * k, ONE_BANK_WEIGHT);
    end
    reg_wr(ADDR_SHIFT, ONE_BANK_SHIFT);

    // (a) Backlog loaded while picks are stopped, no enqueue while measured
    reg_wr(ADDR_CONTROL, 32'h0);
    for (int round = 0; round < ONE_BANK_LOAD; round++) begin
      foreach (one_bank_set[i]) enq_push(one_bank_set[i], ENQ_MAX);
    end
    enq_wait_empty(4 * ONE_BANK_LOAD * ONE_BANK_TENANTS);
    reg_wr(ADDR_CONTROL, 32'h1);
    core_wait(ONE_BANK_WARMUP);
    one_bank_measure("one bank, backlog loaded", loaded_rate);
    wait_drained(ONE_BANK_LIMIT);

    // (b) Backlog kept up by enqueues into the same bank
    traffic_on = 1'b1;
    fork
      one_bank_source();
    join_none
    core_wait(ONE_BANK_WARMUP);
    one_bank_measure("one bank, enqueues while measured", enqueued_rate);
    traffic_on = 1'b0;
    wait_drained(ONE_BANK_LIMIT);

    check_counters("one bank");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "one bank, DROP_COUNT");
    reg_wr(ADDR_SHIFT, 5);
  endtask
