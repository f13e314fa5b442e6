// Bad input of the SLVT share check: 3 of 4 logic cells are SLVT (75%).
// Written by hand for make vt-share-bad; the tap cell is not counted.
module bad_vt_share (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u5 ();
endmodule
