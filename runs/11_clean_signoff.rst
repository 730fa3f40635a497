Run 11: make signoff from a clean clone
=======================================

``make signoff`` ran in a fresh clone of commit ``dffd67b`` with an empty
build folder and no other files, beside a CI run on the same machine. It
rebuilt both levels to GDS, ran both whole sign-offs, the project's checks on
the routed design and the routed top's IR run, and ended with exit 0 after
3,297 s.

::

  SIGNOFF PASS brc_lane: 26 passed; not applicable: lock, frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN brc_top (not signed off): 28 passed; open: ir; not applicable:
  lock, frozen, antenna, rebuilt, faults
  5 passed, 0 failed                          (make check-routed)
  ir limit: VDD 1.505% (10.54 mV) within 2.5%, 130 feed points
  ir limit: VSS 1.332% (9.33 mV) within 2.5%, 130 feed points

Every layout figure equalled runs 8 to 10 (the top's ECO again added or
resized 31 cells, and the flow's final report read setup +48.0 ps and hold
+14.9 ps), and the sign-off's ``record`` check passed at both levels against
``runs/signoff.csv``. ``lock`` had nothing to compare in the clone, which
holds no copy of the locked limits' source. The shift-mode proof of the
lane's crossing exceptions came one commit later and was run on the same
layout in run 9's build, not in this clone.
