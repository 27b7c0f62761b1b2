// =============================================================================
// reset_x_bad.sv  Stand-in top whose enq_ready flag lacks a reset
// =============================================================================

// Input of the reset check's failure case only. Every output but enq_ready
// is reset, so every error that the check reports concerns enq_ready.
module ivory_sch (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        enq_valid,
  input  logic [9:0]  enq_tenant,
  input  logic [13:0] enq_bytes,
  output logic        enq_ready,
  output logic        grant_valid,
  output logic [9:0]  grant_tenant,
  output logic [12:0] grant_bytes,
  input  logic        grant_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  assign scan_out = '0;

  // Ready flag without reset
  always_ff @(posedge clk_core) begin
    if (enq_valid && enq_ready) begin
      enq_ready <= 1'b0;
    end else if (!enq_ready) begin
      enq_ready <= 1'b1;
    end
  end

  // Grant register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_valid  <= 1'b0;
      grant_tenant <= '0;
      grant_bytes  <= '0;
    end else if (!grant_valid || grant_ready) begin
      grant_valid  <= enq_valid;
      grant_tenant <= enq_tenant;
      grant_bytes  <= 13'(enq_bytes);
    end
  end

  // Register acknowledge
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= {reg_write, 15'd0, reg_addr};
    end
  end

endmodule
