Run 34: a clean clone of e35cf5a, stopped on flat hold at the grade's channel outputs
=====================================================================================

This run rebuilt commit ``e35cf5a`` from a clean clone with an empty
``build/`` by ``make signoff``, which ran both grades side by side, and was
meant to end in release 1.3. ``make signoff`` ended with exit 1 after 138
minutes, with CI running beside it at the lowest priority: every sign-off
passed with its record equal, and the project's flat timing failed hold on
the 1.25 GHz grade's channel outputs at the fast corner. The sign-off's
release runs and ``make handoff`` were not started.

Every layout of both grades came out byte for byte as before. The final DEF
of the standard lane, the released top, the ECO'd top, the grade's lane and
the grade's top begin ``e0f8dadd``, ``6680597e``, ``4ab2a6b5``, ``dc001d14``
and ``ddd3d315``, the checksums of runs 23, 24, 27 and 30.

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: lock, antenna, faults
  8 passed, 0 failed
  ir limit: PASS
  gds layers: PASS, only metal and via layers differ
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  check-routed: check-flat-timing failed
  10 passed, 1 failed
  signoff: failed: check-routed

The grade top's fault command, which stopped run 33, passed (faults 1 of
1). The failure is in the project's flat timing of the grade, which ``make
signoff`` runs on the sign-off's own extraction of both levels:

::

  flat timing brc_top, mode func, corner fast, clocks propagated
      hold fails at 4 endpoints, worst -1.5 ps, such as out_data3[15]
  flat timing brc_top, mode shift, corner fast, clocks propagated
      hold fails at 11 endpoints, worst -4.2 ps, such as out_data2[1]

The worst path runs from ``u_align3.out_data[19]``, an SLVT register of
the top clocked at 203.4 ps in shift mode, through its inverter and output
buffer to ``out_data3[19]`` at 259.5 ps. The budget counts from the
constraints' reference register in ``u_lane3``, clocked at 259.7 ps, so the
port needs 263.7 ps with the uncertainty and the common path's credit.
Flat setup at the slow corner stood at +0.3 ps in func.

Runs 30 and 32 had not seen this. Run 32 ran flat timing on the top's
parasitics from the flow's final stage, since the top's sign-off was still
running, and read +3.0 ps (func) and +0.7 ps (shift) of hold there; the
sign-off's extraction reads about 5 ps less hold on these outputs. Run 33
was stopped before the grade's checks. A dump of every output port's slack
from the same four sessions gave, as the worst of func and shift:

====================  ===============  =================
outputs               hold, fast (ps)  setup, slow (ps)
====================  ===============  =================
``cfg_out_data``      +0.1             +23.0
``out_data0``         +6.6             +184.0
``out_data1``         +3.8             +78.0
``out_data2``         -0.2             +172.5
``out_data3``         -4.2             +197.1
====================  ===============  =================

The configuration outputs already carry a delay cell each from the grade's
closing list. The channel outputs of channels 2 and 3 have room in setup
for one as well; run 35 adds them.

The rest of the grade's checks passed on the sign-off's extraction: the
floorplan and utilization, the clock figures and offsets, the scan shift,
the reset outputs, the hold-buffer share (lane 3.56%, top 4.39%), the
shift-mode exceptions, the SLVT share (lane 7.7%, top 1.0%), the power
groups (13.346 and 209.583 mW) and the routed IR run (VDD 1.514%, VSS
1.267%).

CI (``.ci/run`` with an empty ``HOME``) passed on another clean clone of
``e35cf5a`` in the same hours: 14 of 14 steps, in 91 minutes at the lowest
priority beside this run.
