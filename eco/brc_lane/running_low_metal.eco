# sts_running low while the lane runs, in metal alone
#
# The spare inverter of the cluster beside the port's buffer goes between
# the status flop's inverter and that buffer. Its input leaves the
# cluster's low tie.

kind metal
expect output749 A net750
expect output749 Y sts_running
expect spare_16_inv_x1 A spare_16_low
expect spare_16_inv_x1 Y -

net eco_running_low
disconnect spare_16_inv_x1 A
connect spare_16_inv_x1 A net750
connect spare_16_inv_x1 Y eco_running_low
disconnect output749 A
connect output749 A eco_running_low
