Run 16: the ECO stage by change list
====================================

The ECO stage of both levels now reads a change list from ``eco/`` (the
README, section *Engineering changes*). We ran it three ways: the top's hold
ECO as a list on the routed top of runs 9 to 11, a functional and a
metal-only change on copies of the routed lane, and the lists that the
stage must refuse. After each list the stage compares the cells of the
database before and after, and times func and shift at the slow and the
fast corner on extracted wires, one session each. Every layout run used 4
threads.

Top hold ECO as a change list
-----------------------------

``eco/brc_top/hold.eco`` holds one statement, ``repair hold shift margin
15``. On the routed top of run 9 it gave an ``eco.odb`` equal byte for byte
to that run's, and so the same final database. The stage's own figures:

=================================  =======  ========
figure                             run 9    run 16
=================================  =======  ========
cells added or resized             31       31
nets routed again                  62       62
router violations                  0        0
cells added / resized / moved               21 / 10 / 0
fill cells replaced                         88
=================================  =======  ========

Run 9's summary gave hold before the ECO as +0.5 ps (slow) and -19.7 ps
(fast), and after it +42.3 and +11.2 ps. Those figures were not on
extracted wires. The stage extracted without ``-for_timing`` and never read
the result back, and the log says so::

  [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef
  bring them this extraction; -for_timing brings it at once.

Run 13 traced the same cause at the endpoint. A fast-corner session on the
database after the ECO, without wires, reads
the same -19.7 ps at a skew buffer's ``wdata_in``, and +10.1 ps at
``cfg_in_data[29]`` once the extraction reaches the timer. So the miss that
run 9 could not find in the sign-off was the stage's own reading. The per-corner sessions now give:

=====  ======  =====================  =====================
mode   corner  setup / hold before    setup / hold after
=====  ======  =====================  =====================
func   slow    +49.6 / +31.6 ps       +49.0 / +41.0 ps
func   fast    +224.9 / +14.1 ps      +219.9 / +14.9 ps
shift  slow    +178.7 / +31.6 ps      +178.7 / +40.0 ps
shift  fast    +395.6 / -0.2 ps       +395.6 / +10.1 ps
=====  ======  =====================  =====================

The sign-off of run 9 read +10.7 ps of hold in shift mode at the fast
corner, within 0.6 ps of the stage's figure after the ECO.

The repair itself still times on a wire estimate from the placement
(EST-0328 in its log). All the same, the extraction ahead of it decides its
result: without it the repair found 49 ends instead of 29 and added or
resized 54 cells. We kept the extraction so that the released top stays as
it was, and did not trace the cause. Run 13 found that a repair on extracted
wires would add or resize about 1,200 cells, so the repair's timing is left
as it was and stands open.

Top with spare cells
--------------------

After spare cells came into both placement stages, ``make top`` rebuilt the
top and ran the same list. The repair then added 23 buffers and resized 10
cells, and shifted three neighbours of its buffers (``_36083_``,
``_39720_``, ``hold28367``) by 54 to 108 nm, one or two sites. Legalization
held every other cell and moved none. Holding every cell through the repair
too kept those three still, but then the repair could resize nothing and,
on the top of run 9, added 31 buffers in place of 21 buffers and 10 resized
cells. So the stage lets a functional change move cells and counts them,
and fails only a metal-only change on a move.

=====  ======  =====================  =====================
mode   corner  setup / hold before    setup / hold after
=====  ======  =====================  =====================
func   slow    +39.4 / +20.4 ps       +9.6 / +21.5 ps
func   fast    +207.2 / +11.4 ps      +193.4 / +15.9 ps
shift  slow    +170.8 / +20.4 ps      +170.8 / +21.5 ps
shift  fast    +392.2 / +11.4 ps      +392.2 / +15.9 ps
=====  ======  =====================  =====================

The repair in shift mode cost 30 ps of functional setup, all on the port
path ``cfg_in_valid`` to ``u_cfg.cfg_in_ready``, whose input took new hold
buffers. A repair sees only its own mode. This top has not been signed off.

The lane's change
-----------------

The demonstration drives ``sts_running`` low while the lane runs. The patch
``eco/brc_lane/running_low.patch`` inverts the port in the lane's RTL and
leaves the FIFO's status register as it is. In the routed lane that
register's ``QN`` feeds an inverter (``_34192_``) and the port's buffer. Make
patches a copy of the sources, synthesizes it, and runs each list on a copy
of the routed lane.

- ``running_low.eco`` (functional) removes ``_34192_`` and adds the buffer
  ``eco_running_buffer`` beside the port's buffer, fed by ``QN``. It touches
  two nets.
- ``running_low_metal.eco`` (metal-only) puts ``spare_16_inv_x1``, the
  spare inverter 8 um from the port's buffer, between ``_34192_`` and that
  buffer. Its input leaves the cluster's low tie. It touches three nets and
  moves no cell.

Both lists start with ``expect`` statements. The lane with spare cells names
its port buffers one higher than before (``output731`` drives
``sts_running`` where ``output730`` did), so the functional list written
for the lane before spares had to be retargeted, and the same list now
fails on the new lane at its first ``expect``. Before the spare cells came,
the functional list ran on the lane of run 8 and passed the same checks,
with setup +24.3 ps and hold +11.7 ps in the sign-off, as in run 8.

The lane rebuilt from an empty folder at 4 threads (before the spare cells)
gave a ``route.odb`` equal byte for byte to the 8-thread build, so the names
that a list uses do not depend on the thread count.

Results on the lane with spare cells, beside the released lane's own
sign-off run with ``--only slack`` on the same build:

=====================================  =============  =============  =============
figure                                 released       functional     metal-only
=====================================  =============  =============  =============
cells added / removed / resized                       1 / 1 / 0      0 / 0 / 0
cells moved, fill cells replaced                      0, 3           0, 0
nets routed again                                     2              3
router violations                                     0              0
stage, func slow setup                 +33.6 ps       +33.6 ps       +33.6 ps
stage, shift fast hold                 +6.5 ps        +6.5 ps        +6.5 ps
eqcheck against the patched sources    fails          EQUIVALENT     EQUIVALENT
sign-off frozen, equiv                                PASS           PASS
sign-off setup / hold, ps              +40.2 / +6.2   +40.2 / +6.2   +40.2 / +6.2
sign-off worst output setup (SS)       +140.6 ps      +131.7 ps      +114.5 ps
                                       smp_valid      sts_running    sts_running
sign-off routing                                      PASS           PASS
sign-off drc, lvs                                     PASS           PASS  
=====================================  =============  =============  =============

The DRC deck ran on 36 of the lane's 56 windows, which the sign-off draws;
we did not check that the changed wires lay in one of them. LVS traced the
GDS's metal to the cells' pins, as the kit has no LVS deck.

The functional list places its buffer at the port, so the long wire runs
from the register's ``QN``. The metal-only list has to use the spare
cluster that is there, 8 um off. The frozen check of the functional list
allows the removed inverter (``except``), and that of the metal-only list
keeps ``base_layers``: every cell and fill cell where it was. Its figures
agree with the stage's (cells added 1 and 0, nets rerouted 2 and 3).

Failures seen
-------------

``make lane-eco-demo`` ends with ``lane-eco-rejected``, which expects four
failures::

  eco: the stage refuses eco/brc_lane/metal_new_cell.eco as it should: change
  list: eco/brc_lane/metal_new_cell.eco:5: a metal-only change list moves and
  adds no cell, so 'add' is refused
  eco: the stage refuses eco/brc_lane/stale_names.eco as it should: change list:
  eco/brc_lane/stale_names.eco:5: output730/Y is on net 'sts_overflow', not
  'sts_running', so the list does not fit this database
  eco: the comparison of cells fails as it should: eco cells: a metal-only
  change has cells_added 1, such as eco_running_buffer
  eco: equivalence fails as it should: Verdict: NOT-EQUIVALENT

The last is the released lane's netlist against the patched sources, so
the proofs above do not pass whatever they are given.

Not checked
-----------

The bench, gate simulation, coverage and the sign-off's ``rtl`` check were
not run on the change. The bench drives the lane inside the top, whose RTL
reads ``sts_running`` as high while running, and ``designs/brc_lane.json``
names the unpatched sources. Structure, crossings, clocks and electrical
limits of the changed lanes were not run either. The top with spare cells
went through its flow and ECO but through no sign-off, and its loss of
functional setup to the shift-mode repair stands open.
