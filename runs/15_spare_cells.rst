Run 15: spare cells at both levels
==================================

Both levels now carry spare cells for later metal-only changes. Placement
counts the logic cells after its last global placement and adds 1% of that
count in clusters of eight: two NAND2x1, two NOR2x1, an INVx1, an INVx2, a
BUFx2 and an SDFHx1, which is the scan flop that the scan swap gives a
DFFHQNx1. Every cluster has its own TIEHIx1 and TIELOx1. The NAND2 inputs are
tied high and all other inputs low, so an ECO can use either gate as an
inverter by moving one input. The flop's clock is tied low with its other
inputs. Outputs are left open. The cells are named
``spare_<cluster>_<kind>`` (``spare_7_nor2_b``, ``spare_7_flop``,
``spare_7_tie_high``). The logic spares, the ties and the tie nets are
dont_touch. The flops are left free because the clock tree builder stops on
a dont_touch register.

The clusters sit on a regular grid over the core. The grid is made finer
until enough of its points find a row that is clear of the macros, the lanes
with their halos and every placement blockage, and the clusters then take an
even share of those points. Soft blockages count, so no spare lands in the
channels between the lanes. Detailed placement makes room for each cluster
next to its point. ``build/brc_lane/place.spares.txt`` and
``build/brc_top/place.spares.txt`` list every spare by instance, cell and
place. The places move slightly in the later stages' detailed placement, so
the routed DEF gives the final ones.

Counts
------

==================  =================  ====================
cell                lane               top
==================  =================  ====================
NAND2x1             44                 104
NOR2x1              44                 104
INVx1               22                 52
INVx2               22                 52
BUFx2               22                 52
SDFHx1              22                 52
TIEHIx1             22                 52
TIELOx1             22                 52
clusters            22                 52
grid                22 of 24 points,   52 of 65 free points,
                    6 x 4 at 12.2 x    27 x 24 at 12.0 x
                    14.6 um            12.0 um
logic spares        176 of 17,578      416 of 41,928
                    cells (1.00%)      cells (0.99%)
==================  =================  ====================

All cells are RVT. The top's clusters all lie in its own arm, between
x = 173 and 308 um and y = 163 and 284 um.

What the checks made of them
----------------------------

The flow's constraint check (``check_setup`` in every stage) found the 22
spare flops of the lane unclocked and stopped placement::

  Warning: There are 22 unclocked register/latch pins.
    spare_0_flop/CLK

It now leaves out a pin only if its instance is named ``spare_*`` and a tie
cell drives its clock. Any other unclocked register still stops the stage,
and the lane's stage self-test shows it on a flop that is tied like a spare
but named otherwise. The scan stitch passes over the same flops.

The project's scan rules (``checks/floorplan.py`` on the placed DEF and
``checks/scan_shift.py`` on the routed netlist) failed the spare flops as
flops on no chain, and the first also as scan flops whose SE does not follow
``scan_en``. A flop whose every input is driven by a tie cell and whose
output reaches no load is now taken as a spare and left off the chains. The
chains hold no spare flop and no check needs one there. The self-test has a
good case with such a flop for each script, and a bad one where the spare's
clock pin hangs on a clock and the check fails with ``flops on no chain``.

The flat timing and clock figure checks (``make check-routed``) stopped on
the routed top in the same way::

  registers without a clock: Warning: There are 228 unclocked register/latch pins.
  clock figures: FAIL, spare_0_flop/CLK has 0 clocks in this mode, not one

They now pass by a register with every input on a tie cell and its outputs
on no load, and flat timing prints how many it left out. A flop whose clock
is tied but whose data comes from the block's input still fails both in the
self-test.

The sign-off needed no entry in either configuration. Its early check
passed at both levels on the placed DEF (lock, placement, exceptions,
constrained and sdc), so the unclocked spare flops do not trouble
``constrained``. On the routed lane ``structure`` (no constant output or
unread input is reported for the spares), ``placement``, ``equiv``,
``electrical``, ``routing``, ``slack``, ``clocks`` and ``crossings`` passed.
``make lane-lec`` proved the placed lane with spares equal to the RTL
(``Verdict: EQUIVALENT``). ``make check-lane``, ``make check-scan-shift``,
``make check-selftest`` (85 cases), ``make lane-selftest`` and
``make lane-final-selftest`` passed.

Placement
---------

Both levels were placed twice from the same floorplan at 4 threads, without
and with spares. Utilization is that of ``checks/utilization.py`` on the
placed DEF (tie cells included), cells are ``report_cells`` (tie cells left
out), and timing is the slow corner with ideal clocks.

========================  ==========  ==========  ==========  ==========
figure                    lane        lane        top         top
                          without     with        without     with
========================  ==========  ==========  ==========  ==========
logic cells               17,578      17,754      42,647      42,787
cell area (um2)           2,526.7     2,548.2     6,102.7     6,103.9
utilization               58.81%      59.31%      60.28%      60.30%
setup WNS (ps)            +5.6        +5.6        +60.0       +58.6
hold WNS (ps)             -10.6       -10.6       +19.2       +19.1
========================  ==========  ==========  ==========  ==========

The lane's spares go in after all its repair, so its timing is unchanged.
The top's go in before its repair, which then added 108 fewer cells than
without them. The top's utilization is over its placeable area. The start
figures that the plan limits are read from the floorplan and do not change
(lane 58.1%, top 44.6%).

Routed lane
-----------

The lane was taken to GDS with spares (``make lane``). The die stays at
4,586.1 um2, under the goal of 4,587 um2. The run without spares at the same
thread count gave exactly the routed DEF of run 8.

==============================  =================  =================
figure                          run 8              with spares
==============================  =================  =================
routed cells                    19,064             19,530
cell area (um2)                 2,683.3            2,731.1
utilization                     62.45%             63.57%
hold buffers                    1,238 (3.58%)      1,306 (3.74%)
core_clk insertion, skew (ps)   247.9, 51.0        268.8, 57.5
sign-off setup (ps)             +24.3              +40.2
sign-off hold (ps)              +11.7              +6.2
==============================  =================  =================

Routed top
----------

The top was then taken to GDS with spares (``make top``), and once more
without them from the same lane views and the same floorplan, in a scratch
build of the flow before this run. The flow's final report reads:

==============================  ==========  ==========  ==========
figure                          run 10      without     with
==============================  ==========  ==========  ==========
routed cells                    51,798      52,567      52,080
cell area (um2)                 6,854.8     6,863.0     6,855.7
hold buffers                    4,151       4,827       4,044
ECO cells                       31          25          33
own registers' mean arrival     477.9       503.0       488.0
(ps, slow)
setup WNS (ps, slow)            +48.0       +25.9       +9.3
hold WNS (ps, fast)             +14.9       +15.7       +15.9
==============================  ==========  ==========  ==========

The sign-off on the top with spares (``--only
structure,placement,equiv,electrical,slack``) passed, with setup at
+11.8 ps and hold at +15.6 ps (run 10: +53.3 and +10.7 ps). In all three
builds the worst setup path runs from a configuration input to
``u_cfg.cfg_in_ready``. Its budget counts from the mean clock arrival of the
top's own registers, which moves with each tree build. The new lane views
took about 22 ps of the setup margin and the top's spares about 17 ps more,
but a single build of each cannot tell that from the tree's own scatter.

``make check-routed`` passed on the routed lane and top with spares. Flat
timing across the hierarchy reads setup +9.5 ps (functional mode, slow
corner) and hold +9.5 ps (functional mode, fast corner), against +22.3 and
+9.8 ps in run 9. The core clock reaches the latest register 544.7 ps from
the top's pin (limit 600 ps), skew across the hierarchy is 55.5 ps (limit
100 ps), and the hold buffers take 3.73% of the lane's cell area and 4.84%
of the top's.

What was not run
----------------

Neither level had a whole sign-off run with spares, so ``bench``,
``gatesim``, ``rtl``, ``power``, ``ir``, ``drc``, ``lvs``, ``levels`` and
``record`` have not seen them. The lane's sign-off hold fell from +11.7 to
+6.2 ps and the top's setup from +53.3 to +11.8 ps, both still met, and
flat setup is down to +9.5 ps. These margins are the ones to watch at the
next change. Against ``runs/signoff.csv`` the lane's cell area is 1.9%
higher, but its setup slack is 65% higher and its hold slack 47% lower, so
the lane's rows there need the figures of its next whole sign-off run. The
top's macro orientation rule in ``checks/floorplan.py`` fails on the placed
top with and without spares alike (lanes 2, 3, 4, 5 and 7), which is not
part of CI.
