Run 22: the top's grid in the adder gap
=======================================

The closing layout (run 18) signed off with 2.46% of static drop on VDD
against the 2.5% limit, at a clock buffer between the north skew buffers.
The two columns of skew buffers stand 14.1 um apart, and the rows between
them hold each channel's adder, its clock taps and their delay stages. The
local grid of run 17 covers the macros alone, so those rows draw on the
core's straps: one M5 pair every 5.4 um (at 304.9 and 310.3 um) and one M7
pair (at 305.6 um). The rows start at 302.18 um, so their west end was
2.7 um of M1 and M2 rail away from the nearest M5 strap.

Where the drop was
------------------

The flow's IR script (``make top-ir-routed``, sign-off loads) on the routed
top of run 18 put the worst VDD node at the west end of the top row in the
gap, 0.8 mV above the north-east skew buffer:

::

  VDD clock_memory36105                  302.508 285.930  14.13 mV
  VDD _49121_                            302.859 285.930  13.71 mV
  VDD u_align0.u_skew_ram_high.u_macro   318.244 273.120  13.34 mV

The whole gap was hot from the north end down to the south-east skew
buffer. On VSS the worst node was the south-east skew buffer, with the
gap's south end 0.2 mV under it. We made the layers ideal one at a time in
the same script to find which carried the drop at that node. An ideal M5,
M6 or M7 took 3.9, 4.3 and 4.8 mV off the node's 14.1 mV, an ideal M1 or M2
0.9 mV.

The fix
-------

A macro grid cannot be stretched over the gap, because the grid generator
refuses a macro grid whose halo reaches the rows. The core grid now takes
two more pairs of M5 straps (5.4 um apart, the first 0.3 um into the rows)
and two more pairs of M7 straps (6 um apart, the first 0.45 um into the
rows) in the gap. Their count keeps them there, and the gap's x position is
read from the north-west skew buffer's placement. The core's M6 pieces in
the gap now run from the new west straps to the old east ones, and the
existing connects give the vias. The gap then has M5 pairs about every
2.7 um and M7 pairs about every 3 um.

Each candidate was first judged on the routed top of run 18, its grid built
again in a scratch session after extraction, with the flow's IR script:

================================================  ======  ======  ==========
grid (routed top of run 18, sign-off loads)       VDD     VSS     gap VDD mV
================================================  ======  ======  ==========
as built                                          2.019%  1.566%  14.13
two more M5 pairs                                 1.903%  1.564%  11.60
two more M7 pairs                                 1.957%  1.551%  13.70
both                                              1.880%  1.549%  11.26
both, and M7 over the skew buffers every 1.62 um  1.831%  1.517%  11.09
================================================  ======  ======  ==========

We kept both pairs and left the skew buffers' own M7 at 2.16 um, since the
denser M7 gains 0.05 points and takes M7 tracks over the column.

Rebuilding the layout
---------------------

The grid is part of the floorplan, so the whole layout was built again. The
placement and the clock tree moved, and the closing change list of run 18
stopped at its first statement (``no instance clock_memory36096``). Without
its tap changes the coefficient RAMs of channels 2 and 3 came 23.9 and 25.4
ps late on the routed wires at the slow corner. The change list now takes
one delay stage from each of those two, as run 18 did. The south-east skew
buffer is on time on this layout, so its move was dropped. Every memory
offset then lands within 11.1 ps of its schedule, and ``make check-offsets``
passes in both modes at both corners. The trim loop's offset is 19.6 ps late
at the slow corner, within the check's 20 ps.

Global routing ended with no overflow, and detailed routing and the ECO's
routing with no violations.

Results
-------

The flow's figures come from ``make top-ir-routed``, and the sign-off's
from ``signoff run --only ir`` on the GDS of ``make top``. The IR check
runs the workload and the power check for its loads, and needs nothing
else on the list. ``--only grid`` passed its 7 items on the same layout,
and ``--only drc`` passed its 3 items on the deck's 198 sampled windows of
990. The markers that the deck leaves unjudged, in rules that stock blocks
break too, rose from 197,474 to 210,365, most of them ``V7.M8.AUX.2``
(115,664 to 127,130).

============================================  =====================  ============================
figure                                        run 18                 run 22
============================================  =====================  ============================
VDD, flow                                     2.019% (14.13 mV)      1.878% (13.15 mV)
VSS, flow                                     1.566% (10.96 mV)      1.549% (10.84 mV)
VDD, sign-off                                 2.457% (17.2 mV)       2.338% (16.4 mV)
VSS, sign-off                                 1.787% (12.5 mV)       1.734% (12.1 mV)
worst VDD node, sign-off                      ``clock_memory36105``  ``u_align0.u_skew_ram_high``
worst gap cell on VDD, flow                   14.13 mV               11.21 mV
VDD at the lanes' pins with the lane's, flow  0.80%                  0.80%
route stage setup SS / FF                     +8.2 / +196.8 ps       +17.0 / +199.1 ps
route stage hold SS / FF                      +39.5 / +14.9 ps       +32.5 / +20.0 ps
final stage setup SS / hold FF                +15.6 / +13.8 ps       +24.5 / +11.4 ps
global route overflow, route violations       0, 0                   0, 0
============================================  =====================  ============================

The worst setup gained at both stages. The worst hold, at the fast corner,
gained 5.1 ps at the route stage and lost 2.4 ps at the final stage, and the
slow corner's hold lost 7 ps at the route stage, far from its limit.

The sign-off reads the VDD drop as follows:

::

  ir drop/VDD 2.3377 % (at most 2.5), 16.4 mV at u_align0.u_skew_ram_high.u_macro (318.244, 273.12)
  ir drop/VSS 1.7336 % (at most 2.5), 12.1 mV at u_align3.u_skew_ram_high.u_macro (318.244, 175.92)

The worst VDD node is now the north-east skew buffer, and the gap's worst
cell (at 311.8, 285.4 um, the east end of the top row) reads 13.4 mV in the
sign-off against 17.2 mV before. The rest of the drop at that macro is in
the M8 and M9 mesh and the feed points. With M8 ideal, the scratch candidate
with both pairs read at most 5.2 mV anywhere on the top instead of 13.2 mV,
and the mesh is already at the deck's densest pitch. Clocking the skew
buffers by access, which cuts each one's power from 8.9 to about 6 mW, acts
on that part.

What was not run
----------------

Only the ``ir``, ``grid`` and ``drc`` checks of the sign-off ran on this
layout, and the DRC deck saw only its default sample of windows. The timing
figures above are the flow's, and the bench, the gate-level runs and the
equivalence of the new netlist were not run. Of the project's own checks
only ``make check-offsets`` ran. The hand-off views that name instances and
places (the spare cell list and the offset tables) were not written again,
so the sign-off's ``rebuilt`` check will fail until ``make handoff`` runs on
this layout. The IR maps beside run 18's record are still of run 18.
