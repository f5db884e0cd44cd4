// Three cells of four are SLVT: the SLVT check must reject it.
module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL fourth (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
