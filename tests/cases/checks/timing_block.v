module timing_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clock_buffered;
 wire late_clock_0;
 wire late_clock_1;
 wire late_clock_2;
 wire late_clock;
 wire source_q;
 wire stage_q;

 BUFx4_ASAP7_75t_R clock_root (.A(clk),
    .Y(clock_buffered));
 BUFx2_ASAP7_75t_R late_0 (.A(clock_buffered),
    .Y(late_clock_0));
 BUFx2_ASAP7_75t_R late_1 (.A(late_clock_0),
    .Y(late_clock_1));
 BUFx2_ASAP7_75t_R late_2 (.A(late_clock_1),
    .Y(late_clock_2));
 BUFx2_ASAP7_75t_R late_3 (.A(late_clock_2),
    .Y(late_clock));
 DFFHQNx1_ASAP7_75t_R \source$_DFF_P_  (.CLK(clock_buffered),
    .D(d),
    .QN(source_q));
 DFFHQNx1_ASAP7_75t_R \stage$_DFF_P_  (.CLK(late_clock),
    .D(source_q),
    .QN(stage_q));
 DFFHQNx1_ASAP7_75t_R \result$_DFF_P_  (.CLK(clock_buffered),
    .D(stage_q),
    .QN(q));
endmodule
