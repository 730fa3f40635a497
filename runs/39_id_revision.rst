Run 39: release 1.4 with revision 0x03 in ID, both tops laid out afresh
=======================================================================

Release 1.4 as run 38 built it read ``ID`` as 0x4252_4302, release 1.2's
word, though *Wetaskiwin-BRC interface* (section *Address map*) gives each
later release a revision above every earlier one. ``BLOCK_ID`` in
``rtl/brc_cfg.sv`` now holds 0x4252_4303 (commit ``07fc3c1``). The bench
compares the whole ``ID`` word with that value wherever it compared it with
0x4252_4302, and reads ``ID`` once more after the ``core_reset`` run's later
core reset. On a copy of the sources with the old word, the simulator's
runs ``+test=regs``, ``+test=core_reset`` and ``+test=status_clear`` failed
(4, 1 and 3 failures; for example ``ID after the clears: reads 0x42524302,
expected 0x42524303``); on the sources they pass. The reset-output check
takes revision 3, and its self-test runs a copy with revision 0x02, which
passes at revision 2 and fails at 3 (161 of 161 self-test cases pass).

The lanes hold no ``ID`` logic. Their stages found their inputs unchanged
and kept the layouts that ``build/`` held from run 38 (DEFs ``90279581``
and ``dc001d14``), and both lanes were signed off again. The top was
synthesized again (27,388 cells by the sign-off's count, against 27,401)
and both grades' tops were laid out afresh, which renames their cells, so
both closing lists were written again from the new ``route.odb`` files.
Run 38's lists stay in ``eco/brc_top/run38/``.

==============================  ==============  =========================
layout                          DEF sha256      signed off at
==============================  ==============  =========================
standard lane                   ``90279581``    ``07fc3c1``
standard top                    ``22eaa158``    ``c95203b``
1.25 GHz lane                   ``dc001d14``    ``07fc3c1``
1.25 GHz top                    ``fe5118a0``    ``e761856``
==============================  ==============  =========================

The build of ``c95203b`` gives all four DEFs above; the grade's top was
built again there after the flow's settings changed, and came out the same
byte for byte.

The standard top's first layout
-------------------------------

The first standard top of this run passed the sign-off's slack check on
setup and failed hold at the fast corner by 8.7 ps in both modes, 17
endpoints, all of them the write data of ``u_align0``'s high skew SRAM
(``u_align0.staged[52]`` into ``wdata_in[52]``). The offsets stage had given
that memory four delay stages after the routing stage's hold repair; the
flow's extraction read its write data holding by 1.2 ps, and the
sign-off's read the memory's clock branch 9 ps later. A hold repair in
``func`` to 15 ps at the end of the closing list (884 buffers) brought the
sign-off's hold to +3.1 ps, and that layout passed its whole sign-off.

The project's clock and offset checks then failed it on the sign-off's
extraction: the eight skew-buffer memories stood at -55.8 to -37.8 ps from
the balanced arrival at the slow corner, against their -70 ps schedule and
the 20 ps bound (-37.9 ps at ``u_align0``'s high memory, -47.8 to -50.0 ps
at ``u_align2`` and ``u_align3``), and at -22.0 to -13.1 ps at the fast
corner against -33 ps. The offsets stage had expected each within 7 ps of
its schedule. Memory by memory, the sign-off's extraction read these clocks
13 to 16 ps later than the flow's at the slow corner and 13 to 14 ps later
at the fast one, beside about 3 and 1.7 ps a delay stage: a stage takes
about 18 ps at the slow corner and 10 ps at the fast one, not the 15 and
8.3 ps that the stage counted. (The commit that made the change gave 14 to
17 ps, a reading that left the stages' share in.) The
coefficient and correlator memories read within 4 ps of the flow.

The standard grade's settings now give the offsets stage 18 and 10 ps a
stage and a 14 ps later reading of ``u_align*.u_skew_ram_*`` at both
corners (``flow/brc_top/setup.tcl``). Each skew buffer then takes one delay
stage fewer (``u_align1``'s low memory none), the earlier clocks give the
write data back their hold, and the closing list goes back to the delay
cells alone. The 1.25 GHz grade's settings keep 15 and 8.3 ps and no
difference, so its layout did not change.

Sign-off
--------

Whole sign-off with the record, the lanes before the tops::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS brc_top: 31 passed; not applicable: frozen, antenna, record

``record`` is not applicable because each run wrote its figures to
``runs/signoff.csv``; the lanes' figures equal run 38's. Worst slack of the
tops in ps:

==================  ================  ================  ================  ================
mode, corner        standard setup    standard hold     1.25 GHz setup    1.25 GHz hold
==================  ================  ================  ================  ================
func, slow          +14.5             +45.8             +10.8             +25.9
func, typical       +136.7            +29.1             +85.3             +14.3
func, fast          +203.1            +8.9              +124.1            +2.4
shift, slow         +175.8            +45.8             +214.8            +25.9
shift, typical      +307.0            +29.1             +291.8            +12.7
shift, fast         +377.2            +8.9              +332.0            +1.9
==================  ================  ================  ================  ================

The standard top's worst hold is the write data of ``u_align2``'s high
skew SRAM; the grade's is ``cfg_in_data[21]`` into its register. The tops draw 179.70 and
208.75 mW on the workload, with static IR drop VDD 1.64% and 1.80%, VSS
1.23% and 1.47%. Both tops' control mutants are all caught (20 of 20), and
each main draw keeps the equivalent survivor at ``brc_align.sv:71``
(run 20). The lanes keep their three and three survivors.

Then, with the record in place, ``signoff run --release`` on the same
layouts, each in a folder of its own::

  SIGNOFF PASS brc_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_lane_1g25: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  SIGNOFF PASS brc_top_1g25: 32 passed; not applicable: frozen, antenna

The standard top's run with the release bars, started after these three,
was cut off when the machine stopped, before it ended; it has no result.

Checks
------

``make check-routed`` (standard grade, 7 of 7) and ``make GRADE=1g25
check-routed`` (11 of 11), both on the sign-off's extraction::

  flat timing, standard   setup: WNS 8.8 ps (func, slow, cfg_in_data[29])   hold: WNS 9.7 ps (func and shift, fast)
  flat timing, 1.25 GHz   setup: WNS 0.9 ps (func, slow, cfg_out_data[9])   hold: WNS 8.3 ps (func and shift, fast)
  core_clk insertion      522.0 ps (standard), 433.6 ps (1.25 GHz), limit 600 ps
  skew across the hierarchy  56.3 / 41.6 ps (standard, slow / fast), 60.8 / 42.8 ps (1.25 GHz)
  hold area brc_top       4.83% (standard), 4.35% (1.25 GHz) against 10%
  slvt share brc_top      921 of 56096 logic cells = 1.6% against 35%
  power groups            brc_top draws 208.750 mW on the workload, within its limit of 212 mW
  reset outputs           ID 42524303 on the RTL and on the routed netlists of both grades
  ir limit (standard)     VDD 1.285%, VSS 1.082%; at the lanes' pins 0.799% and 0.906% with the lane's own
  ir limit (1.25 GHz)     VDD 1.508%, VSS 1.257%; at the lanes' pins 0.959% and 1.094% with the lane's own

Every scheduled offset lies within 10.8 ps (standard) and 16.1 ps
(1.25 GHz) of its schedule at both corners; the standard skew buffers sit
at -74.6 to -66.7 ps (slow) and -31.5 to -25.7 ps (fast). ``make
top-ir-routed`` passed for the standard grade.

``make handoff-references`` and ``make handoff-views`` were run on each new
top layout before its sign-off, and ``make handoff`` wrote both grades'
hand-off (42 files a grade) once every sign-off and check had run; the
committed text views equal the built ones.

What was not run: ``make signoff`` from a clean clone. The pictures in
``runs/`` of the tops are those of the flow's final stage for each final
layout.
