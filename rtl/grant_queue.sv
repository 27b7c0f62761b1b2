// =============================================================================
// grant_queue.sv  Grant FIFO, pick credit and grant port
// =============================================================================

module grant_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gnt_valid,
  input  logic [9:0]  gnt_tenant,
  input  logic [12:0] gnt_bytes,
  input  logic        gnt_drop,
  input  logic        pick_valid,
  output logic        credit_ok,
  output logic        grant_valid,
  output logic [9:0]  grant_tenant,
  output logic [12:0] grant_bytes,
  input  logic        grant_ready,
  output logic        accept_event,
  output logic [12:0] accept_bytes
);

  localparam int DEPTH   = 8;
  localparam int BUFFERS = DEPTH - 1;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic [9:0]  out_tenant;
  logic [12:0] out_bytes;
  logic        accept;
  logic        out_free;

  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  fill;
  logic        buffer_pop;
  logic        buffer_push;
  logic        direct;
  logic [BUFFERS-1:0][9:0]  buffer_tenant;
  logic [BUFFERS-1:0][12:0] buffer_bytes;

  assign grant_valid  = out_valid & rst_n;
  assign grant_tenant = out_tenant;
  assign grant_bytes  = out_bytes;
  assign accept       = grant_valid & grant_ready;
  assign out_free     = ~out_valid | accept;

  // A grant goes straight to the output register when nothing is queued
  assign buffer_pop  = out_free & (fill != '0);
  assign direct      = gnt_valid & out_free & (fill == '0);
  assign buffer_push = gnt_valid & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~out_free | buffer_pop | direct;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      out_tenant <= buffer_tenant[read_ptr];
      out_bytes  <= buffer_bytes[read_ptr];
    end else if (direct) begin
      out_tenant <= gnt_tenant;
      out_bytes  <= gnt_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue behind the output register
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < BUFFERS; i++) begin : g_entry
    logic        entry_clk;
    logic [9:0]  entry_tenant;
    logic [12:0] entry_bytes;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (buffer_push & (write_ptr == 3'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tenant <= gnt_tenant;
      entry_bytes  <= gnt_bytes;
    end

    assign buffer_tenant[i] = entry_tenant;
    assign buffer_bytes[i]  = entry_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      fill      <= '0;
    end else begin
      if (buffer_pop) begin
        read_ptr <= (read_ptr == 3'(BUFFERS - 1)) ? '0 : read_ptr + 3'd1;
      end
      if (buffer_push) begin
        write_ptr <= (write_ptr == 3'(BUFFERS - 1)) ? '0 : write_ptr + 3'd1;
      end
      fill <= fill + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Pick credit
  // ---------------------------------------------------------------------------

  // One credit per entry. A pick takes one the cycle after it is registered,
  // so credit_ok holds one back for a pick registered at the same edge.
  logic [3:0] credit;
  logic [3:0] credit_next;

  assign credit_next = credit - 4'(pick_valid) + 4'(accept) + 4'(gnt_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= 4'(DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credit    <= credit_next;
      credit_ok <= (credit_next > 4'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Accept events
  // ---------------------------------------------------------------------------

  // Registered here, since grant_ready arrives late from the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
    end else begin
      accept_event <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_bytes <= out_bytes;
  end

endmodule
