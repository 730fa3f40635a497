Run 28: release 1.2 from a clean clone
======================================

This run rebuilt everything from a clean clone of commit ``cb0a723`` with an
empty ``build/``, and judged it as release 1.2. ``make signoff`` built both
levels to GDS, applied the top's ECO, ran the sign-off of the lane, of the
released top and of the ECO'd top, the project's checks and the IR run on
the ECO'd top and the layer comparison of the two tops, and ended with exit
0 in 85 minutes. The sign-off's release runs followed on that build, the
lane's alongside the end of ``make signoff`` and the tops' after it, and
``make handoff`` wrote the hand-off.

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  PASS  faults       1 of 1 items passed, 22 s
  PASS  record       17 of 17 items passed, 0 s
  eco: the stage refuses the list on the ECO'd database as it should
  eco: equivalence fails as it should: Verdict: NOT-EQUIVALENT
  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: lock, antenna, faults
  PASS  frozen       7 of 7 items passed, 264 s
  PASS  record       17 of 17 items passed, 0 s
  8 passed, 0 failed
  ir limit: PASS
  gds layers: PASS, only metal and via layers differ

  signoff run signoff/brc_lane.toml --release
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_top_eco.toml --release
  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: lock, antenna, faults
  signoff run signoff/brc_top.toml --release
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The record check passed at every configuration, so every main figure equals
runs 23, 24 and 27 within its 2%. The final DEF of the lane, of the
released top and of the ECO'd top each has the checksum of the one built in
those runs. The lock check is not applicable in a clone outside the
project's folder, where the locked limits are not at hand. In the project's
own checkout it passed in run 27. The released top's configuration no
longer holds the hand-off's rebuilt entries, which moved to the ECO'd top's,
so its ``rebuilt`` check has nothing to judge.

==================================  =============================  =============================
figure                              runs 23, 24 and 27             run 28
==================================  =============================  =============================
lane verdict, release verdict       PASS, not run                  PASS, PASS
released top verdict                PASS                           PASS, PASS
ECO'd top verdict                   PASS                           PASS, PASS
ECO'd top setup / hold (sign-off)   +35.1 / +10.7 ps               +35.1 / +10.7 ps
top power on the workload           181.06 mW                      181.06 mW
flat timing hold, func fast         +4.6 ps                        +4.6 ps
worst paths on a net of the ECO     0                              0
project's checks on the ECO'd top   8 of 8                         8 of 8
make signoff                        not run from a clean clone     exit 0, 85 minutes
==================================  =============================  =============================

``make handoff`` wrote 42 files with their checksums, listed in the release
notes. The commits after ``cb0a723`` change documents, run records, a make
target of the project's checks that runs the patched bench with its
assertions (``make check-bench-eco``) and the steps of CI, and no input of
any stage of ``make signoff``.

CI (``.ci/run`` with an empty ``HOME``) passed on another clean clone, of
commit ``7ea022b``: 11 of 11 steps in 16.9 minutes, the bench of release
1.2 with its mutants and the simulator's runs on the patched sources among
them.
