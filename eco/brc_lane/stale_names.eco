# The functional change as written for the lane before its spare cells,
# whose port buffers had other names. The stage must refuse it.

kind functional
expect output730 Y sts_running

remove _34192_
add eco_running_buffer BUFx2_ASAP7_75t_L near output730
connect eco_running_buffer A _02151_
connect eco_running_buffer Y net731
