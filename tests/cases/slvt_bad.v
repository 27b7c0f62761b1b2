// =============================================================================
// slvt_bad.v  Netlist with 40% SLVT logic cells
// =============================================================================

// Four of the ten logic cells in the hierarchy are SLVT. The fill and tap
// cells and the macro would bring the share under 35% if they were counted.
module ivory_sch (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  wire n1, n2, n3, n4;

  leaf u_leaf_0 (.clk(clk_core), .d(a), .q(n1));
  leaf u_leaf_1 (.clk(clk_core), .d(n1), .q(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_out (.A(n4), .Y(y));
  TIELOx1_ASAP7_75t_R u_tie (.L());
  fakeregfile_128x64 u_sram ();
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
endmodule

module leaf (clk, d, q);
  input clk;
  input d;
  output q;
  wire qn, m;

  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(d), .QN(qn));
  INVx2_ASAP7_75t_SL u_inv (.A(qn), .Y(m));
  BUFx2_ASAP7_75t_R u_buf (.A(m), .Y(q));
endmodule
