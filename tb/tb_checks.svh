// =============================================================================
// tb_checks.svh  Reset models, port rules and assertions
// =============================================================================

  // ---------------------------------------------------------------------------
  // Domain reset models
  // ---------------------------------------------------------------------------

  // Each domain reset asserts at the first edge of its clock after the reset
  // input falls, also for a pulse between two edges, and releases at the third
  // edge after the input rises. The checks below hold the ports to that timing.
  bit     core_armed        = 1'b0;
  bit     core_dom_n        = 1'b1;
  bit     core_fell         = 1'b0;
  int     core_rise_edges   = 0;
  longint core_release_edge = 0;
  bit     init_pending      = 1'b1;
  bit     grants_blocked    = 1'b1;

  bit     reg_armed         = 1'b0;
  bit     reg_dom_n         = 1'b1;
  bit     reg_fell          = 1'b0;
  int     reg_rise_edges    = 0;

  always @(negedge rst_core_n) core_fell = 1'b1;
  always @(negedge rst_reg_n)  reg_fell  = 1'b1;

  function automatic void on_core_reset;
    clear_tracking();
    grants_blocked  = 1'b1;
    init_pending    = 1'b1;
    selected_tenant = 0;
  endfunction

  function automatic void update_core_domain;
    if (core_fell || !rst_core_n) begin
      if (core_dom_n) begin
        core_armed = 1'b1;
        on_core_reset();
      end
      core_dom_n      = 1'b0;
      core_rise_edges = rst_core_n ? 1 : 0;
      core_fell       = 1'b0;
    end else if (!core_dom_n) begin
      core_rise_edges++;
      if (core_rise_edges == 3) begin
        core_dom_n        = 1'b1;
        core_release_edge = core_cycle;
      end
    end
  endfunction

  function automatic void update_reg_domain;
    if (reg_fell || !rst_reg_n) begin
      reg_armed      = 1'b1;
      reg_dom_n      = 1'b0;
      reg_rise_edges = rst_reg_n ? 1 : 0;
      reg_fell       = 1'b0;
    end else if (!reg_dom_n) begin
      reg_rise_edges++;
      if (reg_rise_edges == 3) reg_dom_n = 1'b1;
    end
  endfunction

  task automatic wait_init_done;
    int waited = 0;
    while (init_pending && waited < 400) begin
      core_point();
      waited++;
    end
    if (init_pending) fail("enq_ready never rose after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Core ports at each edge
  // ---------------------------------------------------------------------------

  bit          stalled_grant  = 1'b0;
  logic [9:0]  stalled_tenant = '0;
  logic [12:0] stalled_bytes  = '0;

  // Runs before the edge's accounting, with the domain state of the cycle
  // that the edge ends
  function automatic void check_core_edge;
    if (!core_armed) return;
    if (!core_dom_n) begin
      if (enq_ready !== 1'b0) fail("enq_ready high while the core domain is in reset");
      if (grant_valid !== 1'b0) fail("grant_valid high while the core domain is in reset");
    end else begin
      if ($isunknown(enq_ready))   fail("enq_ready unknown after reset");
      if ($isunknown(grant_valid)) fail("grant_valid unknown after reset");
      if (grant_valid === 1'b1 && $isunknown({grant_tenant, grant_bytes})) begin
        fail("grant_tenant or grant_bytes unknown while grant_valid is high");
      end

      // Init sweep after a core reset
      if (init_pending) begin
        longint since = core_cycle - core_release_edge;
        if (enq_ready) begin
          if (since <= INIT_ROWS) begin
            fail($sformatf("enq_ready high %0d edges after the core reset release, within the init sweep",
                           since));
          end
          init_pending = 1'b0;
        end else if (since > INIT_LIMIT) begin
          fail($sformatf("enq_ready still low %0d edges after the core reset release", since));
          init_pending = 1'b0;
        end
      end

      if (grant_valid && grants_blocked) begin
        fail($sformatf("grant to tenant %0d offered after a core reset before any enqueue",
                       grant_tenant));
      end

      if (stalled_grant && !(grant_valid && grant_tenant == stalled_tenant
                             && grant_bytes == stalled_bytes)) begin
        fail($sformatf("grant to tenant %0d of %0d bytes changed before it was accepted",
                       stalled_tenant, stalled_bytes));
      end
    end

    if (grant_valid && (grant_bytes == 0 || grant_bytes > GRANT_MAX)) begin
      fail($sformatf("grant_bytes %0d to tenant %0d outside 1 to %0d",
                     grant_bytes, grant_tenant, GRANT_MAX));
    end
    if (grant_valid && int'(grant_tenant) >= tenant_count) begin
      fail($sformatf("grant to tenant %0d beyond the %0d tenants", grant_tenant, tenant_count));
    end

    stalled_grant  = grant_valid && !grant_ready;
    stalled_tenant = grant_tenant;
    stalled_bytes  = grant_bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port at each edge
  // ---------------------------------------------------------------------------

  function automatic void check_reg_edge;
    if (!reg_armed) return;
    if (!reg_dom_n) begin
      if (reg_ack !== 1'b0) fail("reg_ack high while the register domain is in reset");
    end else begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (reg_ack && !reg_ack_sampled && !reg_req_sampled) begin
        fail("reg_ack rose with no request outstanding");
      end
      if (!reg_ack && reg_ack_sampled && reg_req_sampled) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && reg_read_pending && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown while reg_ack is high after a read");
      end
      if (reg_ack && reg_ack_sampled && reg_read_pending && reg_rdata !== reg_rdata_sampled) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high",
                       reg_rdata_sampled, reg_rdata));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs change only at clock edges
  // ---------------------------------------------------------------------------

  always @(enq_ready or grant_valid or grant_tenant or grant_bytes) begin
    if (core_armed && $realtime != core_edge_time) begin
      fail($sformatf("core output changed at %0.3f ns, between clk_core edges", $realtime));
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (reg_armed && $realtime != reg_edge_time) begin
      fail($sformatf("register output changed at %0.3f ns, between clk_reg edges", $realtime));
    end
  end

  // ---------------------------------------------------------------------------
  // Grant port assertions
  // ---------------------------------------------------------------------------

  // An offered grant holds until it is taken, unless the core reset removes it
  property grant_holds;
    @(posedge clk_core) disable iff (!core_armed || !core_dom_n)
      grant_valid && !grant_ready |=> grant_valid && $stable(grant_tenant) && $stable(grant_bytes);
  endproperty

  property grant_budget;
    @(posedge clk_core) disable iff (!core_armed || !core_dom_n)
      grant_valid |-> grant_bytes >= 13'd1 && grant_bytes <= 13'(GRANT_MAX);
  endproperty

  assert property (grant_holds) else fail("grant_holds: grant changed while it waited");
  assert property (grant_budget) else fail("grant_budget: grant_bytes outside 1 to 4096");

  // While the port has never stalled, a grant reaches the port a fixed time
  // after its pick, so two grants of one tenant closer than the loop mean two
  // grants in flight at once.
  for (genvar distance = 1; distance < LOOP_CYCLES; distance++) begin : one_in_flight
    assert property (@(posedge clk_core) disable iff (!spacing_armed || !core_dom_n)
                     grant_valid && grant_ready |->
                     !($past(grant_valid && grant_ready, distance)
                       && $past(grant_tenant, distance) == grant_tenant))
      else fail($sformatf("one_in_flight: tenant %0d granted twice within %0d edges",
                          grant_tenant, distance));
  end
