Run 24: the recorded sign-off of the gated top
==============================================

Run 23 left two things before the record: the offset table of the top's
skew schedule and the hand-off's text views of the new layout. The table of
run 23's ``make check-offsets`` went into ``constraints/brc_top.skew.tcl``,
which only changes comments, and ``make top`` built the same layout again
(the final DEF's checksum equal to run 23's). ``make handoff`` and ``make
handoff-views`` then wrote the spare cell list, the timing tables, the
constraints and the schedule of the new layout into ``handoff/``.

The top's whole sign-off then ran with ``--record`` and passed, the lane's
sign-off of run 23 standing for the ``levels`` check:

::

  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal run 23's: setup +35.8 ps (``func``, slow corner), hold
+10.7 ps (both modes, fast corner), 181.06 mW on the workload, and a static
drop of 1.65% on VDD and 1.27% on VSS. The record moved the top's cell area
(7,170.6 to 7,190.6 um2), its hold and setup slack and its power, and kept
the lane's row.

The drop at the lanes' supply pins, read from the sign-off's voltage table
at the lanes' own pins, is 8.25 mV on VDD (1.18%, ``u_lane0``) and 8.39 mV
on VSS (1.20%, ``u_lane2``), and 1.35% and 1.37% with the lane's own 0.17%.
The flow's own IR run of the routed top (``make top-ir-routed``) read 1.30%
and 1.07% for the rails, and 0.80% and 0.91% at the lanes' pins with the
lane's drop. The IR maps and the layout picture beside this record are of
this run.

The project's checks were not run again on this build, since the layout is
run 23's.
