Runs
====

One row per run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% derate on the typical-only macros and
30 ps setup uncertainty, unless a row says otherwise. Clocks are ideal before
the clock tree. Hold at the placement stage is before any hold repair. The
commit of runs 1 to 16 is the one that added the run's record. From run 17
on it is the commit whose tree the run built.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - 1
     - ``80deb30``
     - lane
     - synthesis, TAPS 6, 8, 10
     - -43 (estimate)
     - -1209 (estimate)
     -
     -
     -
     - 17,139 at TAPS 10
     - 2,340
     - *Run 1: lane size against TAPS*
   * - 2
     - ``80deb30``
     - lane
     - global and detailed placement
     - +5.6
     - 0
     - -10.6
     -
     -
     - 17,578
     - 2,527
     - *Run 2: lane placement*
   * - 3
     - ``80deb30``
     - top
     - floorplan, grid, first IR
     -
     -
     -
     -
     -
     -
     -
     - *Run 3: top floorplan and first IR*
   * - 4
     - ``80deb30``
     - top
     - global and detailed placement
     - +46.7
     - 0
     - -8.4
     -
     -
     - 42,744
     - 6,114
     - *Run 4: top placement*
   * - 5
     - ``90f03c4``
     - lane
     - routed, GDS, whole sign-off
     - +24.3 (sign-off)
     - 0
     - +11.7 (fast, sign-off)
     - 0
     - 0
     - 19,064
     - 2,683
     - *Run 5: lane routed and signed off*
   * - 6
     - ``9e5ec76``
     - top
     - routed, GDS, whole sign-off
     - +59.7 (sign-off)
     - 0
     - +4.4 (shift, fast, sign-off)
     - 0
     - 0
     - 52,297
     - 6,876
     - *Run 6: top routed and signed off*
   * - 7
     - ``33a1519``
     - both
     - own checks on the routed design
     - +22.3 (flat, func, slow)
     - 0
     - -1.2 (flat, shift, fast)
     -
     -
     -
     -
     - *Run 7: the project's own checks on the routed design*
   * - 8
     - ``dffd67b``
     - lane
     - rebuilt from an empty build, whole sign-off
     - +24.3 (sign-off)
     - 0
     - +11.7 (shift, fast, sign-off)
     - 0
     - 0
     - 19,064
     - 2,683
     - *Run 8: lane bench, mutants and a passing sign-off*
   * - 9
     - ``dffd67b``
     - top
     - hold ECO on the routed top, whole sign-off, own checks
     - +53.3 (sign-off)
     - 0
     - +10.7 (shift, fast, sign-off); +9.8 flat
     - 0
     - 0
     - 52,318
     - 6,878
     - *Run 9: top hold ECO and sign-off*
   * - 10
     - ``dffd67b``
     - top
     - bump array anchored on the skew buffers, whole sign-off
     - +53.3 (sign-off)
     - 0
     - +10.7 (shift, fast, sign-off)
     - 0
     - 0
     - 52,318
     - 6,878
     - *Run 10: IR drop at the skew buffers*
   * - 11
     - ``8fcb8ae``
     - both
     - make signoff from a clean clone
     - +24.3 lane, +53.3 top (sign-off)
     - 0
     - +11.7 lane, +10.7 top (sign-off)
     - 0
     - 0
     - 19,064 and 52,318
     -
     - *Run 11: make signoff from a clean clone*
   * - 12
     - ``e7216b9``
     - both
     - hand-off views and timing by mode and corner, layout of runs 9 and 10
     - +17.0 lane, +49.0 top (hand-off's own parasitics)
     - 0
     - +10.7 lane, +10.1 top (shift, fast)
     -
     -
     -
     -
     - *Run 12: hand-off of the routed levels*
   * - 13
     - ``979c3c2``
     - both
     - timing of run 10's layout again: the ECO stage's hold figure, insertion, offsets
     -
     -
     -
     -
     -
     - 19,064 and 52,318
     -
     - *Run 13: timing evidence on the routed design*
   * - 14
     - ``d966eb3``
     - lane
     - bench with bound assertions, bench and mutants in sign-off
     -
     -
     -
     -
     -
     -
     -
     - *Run 14: bench assertions, underflow timing and the two collisions*
   * - 15
     - ``dc8668a``
     - both
     - spare cells, both levels to GDS, part of the sign-off
     - +40.2 lane, +11.8 top (sign-off)
     - 0
     - +6.2 lane (shift, fast), +15.6 top (sign-off)
     - 0
     - 0
     - 19,530 and 52,080
     - 2,731 and 6,856
     - *Run 15: spare cells at both levels*
   * - 16
     - ``1495492``
     - both
     - ECO stage by change list: the top's hold ECO, the lane's functional and metal-only change
     - +49.0 top of run 9, +33.6 lane with spare cells (stage, func, slow)
     - 0
     - +10.1 top of run 9, +6.5 lane with spare cells (stage, shift, fast)
     - 0
     - 0
     - 52,318 top; lane 1 added and 1 removed, or none
     -
     - *Run 16: the ECO stage by change list*
   * - 17
     - ``86198dc``
     - top
     - grid at the skew buffers, sign-off IR, slack and clocks of the routed top
     - +45.5 (sign-off)
     - 0
     - +15.3 (shift, fast, sign-off)
     - 0
     - 0
     -
     -
     - *Run 17: the top's grid at the skew buffers*
   * - 18
     - ``93a478e``
     - both
     - closing layout, whole sign-off of both levels with --record, own checks
     - +40.2 lane, +17.3 top (sign-off)
     - 0
     - +6.2 lane, +12.0 top (sign-off)
     - 0
     - 0
     - 19,574 and 55,384
     - 2,733 and 7,171
     - *Run 18: the closing layout of both levels*
   * - 19
     - ``deac162``
     - both
     - release 1.0: make signoff from a clean clone, signoff run --release at both levels, make handoff
     - +40.2 lane, +17.3 top (sign-off)
     - 0
     - +6.2 lane, +12.0 top (sign-off)
     - 0
     - 0
     - 19,574 and 55,384
     - 2,733 and 7,171
     - *Run 19: release 1.0 from a clean clone*
   * - 20
     - ``414b4d6``
     - top
     - bench: tone masks with gaps in the correlation run, skew buffer word assertion; bench in sign-off
     -
     -
     -
     -
     -
     -
     -
     - *Run 20: the top's two survivors in the window order and the skew buffer*
   * - 21
     - ``93a478e``
     - both
     - power by group and SRAM port accesses from run 18's sign-off, no build: 220.534 mW top, 10.887 mW lane
     -
     -
     -
     -
     -
     -
     -
     - *Run 21: power baseline of release 1.0*
   * - 22
     - ``7aaffce``
     - top
     - M5 and M7 straps in the adder gap, rebuilt to GDS, sign-off ir, grid and drc
     - +24.5 (flow, final)
     - 0
     - +11.4 (flow, final, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 53,984 (flow)
     - 7,061 (flow)
     - *Run 22: the top's grid in the adder gap*
   * - 23
     - ``a5f1c0a``
     - both
     - top from synthesis with SRAM clock gates, routed, offsets stage, ECO, GDS; whole sign-off of both levels, own checks
     - +35.8 (sign-off)
     - 0
     - +10.7 (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 19,574 and 55,273
     - 2,733 and 7,191
     - *Run 23: SRAM ports clocked by access*
   * - 24
     - ``eeef854``
     - top
     - same layout with the offset table and hand-off views; whole sign-off with the record
     - +35.8 (sign-off)
     - 0
     - +10.7 (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 55,273
     - 7,191
     - *Run 24: the recorded sign-off of the gated top*
   * - 25
     - ``063d8b4``
     - both
     - release 1.1 from a clean clone: make signoff, release runs, hand-off
     - +40.2 and +35.8 (sign-off)
     - 0
     - +6.2 and +10.7 (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 19,574 and 55,273
     - 2,733 and 7,191
     - *Run 25: release 1.1 from a clean clone*
   * - 26
     - ``f614fc8``
     - top
     - bench with a run at ``scan_en`` 1, SRAM clock checkers in the simulator's runs, sign-off bench, coverage, mutants, gate-level runs and faults
     -
     -
     -
     -
     -
     -
     -
     - *Run 26: the SRAM ports' gated clocks in the bench*
   * - 27
     - ``d61d5c9``
     - top
     - release 1.2: metal-only ECO of the run 23 top from 12 spares, equivalence, whole sign-off with the record, own checks
     - +35.1 (sign-off)
     - 0
     - +10.7 (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 55,273
     - 7,191
     - *Run 27: release 1.2 as a metal-only ECO of the routed top*
   * - 28
     - ``cb0a723``
     - both
     - release 1.2 from a clean clone: make signoff with the ECO, release runs of the lane and both tops, hand-off
     - +40.2 and +35.1 (sign-off)
     - 0
     - +6.2 and +10.7 (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 19,574 and 55,273
     - 2,733 and 7,191
     - *Run 28: release 1.2 from a clean clone*
   * - 29
     - ``3899053``
     - both
     - release 1.2 timed at 800 ps with the 1.25 GHz grade's constraints, its paths by class; no layout
     - -101.0 lane, -105.2 top, -104.4 flat (at 800 ps)
     - -23,491 lane, -44,145 top
     - +6.4 lane, +10.7 top, +4.6 flat (fast)
     -
     -
     - 19,574 and 55,273
     -
     - *Run 29: release 1.2 timed at 800 ps*
   * - 30
     - ``4875782``
     - both
     - the 1.25 GHz grade laid out and signed off with the record: SLVT stages, scan clock straight to the core multiplexer, 160 ps lane insertion, FIFO patch, closing list on the configuration outputs
     - +18.5 lane, +11.9 top (800 ps, sign-off)
     - 0
     - +9.2 lane, +4.3 top (sign-off, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 19,772 and 55,909
     - 2,759 and 7,266
     - *Run 30: the 1.25 GHz grade laid out and signed off*
   * - 31
     - ``588d9ec``
     - both
     - hand-off of the standard grade and of the 1.25 GHz grade's first layout, with fixed reference registers; the top of 1.2 timed with the registers of 1.1
     - +33.2 and -16.0 (hand-off tables, standard and 1.25 GHz top)
     - 0 and -101.6
     - +11.9 and -23.2 (hand-off tables)
     -
     -
     - 19,762 and 55,386 (1.25 GHz grade)
     - 2,759 and 7,284 (1.25 GHz grade)
     - *Run 31: the hand-off of both grades, with fixed reference registers*
   * - 32
     - ``4875782``
     - both
     - the project's checks on the 1.25 GHz grade's final layout
     - +5.8 flat (func, slow)
     - 0
     - +3.0 flat (func, fast), +0.7 flat (shift, fast)
     -
     -
     - 19,772 and 55,909
     - 2,759 and 7,266
     - *Run 32: the project's checks on the 1.25 GHz grade*
   * - 33
     - ``830ad6d``
     - both
     - clean clone, make signoff of both grades; stopped after the grade top's fault command failed in make's environment
     - equal to runs 23, 24 and 30
     - 0
     - equal to runs 23, 24 and 30
     - 0
     - 0 (sign-off, sampled windows)
     - equal to runs 23, 24 and 30
     - equal to runs 23, 24 and 30
     - *Run 33: a clean clone of 830ad6d, stopped on the grade top's fault command*
   * - 34
     - ``e35cf5a``
     - both
     - clean clone, make signoff of both grades; every sign-off passed, and flat hold failed at the grade's channel outputs on the sign-off's extraction
     - +0.3 flat (grade, func, slow)
     - 0
     - -4.2 flat (grade, shift, fast), -1.5 (func, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - equal to runs 23, 24, 27 and 30
     - equal to runs 23, 24, 27 and 30
     - *Run 34: a clean clone of e35cf5a, stopped on flat hold at the grade's channel outputs*
   * - 35
     - ``1466a40``
     - top
     - the 1.25 GHz grade's top with delay cells on the outputs of channels 2 and 3, signed off with the record and checked on the sign-off's extraction
     - +14.7 (800 ps, sign-off), +0.8 flat
     - 0
     - +4.6 (sign-off, fast), +2.6 flat (func, fast), +0.1 flat (shift, fast)
     - 0
     - 0 (sign-off, sampled windows)
     - 55,957
     - 7,269.9
     - *Run 35: delay cells on the grade's channel outputs, signed off and checked again*
   * - 36
     - ``b0dd6fe``
     - both
     - clean clone for release 1.3, make signoff of both grades with release runs beside it; not finished: the ECO'd top's sign-off, the tops' release runs and the hand-off had not ended, and the released top's release run lost a router tile to the out-of-memory killer
     - equal to runs 23, 24, 30 and 35
     - 0
     - equal to runs 23, 24, 30 and 35
     - 0
     - 0 (sign-off, sampled windows)
     - equal to runs 23, 24, 30 and 35
     - equal to runs 23, 24, 30 and 35
     - *Run 36: release 1.3 from a clean clone of b0dd6fe, not finished*
   * - 37
     - ``b0dd6fe``
     - both
     - clean clone for release 1.3: make signoff of both grades, exit 0 in 164 minutes, every record equal; signoff run --release passed at all five configurations; make handoff wrote both grades' hand-off, the committed views equal to it
     - equal to runs 23, 24, 27, 30 and 35
     - 0
     - equal to runs 23, 24, 27, 30 and 35
     - 0
     - 0 (sign-off, sampled windows)
     - equal to runs 23, 24, 27, 30 and 35
     - equal to runs 23, 24, 27, 30 and 35
     - *Run 37: release 1.3 from a clean clone of b0dd6fe*
   * - 38
     - ``228d508``, bench ``c544fa6``
     - both
     - release 1.4: both grades laid out afresh from the mended sources; the grade top's closing list moves a load off ``cfg_in_valid`` and gives four input paths LVT cells, the standard skew buffers' fast schedule is -33 ps, and the bench steps channels 1 to 3; all four configurations signed off with the record, the project's checks passed on both tops
     - lane +17.0, top +27.7 (standard); lane +18.5, top +12.9 (grade)
     - 0
     - lane +12.8, top +14.5 (standard); lane +9.2, top +3.7 (grade)
     - 0
     - 0 (sign-off, sampled windows)
     - 56,097 (standard top's own), 57,576 (grade)
     - 7,253.7, 7,489.1 (grade)
     - *Run 38: release 1.4, both grades laid out from the mended sources*
   * - 39
     - ``c95203b``; grade top ``e761856``
     - both
     - release 1.4 with ``ID`` at revision 0x03: the lanes of run 38 signed off again, both tops laid out afresh with new closing lists; the standard top's first layout missed the offset limit by up to 12 ps (skew buffers read 13 to 16 ps later by the sign-off's extraction), and the offsets stage took the standard grade's measured figures; all four configurations signed off with the record, the lanes and the grade top also with the release bars, the project's checks passed on both tops, make handoff written
     - lane +17.0, top +14.5 (standard); lane +18.5, top +10.8 (grade)
     - 0
     - lane +12.8, top +8.9 (standard); lane +9.2, top +1.9 (grade)
     - 0
     - 0 (sign-off, sampled windows)
     - 55,447 (standard top's own), 56,096 (grade)
     - 7,251.1, 7,315.9 (grade)
     - *Run 39: release 1.4 with revision 0x03 in ID, both tops laid out afresh*
   * - 40
     - ``5220301``
     - both
     - clean clone for release 1.4: make signoff of both grades, exit 0 in 49 minutes, every record equal and every DEF that of runs 38 and 39; signoff run --release passed at all four configurations; make handoff wrote both grades' hand-off with the release notes' checksums, the committed views equal to it
     - equal to run 39
     - 0
     - equal to run 39
     - 0
     - 0 (sign-off, sampled windows)
     - equal to run 39
     - equal to run 39
     - *Run 40: release 1.4 from a clean clone of 5220301*
