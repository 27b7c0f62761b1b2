// =============================================================================
// ivory_pkg.sv  Tenant word layout and shared constants
// =============================================================================

package ivory_pkg;

  // Tenant word fields
  localparam int BACKLOG_LSB = 0;
  localparam int BACKLOG_W   = 24;
  localparam int CREDIT_LSB  = 24;
  localparam int CREDIT_W    = 17;
  localparam int DEFICIT_LSB = 41;
  localparam int DEFICIT_W   = 13;
  localparam int WEIGHT_LSB  = 54;
  localparam int WEIGHT_W    = 5;
  localparam int CLASS_LSB   = 59;
  localparam int CLASS_W     = 5;

  // Word written by the init sweep: weight 1, all else zero
  localparam logic [63:0] RESET_WORD = 64'h0040_0000_0000_0000;

  // Size limits
  localparam int GRANT_MAX   = 4096;
  localparam int DEFICIT_MAX = 4095;
  localparam int BACKLOG_MAX = 32'h00FF_FFFF;

  // Register tenant access operations
  localparam logic [2:0] TN_READ    = 3'd0;
  localparam logic [2:0] TN_WEIGHT  = 3'd1;
  localparam logic [2:0] TN_CLASS   = 3'd2;
  localparam logic [2:0] TN_CREDIT  = 3'd3;
  localparam logic [2:0] TN_DEFICIT = 3'd4;

endpackage
