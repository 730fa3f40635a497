# Lane settings of the 1.25 GHz grade, read after the standard grade's

# Libraries
# The kit's SLVT cells share their footprints with RVT and LVT. The grade's
# SLVT stage alone places them, on the paths that need them, so the stock
# repair is barred from them.
lappend vts SL
lappend dont_use *_ASAP7_75t_SL

# Floorplan
# The standard grade's core, in um, so that the lane keeps its outline
set core_size {73.332 58.590}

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

# Clock insertion
# The lane's own trees reach about 160 ps with no buffer at the ports. The
# top waits for the lanes' registers, so every ps here is a ps of insertion
# at the top's own registers, whose derates the port paths pay in full.
set clock_insertion 160
