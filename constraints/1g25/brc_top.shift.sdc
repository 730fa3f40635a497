# Top sign-off constraints, scan shift mode, 1.25 GHz grade

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Test inputs
# Shift mode puts scan_clk on every clock through the multiplexers, holds
# every synchronized reset off and keeps every chain shifting.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] brc_top.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Ports
# The tester takes 40% of its period on each side. A lane's pins see 60%, so
# the top's wire to a lane has 20%.
set inputs [get_ports {adc_data* cfg_in_data* cfg_in_valid cfg_out_ready scan_in*}]
set_input_delay {*}$scan_edge -max 4000 $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid out_data* out_valid* scan_out*}]
set_output_delay {*}$scan_edge -max 4000 $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# Reset pins, bounded in the common constraints
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n adc_rst_n*}]
