# A metal-only list that asks for a new cell, which the stage must refuse

kind metal
net eco_running
add eco_running_buffer BUFx2_ASAP7_75t_L near output730
