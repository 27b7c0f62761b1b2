// =============================================================================
// ffs32.sv  First and second set bit of a 32-bit word
// =============================================================================

module ffs32 (
  input  logic [31:0] bits,
  output logic        first_valid,
  output logic [4:0]  first,
  output logic        second_valid,
  output logic [4:0]  second
);

  // ---------------------------------------------------------------------------
  // Pairs
  // ---------------------------------------------------------------------------

  logic [15:0] pair_one;
  logic [15:0] pair_two;
  logic [15:0] pair_first;

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    assign pair_one[pair]   = bits[2*pair] | bits[2*pair+1];
    assign pair_two[pair]   = bits[2*pair] & bits[2*pair+1];
    assign pair_first[pair] = ~bits[2*pair];
  end

  // ---------------------------------------------------------------------------
  // Merge levels
  // ---------------------------------------------------------------------------

  // Each node covers 2**level bits and reports whether it holds at least one
  // and at least two set bits, with the index of the first and second.
  for (genvar level = 2; level <= 5; level++) begin : g_level
    localparam int NODES = 32 >> level;

    logic [NODES-1:0]            one;
    logic [NODES-1:0]            two;
    logic [NODES-1:0][level-1:0] first_index;
    logic [NODES-1:0][level-1:0] second_index;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic             low_one;
      logic             low_two;
      logic [level-2:0] low_first;
      logic [level-2:0] low_second;
      logic             high_one;
      logic             high_two;
      logic [level-2:0] high_first;
      logic [level-2:0] high_second;

      // Inputs from the level below
      if (level == 2) begin : g_from_pairs
        assign low_one     = pair_one[2*node];
        assign low_two     = pair_two[2*node];
        assign low_first   = pair_first[2*node];
        assign low_second  = 1'b1;
        assign high_one    = pair_one[2*node+1];
        assign high_two    = pair_two[2*node+1];
        assign high_first  = pair_first[2*node+1];
        assign high_second = 1'b1;
      end else begin : g_from_level
        assign low_one     = g_level[level-1].one[2*node];
        assign low_two     = g_level[level-1].two[2*node];
        assign low_first   = g_level[level-1].first_index[2*node];
        assign low_second  = g_level[level-1].second_index[2*node];
        assign high_one    = g_level[level-1].one[2*node+1];
        assign high_two    = g_level[level-1].two[2*node+1];
        assign high_first  = g_level[level-1].first_index[2*node+1];
        assign high_second = g_level[level-1].second_index[2*node+1];
      end

      // Merge low and high halves
      assign one[node] = low_one | high_one;
      assign two[node] = low_two | high_two | (low_one & high_one);

      assign first_index[node] = low_one ? {1'b0, low_first} : {1'b1, high_first};

      assign second_index[node] = low_two ? {1'b0, low_second}
                                : low_one ? {1'b1, high_first}
                                :           {1'b1, high_second};
    end
  end

  // ---------------------------------------------------------------------------
  // Root
  // ---------------------------------------------------------------------------

  assign first_valid  = g_level[5].one[0];
  assign first        = g_level[5].first_index[0];
  assign second_valid = g_level[5].two[0];
  assign second       = g_level[5].second_index[0];

endmodule
