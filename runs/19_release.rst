Run 19: release 1.0 from a clean clone
======================================

This run rebuilt everything from a clean clone of commit ``deac162`` with
an empty ``build/``, and judged it as the release. ``make signoff`` built
both levels to GDS, ran both whole sign-offs, the project's checks and the
routed top's own IR run, and ended with exit 0 in 53 minutes. Then
``signoff run --release`` ran at both levels on that build, and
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

The record check passed at both levels, so every main figure equals run 18
within its 2%. The layouts are those of run 18 cell for cell: every file of
the hand-off has the checksum of the same file built in run 18, but for the
top's GDS, whose records carry the time they were written (2,358 bytes of
96 MB differ, all in those fields), and the top's skew schedule, whose table
run 18 pasted after its own hand-off. The lock check is not applicable in a
clone outside the project's folder, where the locked limits are not at
hand. In the project's own checkout it passes.

==================================  =============================  =============================
figure                              run 18                         run 19
==================================  =============================  =============================
lane verdict, release verdict       PASS, not run                  PASS, PASS
top verdict, release verdict        PASS, not run                  PASS, PASS
lane setup / hold (sign-off)        +40.2 / +6.2 ps                +40.2 / +6.2 ps
top setup / hold (sign-off)         +17.3 / +12.0 ps               +17.3 / +12.0 ps
top IR drop, VDD / VSS              2.46% / 1.79%                  2.46% / 1.79%
hold-buffer share, lane / top       3.73% / 4.83%                  3.73% / 4.83%
project's checks                    7 of 7                         7 of 7
make signoff                        not run from a clean clone     exit 0, 53 minutes
==================================  =============================  =============================

What was not checked
--------------------

The release run takes the same checks as a whole sign-off, with the
release's bars. The capture cycles of scan are not a signed-off mode. The
SRAMs are timed on their typical view only and have no layout, so the
chip's DRC and LVS must merge their GDS.
