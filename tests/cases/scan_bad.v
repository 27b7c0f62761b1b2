// =============================================================================
// scan_bad.v  Stitched stand-in top with two chain outputs crossed
// =============================================================================

// Input of the scan flush failure case only. Nine chains of two scan flops
// each, listed in scan_bad_chains.txt, with the ends of chains 2 and 3
// crossed at scan_out.
module ivory_sch (clk_core, clk_reg, rst_core_n, rst_reg_n, test_mode, scan_en, scan_in, scan_out, enq_valid, enq_tenant, enq_bytes, enq_ready, grant_valid, grant_tenant, grant_bytes, grant_ready, reg_req, reg_write, reg_addr, reg_wdata, reg_rdata, reg_ack);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input test_mode;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input enq_valid;
  input [9:0] enq_tenant;
  input [13:0] enq_bytes;
  output enq_ready;
  output grant_valid;
  output [9:0] grant_tenant;
  output [12:0] grant_bytes;
  input grant_ready;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  output reg_ack;
  wire [8:0] first_qn;
  wire [8:0] last_qn;

  SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn[0]));
  SDFHx1_ASAP7_75t_R chain_0_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[0]), .QN(last_qn[0]));
  SDFHx1_ASAP7_75t_R chain_1_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_qn[1]));
  SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[1]), .QN(last_qn[1]));
  SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first_qn[2]));
  SDFHx1_ASAP7_75t_R chain_2_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[2]), .QN(last_qn[2]));
  SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first_qn[3]));
  SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[3]), .QN(last_qn[3]));
  SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first_qn[4]));
  SDFHx1_ASAP7_75t_R chain_4_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[4]), .QN(last_qn[4]));
  SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first_qn[5]));
  SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[5]), .QN(last_qn[5]));
  SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first_qn[6]));
  SDFHx1_ASAP7_75t_R chain_6_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[6]), .QN(last_qn[6]));
  SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first_qn[7]));
  SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first_qn[7]), .QN(last_qn[7]));
  SDFHx1_ASAP7_75t_R chain_8_0 (.CLK(clk_reg), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(first_qn[8]));
  SDFHx1_ASAP7_75t_R chain_8_1 (.CLK(clk_reg), .D(1'b0), .SE(scan_en), .SI(first_qn[8]), .QN(last_qn[8]));

  assign scan_out = {last_qn[8:4], last_qn[2], last_qn[3], last_qn[1:0]};
  assign enq_ready = 1'b0;
  assign grant_valid = 1'b0;
  assign grant_tenant = 10'd0;
  assign grant_bytes = 13'd0;
  assign reg_rdata = 32'd0;
  assign reg_ack = 1'b0;
endmodule
