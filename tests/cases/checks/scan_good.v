module scan_top (clk,
    scan_clk,
    scan_mode,
    scan_en,
    enable,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input enable;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire functional_select;
 wire clock;
 wire gated_clock;
 wire a0_q;
 wire a0_buffered;
 wire a1_q;
 wire block_out;

 INVx1_ASAP7_75t_R u_select (.A(scan_mode),
    .Y(functional_select));
 AO22x1_ASAP7_75t_R u_mux (.A1(clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clock));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clock),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(gated_clock),
    .D(d),
    .QN(a0_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R a0_buffer (.A(a0_q),
    .Y(a0_buffered));
 SDFHx1_ASAP7_75t_L \a[1]$_DFF_P_  (.CLK(clock),
    .D(d),
    .QN(a1_q),
    .SE(scan_en),
    .SI(a0_buffered));
 INVx1_ASAP7_75t_R out_inverter (.A(a1_q),
    .Y(scan_out[0]));
 scan_block u_block (.clk(clock),
    .scan_en(scan_en),
    .d(d),
    .scan_in({scan_in[1]}),
    .scan_out({block_out}));
 BUFx2_ASAP7_75t_R out_buffer (.A(block_out),
    .Y(scan_out[1]));
endmodule
module scan_block (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire b0_q;

 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(b0_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(b0_q));
endmodule
