# Lane functional constraints, 1.25 GHz grade, in ps and fF

# Clocks
# The ADC clock runs at exactly twice the core period.
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name adc_clk -period 1600 [get_ports adc_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk adc_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk adc_clk}]
}

source [file join [file dirname [info script]] brc_lane.common.sdc]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set adc_edge [at_mean_arrival adc_clk]

# ADC interface
# The ADC's data arrive 850 ps after its clock at the top's west pins. A
# high-band lane's bus then crosses the low-band lane on M6 and M7, about
# 150 um with its repeaters, for which the top keeps 200 ps. So the lane's
# pins see 1050 ps, which leaves the lane 520 ps to its capture register.
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$adc_edge -max 1050 $adc_inputs
set_input_delay {*}$adc_edge -min 0 $adc_inputs

# Top register interface
# The top's registers stand up to 300 um from the lane's east pins. The lane
# keeps 40% of the core period on each side (320 ps) and the top the rest
# (480 ps), the split of the standard grade.
set from_top [get_ports {coef_* trim_* ctl_*}]
set_input_delay {*}$core_edge -max 480 $from_top
set_input_delay {*}$core_edge -min 0 $from_top
set to_top [get_ports {smp_* sts_*}]
set_output_delay {*}$core_edge -max 480 $to_top
set_output_delay {*}$core_edge -min 0 $to_top

# Reset pins, bounded in the common constraints
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock adc_clk [get_ports adc_rst_n]
