// ============================================================================
// slvt_share_over.v : netlist with one third SLVT cells among its logic
// ============================================================================

// Two of the six logic cells are SLVT. The ten LVT tap, decap and fill cells
// would bring the share under the limit if they were counted.
module jde (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  INVx1_ASAP7_75t_L     u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L     u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_L  u_nand (.A(n1), .B(n2), .Y(n3));
  NOR2x1_ASAP7_75t_SL   u_nor (.A(n3), .B(a), .Y(n4));
  XOR2x2_ASAP7_75t_SL   u_xor (.A(n4), .B(b), .Y(n5));
  BUFx2_ASAP7_75t_L     u_buf (.A(n5), .Y(y));
  DECAPx1_ASAP7_75t_L   u_decap0 ();
  DECAPx1_ASAP7_75t_L   u_decap1 ();
  DECAPx2_ASAP7_75t_L   u_decap2 ();
  DECAPx2_ASAP7_75t_L   u_decap3 ();
  FILLER_ASAP7_75t_L    u_fill0 ();
  FILLER_ASAP7_75t_L    u_fill1 ();
  FILLER_ASAP7_75t_L    u_fill2 ();
  FILLERxp5_ASAP7_75t_L u_fill3 ();
  FILLERxp5_ASAP7_75t_L u_fill4 ();
  TAPCELL_ASAP7_75t_L   u_tap0 ();
endmodule
