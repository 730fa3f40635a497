// Clock multiplexer for scan, a plain gate because the kit has no clock mux cell and the select is static
module brc_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : clk_in;

endmodule
