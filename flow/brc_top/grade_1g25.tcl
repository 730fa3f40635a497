# Top level settings of the 1.25 GHz grade, read after the standard grade's

# Libraries
# The kit's SLVT cells share their footprints with RVT and LVT. The grade's
# SLVT stage alone places them, on the paths that need them, so the stock
# repair is barred from them.
lappend vts SL
lappend dont_use *_ASAP7_75t_SL

# SLVT stages
# Ceiling in % of the logic cells, window in ps above the worst endpoint
# that each round takes, and rounds. After placement the setup margin at
# the slow corner, on placed wires with ideal clocks, is wide, since the
# trees and routes take some of it. On the routed layout a smaller one
# closes what is left, and a cell stays as it is where a path through it
# holds by less than the guard.
set slvt_limit_pct 30
set slvt_window 20
set slvt_rounds 300
set slvt_margin 40
set slvt_routed_margin 10
set slvt_hold_guard 10

# Clock trees
# The core clock multiplexer takes the scan clock straight from the port's
# root buffer, so that shift mode has about the functional insertion at the
# configuration ports.
set scan_clock_direct 1

# Memory clock offsets on the routed tree
# At 800 ps the skew buffers' gates hang two to a branch tap, and a delay
# stage in front of them took 30 to 45 ps at the slow corner, not the 15 ps
# that the offsets stage counts on, which left them up to 27 ps late. So the
# stage leaves a memory alone within 12 ps of its schedule.
set offset_aim 12.0
# The standard grade's figures for a delay stage and for the skew buffers'
# memories were read on its own layout. The grade's layout of run 39 keeps
# the stage's first model, under which its offsets lie within 20 ps of the
# schedule at both corners on the sign-off's extraction.
set offset_stage_delays {15.0 8.3}
set offset_late_memories {}
