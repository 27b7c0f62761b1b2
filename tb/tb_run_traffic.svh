// =============================================================================
// tb_run_traffic.svh  Workload, latency and backpressure runs
// =============================================================================

  // ---------------------------------------------------------------------------
  // Shared traffic helpers
  // ---------------------------------------------------------------------------

  // A step of 37 is odd, so consecutive tenants of a set fall in every bank in turn
  function automatic void spread_tenants(input int count, input int first, ref int tenants [$]);
    tenants.delete();
    for (int k = 0; k < count; k++) begin
      tenants.push_back((first + 37 * k) % tenant_count);
    end
  endfunction

  // Mostly single frames, some jumbo frames and a few large batches
  function automatic int packet_bytes;
    int draw = $urandom_range(99);
    if (draw < 80) return $urandom_range(1518, 64);
    if (draw < 97) return $urandom_range(9000, 1519);
    return $urandom_range(ENQ_MAX, 9001);
  endfunction

  bit traffic_on = 1'b0;
  int traffic_set [$];

  // Keeps at most two requests ahead of the enqueue port, with an enqueue in
  // about percent of the cycles while the bench holds less than the backlog
  // limit, so that the drain at the end stays short.
  task automatic traffic_source(input int percent, input int max_bytes, input longint limit);
    while (traffic_on) begin
      core_point();
      if (enq_queue.size() < 2 && total_backlog < limit && $urandom_range(99) < percent) begin
        int tenant = traffic_set[$urandom_range(traffic_set.size() - 1)];
        int bytes  = packet_bytes();
        if (bytes > max_bytes) bytes = $urandom_range(max_bytes, 1);
        enq_push(tenant, bytes);
      end
    end
  endtask

  // Class 0 gives no credit and classes 1 to 7 a guaranteed rate
  task automatic setup_rate_classes;
    rate_class_write(1, 1000,  4000);
    rate_class_write(2, 2000,  8000);
    rate_class_write(3, 4000,  16000);
    rate_class_write(4, 6000,  12000);
    rate_class_write(5, 8000,  32000);
    rate_class_write(6, 12000, 24000);
    rate_class_write(7, 32000, 65535);
  endtask

  task automatic check_drained_state(input int tenants [$], input string what);
    int sample [$];
    foreach (tenants[i]) begin
      if (i % 16 == 0) sample.push_back(tenants[i]);
    end
    check_backlogs(sample, what);
    check_counters(what);
    reg_expect(ADDR_DROP_COUNT, 32'h0, {what, ", DROP_COUNT"});
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  localparam int     WORKLOAD_TENANTS = 320;
  localparam int     WORKLOAD_WARMUP  = 1000;
  localparam int     WORKLOAD_CYCLES  = 8000;
  localparam longint WORKLOAD_LIMIT   = 400_000;

  task automatic run_workload;
    int     tenants [$];
    real    rate;
    real    loaded_rate;
    real    enqueued_rate;
    longint enqueues;
    longint grants;

    spread_tenants(WORKLOAD_TENANTS, 5, tenants);
    setup_rate_classes();
    spacing_armed = 1'b1;

    // One configured tenant in four gets a rate class. Every weight stays above
    // zero, so a tenant is eligible exactly while the bench holds backlog for it.
    for (int k = 0; k < 64; k++) begin
      int tenant = tenants[k];
      tenant_weight(tenant, $urandom_range(31, 1));
      if (k % 4 == 0) begin
        tenant_class(tenant, $urandom_range(7, 1));
        tenant_credit(tenant, $urandom_range(8000, 1));
      end
    end

    traffic_set = tenants;
    traffic_on  = 1'b1;
    fork
      traffic_source(50, ENQ_MAX, WORKLOAD_LIMIT);
    join_none

    core_wait(WORKLOAD_WARMUP);
    enqueues     = mirror_enq;
    grants       = mirror_grants;
    // The power window is the measured stretch of sustained traffic
    rate_measure = 1'b1;
    $display("FIGURE power_from_ns %0.1f", $realtime);
    core_wait(WORKLOAD_CYCLES);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    rate_measure = 1'b0;
    traffic_on   = 1'b0;
    note($sformatf("%0d enqueues, %0d grants and %0d eligible tenants at the end of %0d cycles",
                   mirror_enq - enqueues, mirror_grants - grants, eligible_count, WORKLOAD_CYCLES));

    if (rate_cycles == 0) begin
      fail("no cycle with eight eligible tenants, grant rate not measured");
    end else begin
      rate = real'(rate_grants) / real'(rate_cycles);
      note($sformatf("%0d grants in %0d cycles with eight or more eligible tenants",
                     rate_grants, rate_cycles));
      if (rate_grants != rate_cycles) begin
        fail($sformatf("grant rate %0.4f below 1.0", rate));
      end
    end

    wait_drained(40000);
    check_drained_state(tenants, "workload");

    // The figure is the lowest rate of the three. The one-bank rates are held
    // to the goal by the sign-off limits alone, so they do not fail the run.
    one_bank_phases(loaded_rate, enqueued_rate);
    note($sformatf("grant rate, workload                   %0.4f", rate));
    note($sformatf("grant rate, one bank, backlog loaded   %0.4f", loaded_rate));
    note($sformatf("grant rate, one bank, enqueues running %0.4f", enqueued_rate));
    if (loaded_rate < rate) rate = loaded_rate;
    if (enqueued_rate < rate) rate = enqueued_rate;
    $display("FIGURE grant_rate %0.4f", rate);
  endtask

  // ---------------------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------------------

  localparam int LATENCY_TENANTS = 48;
  localparam int LATENCY_PAIRS   = 16;
  localparam int PIPELINE_CYCLES = 11;

  // First tenant of two idle rows in one bank, neither of them used before
  function automatic int idle_pair(input int bank, input int used [$]);
    for (int row = 0; row + 1 < tenant_count / BANKS; row++) begin
      int tenant = BANKS * row + bank;
      if (!(tenant inside {used}) && !(tenant + BANKS inside {used})) return tenant;
    end
    return -1;
  endfunction

  // The shortest epoch keeps the sweep busy in every bank while the idle
  // tenants are enqueued one at a time, and then in pairs.
  task automatic run_latency;
    int     tenants [$];
    int     epoch_floor = tenant_count / BANKS + 8;
    longint single_max;

    spread_tenants(LATENCY_TENANTS, 11, tenants);
    reg_wr(ADDR_EPOCH_LEN, 32'(epoch_floor));
    rate_class_write(1, 3000, 60000);
    spacing_armed = 1'b1;

    // Even tenants are guaranteed only, odd tenants surplus only
    foreach (tenants[i]) begin
      if (i % 2 == 0) begin
        tenant_setup(tenants[i], 0, 1, $urandom_range(40000, 20000));
      end else begin
        tenant_weight(tenants[i], $urandom_range(31, 8));
      end
    end

    latency_track = 1'b1;
    foreach (tenants[i]) begin
      int tenant = tenants[i];
      int bytes  = (i % 2 == 0) ? $urandom_range(ENQ_MAX, 1) : $urandom_range(3000, 1);
      int waited = 0;
      core_wait($urandom_range(epoch_floor, 8));
      enq_push(tenant, bytes);
      enq_wait_empty(20);
      while (backlog[tenant] != 0 && waited < 2000) begin
        core_point();
        waited++;
      end
      if (backlog[tenant] != 0) begin
        fail($sformatf("tenant %0d still holds %0d bytes after %0d cycles",
                       tenant, backlog[tenant], waited));
      end
    end
    single_max  = latency_max;
    latency_max = 0;

    // Two idle tenants of one bank enqueued at consecutive edges, each with
    // one surplus visit of at most 32 bytes. The sweep keeps its pace in a
    // bank this quiet, so it never goes ahead of the second enqueue, and both
    // grants take exactly the pipeline's 11 cycles.
    for (int p = 0; p < LATENCY_PAIRS; p++) begin
      int first = idle_pair(p % BANKS, tenants);
      int pair [2];
      int waited = 0;
      pair = '{first, first + BANKS};
      tenants.push_back(pair[0]);
      tenants.push_back(pair[1]);
      core_wait($urandom_range(epoch_floor, 8));
      foreach (pair[m]) enq_push(pair[m], $urandom_range(32, 1));
      enq_wait_empty(20);
      while (backlog[pair[0]] + backlog[pair[1]] != 0 && waited < 200) begin
        core_point();
        waited++;
      end
      if (backlog[pair[0]] + backlog[pair[1]] != 0) begin
        fail($sformatf("tenants %0d and %0d still hold bytes after %0d cycles", pair[0], pair[1],
                       waited));
      end
    end
    latency_track = 1'b0;
    core_wait(16);

    note($sformatf("%0d first grants, %0d to %0d cycles, pairs in one bank at most %0d",
                   latency_count, latency_min, single_max > latency_max ? single_max : latency_max,
                   latency_max));
    if (latency_count != LATENCY_TENANTS + 2 * LATENCY_PAIRS) begin
      fail($sformatf("%0d first grants measured, expected %0d", latency_count,
                     LATENCY_TENANTS + 2 * LATENCY_PAIRS));
    end
    if (latency_max > PIPELINE_CYCLES) begin
      fail($sformatf("first grant of a tenant enqueued in a pair after %0d cycles, above %0d",
                     latency_max, PIPELINE_CYCLES));
    end
    if (single_max > latency_max) latency_max = single_max;
    $display("FIGURE first_grant_cycles %0d", latency_max);
    check_counters("latency");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "latency, DROP_COUNT");
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------

  localparam int BACKPRESSURE_TENANTS = 128;

  task automatic run_backpressure;
    int tenants [$];
    spread_tenants(BACKPRESSURE_TENANTS, 3, tenants);
    setup_rate_classes();
    for (int k = 0; k < 24; k++) begin
      tenant_weight(tenants[k], $urandom_range(31, 1));
      if (k % 3 == 0) tenant_class(tenants[k], $urandom_range(7, 1));
    end

    traffic_set = tenants;
    traffic_on  = 1'b1;
    fork
      traffic_source(60, 6000, 200_000);
    join_none

    // Long stalls, single-cycle toggling and partial rates in turn
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 4)
        0: begin
          ready_percent = 0;
          core_wait($urandom_range(600, 200));
        end
        1: begin
          ready_percent = 100;
          core_wait($urandom_range(120, 20));
        end
        2: begin
          ready_percent = 50;
          core_wait(400);
        end
        default: begin
          ready_percent = (phase % 8 == 3) ? 10 : 90;
          core_wait(300);
        end
      endcase
    end

    traffic_on    = 1'b0;
    ready_percent = 100;
    wait_drained(40000);
    check_drained_state(tenants, "backpressure");
  endtask
