# Lane settings of the 1.25 GHz grade, read after the standard grade's

# Libraries
# The kit's SLVT cells share their footprints with RVT and LVT. The grade's
# SLVT stage alone places them, on the paths that need them, so the stock
# repair is barred from them.
lappend vts SL
lappend dont_use *_ASAP7_75t_SL

# SLVT stage: share ceiling in % of the logic cells, setup margin in ps at
# the slow corner with placed wires and ideal clocks, window in ps above the
# worst endpoint that each round takes, and rounds
set slvt_limit_pct 30
set slvt_margin 40
set slvt_window 20
set slvt_rounds 300
