Run 17: the top's grid at the skew buffers
==========================================

The top's sign-off (run 10) read 3.91% on VDD and 4.02% on VSS at the east
skew buffers against 2.5%. Each skew buffer draws 8.87 mW in the sign-off's
analysis: its own model's 5.87 mW on the workload, nearly all of it on its
two clock pins, with the specification's 3 mW added. That load is the
specification's, so we went after the grid.

Where the drop goes
-------------------

We split the drop at the worst skew buffer by making the layers ideal one
after the other, from the bumps down, and reading what was left at the
macro. The flow's IR script ran on the routed top of run 10 with the
sign-off's loads and feed points. It read 25.9 mV at
``u_align0.u_skew_ram_high`` where the sign-off read 27.4 mV.

======================================================  ========  ==========
part of the path (routed top of run 10)                 VDD mV    share
======================================================  ========  ==========
bump feed points across the M8 and M9 mesh (with V8)    14.3      55%
V7 down to M7                                           0.2       1%
M7 across to the macro                                  1.4       5%
V6 down to M6                                           3.1       12%
M6 across to the M5 straps                              2.8       11%
V5 and the M5 straps                                    2.7       10%
V4 into the macro's M4 pins, and the pins               1.4       5%
======================================================  ========  ==========

The mesh carried over half of it. Its straps were 2 um wide every 8.64 um
for each rail. The deck allows 2 um at most on M8 and M9 and asks 1 um
between such straps, so a pitch of 6 um is the densest. The stack from M7
to M5 carried most of the rest, since one M7 strap of each rail and five M6
straps crossed a macro 8.4 um wide.

Candidates
----------

Each candidate was judged with the flow's IR script on the routed database
of run 10, its grid built again in a scratch session, with the sign-off's
loads. That script read 0.2 to 0.4 points under the sign-off.

=================================================================  ======  ======
grid (routed top of run 10, sign-off loads)                        VDD     VSS
=================================================================  ======  ======
as built                                                           3.71%   3.62%
mesh at the densest pitch (2 um every 6 um)                        3.10%   3.16%
M6 every 1.35 um and M7 every 2.16 um over each skew buffer        2.55%   2.42%
both                                                               2.05%   1.88%
both, and the skew buffers clocked only when accessed (6.0 mW)     1.68%   1.38%
=================================================================  ======  ======

Both grid changes went into ``flow/brc_top/pdn.tcl``. The local grid's M7
straps reach the core's M6 strap in the 4.4 um gap between two skew
buffers, where the grid generator put a second, 48 nm high V6 array 8 nm
from the full one. The router reported the four pairs as cut spacing faults,
and a grid that ended at the macro's edge gave the same four. The stage now
removes those four arrays after the grid is built, and the router reports
none.

The routed top with the new grid read 2.05% and 1.56% in the flow's IR
script, with each SRAM loaded as in the sign-off. The sign-off's IR check
(``--only ir,slack,clocks,electrical,grid``) on that layout found both
drops within the limit, and failed only the two pending rows of run 10,
which named drops that no longer fail:

======================  =====================================  ===================================
rail                    run 10                                 new grid
======================  =====================================  ===================================
VDD                     3.91% at ``u_align0.u_skew_ram_high``  2.41% at a clock buffer beside it
VSS                     4.02% at ``u_align3.u_skew_ram_high``  1.79% at ``u_align3.u_skew_ram_high``
VDD at the lanes' pins  not reported                           1.18% (1.35% with the lane's 0.17%)
VSS at the lanes' pins  not reported                           1.20% (1.37% with the lane's 0.17%)
======================  =====================================  ===================================

The drop at the lanes' supply pins, with the lane's own drop, stays well
within the rail's 3%. The flow's IR script reads 0.6 to 0.7% there, half the
sign-off's figure, since it spreads each lane's power over its pins
differently; its lane figure is not used for closure.

Clocking the skew buffers by access
-----------------------------------

VDD passed with 0.1 points to spare, so we also tried clocking each skew
buffer's ports only in the cycles that use them. A port is used every second
cycle, so the model's clock power halves, and the flow's IR script read
1.68%. The RTL change put a kit clock gate in front of each port's clock pin,
enabled by the port's enable, and the bench passed with it. The layout did
not take it. The kit's smallest clock gate gave the memory pin a 390 ps edge
and 188 ps of delay at the slow corner. A gate of four times the drive
brought the memory taps within reach, but the skew buffers' clock pins then
landed 30 to 47 ps from their -70 ps schedule, and the top's global routing
overflowed north of the correlation memories. The RTL change was taken back,
and the grid change stands on its own.

Other changes in this run
-------------------------

With the denser grid the south-east skew buffer found no tree buffer within
150 um that reached it early enough, and its clock pins came 38 ps late.
Taps sought within 250 um brought it in on this layout, but run 18 found
that the wider search misplaced other taps, and went back to 150 um with a
closing change list. The floorplan keeps the outline that was frozen with
the RTL, so that the die stays within its area goal whatever the cells of a
later change.

What was not run
----------------

The sign-off's IR result above is of the layout without spare cells and
before the ECO stage repaired on extracted wires. The closing layout
(run 18) was signed off whole.
