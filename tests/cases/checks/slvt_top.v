// The top's own cells, one of four SLVT, beside two lanes full of SLVT cells
module brc_lane(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL u_reg (.CLK(clk), .D(n1), .QN(y));
endmodule

module brc_top(clk, a, y);
  input clk;
  input a;
  output [1:0] y;
  wire n1, n2;
  wire \escaped.name ;
  assign n2 = n1;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n1));
  brc_lane u_lane0 (.clk(clk), .a(n1), .y(y[0]));
  brc_lane u_lane1 (.clk(clk), .a(n2), .y(\escaped.name ));
  INVx1_ASAP7_75t_SL \u_out[1]$inv  (.A(\escaped.name ), .Y(y[1]));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeregfile_64x64 u_skew0 (.wclk(clk));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(n1), .Y());
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n2), .QN());
endmodule
