// Coefficient sets of one channel, 64 words of 256 bits
module brc_coef_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       write;
  logic [5:0] address;

  // The writer waits for a read, so a read and a write never meet
  assign write   = write_enable && !read_enable;
  assign address = read_enable ? read_address : write_address;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read_enable || write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
