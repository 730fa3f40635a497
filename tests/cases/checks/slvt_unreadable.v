// A behavioural statement where a gate netlist is expected
module brc_lane(clk, a, y);
  input clk;
  input a;
  output reg y;
  always @(posedge clk) y <= a;
endmodule
