# The functional change as written for a lane whose port buffers had other
# names, with sts_running on output748, which here drives sts_overflow. The
# stage must refuse it.

kind functional
expect output748 Y sts_running

remove _34103_
add eco_running_buffer BUFx2_ASAP7_75t_L near output748
connect eco_running_buffer A _02154_
connect eco_running_buffer Y net749
