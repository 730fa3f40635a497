# sts_running low while the lane runs, with a new cell
#
# The status flop keeps its state, and its inverted output (QN) reaches the
# port through a buffer in place of the inverter that gave Q.

kind functional
remove _34192_
add eco_running_buffer BUFx2_ASAP7_75t_L near output730
connect eco_running_buffer A _02151_
connect eco_running_buffer Y net731
