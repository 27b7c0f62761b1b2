// =============================================================================
// tied_gates_bad.v  Bad input of the tied-gate check
// =============================================================================

// The OR gate sees two tied inputs, one of them through a buffer, so the
// check must report the buffer and the OR gate
module ivory_sch (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire low;
  wire low_buffered;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  BUFx2_ASAP7_75t_R buffer (.A(low), .Y(low_buffered));
  OR2x2_ASAP7_75t_R constant_or (.A(low), .B(low_buffered), .Y(y));
  AND2x2_ASAP7_75t_R live_and (.A(a), .B(b), .Y(z));
endmodule
