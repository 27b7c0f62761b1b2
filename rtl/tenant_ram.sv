// =============================================================================
// tenant_ram.sv  Tenant word SRAM wrapper, one bank
// =============================================================================

module tenant_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // Writes are full words
  fakeregfile_128x64 u_sram (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
