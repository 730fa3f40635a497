# sts_running low while the lane runs, with a new cell
#
# The status flop keeps its state, and its inverted output (QN) reaches the
# port through a new buffer in place of the inverter that gave Q.

kind functional
expect _34103_ A _02154_
expect _34103_ Y net750
expect output749 Y sts_running

remove _34103_
add eco_running_buffer BUFx2_ASAP7_75t_L near output749
connect eco_running_buffer A _02154_
connect eco_running_buffer Y net750
