// =============================================================================
// clock_gate.sv  Integrated clock gate wrapper
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate so that synchronous resets reach the gated flops
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
