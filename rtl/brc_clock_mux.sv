// Clock multiplexer for scan, built from kit cells. Synthesis would otherwise add a consensus term
// that keeps the unselected clock live while scan_mode is held.
module brc_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk_in),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
