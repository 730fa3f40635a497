Run 40: release 1.4 from a clean clone of 5220301
==================================================

This run rebuilt commit ``5220301`` from a clean clone with an empty
``build/`` (a link to a fresh folder), and judged it as release 1.4. Its
stage inputs equal those of ``c95203b``, the build of run 39, but for a
comment in ``flow/brc_top/setup.tcl``. ``make signoff`` built both grades'
lanes and tops to GDS side by side, ran the sign-offs of all four
configurations with the record, the project's checks of both grades and
the standard top's own IR run, and ended with exit 0 after 49 minutes
(01:28 to 02:17 on 2026-12-23). Then ``signoff run --release`` ran on each
configuration in a folder of its own, the two tops side by side with
``-j 7`` and then the two lanes with ``-j 6``, and ``make handoff`` ran
beside the lanes' release runs.

::

  make signoff
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top: 31 passed; not applicable: lock, frozen, antenna
  7 passed, 0 failed                          (check-routed, standard grade)
  ir limit: PASS                              (top-ir-routed, standard grade)
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  11 passed, 0 failed                         (check-routed, the 1.25 GHz grade)
  make signoff exit 0 after 49 minutes

  signoff run signoff/brc_top.toml --release -j 7           (27 minutes)
  SIGNOFF PASS brc_top: 31 passed; not applicable: lock, frozen, antenna
  signoff run signoff/brc_top_1g25.toml --release -j 7      (26 minutes)
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  signoff run signoff/brc_lane.toml --release -j 6          (14 minutes)
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_lane_1g25.toml --release -j 6     (14 minutes)
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

  make handoff exit 0

The record check passed in every sign-off of ``make signoff`` (17 of 17
items each), so every main figure equals its recorded run within its 2%.
The lock check is not applicable in a clone outside the project's folder,
where the locked limits are not at hand; in the project's own checkout it
passed in run 39.

Every layout came out as run 39 built it. The final DEFs begin:

==============================  ==============  ===========================
layout                          DEF sha256      as built in
==============================  ==============  ===========================
standard lane                   ``90279581``    run 38
standard top                    ``22eaa158``    run 39
1.25 GHz lane                   ``dc001d14``    run 38
1.25 GHz top                    ``fe5118a0``    run 39
==============================  ==============  ===========================

The sign-offs' figures equal those of run 39 to the last digit that their
reports give: the standard top +14.5 ps of setup in ``func`` at the slow
corner and +8.9 ps of hold at the fast one in both modes, 179.70 mW and
1.64% of static IR drop; the 1.25 GHz top +10.8 ps, +2.4 ps (``func``) and
+1.9 ps (``shift``), 208.75 mW and 1.80%; the lanes +17.0 and +18.5 ps of
setup, +12.8 and +9.2 ps of hold, 10.73 and 13.35 mW. The project's checks
give run 39's figures too::

  flat timing, standard   setup: WNS 8.8 ps (func, slow)    hold: WNS 9.7 ps (func and shift, fast)
  flat timing, 1.25 GHz   setup: WNS 0.9 ps (func, slow)    hold: WNS 8.3 ps (func and shift, fast)
  reset outputs           ID 42524303 on the RTL and on the routed netlists of both grades
  hold area brc_top       4336 hold buffers, 4.83% (standard); 4054, 4.35% (1.25 GHz)
  slvt share brc_top      921 of 56096 logic cells = 1.6% (1.25 GHz)
  power groups            brc_top draws 208.750 mW on the workload (1.25 GHz)
  ir limit (standard)     VDD 1.285%, VSS 1.082%; at the lanes' pins 0.799% and 0.906%
  ir limit (1.25 GHz)     VDD 1.508%, VSS 1.257%; at the lanes' pins 0.959% and 1.094%

``make handoff`` wrote 42 files with their sha256 checksums into each of
``build/handoff`` and ``build/handoff/1g25``. The DEFs and netlists have
the checksums that the release notes list for release 1.4, and the 44
committed text views in ``handoff/`` and ``handoff/1g25/`` equal the built
ones byte for byte.

The stages ran far faster than in run 37 (49 minutes for ``make signoff``
against 164), with the same results; the run did not look into why.

The commits after ``5220301`` change documents and run records, and no
input of any stage of ``make signoff``.
