// =============================================================================
// tb_run_pick_order.svh  Pick order after a group's last tenant
// =============================================================================

  // ---------------------------------------------------------------------------
  // Grant order monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    int edge_number;
    int tenant;
    int bytes;
  } order_entry_t;

  bit           order_armed   = 1'b0;
  bit           order_started = 1'b0;
  longint       order_cycle   = 0;
  longint       order_origin  = 0;
  order_entry_t order_seen [$];

  // Edges count from the first enqueue transfer of a case, as in the timed
  // directed cases. Own counter, so the order against core_monitor is free.
  always @(posedge clk_core) begin : order_monitor
    order_cycle++;
    if (order_armed && !order_started && enq_valid && enq_ready) begin
      order_started = 1'b1;
      order_origin  = order_cycle;
    end
    if (order_armed && order_started && grant_valid && grant_ready) begin
      order_entry_t entry;
      entry.edge_number = int'(order_cycle - order_origin);
      entry.tenant = int'(grant_tenant);
      entry.bytes  = int'(grant_bytes);
      order_seen.push_back(entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Case layout
  // ---------------------------------------------------------------------------

  // Guaranteed-only tenants, weight 0, in banks 1, 4 and 6. Blocker i is
  // enqueued at edge i with 4,106 + i bytes and takes two grants, picked at
  // edges 6 + i and 12 + i. Guaranteed picks win, so the surplus pick waits
  // while the surplus bits of a case are set, and starts at edge 18 from the
  // pointer that the case sets up. The last blocker lies in bank 1.
  localparam int ORDER_BLOCKERS      = 6;
  localparam int ORDER_BLOCKER_BYTES = GRANT_MAX + 10;
  localparam int ORDER_CREDIT        = 60000;
  localparam int ORDER_GRANT_DELAY   = 5;
  localparam int ORDER_SETTLE        = 24;

  int order_blockers [ORDER_BLOCKERS] = '{4, 6, 12, 14, 20, 17};

  function automatic order_entry_t order_entry(input int edge_number, input int tenant, input int bytes);
    order_entry_t entry;
    entry.edge_number = edge_number;
    entry.tenant = tenant;
    entry.bytes  = bytes;
    return entry;
  endfunction

  // Surplus tenants follow the blockers at one enqueue per edge. The last of
  // them waits so that the 0-byte enqueue of the held tenant transfers at
  // hold_edge. Its bank is refused there by the grant picked at that edge,
  // and is held in the cycle after. A surplus tenant takes one grant of its
  // bytes, since every backlog lies within the weight-1 allowance of 32.
  task automatic pick_order_case(input string what, input int surplus [$], input int bytes [$],
                                 input int held_tenant, input int hold_edge,
                                 input order_entry_t expected [$]);
    int           surplus_edge = ORDER_BLOCKERS;
    order_entry_t wanted [$];
    int           waited       = 0;
    int           seen_index   = 0;
    int           wanted_index = 0;
    string        seen_text    = "";

    foreach (order_blockers[i]) begin
      enq_push(order_blockers[i], ORDER_BLOCKER_BYTES + i);
      wanted.push_back(order_entry(11 + i, order_blockers[i], GRANT_MAX));
      wanted.push_back(order_entry(17 + i, order_blockers[i], 10 + i));
    end
    foreach (surplus[i]) begin
      int idle = (i == surplus.size() - 1) ? hold_edge - surplus_edge - 1 : 0;
      enq_push(surplus[i], bytes[i], idle);
      surplus_edge++;
    end
    enq_push(held_tenant, 0);
    foreach (expected[i]) wanted.push_back(expected[i]);
    wanted.sort() with (item.edge_number);

    order_seen.delete();
    order_started = 1'b0;
    order_armed   = 1'b1;
    enq_wait_empty(200);
    while (order_seen.size() < wanted.size() && waited < 200) begin
      core_point();
      waited++;
    end
    core_wait(ORDER_SETTLE);
    order_armed = 1'b0;

    foreach (order_seen[i]) begin
      if (order_seen[i].edge_number >= 23) begin
        seen_text = {seen_text, $sformatf(" %0d@%0d", order_seen[i].tenant, order_seen[i].edge_number)};
      end
    end
    note($sformatf("%s: surplus grants%s", what, seen_text));

    // Compare edge by edge, and report every edge that differs
    while (seen_index < order_seen.size() || wanted_index < wanted.size()) begin
      bit has_seen   = seen_index < order_seen.size();
      bit has_wanted = wanted_index < wanted.size();
      int at;
      if (has_seen && (!has_wanted || order_seen[seen_index].edge_number <= wanted[wanted_index].edge_number)) begin
        at = order_seen[seen_index].edge_number;
      end else begin
        at = wanted[wanted_index].edge_number;
      end

      if (has_seen && has_wanted && order_seen[seen_index].edge_number == at
          && wanted[wanted_index].edge_number == at) begin
        if (order_seen[seen_index].tenant != wanted[wanted_index].tenant
            || order_seen[seen_index].bytes != wanted[wanted_index].bytes) begin
          fail($sformatf("%s: edge %0d grants tenant %0d (%0d bytes), expected tenant %0d (%0d bytes)",
                         what, at, order_seen[seen_index].tenant, order_seen[seen_index].bytes,
                         wanted[wanted_index].tenant, wanted[wanted_index].bytes));
        end
        seen_index++;
        wanted_index++;
      end else if (has_seen && order_seen[seen_index].edge_number == at) begin
        fail($sformatf("%s: edge %0d grants tenant %0d (%0d bytes), expected no grant", what, at,
                       order_seen[seen_index].tenant, order_seen[seen_index].bytes));
        seen_index++;
      end else begin
        fail($sformatf("%s: edge %0d has no grant, expected tenant %0d (%0d bytes)", what, at,
                       wanted[wanted_index].tenant, wanted[wanted_index].bytes));
        wanted_index++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // pick_order
  // ---------------------------------------------------------------------------

  // The grant of the pick registered at edge e transfers at edge e + 5, so
  // the picks of edges 18, 19 and 20 show at 23, 24 and 25. In each case the
  // pick of edge 20 comes from the P1 cycle that ends at edge 19, which used
  // the pointer moved by the winner of edge 18 (or the reset pointer), while
  // the bank of the second tenant in the pointer's group is held in the P2
  // cycle. Only a search at or above the pointer finds the third tenant.
  task automatic run_pick_order;
    int last = tenant_count - 1;

    foreach (order_blockers[i]) tenant_setup(order_blockers[i], 0, 0, ORDER_CREDIT);
    core_wait(ORDER_SETTLE);

    // Reset pointer 0: tenant 0 first, then tenant 2 past held bank 1
    pick_order_case("reset pointer", '{1, 2, 37, 0}, '{21, 22, 23, 20}, 9, 17,
                    '{order_entry(23, 0, 20), order_entry(24, 2, 22), order_entry(25, 37, 23),
                      order_entry(26, 1, 21)});

    // Winner 223 moves the pointer to 224, the first tenant of group 7
    pick_order_case("winner 223", '{227, 231, 251, 261, 223}, '{20, 21, 22, 23, 24}, 7, 18,
                    '{order_entry(23, 223, 24), order_entry(24, 227, 20), order_entry(25, 251, 22),
                      order_entry(26, 261, 23), order_entry(27, 231, 21)});

    // Winner TENANTS - 1 wraps the pointer to 0, and all of group 0 is searched
    pick_order_case($sformatf("winner %0d", last), '{3, 7, 27, 37, last}, '{20, 21, 22, 23, 24}, 15,
                    18,
                    '{order_entry(23, last, 24), order_entry(24, 3, 20), order_entry(25, 27, 22),
                      order_entry(26, 37, 23), order_entry(27, 7, 21)});

    // No later group offers a tenant, and the slot of edge 20 must not be lost
    pick_order_case("winner 223, no later group", '{227, 231, 251, 223}, '{20, 21, 22, 24}, 7, 18,
                    '{order_entry(23, 223, 24), order_entry(24, 227, 20), order_entry(25, 251, 22),
                      order_entry(27, 231, 21)});

    pick_order_case($sformatf("winner %0d, no later group", last), '{3, 7, 27, last},
                    '{20, 21, 22, 24}, 15, 18,
                    '{order_entry(23, last, 24), order_entry(24, 3, 20), order_entry(25, 27, 22),
                      order_entry(27, 7, 21)});

    check_counters("pick_order");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "pick_order, DROP_COUNT");
  endtask
