Run 37: release 1.3 from a clean clone of b0dd6fe
==================================================

This run rebuilt commit ``b0dd6fe``, the build commit that the README
gives for release 1.3, from a clean clone with an empty ``build/``, and
judged it as release 1.3. ``make signoff`` built both grades to GDS side
by side, applied the standard grade's metal ECO, ran the sign-offs of all
five configurations with the record, the project's checks and IR runs of
both grades' tops and the layer comparison of the two standard tops, and
ended with exit 0 after 164 minutes (18:15 to 20:59). Each
configuration's ``signoff run --release -j 6`` started once its sign-off
in ``make signoff`` had passed, with at most three sign-offs of tops on
the machine at once, for memory (run 36 lost a router tile to the
out-of-memory killer with five). ``make handoff`` followed ``make
signoff``.

::

  make signoff
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  eco: the stage refuses the list on the ECO'd database as it should: ...
  eco: equivalence fails as it should: ... (the proof of the rejected list fails)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: lock, antenna, faults
  8 passed, 0 failed                          (check-routed, the ECO'd top)
  ir limit: PASS
  gds layers: PASS, only metal and via layers differ: ...
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  11 passed, 0 failed                         (check-routed, the 1.25 GHz grade)
  make signoff exit 0 after 164 minutes

  signoff run signoff/brc_lane.toml --release -j 6          (32 minutes)
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_lane_1g25.toml --release -j 6     (32 minutes)
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_top.toml --release -j 6           (70 minutes)
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  signoff run signoff/brc_top_1g25.toml --release -j 6      (71 minutes)
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  signoff run signoff/brc_top_eco.toml --release -j 6       (51 minutes)
  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: lock, antenna, faults

  make handoff exit 0

The record check passed at every configuration, so every main figure
equals its recorded run (23, 24 and 27 for the standard grade, 30 and 35
for the 1.25 GHz grade) within its 2%. The lock check is not applicable in
a clone outside the project's folder, where the locked limits are not at
hand. The grade's configurations have nothing pending, so their release
runs were allowed and passed with ``period_ns`` at 0.8.

Every layout came out as the commit gives it. The final DEFs begin:

==============================  ==============  ===========================
layout                          DEF sha256      as built in
==============================  ==============  ===========================
standard lane                   ``e0f8dadd``    run 23
released top (1.1)              ``6680597e``    run 24
ECO'd top (1.2)                 ``4ab2a6b5``    run 27
1.25 GHz lane                   ``dc001d14``    run 30
1.25 GHz top                    ``156dc19e``    run 35
==============================  ==============  ===========================

The project's checks of the 1.25 GHz grade in ``make signoff`` give the
figures of run 35, on the sign-off's extraction::

  flat timing, func slow     setup: WNS 0.8 ps     hold: WNS 23.7 ps
  flat timing, func fast     setup: WNS 102.8 ps   hold: WNS 2.6 ps
  flat timing, shift slow    setup: WNS 311.7 ps   hold: WNS 23.7 ps
  flat timing, shift fast    setup: WNS 398.1 ps   hold: WNS 0.1 ps
  hold area brc_lane: 1262 hold buffers of 98.2 um2 over 2759.1 um2 of 19772 logic cells = 3.56% against 8%
  hold area brc_top: 4087 hold buffers of 318.6 um2 over 7269.9 um2 of 55957 logic cells = 4.38% against 10%
  power groups: brc_lane draws 13.346 mW on the workload, within its limit of 13.5 mW
  power groups: brc_top draws 209.639 mW on the workload, within its limit of 212 mW
  ir limit: VDD 1.514% (10.60 mV) within 2.5%, 130 feed points
  ir limit: VSS 1.268% (8.87 mV) within 2.5%, 130 feed points
  ir limit: VDD at the lanes' pins 0.766% (worst u_lane0) + the lane's own 0.193% = 0.959% within 3.0%
  ir limit: VSS at the lanes' pins 0.901% (worst u_lane6) + the lane's own 0.193% = 1.094% within 3.0%

and those of the standard grade's ECO'd top the figures of run 27 (flat
hold +4.6 ps, func, fast; IR 1.302% and 1.074%).

``make handoff`` wrote 42 files with their sha256 checksums into each of
``build/handoff`` and ``build/handoff/1g25``. The standard grade's top
files have the checksums that the release notes list for release 1.2 (run
28), all 14 of them. The 44 committed text views in ``handoff/`` and
``handoff/1g25/`` equal the built ones byte for byte; the release notes
list the grade's checksums.

The commits after ``b0dd6fe`` change documents, run records and pictures,
and no input of any stage of ``make signoff``.
