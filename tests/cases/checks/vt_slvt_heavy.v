// Netlist with two of five cells in SLVT

module tcu (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inverter2 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inverter3 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
