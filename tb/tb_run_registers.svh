// =============================================================================
// tb_run_registers.svh  Register map and limit runs
// =============================================================================

  // ---------------------------------------------------------------------------
  // Register helpers
  // ---------------------------------------------------------------------------

  localparam int ENQ_INDEX   = 0;
  localparam int GRANT_INDEX = 1;
  localparam int BYTES_INDEX = 2;

  // A class that the runs below leave at increment 0 and cap 0
  localparam int IDLE_CLASS  = 30;

  function automatic logic [15:0] counter_address(input int index);
    case (index)
      ENQ_INDEX:   return ADDR_ENQ_COUNT;
      GRANT_INDEX: return ADDR_GRANT_COUNT;
      default:     return ADDR_GRANT_BYTES;
    endcase
  endfunction

  // A counter read during traffic lies between the counts at the rise of
  // reg_req and of reg_ack, less the count at an earlier clear, which itself
  // took effect somewhere within that clear's own access.
  task automatic expect_counter_window(input int index, input logic [31:0] cleared_early,
                                       input logic [31:0] cleared_late, input string what);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    reg_rd(counter_address(index), data);
    low  = snap_raise[index] - cleared_late;
    high = snap_ack[index] - cleared_early;
    if (data - low > high - low) begin
      fail($sformatf("%s: counter 0x%04h read %0d, outside %0d to %0d", what,
                     counter_address(index), data, low, high));
    end
  endtask

  task automatic expect_unmapped(input logic [15:0] address);
    reg_expect(address, 32'h0, $sformatf("unmapped address 0x%04h", address));
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  task automatic run_registers;
    int          probes [$];
    int          traffic [$];
    logic [63:0] word;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] write_only [4] = '{ADDR_WEIGHT, ADDR_CLASS, ADDR_CREDIT, ADDR_DEFICIT};
    logic [15:0] unmapped [10]  = '{16'h0018, 16'h001C, 16'h0038, 16'h00FC, 16'h0180,
                                    16'h0204, 16'h0220, 16'h0002, 16'h8004, 16'hFFFC};
    logic [31:0] clear_early [3];
    logic [31:0] clear_late  [3];
    int          deficit;

    // Reset values
    reg_expect(ADDR_CONTROL,       32'h1,   "reset value of CONTROL");
    reg_expect(ADDR_EPOCH_LEN,     32'h200, "reset value of EPOCH_LEN");
    reg_expect(ADDR_SHIFT,         32'h5,   "reset value of SURPLUS_SHIFT");
    reg_expect(ADDR_ERROR,         32'h0,   "reset value of ERROR");
    reg_expect(ADDR_ENQ_COUNT,     32'h0,   "reset value of ENQ_COUNT");
    reg_expect(ADDR_GRANT_COUNT,   32'h0,   "reset value of GRANT_COUNT");
    reg_expect(ADDR_GRANT_BYTES,   32'h0,   "reset value of GRANT_BYTES");
    reg_expect(ADDR_DROP_COUNT,    32'h0,   "reset value of DROP_COUNT");
    reg_expect(ADDR_SAT_COUNT,     32'h0,   "reset value of SAT_COUNT");
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0,   "reset value of OVERRUN_COUNT");
    reg_expect(ADDR_TENANT_SEL,    32'h0,   "reset value of TENANT_SEL");
    reg_expect(ADDR_WORD_HI,       32'h0,   "reset value of TENANT_WORD_HI");
    for (int c = 0; c < 32; c++) begin
      reg_expect(ADDR_RATE_CLASS + 16'(4 * c), 32'h0, $sformatf("reset value of RATE_CLASS[%0d]", c));
    end

    find_tenant_count();

    // Eight tenants at the top, one in each bank
    for (int k = 7; k >= 0; k--) probes.push_back(high_tenant(k));

    // Write-only registers read 0
    foreach (write_only[i]) reg_expect(write_only[i], 32'h0, "write-only read");

    // Read and write, with undefined bits
    reg_wr(ADDR_EPOCH_LEN, 32'hABCD_1234);
    reg_expect(ADDR_EPOCH_LEN, 32'h0000_1234, "EPOCH_LEN read back");
    reg_wr(ADDR_EPOCH_LEN, 32'(EPOCH_RESET));
    reg_wr(ADDR_SHIFT, 32'hFFFF_FFFA);
    reg_expect(ADDR_SHIFT, 32'h2, "SURPLUS_SHIFT read back");
    reg_wr(ADDR_SHIFT, 32'd5);
    reg_wr(ADDR_TENANT_SEL, 32'hFFFF_FFFF);
    // TENANT_SEL stores as many bits as tenant IDs need
    reg_expect(ADDR_TENANT_SEL, (32'd1 << $clog2(tenant_count)) - 32'd1, "TENANT_SEL read back");
    selected_tenant = -1;
    reg_wr(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing ones while clear");
    reg_wr(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_wr(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");

    // Unmapped addresses, decoded on all 16 bits
    foreach (unmapped[i]) expect_unmapped(unmapped[i]);
    reg_wr(16'h8004, 32'h0);
    reg_wr(16'h0006, 32'h0);
    reg_wr(16'h1010, 32'h7);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes to aliases");
    reg_expect(ADDR_SHIFT,   32'h5, "SURPLUS_SHIFT after a write to an alias");

    // Rate-class table
    for (int c = 0; c < 32; c++) begin
      reg_wr(ADDR_RATE_CLASS + 16'(4 * c), {16'(16'h8000 ^ (c * 16'h0421)), 16'(16'h1234 + c * 16'h0F0F)});
    end
    for (int c = 0; c < 32; c++) begin
      reg_expect(ADDR_RATE_CLASS + 16'(4 * c), {16'(16'h8000 ^ (c * 16'h0421)), 16'(16'h1234 + c * 16'h0F0F)},
                 $sformatf("RATE_CLASS[%0d] read back", c));
    end
    for (int c = 0; c < 32; c++) begin
      rate_class_write(c, 0, 0);
    end
    setup_rate_classes();

    // Epochs far below the sweep length overrun in every bank. The old epoch
    // may run to its end first, so the short length is held longer than that.
    reg_wr(ADDR_EPOCH_LEN, 32'd3);
    reg_expect(ADDR_EPOCH_LEN, 32'd3, "EPOCH_LEN below 16 read back");
    core_wait(700);
    reg_wr(ADDR_EPOCH_LEN, 32'(EPOCH_RESET));
    core_wait(700);
    reg_rd(ADDR_OVERRUN_COUNT, data);
    if (data == 0) fail("no sweep overrun counted with EPOCH_LEN at 3");
    reg_wr(ADDR_OVERRUN_COUNT, 32'h5A5A_5A5A);
    core_wait(700);
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after its clear");

    // Bounds of the specification's access time, at the default epoch length
    reg_direct_limit = 70.0;
    reg_tenant_limit = 120.0;

    // Sched enable
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL cleared");
    tenant_setup(probes[0], 31, IDLE_CLASS, 0);
    grants_scripted[probes[0]] = 1'b1;
    enq_push(probes[0], 9000);
    core_wait(300);
    deficit = plan_surplus(probes[0], 9000, 0, 31, 5);
    reg_wr(ADDR_CONTROL, 32'h1);
    wait_expected(600, "picks after CONTROL set");
    expect_word(probes[0], make_word(0, 0, deficit, 31, IDLE_CLASS), "after CONTROL set");

    // Field writes and commands on an idle tenant
    tenant_select(probes[1]);
    reg_wr(ADDR_WEIGHT,  32'hFFFF_FFFF);
    reg_wr(ADDR_CLASS,   32'hFFFF_FFFE);
    reg_wr(ADDR_CREDIT,  32'hFFFF_FFFF);
    reg_wr(ADDR_DEFICIT, 32'hFFFF_FFFF);
    expect_word(probes[1], make_word(0, -1, DEFICIT_MAX, 31, 30), "field writes of ones");
    reg_wr(ADDR_CREDIT,  32'h0001_0000);
    reg_wr(ADDR_DEFICIT, 32'h0000_1000);
    reg_wr(ADDR_WEIGHT,  32'h0000_0020);
    expect_word(probes[1], make_word(0, -65536, DEFICIT_MAX, 0, 30), "credit and deficit limits");
    reg_wr(ADDR_CREDIT,  32'h0000_FFFF);
    reg_wr(ADDR_DEFICIT, 32'd123);
    reg_wr(ADDR_CLASS,   32'd29);
    expect_word(probes[1], make_word(0, 65535, 123, 0, 29), "credit and deficit values");
    word = make_word(0, 65535, 123, 0, 29);
    reg_expect(ADDR_WEIGHT, 32'h0, "write-only read after field writes");
    reg_expect(ADDR_WORD_HI, word[63:32], "TENANT_WORD_HI held");

    // Parked tenants in every bank, with backlog that no grant takes
    for (int i = 2; i < probes.size(); i++) begin
      tenant_setup(probes[i], 0, IDLE_CLASS, 0);
      enq_push(probes[i], $urandom_range(ENQ_MAX, 1));
    end
    enq_wait_empty(100);
    clear_counters();

    // Counters, indirect reads and field writes during traffic
    traffic_without(probes, 128, 13);
    traffic = traffic_set;
    for (int k = 0; k < 16; k++) tenant_weight(traffic[k], $urandom_range(31, 1));
    traffic_on    = 1'b1;
    ready_percent = 85;
    fork
      traffic_source(60, 6000, 150_000);
    join_none
    core_wait(300);

    for (int round = 0; round < 3; round++) begin
      expect_counter_window(ENQ_INDEX,   32'h0, 32'h0, "ENQ_COUNT during traffic");
      expect_counter_window(GRANT_INDEX, 32'h0, 32'h0, "GRANT_COUNT during traffic");
      expect_counter_window(BYTES_INDEX, 32'h0, 32'h0, "GRANT_BYTES during traffic");
    end

    reg_wr(ADDR_GRANT_COUNT, 32'hFFFF_FFFF);
    clear_early = snap_raise;
    clear_late  = snap_ack;
    reg_wr(ADDR_GRANT_BYTES, 32'h0);
    clear_early[BYTES_INDEX] = snap_raise[BYTES_INDEX];
    clear_late[BYTES_INDEX]  = snap_ack[BYTES_INDEX];
    core_wait(200);
    expect_counter_window(GRANT_INDEX, clear_early[GRANT_INDEX], clear_late[GRANT_INDEX],
                          "GRANT_COUNT after a clear during traffic");
    expect_counter_window(BYTES_INDEX, clear_early[BYTES_INDEX], clear_late[BYTES_INDEX],
                          "GRANT_BYTES after a clear during traffic");

    for (int k = 0; k < 6; k++) begin
      int tenant = traffic[k];
      watch_tenant = tenant;
      tenant_select(tenant);
      reg_rd(ADDR_WORD_LO, low);
      if (longint'(low[23:0]) > watch_ack[0] - watch_raise[1]) begin
        fail($sformatf("busy tenant %0d read backlog %0d, above the %0d enqueued less granted",
                       tenant, low[23:0], watch_ack[0] - watch_raise[1]));
      end
      reg_rd(ADDR_WORD_HI, high);
      word = {high, low};
      if (word[58:54] != 5'(cfg_weight[tenant]) || word[63:59] != 5'(cfg_class[tenant])
          || word[53:41] > DEFICIT_MAX) begin
        fail($sformatf("busy tenant %0d read %s, configured weight %0d class %0d", tenant,
                       word_text(word), cfg_weight[tenant], cfg_class[tenant]));
      end
    end

    for (int i = 2; i < probes.size(); i++) begin
      tenant_select(probes[i]);
      reg_wr(ADDR_DEFICIT, 32'(100 * i));
      reg_wr(ADDR_CLASS, 32'(IDLE_CLASS - 1));
      enq_push(probes[i], 1000 + i);
      enq_wait_empty(100);
      expect_word(probes[i], make_word(backlog[probes[i]], 0, 100 * i, 0, IDLE_CLASS - 1),
                  "parked tenant during traffic");
    end

    // Exact counts once the ports are idle
    traffic_on = 1'b0;
    wait_drained(20000, probes);
    clear_counters();
    for (int k = 0; k < 40; k++) enq_push(traffic[k], $urandom_range(3000, 0), $urandom_range(3));
    wait_drained(4000, probes);
    check_counters("registers");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "registers, DROP_COUNT");
    reg_expect(ADDR_ERROR,      32'h0, "registers, ERROR");
  endtask

  // ---------------------------------------------------------------------------
  // limits
  // ---------------------------------------------------------------------------

  localparam int SATURATING_ENQUEUES = 1025;
  localparam int VISIT_FIRST         = 400;
  localparam int VISIT_STREAM        = 48;

  // One surplus-only tenant of weight 31 in each bank at the given shift,
  // granted while a stream of small enqueues of its own fills the other
  // slots of its bank, so that each visit reads a word that an enqueue has
  // just changed. Every grant is held to the visit formula.
  task automatic surplus_streams(input int shift, input int first);
    int tenants [$];

    reg_wr(ADDR_SHIFT, 32'(shift));
    visit_shift = shift;
    for (int bank = 0; bank < BANKS; bank++) begin
      int     tenant = first + bank;
      longint seen;
      int     waited = 0;

      tenants.push_back(tenant);
      tenant_weight(tenant, 31);
      visit_checked[tenant] = 1'b1;
      visit_deficit[tenant] = 0;
      repeat (3) enq_push(tenant, ENQ_MAX);

      seen = grant_number[tenant];
      while (grant_number[tenant] == seen && waited < 100) begin
        core_point();
        waited++;
      end
      repeat (VISIT_STREAM) enq_push(tenant, 64);
      enq_wait_empty(400);
    end

    for (int waited = 0; waited < 4000 && backlog_sum(tenants) != 0; waited++) core_point();
    if (backlog_sum(tenants) != 0) begin
      fail($sformatf("%0d bytes of the enqueue streams at shift %0d not granted",
                     backlog_sum(tenants), shift));
    end
    foreach (tenants[i]) begin
      expect_word(tenants[i], make_word(0, 0, visit_deficit[tenants[i]], 31, 0),
                  $sformatf("after the enqueue stream at shift %0d", shift));
      visit_checked[tenants[i]] = 1'b0;
    end
  endtask

  task automatic run_limits;
    int          saturated   = 333;
    int          second      = 334;
    int          idle        = 335;
    int          sized       = 336;
    int          clipped     = 337;
    int          overdrawn   = 338;
    int          surplus     = 339;
    int          capped [$]  = '{340, 341, 342, 343, 344, 345};
    int          credit;
    int          deficit;

    // Backlog saturation and the sticky error
    tenant_setup(saturated, 0, IDLE_CLASS, 0);
    tenant_setup(second, 0, IDLE_CLASS, 0);
    clear_counters();
    for (int k = 0; k < SATURATING_ENQUEUES + 4; k++) enq_push(saturated, ENQ_MAX);
    enq_wait_empty(2 * SATURATING_ENQUEUES);
    expect_word(saturated, make_word(BACKLOG_MAX, 0, 0, 0, IDLE_CLASS), "saturated backlog");
    reg_expect(ADDR_SAT_COUNT, 32'd5, "SAT_COUNT after five saturating enqueues");
    reg_expect(ADDR_ERROR, 32'h1 | (32'(saturated) << 16), "ERROR after saturation");

    for (int k = 0; k < SATURATING_ENQUEUES; k++) enq_push(second, ENQ_MAX);
    enq_wait_empty(2 * SATURATING_ENQUEUES);
    reg_expect(ADDR_ERROR, 32'h1 | (32'(saturated) << 16), "ERROR keeps the first tenant");
    reg_wr(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h1 | (32'(saturated) << 16), "ERROR after writing 1 to bit 1");
    reg_wr(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1 to bit 0");
    enq_push(second, 1);
    enq_wait_empty(100);
    reg_expect(ADDR_ERROR, 32'h1 | (32'(second) << 16), "ERROR after a new saturation");
    check_counters("limits, saturation");

    // An enqueue beyond the tenant count sets the range bit, when there is one
    if (tenant_count < TENANT_IDS) begin
      enq_push(tenant_count, 500);
      enq_wait_empty(100);
      reg_expect(ADDR_ERROR, 32'h3 | (32'(second) << 16), "ERROR after an enqueue out of range");
      reg_wr(ADDR_ERROR, 32'h2);
      reg_expect(ADDR_ERROR, 32'h1 | (32'(second) << 16), "ERROR after clearing the range bit");
      check_counters("limits, range");
    end

    // Zero-byte enqueues give no grant
    tenant_weight(idle, 17);
    grants_scripted[idle] = 1'b1;
    enq_push(idle, 0);
    enq_push(saturated, 0);
    enq_push(idle, 0, 40);
    core_wait(100);
    expect_word(idle, make_word(0, 0, 0, 17, 0), "after zero-byte enqueues");
    expect_word(saturated, make_word(BACKLOG_MAX, 0, 0, 0, IDLE_CLASS), "after a zero-byte enqueue");

    // Largest enqueue, the 4,096 clip and the overdraft, all guaranteed
    tenant_setup(sized, 0, IDLE_CLASS, 60000);
    tenant_setup(clipped, 0, IDLE_CLASS, 40000);
    tenant_setup(overdrawn, 0, IDLE_CLASS, 1);
    credit = plan_guaranteed(sized, ENQ_MAX, 60000);
    enq_push(sized, ENQ_MAX);
    wait_expected(200, "16,383-byte enqueue");
    expect_word(sized, make_word(0, credit, 0, 0, IDLE_CLASS), "after a 16,383-byte enqueue");

    credit = plan_guaranteed(clipped, 10000, 40000);
    enq_push(clipped, 10000);
    wait_expected(200, "4,096 clip");
    expect_word(clipped, make_word(0, credit, 0, 0, IDLE_CLASS), "after the 4,096 clip");

    credit = plan_guaranteed(overdrawn, GRANT_MAX, 1);
    enq_push(overdrawn, GRANT_MAX);
    wait_expected(200, "overdraft");
    enq_push(overdrawn, 100);
    core_wait(100);
    expect_word(overdrawn, make_word(100, -4095, 0, 0, IDLE_CLASS), "after the overdraft");

    // Largest surplus visit, and a deficit written at its limit
    reg_wr(ADDR_SHIFT, 32'd7);
    tenant_setup(surplus, 31, IDLE_CLASS, 0);
    reg_wr(ADDR_DEFICIT, 32'h1FFF);
    deficit = plan_surplus(surplus, ENQ_MAX + 101, DEFICIT_MAX, 31, 7);
    enq_push(surplus, ENQ_MAX);
    enq_push(surplus, 101);
    wait_expected(400, "surplus at shift 7");
    expect_word(surplus, make_word(0, 0, deficit, 31, IDLE_CLASS), "after surplus at shift 7");

    // Surplus visits behind enqueues in every bank
    surplus_streams(5, VISIT_FIRST);
    surplus_streams(7, VISIT_FIRST + BANKS);
    reg_wr(ADDR_SHIFT, 32'd5);
    visit_shift = 5;

    // Credit below, above and far below the cap, and the largest cap. The
    // enqueues above may have made a pass late, so overruns are cleared first.
    reg_wr(ADDR_OVERRUN_COUNT, 32'h0);
    rate_class_write(20, 1000, 3000);
    rate_class_write(21, 65535, 65535);
    rate_class_write(22, 50000, 65535);
    tenant_setup(capped[0], 0, 20, 0);
    tenant_setup(capped[1], 0, 20, 9000);
    tenant_setup(capped[2], 0, 20, -3000);
    tenant_setup(capped[3], 0, 21, 0);
    tenant_setup(capped[4], 0, 21, 65535);
    tenant_setup(capped[5], 0, 22, 30000);
    reg_wr(ADDR_EPOCH_LEN, 32'(tenant_count / BANKS + 8));
    core_wait(12 * EPOCH_RESET);
    reg_wr(ADDR_EPOCH_LEN, 32'(EPOCH_RESET));
    expect_word(capped[0], make_word(0, 3000,  0, 0, 20), "credit at the cap from 0");
    expect_word(capped[1], make_word(0, 9000,  0, 0, 20), "credit above the cap");
    expect_word(capped[2], make_word(0, 3000,  0, 0, 20), "credit at the cap from -3000");
    expect_word(capped[3], make_word(0, 65535, 0, 0, 21), "credit at the largest cap");
    expect_word(capped[4], make_word(0, 65535, 0, 0, 21), "credit kept at the largest cap");
    expect_word(capped[5], make_word(0, 65535, 0, 0, 22), "credit clipped at the cap");
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT with idle banks");

    reg_expect(ADDR_DROP_COUNT, 32'h0, "limits, DROP_COUNT");
    check_counters("limits");
  endtask
