# Closing changes on the routed top

kind functional

# Memory clock taps
# The clock stage sets each memory's tap on estimated wires. On the routed
# wires three memories came 20 to 21.4 ps late against their -70 ps
# schedule at the slow corner. Each coefficient RAM loses one delay stage
# (about 15 ps), and the south-east skew buffer's buffer moves one tree
# level up (about 27 ps).
expect clock_memory36096 A clock_memory_delay32770
disconnect clock_memory36096 A
connect clock_memory36096 A clock_memory_delay32769
remove clock_memory_delay36114

expect clock_memory36095 A clock_memory_delay32765
disconnect clock_memory36095 A
connect clock_memory36095 A clock_memory_delay32764
remove clock_memory_delay36109

expect clock_memory36100 A clknet_leaf_0__07970_
disconnect clock_memory36100 A
connect clock_memory36100 A clknet_2_0__f__07970_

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
