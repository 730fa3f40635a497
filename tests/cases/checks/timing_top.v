module timing_top (core_clk,
    in_a,
    out_b);
 input core_clk;
 input in_a;
 output out_b;

 wire clock_top;
 wire late_top_0;
 wire late_top;
 wire launch_q;
 wire launch_delayed;
 wire q0;
 wire q1;
 wire both;

 BUFx4_ASAP7_75t_R top_root (.A(core_clk),
    .Y(clock_top));
 BUFx2_ASAP7_75t_R top_late_0 (.A(clock_top),
    .Y(late_top_0));
 BUFx2_ASAP7_75t_R top_late_1 (.A(late_top_0),
    .Y(late_top));
 DFFHQNx1_ASAP7_75t_R \launch$_DFF_P_  (.CLK(clock_top),
    .D(in_a),
    .QN(launch_q));
 BUFx2_ASAP7_75t_R launch_buffer (.A(launch_q),
    .Y(launch_delayed));
 timing_block u_block0 (.clk(clock_top),
    .d(launch_delayed),
    .q(q0));
 timing_block u_block1 (.clk(clock_top),
    .d(launch_delayed),
    .q(q1));
 AND2x2_ASAP7_75t_R combine (.A(q0),
    .B(q1),
    .Y(both));
 DFFHQNx1_ASAP7_75t_R \capture$_DFF_P_  (.CLK(late_top),
    .D(both),
    .QN(out_b));
endmodule
