// =============================================================================
// asap7_cells.sv  Simulation models of the instantiated kit cells
// =============================================================================

// -----------------------------------------------------------------------------
// Integrated clock gate
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// -----------------------------------------------------------------------------
// Flop with asynchronous set and reset, inverted output
// -----------------------------------------------------------------------------

// RESETN drives QN high and SETN drives QN low, and SETN wins when both are
// low, as in the kit Liberty.
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic D,
  input  logic CLK,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
