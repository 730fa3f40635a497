# Closing changes on the routed top

kind functional

# The flow's constraints carry the shift mode's port budgets beside the
# functional ones, so the routing stage's hold repair sees both modes. On the
# routed top of run 23 it left no hold miss in shift mode (11.9 ps at the
# fast corner before this stage), and the list's own repair, at a margin just
# under zero, added no cell, so it was taken out. The memory clock offsets
# are set by the stage before this one, from the skew schedule's pins.
