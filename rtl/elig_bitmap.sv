// =============================================================================
// elig_bitmap.sv  Guaranteed and surplus eligibility bitmaps
// =============================================================================

module elig_bitmap #(
  parameter int TENANTS = 1024
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         upd_valid,
  input  logic [7:0][6:0]    upd_row,
  input  logic [7:0]         upd_guar,
  input  logic [7:0]         upd_surp,
  input  logic               pick_valid,
  input  logic [9:0]         pick_tenant,
  output logic [TENANTS-1:0] guar_bits,
  output logic [TENANTS-1:0] surp_bits
);

  localparam int BANKS          = 8;
  localparam int GROUP_SIZE     = 32;
  localparam int GROUPS         = TENANTS / GROUP_SIZE;
  localparam int ROWS           = TENANTS / BANKS;
  localparam int GROUP_ROWS     = GROUP_SIZE / BANKS;

  // ---------------------------------------------------------------------------
  // Row decode per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][ROWS-1:0] row_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign row_write[bank][row] = upd_valid[bank] & (upd_row[bank] == 7'(row));
    end
  end

  // ---------------------------------------------------------------------------
  // Pick clear decode
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]     clear_group;
  logic [GROUP_SIZE-1:0] clear_index;

  for (genvar group = 0; group < GROUPS; group++) begin : g_clear_group
    assign clear_group[group] = pick_valid & (pick_tenant[9:5] == 5'(group));
  end

  for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_clear_index
    assign clear_index[index] = (pick_tenant[4:0] == 5'(index));
  end

  // ---------------------------------------------------------------------------
  // Tenant groups
  // ---------------------------------------------------------------------------

  // Both bitmaps of a group share one clock gate. A group is clocked when a
  // bank writes one of its four rows or the pick clear falls in it.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [BANKS-1:0]      bank_touch;
    logic                  group_enable;
    logic                  group_clock;
    logic [GROUP_SIZE-1:0] guar_group;
    logic [GROUP_SIZE-1:0] surp_group;
    logic [GROUP_SIZE-1:0] guar_next;
    logic [GROUP_SIZE-1:0] surp_next;

    // Group enable
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_touch
      assign bank_touch[bank] = upd_valid[bank] & (upd_row[bank][6:2] == 5'(group));
    end

    assign group_enable = (|bank_touch) | clear_group[group];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    // Next state, with the pick clear winning over a bank write
    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_bit
      localparam int BANK = index % BANKS;
      localparam int ROW  = group * GROUP_ROWS + index / BANKS;

      logic write;
      logic clear;

      assign write = row_write[BANK][ROW];
      assign clear = clear_group[group] & clear_index[index];

      assign guar_next[index] = ~clear & (write ? upd_guar[BANK] : guar_group[index]);
      assign surp_next[index] = ~clear & (write ? upd_surp[BANK] : surp_group[index]);
    end

    always_ff @(posedge group_clock) begin
      if (!rst_n) begin
        guar_group <= '0;
        surp_group <= '0;
      end else begin
        guar_group <= guar_next;
        surp_group <= surp_next;
      end
    end

    assign guar_bits[group*GROUP_SIZE +: GROUP_SIZE] = guar_group;
    assign surp_bits[group*GROUP_SIZE +: GROUP_SIZE] = surp_group;
  end

endmodule
