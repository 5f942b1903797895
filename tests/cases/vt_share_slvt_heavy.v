// ============================================================================
// vt_share_slvt_heavy.v : netlist with three of five logic cells in SLVT
// ============================================================================

module mtp_port (a, b, y);
  input  a;
  input  b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv  (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL    u_buf  (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L     u_out0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L     u_out1 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L   u_tap0 ();
  TAPCELL_ASAP7_75t_L   u_tap1 ();
  DECAPx1_ASAP7_75t_SL  u_decap ();
endmodule
