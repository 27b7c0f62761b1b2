// =============================================================================
// tb_run_review.svh  Runs for the design review findings
// =============================================================================

  // ---------------------------------------------------------------------------
  // review_pick
  // ---------------------------------------------------------------------------

  localparam int PICK_ROUNDS = 64;

  // Pairs and triples of small backlogs in neighbours, in one bank, across the
  // pointer wrap and across a group edge, some with a guaranteed tenant
  task automatic run_review_pick;
    int sets [8][3]    = '{'{1, 2, -1}, '{8, 16, -1}, '{-1, 0, -1}, '{5, 6, 7},
                           '{64, 128, 192}, '{31, 32, 33}, '{100, 356, -1}, '{3, 11, 500}};
    int guaranteed [$] = '{5, 3, 64};
    int deficit [int];
    int credit  [int];

    sets[2][0] = high_tenant(0);
    foreach (sets[s, m]) begin
      int tenant = sets[s][m];
      if (tenant < 0 || deficit.exists(tenant)) continue;
      deficit[tenant] = 0;
      if (tenant inside {guaranteed}) begin
        tenant_setup(tenant, 0, 0, 60000);
        credit[tenant] = 60000;
      end else begin
        tenant_weight(tenant, tenant % 4 + 1);
      end
    end
    spacing_armed = 1'b1;

    for (int round = 0; round < PICK_ROUNDS; round++) begin
      int s = round % 8;
      for (int m = 0; m < 3; m++) begin
        int tenant = sets[s][m];
        int bytes  = $urandom_range(400, 1);
        if (tenant < 0) continue;
        if (credit.exists(tenant)) begin
          credit[tenant] = plan_guaranteed(tenant, bytes, credit[tenant]);
        end else begin
          deficit[tenant] = plan_surplus(tenant, bytes, deficit[tenant], cfg_weight[tenant], 5);
        end
        enq_push(tenant, bytes);
      end
      wait_expected(600, $sformatf("round %0d", round));
      core_wait($urandom_range(12, 1));
    end

    note($sformatf("closest grants of one tenant %0d edges apart", spacing_min));
    if (!spacing_armed) fail("the grant port stalled, so the loop spacing went unchecked");
    foreach (deficit[tenant]) begin
      if (credit.exists(tenant)) begin
        expect_word(tenant, make_word(0, credit[tenant], 0, 0, 0), "after the pick rounds");
      end else begin
        expect_word(tenant, make_word(0, 0, deficit[tenant], cfg_weight[tenant], 0),
                    "after the pick rounds");
      end
    end

    clear_pass(deficit, credit);

    // Every tenant, from each bitmap in turn
    every_tenant(1'b0, deficit, credit);
    rate_class_write(0, PASS_INCREMENT, PASS_CAP);
    core_wait(EPOCH_RESET + 4 * tenant_count / BANKS);
    every_tenant(1'b1, deficit, credit);

    check_counters("review_pick");
    reg_expect(ADDR_DROP_COUNT,    32'h0, "review_pick, DROP_COUNT");
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "review_pick, OVERRUN_COUNT");
  endtask

  // ---------------------------------------------------------------------------
  // Passes over every tenant
  // ---------------------------------------------------------------------------

  // Class 0, which every tenant has from reset, is given a rate for the
  // guaranteed passes. One visit gives more than the 14 x 64 bytes that a
  // tenant can take in all the passes of a set.
  localparam int PASS_INCREMENT = 1024;
  localparam int PASS_CAP       = 8192;
  localparam int PASS_BYTES     = 64;

  // Expected grants of one enqueue. In the surplus passes the class gives no
  // credit, so sizes follow from the word alone. In the guaranteed passes
  // every tenant holds credit, and one enqueue of at most 4,096 bytes is one
  // grant.
  function automatic void plan_pass(input int tenant, input int bytes, input bit guaranteed,
                                    ref int deficit [int], ref int credit [int]);
    if (guaranteed) begin
      expect_grant(tenant, bytes);
    end else if (credit.exists(tenant) && credit[tenant] > 0) begin
      credit[tenant] = plan_guaranteed(tenant, bytes, credit[tenant]);
    end else begin
      if (!deficit.exists(tenant)) deficit[tenant] = 0;
      deficit[tenant] = plan_surplus(tenant, bytes, deficit[tenant], cfg_weight[tenant], 5);
    end
  endfunction

  // All tenants of the set are made eligible while picks are stopped, then
  // granted in one pass of the pointer. Each tenant takes one grant, so none
  // is in flight when the pick looks for it, and the second candidate stands
  // in for a winner that P2 masks. A pick is therefore made at every edge of
  // the pass. The grants from one bitmap follow tenant order from where its
  // pointer stood, so they wrap at most once.
  task automatic pass_at_once(input int tenants [$], input bit guaranteed, input string what,
                              ref int deficit [int], ref int credit [int]);
    longint first = -1;
    longint last  = -1;
    int     order [$];
    int     wraps = 0;

    reg_wr(ADDR_CONTROL, 32'h0);
    foreach (tenants[i]) begin
      int bytes = $urandom_range(guaranteed ? PASS_BYTES : PASS_BYTES / 2, 1);
      if (guaranteed || !(credit.exists(tenants[i]) && credit[tenants[i]] > 0)) begin
        order.push_back(tenants[i]);
      end
      plan_pass(tenants[i], bytes, guaranteed, deficit, credit);
      enq_push(tenants[i], bytes);
    end
    enq_wait_empty(4 * tenants.size() + 100);
    core_wait(8);
    reg_wr(ADDR_CONTROL, 32'h1);
    wait_expected(2 * tenants.size() + 400, what);

    foreach (tenants[i]) begin
      if (first < 0 || last_grant[tenants[i]] < first) first = last_grant[tenants[i]];
      if (last_grant[tenants[i]] > last) last = last_grant[tenants[i]];
    end
    if (last - first >= tenants.size()) begin
      fail($sformatf("%s: %0d tenants granted over %0d edges", what, tenants.size(),
                     last - first + 1));
    end

    order.sort() with (last_grant[item]);
    for (int i = 1; i < order.size(); i++) begin
      if (order[i] < order[i-1]) wraps++;
      if (wraps > 1) begin
        fail($sformatf("%s: tenant %0d granted after %0d, out of round-robin order", what, order[i],
                       order[i-1]));
        break;
      end
    end
  endtask

  // Each tenant enqueued alone, once the one before has been granted, in an
  // order that moves the pointer across groups and around the wrap
  task automatic pass_alone(input bit guaranteed, input string what, ref int deficit [int],
                            ref int credit [int]);
    latency_track = 1'b1;
    for (int k = 0; k < tenant_count; k++) begin
      int tenant = (37 * k + 11) % tenant_count;
      int bytes  = guaranteed ? $urandom_range(GRANT_MAX, 1) : $urandom_range(PASS_BYTES, 1);
      plan_pass(tenant, bytes, guaranteed, deficit, credit);
      enq_push(tenant, bytes);
      wait_expected(200, $sformatf("%s, tenant %0d", what, tenant));
      core_wait(2);
    end
    latency_track = 1'b0;
  endtask

  function automatic void index_set(input int mask, input int value, ref int tenants [$]);
    tenants.delete();
    for (int t = 0; t < tenant_count; t++) begin
      if ((t % 32 & mask) == value) tenants.push_back(t);
    end
  endfunction

  // Halves set by one bit of the index in the group leave the low or the
  // high half of every node of the group search empty, at each level. In
  // quarters with one bit set and another clear, a group is also entered from
  // a pointer short of its edge, so that the second candidate of the group
  // follows its first. Pairs of neighbours, at every offset in each half of
  // the group, take the second candidate from every pair of the search.
  task automatic every_tenant(input bit guaranteed, ref int deficit [int], ref int credit [int]);
    int    tenants [$];
    string map = guaranteed ? "guaranteed" : "surplus";

    for (int level = 0; level < 5; level++) begin
      for (int half = 0; half < 2; half++) begin
        index_set(1 << level, half << level, tenants);
        pass_at_once(tenants, guaranteed, $sformatf("%s pass, index bit %0d at %0d", map, level, half),
                     deficit, credit);
      end
    end

    for (int set_bit = 0; set_bit < 5; set_bit++) begin
      for (int clear_bit = 0; clear_bit < 5; clear_bit++) begin
        if (clear_bit == set_bit) continue;
        index_set((1 << set_bit) | (1 << clear_bit), 1 << set_bit, tenants);
        pass_at_once(tenants, guaranteed,
                     $sformatf("%s pass, index bit %0d set and %0d clear", map, set_bit, clear_bit),
                     deficit, credit);
      end
    end

    for (int offset = 0; offset < 16; offset++) begin
      tenants.delete();
      for (int t = 0; t < tenant_count; t++) begin
        if ((t + 16 - offset) % 16 < 2) tenants.push_back(t);
      end
      pass_at_once(tenants, guaranteed, $sformatf("%s pass, neighbours from index %0d", map, offset),
                   deficit, credit);
    end

    tenants.delete();
    for (int t = 0; t < tenant_count; t++) tenants.push_back(t);
    pass_at_once(tenants, guaranteed, $sformatf("%s pass, all tenants", map), deficit, credit);
    pass_alone(guaranteed, $sformatf("%s pass, tenants alone", map), deficit, credit);
  endtask

  // ---------------------------------------------------------------------------
  // Pick clear and a neighbour's write
  // ---------------------------------------------------------------------------

  localparam int CLEAR_SPACING = 12;
  localparam int CLEAR_EPOCH   = 16'hFFFF;

  // Each tenant in turn gets a backlog of two grants, and its neighbour in
  // the group, in the next bank, an enqueue of 0 bytes four edges later. That
  // write lands in the group's bitmap two edges after the pick clear, while
  // the tenant's own enqueue is still the last operation of its bank. The
  // second grant must then wait for the write-back of the first, which the
  // loop spacing checks. A sweep visit would take the free slots of the bank
  // in between, so one long epoch is started before the pass.
  task automatic clear_pass(ref int deficit [int], ref int credit [int]);
    reg_wr(ADDR_EPOCH_LEN, CLEAR_EPOCH);
    core_wait(EPOCH_RESET + 2 * tenant_count / BANKS);
    for (int tenant = 0; tenant < tenant_count; tenant++) begin
      int bytes;
      if (credit.exists(tenant) && credit[tenant] > 0) begin
        bytes = GRANT_MAX + $urandom_range(PASS_BYTES, 1);
      end else begin
        if (!deficit.exists(tenant)) deficit[tenant] = 0;
        bytes = deficit[tenant] + (cfg_weight[tenant] << 5) + $urandom_range(PASS_BYTES / 2, 1);
      end
      plan_pass(tenant, bytes, 1'b0, deficit, credit);
      enq_push(tenant, bytes, 3);
      enq_push(tenant ^ 1, 0, CLEAR_SPACING - 5);
    end
    wait_expected(CLEAR_SPACING * tenant_count + 400, "clear pass");
    reg_wr(ADDR_EPOCH_LEN, EPOCH_RESET);
  endtask

  // ---------------------------------------------------------------------------
  // review_share
  // ---------------------------------------------------------------------------

  localparam int SHARE_WARMUP  = 600;
  localparam int SHARE_CYCLES  = 6000;
  localparam int SHARE_HEAVY   = 200;
  localparam int SHARE_LIGHT   = 201;

  // Offers small guaranteed frames, each one grant, in about half of the cycles
  task automatic share_source(input int guaranteed [$]);
    while (traffic_on) begin
      core_point();
      if (enq_queue.size() < 2 && $urandom_range(99) < 55) begin
        enq_push(guaranteed[$urandom_range(guaranteed.size() - 1)], $urandom_range(512, 64));
      end
    end
  endtask

  task automatic run_review_share;
    int     guaranteed [$];
    int     written [$];
    int     traffic [$];
    longint heavy_start;
    longint light_start;
    longint heavy_bytes;
    longint light_bytes;
    longint guaranteed_start;
    longint guaranteed_grants;
    int     heavy_visits;
    int     light_visits;

    // Surplus visits with backlog beyond the allowance are full and leave no
    // deficit, so each visit is exactly weight << 5 bytes. Each tenant is
    // visited once per pass of the pointer, so over a window the visit counts
    // differ by at most one at each end. The byte ratio is held to 3 to 1
    // within two visits of the heavy tenant. A bank hold also skips a tenant,
    // so the two surplus tenants get all their backlog before the window and
    // the guaranteed tenants lie in the other six banks. There are enough of
    // them that few frames of one tenant merge into one grant.
    rate_class_write(7, 32000, 65535);
    for (int tenant = 400; tenant < 424; tenant++) begin
      if (tenant % BANKS < 2) continue;
      guaranteed.push_back(tenant);
      tenant_setup(tenant, 0, 7, 65535);
    end
    tenant_weight(SHARE_HEAVY, 3);
    tenant_weight(SHARE_LIGHT, 1);
    fixed_size[SHARE_HEAVY] = 3 << 5;
    fixed_size[SHARE_LIGHT] = 1 << 5;
    repeat (8) enq_push(SHARE_HEAVY, ENQ_MAX);
    repeat (3) enq_push(SHARE_LIGHT, ENQ_MAX);

    traffic_on = 1'b1;
    fork
      share_source(guaranteed);
    join_none
    core_wait(SHARE_WARMUP);
    heavy_start      = grant_total[SHARE_HEAVY];
    light_start      = grant_total[SHARE_LIGHT];
    guaranteed_start = 0;
    foreach (guaranteed[i]) guaranteed_start += grant_number[guaranteed[i]];
    core_wait(SHARE_CYCLES);
    heavy_bytes       = grant_total[SHARE_HEAVY] - heavy_start;
    light_bytes       = grant_total[SHARE_LIGHT] - light_start;
    guaranteed_grants = -guaranteed_start;
    foreach (guaranteed[i]) guaranteed_grants += grant_number[guaranteed[i]];
    traffic_on = 1'b0;

    heavy_visits = int'(heavy_bytes / (3 << 5));
    light_visits = int'(light_bytes / (1 << 5));
    note($sformatf("weight 3: %0d bytes, weight 1: %0d bytes, guaranteed grants in %0d of %0d cycles",
                   heavy_bytes, light_bytes, guaranteed_grants, SHARE_CYCLES));
    if (light_visits < 200) begin
      fail($sformatf("only %0d visits of the weight-1 tenant, too few to hold the ratio", light_visits));
    end
    if (heavy_visits - light_visits > 2 || light_visits - heavy_visits > 2) begin
      fail($sformatf("surplus bytes %0d to %0d, not 3:1 within two visits", heavy_bytes, light_bytes));
    end
    if (guaranteed_grants < SHARE_CYCLES * 2 / 5) begin
      fail($sformatf("guaranteed traffic took only %0d grants", guaranteed_grants));
    end

    // Field writes to busy tenants during traffic, which must undo no grant
    fixed_size[SHARE_HEAVY] = 0;
    fixed_size[SHARE_LIGHT] = 0;
    tenant_weight(SHARE_HEAVY, 31);
    tenant_weight(SHARE_LIGHT, 31);
    written = guaranteed;
    written.push_back(SHARE_HEAVY);
    written.push_back(SHARE_LIGHT);
    traffic_without(written, 64, 21);
    written.delete();
    traffic = traffic_set;
    setup_rate_classes();
    traffic_on    = 1'b1;
    ready_percent = 90;
    fork
      traffic_source(60, 6000, 200_000);
    join_none
    core_wait(300);
    for (int k = 0; k < 48; k++) begin
      int tenant = traffic[$urandom_range(traffic.size() - 1)];
      for (int tries = 0; tries < 8 && backlog[tenant] == 0; tries++) begin
        tenant = traffic[$urandom_range(traffic.size() - 1)];
      end
      if (k % 2 == 0) begin
        tenant_weight(tenant, $urandom_range(31, 1));
      end else begin
        tenant_class(tenant, $urandom_range(7, 0));
      end
      if (!(tenant inside {written})) written.push_back(tenant);
    end
    traffic_on    = 1'b0;
    ready_percent = 100;
    wait_drained(20000);
    check_drained_state(traffic, "review_share");
    foreach (written[i]) begin
      expect_field_writes(written[i]);
    end
  endtask

  task automatic expect_field_writes(input int tenant);
    logic [63:0] word;
    tenant_read(tenant, word);
    if (word[23:0] != 0 || word[58:54] != 5'(cfg_weight[tenant])
        || word[63:59] != 5'(cfg_class[tenant])) begin
      fail($sformatf("tenant %0d reads %s, written weight %0d class %0d", tenant,
                     word_text(word), cfg_weight[tenant], cfg_class[tenant]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // review_hazards
  // ---------------------------------------------------------------------------

  localparam int HAZARD_GUARANTEED = 64;
  localparam int HAZARD_CLASS      = 12;
  localparam int HAZARD_INCREMENT  = 2000;
  localparam int HAZARD_CYCLES     = 3000;
  localparam int HAZARD_RACER      = 100;
  localparam int HAZARD_TRIALS     = 24;

  // Bound on the gap between transfers of a stream of enqueues that all go to
  // one bank, from the 6 refused slots and the own slot of the head, and one
  // cycle for the registered enq_ready to show the freed entry
  localparam int ENQ_GAP_MAX       = 8;

  longint stream_gap_max = 0;

  // Enqueues of 64 bytes to the tenants in turn, one whenever the port can
  // take it, with the longest gap between transfers
  task automatic bank_stream(input int tenants [$]);
    longint last_fire = core_cycle;
    int     next      = 0;
    while (traffic_on) begin
      core_point();
      if (enq_fire) begin
        if (core_cycle - last_fire > stream_gap_max) stream_gap_max = core_cycle - last_fire;
        last_fire = core_cycle;
      end
      if (enq_queue.size() < 2) begin
        enq_push(tenants[next], 64);
        next = (next + 1) % tenants.size();
      end
    end
  endtask

  // Surplus tenants in rows 0 to 7 of one bank keep it busy, while a stream
  // of enqueues waits for that bank and the guaranteed tenant in row 8 lives
  // on the credit of its sweep visits. Returns the guaranteed tenant.
  task automatic bank_monopoly(input int bank, output int guaranteed);
    int          busy [$];
    logic [63:0] word;
    realtime     start;
    realtime     stop;
    longint      epochs;
    int          visits;
    longint      credited;
    string       where = $sformatf("bank %0d", bank);

    guaranteed = HAZARD_GUARANTEED + bank;
    for (int row = 0; row < 8; row++) begin
      busy.push_back(BANKS * row + bank);
      tenant_weight(BANKS * row + bank, 2);
      fixed_size[BANKS * row + bank] = 2 << 5;
    end
    tenant_setup(guaranteed, 0, IDLE_CLASS, 0);
    reg_wr(ADDR_DROP_COUNT, 32'h0);
    foreach (busy[i]) repeat (4) enq_push(busy[i], ENQ_MAX);
    repeat (8) enq_push(guaranteed, ENQ_MAX);
    enq_wait_empty(2000);

    stream_gap_max = 0;
    traffic_on     = 1'b1;
    fork
      bank_stream(busy);
    join_none
    tenant_class(guaranteed, HAZARD_CLASS);
    start = reg_ack_rise;
    core_wait(HAZARD_CYCLES);
    tenant_class(guaranteed, IDLE_CLASS);
    stop = reg_ack_rise;
    traffic_on = 1'b0;

    note($sformatf("%s: longest gap between enqueue transfers %0d cycles", where, stream_gap_max));
    if (stream_gap_max > ENQ_GAP_MAX) begin
      fail($sformatf("%s: enqueues transferred %0d cycles apart, above %0d", where, stream_gap_max,
                     ENQ_GAP_MAX));
    end

    // Every credit visit either went out in grants or still stands in credit
    core_wait(300);
    tenant_read(guaranteed, word);
    credited = grant_total[guaranteed] + longint'(word_credit(word));
    epochs   = longint'((stop - start) / (core_period * EPOCH_RESET));
    visits   = int'(credited / HAZARD_INCREMENT);
    note($sformatf("%s: tenant %0d granted %0d bytes, credit %0d, over %0d epochs", where,
                   guaranteed, grant_total[guaranteed], word_credit(word), epochs));
    if (credited % HAZARD_INCREMENT != 0 || visits < epochs - 1 || visits > epochs + 1) begin
      fail($sformatf("%s: tenant %0d was credited %0d bytes in %0d epochs of %0d", where,
                     guaranteed, credited, epochs, HAZARD_INCREMENT));
    end
    if (grant_total[guaranteed] < longint'(visits - 1) * HAZARD_INCREMENT) begin
      fail($sformatf("%s: tenant %0d granted only %0d of %0d credited bytes", where, guaranteed,
                     grant_total[guaranteed], credited));
    end
    foreach (busy[i]) begin
      if (grant_total[busy[i]] == 0) fail($sformatf("%s: tenant %0d never granted", where, busy[i]));
      fixed_size[busy[i]] = 0;
      tenant_weight(busy[i], 31);
    end
    reg_expect(ADDR_DROP_COUNT, 32'h0, {where, ", DROP_COUNT"});
  endtask

  task automatic run_review_hazards;
    logic [63:0] word;
    logic [31:0] drops;
    int          kept [$];

    // (a) One bank at a time held by surplus grants, each with its own guaranteed tenant
    rate_class_write(HAZARD_CLASS, HAZARD_INCREMENT, 65535);
    for (int bank = 0; bank < BANKS; bank++) begin
      int guaranteed;
      bank_monopoly(bank, guaranteed);
      kept.push_back(guaranteed);
      wait_drained(20000, kept);
    end

    // (b) Weight 0 written while a surplus grant of the tenant may be in
    // flight, at every phase of its six-cycle loop
    reg_wr(ADDR_DROP_COUNT, 32'h0);
    repeat (3) enq_push(HAZARD_RACER, ENQ_MAX);
    for (int trial = 0; trial < HAZARD_TRIALS; trial++) begin
      longint seen;
      int     waited = 0;
      tenant_weight(HAZARD_RACER, 31);
      seen = grant_number[HAZARD_RACER];
      while (grant_number[HAZARD_RACER] == seen && waited < 200) begin
        core_point();
        waited++;
      end
      if (grant_number[HAZARD_RACER] == seen) fail($sformatf("trial %0d: no grant of the racer", trial));
      core_wait(trial);
      tenant_weight(HAZARD_RACER, 0);
      core_wait(20);
      if (backlog[HAZARD_RACER] < 8000) enq_push(HAZARD_RACER, ENQ_MAX);
    end
    reg_rd(ADDR_DROP_COUNT, drops);
    note($sformatf("%0d of %0d weight-0 writes dropped a grant", drops, HAZARD_TRIALS));
    if (drops == 0 || drops > HAZARD_TRIALS) begin
      fail($sformatf("DROP_COUNT %0d after %0d racing weight-0 writes", drops, HAZARD_TRIALS));
    end

    tenant_weight(HAZARD_RACER, 31);
    wait_drained(20000, kept);
    tenant_read(HAZARD_RACER, word);
    if (word[23:0] != 0 || word_credit(word) != 0 || word[53:41] > DEFICIT_MAX
        || word[58:54] != 31 || word[63:59] != 0) begin
      fail($sformatf("racer drained reads %s", word_text(word)));
    end
    check_counters("review_hazards");
  endtask
