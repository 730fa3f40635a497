# Top constraints of every mode, 1.25 GHz grade, in ps and fF

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The three memories have a typical view only, which every corner uses, so
# they take 10% each way.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Reset pins
# Each reset pin feeds only first stages of reset synchronizers, the top's
# own and those inside the lanes, so it is bounded like a crossing and has no
# hold check. The top's wire takes 60% of a core period and the lane the
# remaining 40% from its pin.
set_max_delay 480 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.stage*/D u_lane*/core_rst_n}]
foreach lane {0 1 2 3 4 5 6 7} {
  set_max_delay 480 -ignore_clock_latency -from [get_ports adc_rst_n$lane] -to [get_pins u_lane$lane/adc_rst_n]
}
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n*}]
