# sts_running low while the lane runs, with a new cell
#
# The status flop keeps its state, and its inverted output (QN) reaches the
# port through a new buffer in place of the inverter that gave Q.

kind functional
expect _34192_ A _02151_
expect _34192_ Y net732
expect output731 Y sts_running

remove _34192_
add eco_running_buffer BUFx2_ASAP7_75t_L near output731
connect eco_running_buffer A _02151_
connect eco_running_buffer Y net732
