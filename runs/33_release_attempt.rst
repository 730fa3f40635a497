Run 33: a clean clone of 830ad6d, stopped on the grade top's fault command
===========================================================================

This run rebuilt commit ``830ad6d`` from a clean clone with an empty
``build/`` by ``make signoff``, which ran both grades side by side, and was
meant to end in release 1.3. It was stopped after 58 minutes, once the
1.25 GHz grade's top had failed its sign-off on an item that the clone's
environment, not the layout, decided.

Both grades' layouts came out byte for byte as before: the standard lane's
and released top's final DEFs have the checksums of runs 23 and 24, and the
grade's lane and top those of run 30. Four sign-offs finished:

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  ERROR faults       0 of 1 items passed, 1 s
        error skew_read_gate_open: the command fails without the fault: make[2]: *** No rule to make
        target 'grade-source', needed by 'check-bench-grade'.  Stop.
  SIGNOFF FAIL brc_top_1g25 (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, antenna

Each of the four had its record equal. The grade top's fault runs ``make
check-bench-grade`` in the sign-off's copy of the project, and ``make
signoff`` had started that sign-off with ``GRADE=1g25`` in the environment,
which the fault's make inherited. With a grade set, make has no rule for the
grade's sources, which only the standard grade's make writes. Run 30's
sign-off of the same layout, started from a shell without ``GRADE``, had
caught the fault. Commit ``edab7b8`` has the command clear ``GRADE``.

The ECO'd top's sign-off was stopped when the run was, so its errors in
the log are the stop's. CI (``.ci/run`` with an empty ``HOME``) passed on
another clean clone of ``830ad6d`` in the same hours: 14 of 14 steps, in
60 minutes at the lowest priority beside this run.
