// A gate netlist with brc_top's ports, for the reset outputs check's self-test: cfg_out_valid
// comes from a flop that no reset reaches, and the read of ID gets no answer.
module brc_top (adc_clk0, adc_clk1, adc_clk2, adc_clk3, adc_clk4, adc_clk5, adc_clk6, adc_clk7, adc_rst_n0,
    adc_rst_n1, adc_rst_n2, adc_rst_n3, adc_rst_n4, adc_rst_n5, adc_rst_n6, adc_rst_n7, adc_data0, adc_data1,
    adc_data2, adc_data3, adc_data4, adc_data5, adc_data6, adc_data7, out_data0, out_data1, out_data2, out_data3,
    out_valid0, out_valid1, out_valid2, out_valid3, cfg_in_data, cfg_in_valid, cfg_in_ready, cfg_out_data,
    cfg_out_valid, cfg_out_ready, core_clk, core_rst_n, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input adc_clk0;
  input adc_clk1;
  input adc_clk2;
  input adc_clk3;
  input adc_clk4;
  input adc_clk5;
  input adc_clk6;
  input adc_clk7;
  input adc_rst_n0;
  input adc_rst_n1;
  input adc_rst_n2;
  input adc_rst_n3;
  input adc_rst_n4;
  input adc_rst_n5;
  input adc_rst_n6;
  input adc_rst_n7;
  input [15:0] adc_data0;
  input [15:0] adc_data1;
  input [15:0] adc_data2;
  input [15:0] adc_data3;
  input [15:0] adc_data4;
  input [15:0] adc_data5;
  input [15:0] adc_data6;
  input [15:0] adc_data7;
  output [23:0] out_data0;
  output [23:0] out_data1;
  output [23:0] out_data2;
  output [23:0] out_data3;
  output out_valid0;
  output out_valid1;
  output out_valid2;
  output out_valid3;
  input [31:0] cfg_in_data;
  input cfg_in_valid;
  output cfg_in_ready;
  output [31:0] cfg_out_data;
  output cfg_out_valid;
  input cfg_out_ready;
  input core_clk;
  input core_rst_n;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [71:0] scan_in;
  output [71:0] scan_out;
  wire valid_n;

  TIEHIx1_ASAP7_75t_R ready_tie (.H(cfg_in_ready));
  TIELOx1_ASAP7_75t_R valid0_tie (.L(out_valid0));
  TIELOx1_ASAP7_75t_R valid1_tie (.L(out_valid1));
  TIELOx1_ASAP7_75t_R valid2_tie (.L(out_valid2));
  TIELOx1_ASAP7_75t_R valid3_tie (.L(out_valid3));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(cfg_out_valid), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(cfg_out_valid));
endmodule
