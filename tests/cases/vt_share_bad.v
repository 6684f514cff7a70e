// Netlist with half of its cells in SLVT, for the share check to refuse
module vt_share_bad (input a, input b, output y, output z);
  wire n1;
  NAND2xp33_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(y));
  INVx2_ASAP7_75t_SL u3 (.A(n1), .Y(z));
  TAPCELL_ASAP7_75t_R u4 ();
  BUFx2_ASAP7_75t_L u5 (.A(a), .Y());
endmodule
