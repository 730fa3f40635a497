# Lane sign-off constraints, scan shift mode, 1.25 GHz grade

# Clock
# The top's clock multiplexers put scan_clk on both clock pins in this mode.
create_clock -name scan_clk -period 10000 [get_ports {core_clk adc_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Test inputs
# Shift mode holds every synchronized reset off and every chain shifting.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] brc_lane.common.sdc]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Ports
# The lane keeps 40% of the tester's period on each side, as in functional
# mode, and the top's wiring takes the rest.
set inputs [get_ports {adc_data* coef_* trim_* ctl_* scan_in*}]
set_input_delay {*}$scan_edge -max 6000 $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set outputs [get_ports {smp_* sts_* scan_out*}]
set_output_delay {*}$scan_edge -max 6000 $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# Reset pins, bounded in the common constraints
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n adc_rst_n}]
