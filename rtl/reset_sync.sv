// =============================================================================
// reset_sync.sv  Reset synchronizer with asynchronous capture
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic rst_q_n;

  // Capture stages
  // The kit flop has only QN, so the second stage is forced through SETN
  // instead of RESETN and takes QN of the first stage without an inverter.
  // Both stages are held by the raw reset, so a pulse shorter than a clock
  // period is still caught.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .D      (1'b1),
    .CLK    (clk),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .D      (stage1_qn),
    .CLK    (clk),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage2_qn)
  );

  // Output flop
  // The domain reset changes only on clock edges, for assertion and release,
  // so the ports it gates stop on the same edge as the logic.
  always_ff @(posedge clk) begin
    rst_q_n <= stage2_qn;
  end

  // Test bypass
  assign rst_out_n = test_mode ? rst_in_n : rst_q_n;

endmodule
