// Netlist with too many SLVT cells, the failing input of check_slvt
module check_slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output y
);

  wire n1;
  wire n2;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
