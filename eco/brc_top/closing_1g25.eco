# Closing changes on the routed top, 1.25 GHz grade

kind functional

# The memory clock offsets are set by the stage before this one, from the
# grade's skew schedule.
