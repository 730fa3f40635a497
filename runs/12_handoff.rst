Run 12: hand-off of the routed levels
=====================================

``make -k handoff`` ran on a copy of the layout of runs 9 and 10 and of both
sign-off runs (the lane's of run 8, the top's of run 10), with an empty
``build/handoff``. It wrote everything but the offsets' tables in 48 s of
wall time, each timing and extraction session on four threads, and stopped
as it should on the offset check's missing tables::

  handoff: missing file build/checks/offsets/lane.offsets.csv: the offsets'
  slack comes from the offset check, which must run before the hand-off

A second run from an empty folder gave the same 20 text views byte for byte,
and ``make handoff-views`` then changed nothing in ``handoff/``.

Timing
------

Each level was timed in each mode at each corner in a session of its own,
on the routed database with the SPEF that the hand-off extracts for that
corner. No endpoint fails in any mode or corner. Against the sign-off's
worst slacks (runs 8 and 10):

=====  =====  =======  =====================  =====================
level  mode   corner   setup, hand-off / s-o  hold, hand-off / s-o
=====  =====  =======  =====================  =====================
lane   func   slow     17.0 / 24.3 ps         30.9 / 31.3 ps
lane   func   fast     198.3 / 199.3 ps       12.9 / 13.1 ps
lane   shift  fast     347.4 / 347.4 ps       10.7 / 11.7 ps
top    func   slow     49.0 / 53.3 ps         41.0 / 41.4 ps
top    func   typical  164.4 / 168.9 ps       25.2 / 26.4 ps
top    shift  slow     178.5 / 178.3 ps       40.0 / 37.8 ps
top    shift  fast     395.5 / 393.1 ps       10.1 / 10.7 ps
=====  =====  =======  =====================  =====================

The rows left out differ by at most 3.1 ps. The lane's setup at the slow corner is the
one large gap: read with the sign-off's own SPEF in the same session it
gives 22.3 ps, so most of the 7.3 ps is in the parasitics, which the
sign-off extracts afresh. The hand-off's figures are the flow's, and the
final stage of the flow reports the same 17.0 ps.

The top's shift mode warned that the lane's timing model cannot know that
its two clock pins switch together (STA-3792), since ``scan_clk`` reaches
both. The session passes that message by, and the lanes' shift paths are
covered by the flat timing check of run 9.

Rebuilt views
-------------

``signoff validate`` accepted both configurations with their
``[[rebuilt]]`` entries, and ``signoff run --only rebuilt`` passed 12 of 12
views of the lane and 8 of 8 of the top. Each check failed once on a view
altered by hand and passed again once it was restored::

  fail handoff/timing/brc_top.timing.txt: differs from
       build/handoff/timing/brc_top.timing.txt
  fail handoff/lib/brc_lane_slow.lib: 1 entries differ from
       build/handoff/lib/brc_lane_slow.lib:
       brc_lane/core_clk/timing/fall_constraint/values (145.42 against 138.42)

The check reads Liberty by its entries and compares other files whole. A
Liberty file whose header comment was changed to carry a date and another
path, with one table value moved by 0.35%, still passed. The flow's Liberty
views carry neither a date nor a path, only the layout tool's own first
line, which the hand-off replaces with a line naming the file's origin, so
a rebuilt view equals the committed one byte for byte.

Other results
-------------

The supply table reads 219.8 mW on the workload, 314.0 mA a rail at 0.7 V,
and finds each of the 260 feed points of the top's sign-off configuration
under one of the 52 bumps of the floorplan. Neither routed netlist has a
spare cell.

The offsets' tables were made once with hand-written slack tables in a
scratch folder, to see the join and the manifest work
(``sha256sum -c`` passed), and both were then removed. The slack that
each offset buys is therefore unmeasured on this layout.
