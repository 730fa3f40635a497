# Lane constraints of every mode, in ps and fF

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# The partition's timing views are written with ::writing_views set, because
# a driver on the clock pins would be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Reset pins
# Each reset pin feeds only the first stage of its synchronizer, so it is
# bounded like a crossing and has no hold check. The lane takes 40% of a core
# period from its pin and leaves the rest to the top's wire.
set_max_delay 376 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage*/D]
set_max_delay 376 -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_pins u_adc_reset_sync.stage*/D]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# FIFO, ADC to core clock
# The write pointer is Gray coded and crosses with the writer's run and idle
# flags and the overflow toggle through two-flop synchronizers. A word is read only
# after the pointer that shows it has crossed. One core period bounds the
# skew between pointer bits and lets a word settle before its pointer is seen.
# None of these paths has a hold check. In shift mode both ends run on
# scan_clk, but with scan_en at 1 every flop takes its scan input, so the data
# pins that these paths reach are not captured there either.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.write_pointer*] -to [get_pins u_fifo.u_write_pointer_sync.stage*/D]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.writer_alive*] -to [get_pins u_fifo.u_writer_alive_sync.stage*/D]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.writer_idle*] -to [get_pins u_fifo.u_writer_idle_sync.stage*/D]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.overflow_toggle*] -to [get_pins u_fifo.u_overflow_sync.stage*/D]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.words*] -to [get_pins u_fifo.sample*/D]
set_false_path -hold -from [get_cells u_fifo.write_pointer*] -to [get_pins u_fifo.u_write_pointer_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.writer_alive*] -to [get_pins u_fifo.u_writer_alive_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.writer_idle*] -to [get_pins u_fifo.u_writer_idle_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.overflow_toggle*] -to [get_pins u_fifo.u_overflow_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.words*] -to [get_pins u_fifo.sample*/D]

# FIFO, core to ADC clock
# The Gray read pointer and the reader's run flag cross through two-flop
# synchronizers, bounded to one core period as above and with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.read_pointer*] -to [get_pins u_fifo.u_read_pointer_sync.stage*/D]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.reader_run*] -to [get_pins u_fifo.u_reader_run_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.read_pointer*] -to [get_pins u_fifo.u_read_pointer_sync.stage*/D]
set_false_path -hold -from [get_cells u_fifo.reader_run*] -to [get_pins u_fifo.u_reader_run_sync.stage*/D]
