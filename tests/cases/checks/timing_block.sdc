# Path exceptions of the small case's block, in ps

# The stage register is clocked late, so the path into it misses hold and
# is bounded like a crossing.
set_max_delay 400 -ignore_clock_latency -from [get_cells source*] -to [get_pins stage*/D]
set_false_path -hold -from [get_cells source*] -to [get_pins stage*/D]

# Left to the top's constraints
set_false_path -hold -from [get_ports d]
