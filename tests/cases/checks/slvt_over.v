// Three SLVT cells of seven
module brc_lane(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4, n5;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_R u_reg0 (.CLK(clk), .D(n5), .QN(y));
  DFFHQNx1_ASAP7_75t_R u_reg1 (.CLK(clk), .D(n5), .QN());
endmodule
