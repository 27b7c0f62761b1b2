// =============================================================================
// enq_ingress.sv  Enqueue port skid buffer and bank request
// =============================================================================

module enq_ingress #(
  parameter int TENANTS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        enq_valid,
  input  logic [9:0]  enq_tenant,
  input  logic [13:0] enq_bytes,
  output logic        enq_ready,
  output logic        head_valid,
  output logic [9:0]  head_tenant,
  output logic [13:0] head_bytes,
  input  logic        init_active,
  input  logic        pick_valid,
  input  logic [2:0]  pick_bank,
  input  logic [7:0]  sweep_urgent,
  input  logic        reg_urgent,
  input  logic [2:0]  reg_bank,
  output logic        head_ack,
  output logic [7:0]  enq_hold,
  output logic        enq_event,
  output logic        range_event
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic        handshake;
  logic        in_range;
  logic        push;
  logic        pop;

  logic        head_full;
  logic        tail_full;
  logic [9:0]  tail_tenant;
  logic [13:0] tail_bytes;

  assign enq_ready = ready_q & rst_n & init_done;
  assign handshake = enq_valid & enq_ready;
  assign in_range  = ({1'b0, enq_tenant} < 11'(TENANTS));
  assign push      = handshake & in_range;
  assign pop       = head_full & head_ack;

  // ---------------------------------------------------------------------------
  // Bank acceptance
  // ---------------------------------------------------------------------------

  // The head's bank takes it when nothing of higher priority claims that bank
  // in the cycle. The bank arbitrates from the same inputs, and deciding it
  // here keeps the pick and sweep registers in the centre off a path through
  // the far bank.
  logic [2:0] head_bank;
  logic       bank_claimed;

  assign head_bank    = head_tenant[2:0];
  assign bank_claimed = (pick_valid & (pick_bank == head_bank)) |
                        sweep_urgent[head_bank] |
                        (reg_urgent & (reg_bank == head_bank));
  assign head_ack     = head_full & ~init_active & ~bank_claimed;

  // ---------------------------------------------------------------------------
  // Two entries
  // ---------------------------------------------------------------------------

  // Both entries capture straight from the port, so they stay on ungated
  // clocks with hold muxes.
  logic head_next_full;
  logic tail_next_full;
  logic head_load;
  logic tail_load;

  assign head_next_full = pop ? (tail_full | push) : (head_full | push);
  assign tail_next_full = pop ? (tail_full & push) : (tail_full | (head_full & push));
  assign head_load      = pop ? (tail_full | push) : (~head_full & push);
  assign tail_load      = push & (pop ? tail_full : head_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
      ready_q   <= 1'b1;
    end else begin
      head_full <= head_next_full;
      tail_full <= tail_next_full;
      ready_q   <= ~tail_next_full;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (pop && tail_full) begin
        head_tenant <= tail_tenant;
        head_bytes  <= tail_bytes;
      end else begin
        head_tenant <= enq_tenant;
        head_bytes  <= enq_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_tenant <= enq_tenant;
      tail_bytes  <= enq_bytes;
    end
  end

  assign head_valid = head_full;

  // ---------------------------------------------------------------------------
  // Bank hold and events
  // ---------------------------------------------------------------------------

  logic [7:0] hold_q;
  logic       enq_event_q;
  logic       range_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q        <= '0;
      enq_event_q   <= 1'b0;
      range_event_q <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        hold_q[b] <= head_full & ~head_ack & (head_tenant[2:0] == 3'(b));
      end
      enq_event_q   <= handshake;
      range_event_q <= handshake & ~in_range;
    end
  end

  assign enq_hold    = hold_q;
  assign enq_event   = enq_event_q;
  assign range_event = range_event_q;

endmodule
