// Routed netlist with too many SLVT cells, hidden among fill and tap cells

module slvt_filled (
  input a,
  input b,
  output y
);

  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R u_buf (
    .A(n2),
    .Y(y)
  );
  FILLER_ASAP7_75t_R FILLER_0_0 ();
  FILLER_ASAP7_75t_R FILLER_0_1 ();
  FILLER_ASAP7_75t_R FILLER_0_2 ();
  FILLER_ASAP7_75t_R FILLER_0_3 ();
  FILLER_ASAP7_75t_R FILLER_0_4 ();
  FILLER_ASAP7_75t_R FILLER_0_5 ();
  FILLER_ASAP7_75t_R FILLER_0_6 ();
  FILLER_ASAP7_75t_R FILLER_0_7 ();
  FILLER_ASAP7_75t_R FILLER_0_8 ();
  FILLER_ASAP7_75t_R FILLER_0_9 ();
  FILLER_ASAP7_75t_R FILLER_0_10 ();
  FILLER_ASAP7_75t_R FILLER_0_11 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_1_0 ();

endmodule
