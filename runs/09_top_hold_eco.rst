Run 9: top hold ECO and sign-off
================================

``make signoff`` rebuilt both levels from an empty build folder and ran both
sign-offs and the project's checks. The top came back as in run 6, and flat
timing again missed hold by 1.2 ps at ``cfg_in_data[25]`` in shift mode at
the fast corner (run 7). That was the only failing check of the pass, apart
from the top's sign-off items that read the lane's report while the lane's
sign-off was being run again for run 8.

The ECO
-------

The flow's constraints leave ``scan_en`` free and time the ports against the
core clock, so the shift mode's port budgets against the scan clock held
only by the margin that routing keeps. A new stage between routing and the
final layout (``flow/brc_top/eco.tcl``) reads the shift mode's sign-off
constraints on the extracted wires of the routed database, repairs hold to
15 ps, legalizes only the new and resized cells with every other cell
locked, destroys the wires of their nets and routes those again. The margin
covers the 4 to 6 ps by which flat timing reads a port's hold below the top
alone.

=========================================  =========  =========
stage figure, shift mode                   before     after
=========================================  =========  =========
hold, fast corner                          -19.7 ps   +11.2 ps
hold, slow corner                          +0.5 ps    +42.3 ps
cells added or resized                                31
nets routed again                                     62
router violations                                     0
=========================================  =========  =========

The stage's fast-corner miss before the ECO (at a skew buffer's write data)
did not show in the sign-off of run 6, which passed every hold check. The
stage loads both corners in one session, as the routing stage does, where
the sign-off loads one at a time. The difference was not traced further:
here the stage is the more pessimistic of the two, and its repair only adds
margin.

Results
-------

Sign-off of the top after the ECO (``--record``): 27 checks pass, IR stays
open as in run 6, and ``levels`` passes against the lane's SIGNOFF PASS of
run 8 (it then failed only because its pending row had to go).

======================  =========  =========
figure                  run 6      run 9
======================  =========  =========
setup, func, slow       +59.7 ps   +53.3 ps
hold, func, fast        +15.0 ps   +15.0 ps
hold, shift, fast       +4.4 ps    +10.7 ps
placed cells            52,297     52,318
hold buffers            4.91%      4.94%
IR drop, VDD            5.43%      5.43%
======================  =========  =========

Flat timing (``make check-routed``) after the ECO:

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   slow    +22.3 ps   +41.3 ps
func   fast    +215.5 ps  +14.1 ps
shift  slow    +360.7 ps  +26.3 ps
shift  fast    +464.0 ps  +9.8 ps
=====  ======  =========  ========

The setup figure at the slow corner is the lane's own (+22.3 ps inside each
copy); the top's own paths have +53.0 ps. All five own checks passed:
flat timing, clock figures (522.9 ps from the top pin, 246.1 ps inside a
lane, ``adc_clk`` 307 to 329 ps, skew 15.5 ps in a lane and 50.0 ps across
the hierarchy, every offset within 20 ps of its schedule), scan shift through
all 8 and 72 chains, no unknown control output after reset, and hold
buffers at 3.58% and 4.94%.

Registers behind clock gates
----------------------------

Flat timing now also reports the registers that clock gates drive, since in
shift mode the gates' test enable is held at 1 and they are timed through
the gate (R11). On this layout 4,220 registers stand behind 151 gates (12 in
each lane, 55 at the top):

=====  ======  ==========  =========
mode   corner  setup WNS   hold WNS
=====  ======  ==========  =========
func   slow    +127.6 ps   +41.3 ps
func   fast    +485.5 ps   +15.8 ps
shift  slow    +5634.7 ps  +41.3 ps
shift  fast    +5797.0 ps  +15.8 ps
=====  ======  ==========  =========

Crossing exceptions in shift mode
---------------------------------

The lane's sign-off notes that its six hold false paths on the FIFO's
crossings lie inside one clock in shift mode, where both ends run on
``scan_clk``, and leaves their proof to the project. With ``scan_en`` held
at 1 a scan flop takes its scan input, so a path that ends on its D pin is
never captured. ``make check-shift-exceptions`` (now part of
``make check-routed``, and run in CI on the lane's routed netlist) finds
every endpoint of those exceptions in the routed netlist and requires a scan
flop whose SE follows ``scan_en`` through buffers and an even number of
inverters. On this layout: 20 endpoints of 6 exceptions pass. Its self-test
fails it on an odd inversion of the enable and on a plain flop. The scan
shift check shows the same flops shifting with random data on their D pins.
