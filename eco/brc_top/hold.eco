# Hold of the top's ports in scan shift mode
#
# The flow's constraints leave scan_en free and time the ports against the
# core clock, so the shift mode's port budgets against the scan clock hold
# only by the margin that routing keeps. Flat timing reads a port's hold 4 to
# 6 ps worse than the top alone, so the repair keeps 15 ps in hand.

kind functional
repair hold shift margin 15
