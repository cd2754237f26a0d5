// Netlist with two SLVT cells in five, for the Vt mix self-test.
module vt_heavy (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
