Run 38: release 1.4, both grades laid out from the mended sources
==================================================================

Release 1.4 takes release 1.2's status clear and the lane FIFO's restart
into ``rtl/`` and mends six faults at the top's ports (*Wetaskiwin-BRC
plan*, section *Die outline and RTL freeze*). Both levels of both grades
were synthesized and laid out afresh from these sources, with the outlines,
floorplans, pins, SRAMs, bumps and grids of release 1.3 and the lane's core
frozen at its outline. This run built every layout from an empty
``build/`` on a new machine, signed off all four configurations with the
record and ran the project's checks of both tops on the sign-off's
extraction. The layouts were built twice, and came out the same byte for
byte both times wherever their inputs had not changed. The final DEFs
begin:

==============================  ==============  =========================
layout                          DEF sha256      built from
==============================  ==============  =========================
standard lane                   ``90279581``    ``2212372`` and later
standard top                    ``b85a9014``    ``2212372`` and later
1.25 GHz lane                   ``dc001d14``    ``2212372`` and later
1.25 GHz top                    ``059e3c3d``    ``e26e948``
==============================  ==============  =========================

The lane's DEF of the 1.25 GHz grade is that of run 30, since the FIFO
restart was already in that grade's sources.

What the first sign-offs found
------------------------------

The first sign-offs of the four layouts, at commit ``2212372``, passed the
two lanes and the standard top. Three faults showed on the way, and each is
mended in this run:

- **A port with no buffer.** The 1.25 GHz top failed ``electrical``
  (``port_buffers: 1 ports meet logic with no buffer or pad between:
  cfg_in_valid``). The routing stage's setup repair had hung a NAND gate
  on the port's own net beside its buffer. The closing list
  (``eco/brc_top/closing_1g25.eco``), written again from the same
  ``route.odb`` with the new ``--input-buffer`` option of
  ``eco/brc_top/port_hold.py``, moves that gate behind the buffer, and the
  ECO stage now holds the ports' nets while its own repair runs. The
  grade's top was laid out again from its routed database, which did not
  change.
- **Skew buffers off their fast schedule.** ``make check-routed`` on the
  signed-off standard top passed flat timing and failed the clock and
  offset checks: the 16 skew-buffer clock pins sat at -33.4 to -22.1 ps
  from the balanced arrival at the fast corner by the offset check, up to
  1.9 ps outside 20 ps of their scheduled -44 ps. Their taps give about 0.47 times the slow offset
  at the fast corner, as the schedule file already said, so the schedule
  now gives -33 ps there. The offsets stage's tolerance became 12 ps, since
  a delay stage came out at about 18 ps at the slow corner on this layout
  and not the 15 ps that its model takes. With both, the stage makes the
  same changes, and the standard top is the same layout byte for byte.
- **Two new survivors.** The tops' control mutants left two survivors in
  the step logic of the phase loop that release 1.4 moved into
  ``brc_cfg`` (``set_stepped`` of channels 3 and 1), because the bench
  stepped the set of channel 0 alone. The ``loop_pass`` part of the
  ``pass_load_window`` run now runs one pass of the phase loop on each of
  channels 1 to 3 from two sets, the second with the high lane's NCO turned
  by half a cycle, until each channel has stepped up and down. Each mutant,
  drawn by hand in a copy of ``rtl/brc_cfg.sv``, fails it::

    BENCH FAIL cycle 40241: channel 3 from set 17: CH_SET 17 after a pass of the phase loop, expected 18 from phase term 36
    BENCH FAIL cycle 36873: channel 1 from set 23: CH_SET 23 after a pass of the phase loop, expected 24 from phase term 34

Since the bench changed, all four configurations were signed off again
with the record, finally at commit ``c544fa6``.

Sign-off
--------

The second round of sign-offs, at commit ``c544fa6`` (the bench's second
form, below), on the layouts above. The lanes ran first, since each top's
power, IR and levels checks read its lane's report::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS brc_lane_1g25: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS brc_top: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: frozen, antenna, record

``record`` is not applicable because each run wrote its figures to
``runs/signoff.csv``. Worst slack of the tops in ps:

==================  ================  ================  ================  ================
mode, corner        standard setup    standard hold     1.25 GHz setup    1.25 GHz hold
==================  ================  ================  ================  ================
func, slow          +27.7             +42.1             +12.9             +19.2
func, typical       +151.2            +28.3             +88.3             +11.9
func, fast          +209.6            +14.8             +122.2            +4.1
shift, slow         +380.2            +40.0             +113.3            +19.2
shift, typical      +442.9            +22.7             +228.4            +11.9
shift, fast         +474.6            +14.5             +289.7            +3.7
==================  ================  ================  ================  ================

The lanes: setup +17.0 and +18.5 ps, hold +12.8 and +9.2 ps, 10.73 and
13.35 mW on the workload. The tops: 179.93 and 209.30 mW, static IR drop
VDD 1.64% and 1.81%, VSS 1.23% and 1.47%. Both tops' control mutants are all
caught (20 of 20), and each main draw keeps one survivor, the equivalent
mutant at ``brc_align.sv:71`` (run 20). The lanes keep their three and
three survivors of earlier releases.

The first form of the new bench passes on channels 1 to 3 took two passes a
channel and failed in the sign-off's simulator, where channel 3 stepped
down twice (phase terms -3 and -12): the standard levels' sign-offs at
``6ad5172`` failed ``bench``, ``coverage`` and ``mutants`` on it. The second
form turns the lanes' ADC noise off and runs up to four passes a channel
until the set has stepped both ways. The first round also ran the tops
beside the lanes, and the standard top's ``power``, ``ir`` and ``levels``
found no lane report; the second round ran them after the lanes.

Checks
------

``make check-routed`` (standard grade, 7 of 7) and ``make GRADE=1g25
check-routed`` (11 of 11, its power groups check run again once the top's
sign-off report was written), both on the sign-off's extraction::

  flat timing, standard   setup: WNS 16.9 ps (func, slow)   hold: WNS 12.9 ps (func, fast), 12.5 ps (shift, fast)
  flat timing, 1.25 GHz   setup: WNS 4.3 ps (func, slow)    hold: WNS 6.3 ps (func and shift, fast)
  core_clk insertion      526.4 ps (standard), 414.5 ps (1.25 GHz), limit 600 ps
  skew across the hierarchy  51.0 / 39.4 ps (standard, slow / fast), 50.7 / 56.7 ps (1.25 GHz)
  hold area brc_top       5.50% (standard), 4.66% (1.25 GHz) against 10%
  slvt share brc_top      677 of 57576 logic cells = 1.2% against 35%
  power groups            brc_top draws 209.301 mW on the workload, within its limit of 212 mW
  ir limit (standard)     VDD 1.299%, VSS 1.077%; at the lanes' pins 0.799% and 0.906% with the lane's own
  ir limit (1.25 GHz)     VDD 1.528%, VSS 1.262%; at the lanes' pins 0.959% and 1.094% with the lane's own

Every scheduled offset lies within 15.1 ps (standard) and 16.8 ps (1.25 GHz)
of its schedule at both corners. ``make top-ir-routed`` passed for the
standard grade. The standard grade's checks ran on the layout that the
first round signed off, which the second round's DEF equals; the grade's
ran on its final layout with the second round's extraction.

Before the four LVT cells of the grade's closing list, the grade's flat
timing read -2.0 ps of setup at ``cfg_in_data[23]`` (-1.3, -0.4 and -0.0 ps
at bits 27, 21 and 8), with 27.9 ps or more of flat hold on those bits.
With them the worst input reads +4.3 ps, on ``cfg_in_data[13]``.

What was not run: ``make signoff`` from a clean clone, ``make handoff``,
and ``signoff run --release``. The pictures in ``runs/`` are those of the
flow's final stage for each layout; the 1.25 GHz top's is of its final
layout.
