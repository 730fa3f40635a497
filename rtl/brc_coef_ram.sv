// Coefficient sets of one channel, 64 words of 256 bits, clocked only when enabled
module brc_coef_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       write;
  logic       enable;
  logic [5:0] address;
  logic       gated_clk;

  // The writer waits for a read, so a read and a write never meet
  assign write   = write_enable && !read_enable;
  assign enable  = read_enable || write;
  assign address = read_enable ? read_address : write_address;

  // The macro's clock pin draws power on every edge, whatever its enable
  brc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
