// =============================================================================
// reg_bridge.sv  Register port handshake on the register clock
// =============================================================================

module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        req_flag,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_flag,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic req_q;
  logic ack_q;
  logic accept;
  logic complete;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_flag),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A request is taken only once the core has dropped the acknowledge of the
  // previous one, so an acknowledge still in flight after a reset of this
  // domain is never taken for the new request.
  assign accept   = reg_req & ~req_q & ~ack_q & ~ack_sync;
  assign complete = req_q & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (accept) begin
        req_q <= 1'b1;
      end else if (complete) begin
        req_q <= 1'b0;
      end
      if (complete) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign req_flag = req_q;
  assign reg_ack  = ack_q & rst_n;

  // ---------------------------------------------------------------------------
  // Held data
  // ---------------------------------------------------------------------------

  // No reset, so the data stays stable for the core across a reset of this
  // domain.
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata <= ack_rdata;
    end
  end

endmodule
