Run 36: release 1.3 from a clean clone of b0dd6fe, not finished
================================================================

This run rebuilt commit ``b0dd6fe`` from a clean clone with an empty
``build/`` by ``make signoff``, which ran both grades side by side. Each
configuration's ``signoff run --release`` started as soon as its
sign-off in ``make signoff`` had passed, and ``make handoff`` was to
follow ``make signoff``. Five sign-offs of tops and lanes then shared the
15 cores with CI, and each took up to twice its time on a quiet machine.
The run had to stop before it ended. What had finished by then:

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: lock, frozen, antenna
  11 passed, 0 failed       (the grade's check-routed)

  signoff run signoff/brc_lane.toml --release
  SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_lane_1g25.toml --release
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  signoff run signoff/brc_top.toml --release
  ERROR routing      4 of 5 items passed, 2010 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 95 STEP 3042 ;; ...

- ``make signoff``: each of the four sign-offs above passed with its
  record equal. The grade's chain ended at 16:33, 112 minutes after the
  start, with every step passed. The standard grade's chain was in the
  ECO'd top's sign-off when the run stopped, about 165 minutes after the
  start; its checks, IR run and layer comparison had not run.
- The release runs of both lanes passed, in 29 and 32 minutes.
- The released top's release run reported an error on its routing item:
  the kernel's out-of-memory killer ended the router of one DRC tile
  (``Out of memory: Killed process ... (openroad.bin)``, 7.3 GB resident)
  while five sign-offs shared the machine's 48 GB. This is a fault of how
  the run was loaded, not of the layout, whose routing item passed in the
  sign-off of ``make signoff`` in this run and in run 34, but the release
  run did not pass and was not repeated.
- The release runs of the grade's top and the ECO'd top and ``make
  handoff`` had not ended.

Every layout came out as the commit's files give it. The final DEF of the
standard lane, the released top and the ECO'd top begin ``e0f8dadd``,
``6680597e`` and ``4ab2a6b5``, as in runs 23, 24 and 27; the grade's lane
begins ``dc001d14``, as in run 30, and the grade's top ``156dc19e``, as
built in run 35. The 1.25 GHz grade's chain of ``make signoff`` ended with
every step passed, its top's record equal to run 35 and the project's
checks 11 of 11 on the sign-off's extraction, with the figures of run 35::

  flat timing brc_top, mode func, corner slow    setup: WNS 0.8 ps    hold: WNS 23.7 ps
  flat timing brc_top, mode func, corner fast    setup: WNS 102.8 ps  hold: WNS 2.6 ps
  flat timing brc_top, mode shift, corner slow   setup: WNS 311.7 ps  hold: WNS 23.7 ps
  flat timing brc_top, mode shift, corner fast   setup: WNS 398.1 ps  hold: WNS 0.1 ps
  hold area brc_top: 4087 hold buffers of 318.6 um2 over 7269.9 um2 of 55957 logic cells = 4.38% against 10%
  power groups: brc_top draws 209.639 mW on the workload, within its limit of 212 mW
  ir limit: VDD 1.514% (10.60 mV) within 2.5%, 130 feed points
  ir limit: VSS at the lanes' pins 0.901% (worst u_lane6) + the lane's own 0.193% = 1.094% within 3.0%

The release therefore stands as far as this record shows: its layouts and
the sign-offs listed above are those of the commit, and what is listed as
not finished was not run to its end from a clean clone of it.
