# Hold of the top's ports in scan shift mode
#
# The flow's constraints leave scan_en free and time the ports against the
# core clock, so the shift mode's port budgets against the scan clock hold
# only by the margin that routing keeps. The scan clock reaches the top's
# registers later than the core clock does, so the configuration inputs need
# more hold in shift mode than their functional setup budget can give. The
# repair sees only the shift mode: on the routed wires a 10 ps margin took
# 179 hold buffers and left the functional setup of those inputs 41 ps
# short, and 5 ps took 72 and left it 10.5 ps short. At 0 ps it mends only
# real misses and pads the ends that meet hold narrowly, which took 46
# buffers on the closing layout and left those inputs +4 ps of setup.

kind functional
repair hold shift margin 0
