# Clock and ports of the timing checks' small two-level case, in ps

create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 2 [all_outputs]
set_input_delay 150 -clock core_clk [get_ports in_a]
set_output_delay 20 -clock core_clk [get_ports out_b]

# A budget to the blocks' pins, which has no endpoint when they are flat
set_max_delay 300 -to [get_pins u_block*/d]
