// Reset synchronizer of one clock domain
module brc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic stage;
  logic released;

  always_ff @(posedge clk) begin
    stage    <= reset_n_in;
    released <= stage;
  end

  // Scan mode holds the domain out of reset so that the flops shift
  assign reset = ~released & ~scan_mode;

endmodule
