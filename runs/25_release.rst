Run 25: release 1.1 from a clean clone
======================================

This run rebuilt everything from a clean clone of commit ``063d8b4`` with an
empty ``build/``, and judged it as release 1.1. ``make signoff`` built both
levels to GDS, ran both whole sign-offs, the project's checks and the
routed top's own IR run, and ended with exit 0 in 50 minutes. The lane's
release run went alongside the top's build, and the top's after it. Then
``make handoff`` wrote the hand-off.

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, faults
  PASS  record       17 of 17 items passed, 0 s
  7 passed, 0 failed
  ir limit: PASS

  signoff run signoff/brc_lane.toml --release
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_top.toml --release
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, faults

The record check passed at both levels, so every main figure equals runs 23
and 24 within its 2%. The final DEF of each level has the checksum of the
one built in runs 23 and 24. The lock check is not applicable in a clone
outside the project's folder, where the locked limits are not at hand; in
the project's own checkout it passed in runs 23 and 24.

==================================  =============================  =============================
figure                              runs 23 and 24                 run 25
==================================  =============================  =============================
lane verdict, release verdict       PASS, not run                  PASS, PASS
top verdict, release verdict        PASS, not run                  PASS, PASS
top power on the workload           181.06 mW                      181.06 mW
top setup / hold (sign-off)         +35.8 / +10.7 ps               +35.8 / +10.7 ps
top IR drop (worse rail)            1.65%                          1.65%
hold-buffer share, lane / top       3.73% / 5.56%                  3.73% / 5.56%
flat timing hold, func fast         +4.6 ps                        +4.6 ps
project's checks                    7 of 7                         7 of 7
make signoff                        not run from a clean clone     exit 0, 50 minutes
==================================  =============================  =============================

``make handoff`` wrote 42 files with their checksums, listed in the release
notes. The committed text views equal the built ones, and the top's GDS has
the checksum of run 24's.

CI (``.ci/run`` with an empty ``HOME``) passed on another clean clone of
the same commit in 12.1 minutes, 9 of 9 steps.

What was not checked
--------------------

The release run takes the same checks as a whole sign-off, with the
release's bars. The capture cycles of scan are not a signed-off mode. The
SRAMs are timed on their typical view only and have no layout, so the
chip's DRC and LVS must merge their GDS. The DRC deck ran on its sampled
windows.
