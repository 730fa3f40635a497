# Lane constraints of synthesis and layout, 1.25 GHz grade

source [file join [file dirname [info script]] brc_lane.sdc]

# Scan clock
# The flow leaves scan_mode and scan_en free and times the shift paths beside
# the functional ones, so that repair sees both. scan_clk shares the clock
# pins with the functional clocks and never runs at the same time as them.
# The partition's timing views relate each check to one clock pin, so they
# are written with the functional clocks alone.
if {![info exists ::writing_views] || !$::writing_views} {
  create_clock -name scan_clk -period 10000 -add [get_ports {core_clk adc_clk}]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
  }
  set_clock_groups -physically_exclusive -group [get_clocks {core_clk adc_clk}] -group [get_clocks scan_clk]

  # Scan ports, budgeted as in the shift mode
  set scan_edge [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {scan_in* scan_en}]
  set_input_delay {*}$scan_edge -max 6000 $scan_inputs
  set_input_delay {*}$scan_edge -min 0 $scan_inputs
  set_output_delay {*}$scan_edge -max 6000 [get_ports scan_out*]
  set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
}

# scan_mode changes only while the clocks are stopped, so no path from it is
# timed.
set_input_delay 0 -clock core_clk [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
