# Closing changes on the routed top

kind functional

# Memory clock taps
# The clock stage sets each memory's tap on estimated wires. On the routed
# wires the coefficient RAMs of channels 2 and 3 came 23.9 and 25.4 ps late
# against their -70 ps schedule at the slow corner, so each loses one delay
# stage (about 15 ps).
expect clock_memory35656 A clock_memory_delay32497
disconnect clock_memory35656 A
connect clock_memory35656 A clock_memory_delay32496
remove clock_memory_delay35673

expect clock_memory35655 A clock_memory_delay32495
disconnect clock_memory35655 A
connect clock_memory35655 A clock_memory_delay32494
remove clock_memory_delay35671

# Hold of the ports in scan shift mode
# The scan clock reaches the top's registers later than the core clock
# does, so the configuration inputs need more hold against it. The flow's
# constraints carry the shift mode's port budgets beside the functional ones,
# so the routing stage's repair sees both. This repair mends only a miss that
# is left: its margin is just under zero, since at zero the repair also pads
# ends that meet hold narrowly. On the routed wires a repair to 10 ps and to
# 5 ps, which sees the shift mode only, took 179 and 72 hold buffers and cost
# the functional setup of those inputs 41 and 10.5 ps.
repair hold shift margin -0.1
