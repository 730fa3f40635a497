# Top constraints of synthesis and layout, 1.25 GHz grade

source [file join [file dirname [info script]] brc_top.sdc]

# Scan clock
# The flow leaves scan_mode and scan_en free and times the shift paths beside
# the functional ones, so that repair sees both. scan_clk reaches the lanes'
# clock pins along other wires than the functional clocks do, and the clock
# multiplexers never pass both at once.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}
set_clock_groups -physically_exclusive -group [get_clocks {core_clk adc_clk*}] -group [get_clocks scan_clk]

# Scan ports, budgeted as in the shift mode
set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_edge -max 4000 $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# Functional ports in shift mode
# The scan clock reaches the registers later than the core clock does, so
# the configuration inputs need more hold against it than they need against
# the core clock. Both budgets stand here, so that hold repair on these
# inputs also sees their functional setup.
set shift_inputs [get_ports {adc_data* cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$scan_edge -max 4000 -add_delay $shift_inputs
set_input_delay {*}$scan_edge -min 0 -add_delay $shift_inputs
set shift_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid out_data* out_valid*}]
set_output_delay {*}$scan_edge -max 4000 -add_delay $shift_outputs
set_output_delay {*}$scan_edge -min 0 -add_delay $shift_outputs

# scan_mode changes only while the clocks are stopped, so no path from it is
# timed.
set_input_delay 0 -clock scan_clk [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
