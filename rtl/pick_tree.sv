// =============================================================================
// pick_tree.sv  Two-stage round-robin pick over both bitmaps
// =============================================================================

module pick_tree #(
  parameter int TENANTS = 1024
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [TENANTS-1:0] guar_bits,
  input  logic [TENANTS-1:0] surp_bits,
  input  logic [7:0]         bank_hold,
  input  logic               pick_allow,
  output logic               pick_valid,
  output logic [9:0]         pick_tenant,
  output logic               pick_guar
);

  localparam int BANKS      = 8;
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS     = TENANTS / GROUP_SIZE;
  localparam int MAPS       = 2;
  localparam int GUAR       = 0;
  localparam int SURP       = 1;

  localparam logic [9:0] LAST_TENANT = 10'(TENANTS - 1);

  // ---------------------------------------------------------------------------
  // Priority select
  // ---------------------------------------------------------------------------

  // Lowest valid entry and its payload, as a balanced tree of 2:1 selects
  function automatic logic [10:0] first_entry(input logic [31:0]      valid,
                                              input logic [31:0][9:0] payload);
    logic [31:0]      node_valid;
    logic [31:0][9:0] node_payload;
    node_valid   = valid;
    node_payload = payload;
    for (int step = 1; step < 32; step = step * 2) begin
      for (int node = 0; node < 32; node = node + 2 * step) begin
        node_payload[node] = node_valid[node] ? node_payload[node] : node_payload[node+step];
        node_valid[node]   = node_valid[node] | node_valid[node+step];
      end
    end
    return {node_valid[0], node_payload[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Registered winner
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]     winner_group;
  logic [GROUP_SIZE-1:0] winner_index;
  logic [MAPS-1:0]       winner_map;

  for (genvar group = 0; group < GROUPS; group++) begin : g_winner_group
    assign winner_group[group] = pick_valid & (pick_tenant[9:5] == 5'(group));
  end

  for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_winner_index
    assign winner_index[index] = (pick_tenant[4:0] == 5'(index));
  end

  assign winner_map[GUAR] = pick_valid & pick_guar;
  assign winner_map[SURP] = pick_valid & ~pick_guar;

  // ---------------------------------------------------------------------------
  // Round-robin pointers
  // ---------------------------------------------------------------------------

  // Each bitmap keeps the last tenant picked from it, and its pointer is that
  // tenant plus 1. The winner register bypasses the stored tenant in the cycle
  // after a pick, because the store itself loads one edge later. The plus 1 is
  // not added on this path. A last tenant at index 31 of its group moves the
  // pointer to index 0 of the next group, which is selected from the decoded
  // group instead.
  logic [MAPS-1:0]      last_clock;
  logic [MAPS-1:0][9:0] last_winner;
  logic [MAPS-1:0][9:0] last_tenant;

  for (genvar map = 0; map < MAPS; map++) begin : g_pointer
    clock_gate u_last_gate (
      .clk     (clk),
      .enable  (winner_map[map]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (last_clock[map])
    );

    always_ff @(posedge last_clock[map]) begin
      if (!rst_n) begin
        last_winner[map] <= LAST_TENANT;
      end else begin
        last_winner[map] <= pick_tenant;
      end
    end

    assign last_tenant[map] = winner_map[map] ? pick_tenant : last_winner[map];
  end

  // Pointer group and index
  logic [MAPS-1:0]             group_end;
  logic [MAPS-1:0][4:0]        pointer_group;
  logic [MAPS-1:0][GROUPS-1:0] last_group_hit;
  logic [MAPS-1:0][GROUPS-1:0] pointer_group_hit;

  for (genvar map = 0; map < MAPS; map++) begin : g_pointer_group
    assign group_end[map]     = &last_tenant[map][4:0];
    assign pointer_group[map] = group_end[map] ? 5'((32'(last_tenant[map][9:5]) + 1) % GROUPS) : last_tenant[map][9:5];

    for (genvar group = 0; group < GROUPS; group++) begin : g_hit
      assign last_group_hit[map][group]    = (last_tenant[map][9:5] == 5'(group));
      assign pointer_group_hit[map][group] = group_end[map] ? last_group_hit[map][(group+GROUPS-1)%GROUPS]
                                                            : last_group_hit[map][group];
    end
  end

  // ===========================================================================
  // P1
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Winner and hold mask
  // ---------------------------------------------------------------------------

  logic [TENANTS-1:0]           keep;
  logic [MAPS-1:0][TENANTS-1:0] masked_bits;

  for (genvar group = 0; group < GROUPS; group++) begin : g_keep_group
    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_keep_index
      assign keep[group*GROUP_SIZE+index] = ~(winner_group[group] & winner_index[index]) & ~bank_hold[index%BANKS];
    end
  end

  assign masked_bits[GUAR] = guar_bits & keep;
  assign masked_bits[SURP] = surp_bits & keep;

  // ---------------------------------------------------------------------------
  // Group search
  // ---------------------------------------------------------------------------

  logic [MAPS-1:0][GROUPS-1:0]      group_first_valid;
  logic [MAPS-1:0][GROUPS-1:0][4:0] group_first;
  logic [MAPS-1:0][GROUPS-1:0]      group_second_valid;
  logic [MAPS-1:0][GROUPS-1:0][4:0] group_second;

  for (genvar map = 0; map < MAPS; map++) begin : g_search_map
    for (genvar group = 0; group < GROUPS; group++) begin : g_search_group
      ffs32 u_ffs (
        .bits         (masked_bits[map][group*GROUP_SIZE +: GROUP_SIZE]),
        .first_valid  (group_first_valid[map][group]),
        .first        (group_first[map][group]),
        .second_valid (group_second_valid[map][group]),
        .second       (group_second[map][group])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer group
  // ---------------------------------------------------------------------------

  // The pointer group's tenants at or above the pointer go to P2 as a bit vector,
  // where they are searched once the P2 masks are known. The bits are taken
  // before the P1 mask, which is then applied to these 32 bits alone.
  logic [MAPS-1:0][GROUP_SIZE-1:0][GROUPS-1:0] head_terms;
  logic [MAPS-1:0][GROUP_SIZE-1:0]             head_bits;
  logic [MAPS-1:0][GROUP_SIZE-1:0]             above_pointer;
  logic [MAPS-1:0]                             head_winner_group;
  logic [MAPS-1:0][GROUPS-1:0]                 later_groups;
  logic [MAPS-1:0][4:0]                        head_group;

  for (genvar map = 0; map < MAPS; map++) begin : g_head_map
    logic [TENANTS-1:0] map_bits;

    assign map_bits = (map == GUAR) ? guar_bits : surp_bits;

    assign head_group[map]        = pointer_group[map];
    assign above_pointer[map]     = group_end[map] ? 32'hFFFF_FFFF : 32'hFFFF_FFFE << last_tenant[map][4:0];
    assign later_groups[map]      = GROUPS'(32'hFFFF_FFFE << pointer_group[map]);
    assign head_winner_group[map] = |(winner_group & pointer_group_hit[map]);

    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_head_index
      for (genvar group = 0; group < GROUPS; group++) begin : g_head_group
        assign head_terms[map][index][group] = map_bits[group*GROUP_SIZE+index] & pointer_group_hit[map][group];
      end

      assign head_bits[map][index] = (|head_terms[map][index])
                                   & above_pointer[map][index]
                                   & ~(head_winner_group[map] & winner_index[index])
                                   & ~bank_hold[index%BANKS];
    end
  end

  // ---------------------------------------------------------------------------
  // P1 registers
  // ---------------------------------------------------------------------------

  logic [MAPS-1:0][GROUPS-1:0]      p1_first_valid;
  logic [MAPS-1:0][GROUPS-1:0][4:0] p1_first;
  logic [MAPS-1:0][GROUPS-1:0]      p1_second_valid;
  logic [MAPS-1:0][GROUPS-1:0][4:0] p1_second;
  logic [MAPS-1:0][GROUP_SIZE-1:0]  p1_head_bits;
  logic [MAPS-1:0][4:0]             p1_head_group;
  logic [MAPS-1:0][GROUPS-1:0]      p1_later;

  // P1 has no reset. The core reset spans at least two edges, so P1 reloads
  // from the cleared bitmaps before it ends.
  always_ff @(posedge clk) begin
    p1_first_valid  <= group_first_valid;
    p1_first        <= group_first;
    p1_second_valid <= group_second_valid;
    p1_second       <= group_second;
    p1_head_bits    <= head_bits;
    p1_head_group   <= head_group;
    p1_later        <= later_groups;
  end

  // ===========================================================================
  // P2
  // ===========================================================================

  logic [MAPS-1:0]      map_valid;
  logic [MAPS-1:0][9:0] map_tenant;

  for (genvar map = 0; map < MAPS; map++) begin : g_select_map

    // -------------------------------------------------------------------------
    // Group candidates
    // -------------------------------------------------------------------------

    // The winner registered at the start of P2 may still stand first in its
    // group, so the second tenant replaces it.
    logic [31:0]      candidate_valid;
    logic [31:0]      later_valid;
    logic [31:0][9:0] candidate_tenant;

    for (genvar group = 0; group < 32; group++) begin : g_candidate
      if (group < GROUPS) begin : g_used
        logic first_taken;
        logic second_taken;
        logic first_ok;
        logic second_ok;

        assign first_taken  = winner_group[group] & (pick_tenant[4:0] == p1_first[map][group]);
        assign second_taken = winner_group[group] & (pick_tenant[4:0] == p1_second[map][group]);

        assign first_ok  = p1_first_valid[map][group] & ~first_taken & ~bank_hold[p1_first[map][group][2:0]];
        assign second_ok = p1_second_valid[map][group] & ~second_taken & ~bank_hold[p1_second[map][group][2:0]];

        assign candidate_valid[group]  = first_ok | second_ok;
        assign later_valid[group]      = candidate_valid[group] & p1_later[map][group];
        assign candidate_tenant[group] = {5'(group), first_ok ? p1_first[map][group] : p1_second[map][group]};
      end else begin : g_unused
        assign candidate_valid[group]  = 1'b0;
        assign later_valid[group]      = 1'b0;
        assign candidate_tenant[group] = '0;
      end
    end

    // -------------------------------------------------------------------------
    // Head of the pointer group
    // -------------------------------------------------------------------------

    logic [31:0]      head_valid;
    logic [31:0][9:0] head_tenant;
    logic             head_winner;

    assign head_winner = pick_valid & (pick_tenant[9:5] == p1_head_group[map]);

    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_head
      assign head_valid[index]  = p1_head_bits[map][index] & ~(head_winner & winner_index[index]) & ~bank_hold[index%BANKS];
      assign head_tenant[index] = {p1_head_group[map], 5'(index)};
    end

    // -------------------------------------------------------------------------
    // Round-robin order
    // -------------------------------------------------------------------------

    // The head comes first, then the groups above the pointer group, then all
    // groups from zero. The pointer group's own candidate closes the round.
    logic [10:0] head_pick;
    logic [10:0] later_pick;
    logic [10:0] wrap_pick;

    assign head_pick  = first_entry(head_valid, head_tenant);
    assign later_pick = first_entry(later_valid, candidate_tenant);
    assign wrap_pick  = first_entry(candidate_valid, candidate_tenant);

    assign map_valid[map]  = head_pick[10] | wrap_pick[10];
    assign map_tenant[map] = head_pick[10]  ? head_pick[9:0]
                           : later_pick[10] ? later_pick[9:0]
                           :                  wrap_pick[9:0];
  end

  // ---------------------------------------------------------------------------
  // Winner register
  // ---------------------------------------------------------------------------

  logic       next_valid;
  logic [9:0] next_tenant;
  logic       next_guar;

  assign next_guar   = map_valid[GUAR];
  assign next_valid  = (map_valid[GUAR] | map_valid[SURP]) & pick_allow;
  assign next_tenant = map_valid[GUAR] ? map_tenant[GUAR] : map_tenant[SURP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_tenant <= '0;
      pick_guar   <= 1'b0;
    end else begin
      pick_valid  <= next_valid;
      pick_tenant <= next_tenant;
      pick_guar   <= next_guar;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && next_valid) begin
      a_no_repeat    : assert (!pick_valid || next_tenant != pick_tenant);
      a_no_held_bank : assert (!bank_hold[next_tenant[2:0]]);
      a_in_range     : assert (int'(next_tenant) < TENANTS);
    end
  end

endmodule
