// ============================================================================
// slvt_clean.v : netlist with one SLVT cell in eight
// ============================================================================

// The SLVT taps, fill and decap are physical only. Counted as cells, they
// would take the share to 7 in 14.
module slvt_clean (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;

  INVx1_ASAP7_75t_SL   u1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_R  u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R    u3 (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_L   u4 (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_L    u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_R   u6 (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_L    u7 (.A(n6), .B(n1), .Y(n7));
  BUFx2_ASAP7_75t_R    u8 (.A(n7), .Y(y));

  TAPCELL_ASAP7_75t_SL   tap1 ();
  TAPCELL_ASAP7_75t_SL   tap2 ();
  FILLER_ASAP7_75t_SL    fill1 ();
  FILLER_ASAP7_75t_SL    fill2 ();
  DECAPx2_ASAP7_75t_SL   decap1 ();
  DECAPx2_ASAP7_75t_SL   decap2 ();
endmodule
