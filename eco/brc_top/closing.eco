# Closing changes on the routed top
#
# The list holds no change. The flow's constraints carry the shift mode's
# port budgets beside the functional ones, so the routing stage's hold
# repair sees both modes, and the memory clock offsets are set by the stage
# before this one, from the skew schedule's pins.

kind functional
