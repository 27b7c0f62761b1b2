// =============================================================================
// scan_flush_tb.sv  Shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // CHAINS, MAX_LENGTH and chain_length() come from the chain file
  `include "chains.svh"

  localparam int      COMPARE   = 96;
  localparam realtime HALF      = 5.0;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  // Both clocks shift together at the scan rate
  logic        shift_clock = 1'b0;
  logic [8:0]  scan_in     = '0;
  wire  [8:0]  scan_out;
  wire         enq_ready;
  wire         grant_valid;
  wire  [9:0]  grant_tenant;
  wire  [12:0] grant_bytes;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  ivory_sch dut (
    .clk_core     (shift_clock),
    .clk_reg      (shift_clock),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .enq_valid    (1'b0),
    .enq_tenant   (10'd0),
    .enq_bytes    (14'd0),
    .enq_ready    (enq_ready),
    .grant_valid  (grant_valid),
    .grant_tenant (grant_tenant),
    .grant_bytes  (grant_bytes),
    .grant_ready  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // One 16-bit LFSR per chain with its own seed, so that a chain swapped
  // with another or shortened shows a different sequence.
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  localparam int CYCLES = MAX_LENGTH + COMPARE;

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // The scan flop has only QN, so each stage inverts, and a chain of odd
  // length returns its input inverted.
  logic [15:0]       state    [CHAINS];
  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] sample;
  int                errors   [CHAINS];
  int                unknown  [CHAINS];
  int                inverted [CHAINS];
  int                failed   = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = 16'hACE1 ^ 16'(chain * 16'h1D35);
      errors[chain]   = 0;
      unknown[chain]  = 0;
      inverted[chain] = 0;
    end
    #(4 * HALF);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Compare before the edge
      sample = scan_out[CHAINS-1:0];
      for (int chain = 0; chain < CHAINS; chain++) begin
        int lag;
        logic expected;
        lag = cycle - chain_length(chain);
        if (lag >= 0 && lag < COMPARE) begin
          expected = sent[lag][chain] ^ logic'(chain_length(chain) % 2);
          if ($isunknown(sample[chain])) begin
            unknown[chain]++;
          end else if (sample[chain] !== expected) begin
            errors[chain]++;
          end
          if (sample[chain] === !expected) begin
            inverted[chain]++;
          end
        end
      end

      // Next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]     = state[chain][15];
        sent[cycle][chain] = state[chain][15];
        state[chain]       = lfsr_step(state[chain]);
      end

      #(HALF);
      shift_clock = 1'b1;
      #(HALF);
      shift_clock = 1'b0;
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0) begin
        $display("SCAN FLUSH chain %0d length %0d, %0d bits match", chain, chain_length(chain), COMPARE);
      end else begin
        string note;
        note = inverted[chain] == COMPARE ? ", every bit inverted" : "";
        failed++;
        $display("SCAN FLUSH ERROR chain %0d length %0d, %0d of %0d bits differ, %0d unknown%s", chain, chain_length(chain),
                 errors[chain], COMPARE, unknown[chain], note);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
