# Top functional constraints, 1.25 GHz grade, in ps and fF

# Clocks
# Each ADC clock runs at exactly twice the core period.
create_clock -name core_clk -period 800 [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name adc_clk$lane -period 1600 [get_ports adc_clk$lane]
}
set functional_clocks [get_clocks {core_clk adc_clk*}]
set_clock_uncertainty -setup 30 $functional_clocks
set_clock_uncertainty -hold 10 $functional_clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock $functional_clocks
}

source [file join [file dirname [info script]] brc_top.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ADC interfaces
foreach lane {0 1 2 3 4 5 6 7} {
  set adc_edge [at_mean_arrival adc_clk$lane]
  set adc_inputs [get_ports adc_data$lane*]
  set_input_delay {*}$adc_edge -max 850 $adc_inputs
  set_input_delay {*}$adc_edge -min 0 $adc_inputs
}

# Configuration streams
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_edge -max 520 $cfg_inputs
set_input_delay {*}$core_edge -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$core_edge -max 520 $cfg_outputs
set_output_delay {*}$core_edge -min 0 $cfg_outputs

# Channel outputs
set channel_outputs [get_ports {out_data* out_valid*}]
set_output_delay {*}$core_edge -max 375 $channel_outputs
set_output_delay {*}$core_edge -min 0 $channel_outputs

# Reset pins, bounded in the common constraints
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock adc_clk$lane [get_ports adc_rst_n$lane]
}
