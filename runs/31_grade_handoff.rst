Run 31: the hand-off of both grades, with fixed reference registers
===================================================================

This run built commit ``588d9ec`` on the released layouts of the standard
grade (the lane of run 18 and the ECO'd top of run 27) and on the first
layout of the 1.25 GHz grade (run 30), which was not signed off. It looked into why
the top's hand-off tables moved by up to 3.7 ps from release 1.1 to 1.2,
made the hand-off's reference registers a fixed choice, and handed over
both grades. The grade's GDS of lane and top were merged first (``make
GRADE=1g25 lane-gds top-gds``), since the grade's build had none yet.

Cause of the 3.7 ps
-------------------

The constraints count each port budget from a reference pin that the
sign-off's ``at_mean_arrival`` picks, the clock pin of the register nearest
the mean arrival. We listed the nearest registers of the top at each corner
in a scratch session on the layouts of release 1.1 and 1.2, each with its
hand-off SPEF. At the fast corner the mean moved from 276.0770 to
276.0815 ps, and the nearest register changed::

  1.1  mean 276.0770  u_coef_loader.coef_taps_high[10]  276.0770
                      u_cfg.g_tone[4].step[21]            276.0807
  1.2  mean 276.0815  u_cfg.g_tone[4].step[21]            276.0807
                      u_coef_loader.coef_taps_high[10]  276.0889

The slow and typical corners changed register too. The full path report
of ``cfg_out_data[1]`` on the ECO'd top at the fast corner, once with each
register, shows where the 3.5 ps went::

  reference u_cfg.g_tone[4].step[21]           24.02 1190.90   clock reconvergence pessimism
  reference u_coef_loader.coef_taps_high[10]   27.53 1194.46   clock reconvergence pessimism

The clock path of ``u_cfg.cfg_out_data[1]`` passes ``clkbuf_leaf_0__07970_``,
as does the old register's. The new one leaves the tree one buffer higher,
after ``clkbuf_2_0__f__07970_``, so the spread of that buffer between the late
and the early derate, 3.5 ps, is no longer removed. Setup and hold both
lose it.

We then timed the ECO'd top in all six sessions with a reference file that
names release 1.1's registers. Every row of its table lies within 0.2 ps
of release 1.1's, so the ECO's wires account for 0.2 ps at most:

=====================================  ============  =======================  ============
row                                    1.1 (run 24)  1.2, registers of 1.1    1.2 (run 27)
=====================================  ============  =======================  ============
``cfg_*`` outputs, setup, fast         241.6         241.5                    237.9
``cfg_*`` outputs, hold, fast          41.0          41.0                     37.5
``out_*`` outputs, setup, fast         313.9         313.8                    310.3
``out_*`` outputs, hold, fast          38.9          38.9                     38.7
every output in shift, hold, fast      38.9          38.9                     37.5
``cfg_*`` inputs, setup, slow          34.8          34.8                     34.5
``cfg_*`` outputs, setup, slow         88.5          88.3                     88.1
=====================================  ============  =======================  ============

Fix
---

Each hand-off timing session now puts the register that
``flow/handoff/references.tsv`` (``references_1g25.tsv`` for the grade)
names for its level, mode, clock and corner in place of the procedure's
choice, and stops if that register lies more than 0.5 ps from the mean.
``make handoff-references`` writes the file from the nearest registers. The
standard grade's file names release 1.2's registers, so its hand-off is
unchanged. The constraints in ``constraints/`` are not touched, and the
sign-off still takes the nearest register in its own runs.

``make handoff-selftest`` ran on the standard grade's top::

  handoff selftest: the timing session refuses far.tsv as it should: references:
    u_trim_loop.partial[0]$_DFF_P_/CLK lies +21.276 ps from the mean arrival of core_clk
    at the fast corner, over 0.500 ps; make handoff-references takes the registers afresh
  handoff selftest: the timing session refuses other_corner.tsv as it should: references:
    ... names no register for core_clk of brc_top in mode func at the fast corner;
    make handoff-references would take u_cfg.g_tone[4].step[21]$_DFF_P_/CLK
  handoff selftest: the offsets table fails as it should: handoff: missing file ...

The hand-off of both grades
---------------------------

``make -k handoff`` from an empty ``build/handoff`` took 1 minute 47 s of
wall time, each session on four threads. The standard grade's 42 files
include the 14 whose checksums the release notes list for release 1.2, and
all 14 came out equal. ``make handoff-views`` left ``handoff/`` as it was. The grade's text
views, layouts, netlists and parasitics were written to
``build/handoff/1g25``, and the hand-off stopped as it should where the
grade's checks and sign-off have not run::

  handoff: missing file build/checks/1g25/offsets/brc_lane.offsets.csv: the offsets'
    slack comes from the offset check, which must run before the hand-off
  make: *** No rule to make target 'build/top_signoff_1g25/full/report.json', needed by
    'build/handoff/1g25/power/brc_top.power.txt'.

The grade's views were committed in ``handoff/1g25``, and ``signoff run
--only rebuilt`` passed them (13 of 13 items for the lane, 9 of 9 for the
top), as it did the standard grade's. Every reference register of the
grade lies within 6 fs of its session's mean.

The grade's hand-off tables give the figures of the guide's section *The
1.25 GHz grade* (*Wetaskiwin-BRC integration guide*). The lane meets its
budgets with 10.0 ps of setup and 12.8 ps of hold. The top fails: setup
-16.0 ps at the slow corner on 24 endpoints, and hold -6.6 ps in ``func``
and -23.2 ps in ``shift`` on the configuration inputs.

The flow's power estimate at placement (``make top-lane-power top-ir``,
four threads) ran for both grades: one lane 24.03 and 28.75 mW, static IR
drop 1.62% and 1.94% on VSS, for the standard and the 1.25 GHz grade.

What failed or stays unchecked
------------------------------

- The grade's ``offsets/`` and ``power/`` files and its manifest were not
  written, because the grade's offset check and sign-off runs do not
  exist yet. The offsets' join was seen to work only with another table
  put in its place in a scratch folder, which was removed.
- After a new layout of the grade its sessions will stop on registers
  that are no longer near the mean, and with them ``make GRADE=1g25
  signoff-lane`` and ``signoff-top``, which need the grade's views.
  ``make handoff-references`` must run first.
- ``make handoff-selftest`` needs a routed top and is not part of CI.
- The list of nearest registers and the path reports came from a scratch
  session that is not kept in the project.
- The sign-off's own port figures still depend on the nearest register and
  can move by such a step after a later change.
