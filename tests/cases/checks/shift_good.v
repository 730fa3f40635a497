// Two stages of a pointer synchronizer whose scan enable passes a buffer and two inverters
module brc_lane (scan_en, clk, pointer, scan_in, scan_out);
  input scan_en;
  input clk;
  input pointer;
  input scan_in;
  output scan_out;
  wire enable_buffered;
  wire enable_inverted;
  wire enable_restored;
  wire first;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_R enable_invert (.A(enable_buffered), .Y(enable_inverted));
  INVx1_ASAP7_75t_R enable_restore (.A(enable_inverted), .Y(enable_restored));
  SDFHx1_ASAP7_75t_R \u_fifo.u_write_pointer_sync.stage[0]$_DFF_P_  (.CLK(clk), .D(pointer), .SE(enable_restored),
    .SI(scan_in), .QN(first));
  SDFHx1_ASAP7_75t_R \u_fifo.u_write_pointer_sync.sync_out[0]$_DFF_P_  (.CLK(clk), .D(first), .SE(enable_buffered),
    .SI(first), .QN(scan_out));
endmodule
