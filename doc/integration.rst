Wetaskiwin-BRC integration guide
================================

Wetaskiwin-BRC is handed to the chip as one hard macro, ``brc_top``, which
contains eight placed copies of the hardened lane ``brc_lane`` and 14 kit
SRAMs. Ports, registers and reset behaviour are given in *Wetaskiwin-BRC
interface*, and function, floorplan and clocking in *Wetaskiwin-BRC plan*.
The views and figures below are of release 1.2. Its top is the layout of
release 1.1 (run 23), which clocks every SRAM port through a clock gate of
its own, after the metal-only ECO of run 27. The ECO'd top was signed off
with the record in run 27, which also ran the project's own checks of the
routed layout on it (``make check-routed CHECK_TOP=eco``, 8 of 8 pass).
These two sets of figures equal those of release 1.1, the sign-off's of
run 24 and the checks' of run 23, except where a section states otherwise.
The lane is unchanged from release 1.0 (run 18), and its figures are those
of its sign-off in run 23, which gave run 18's again. The other figures
come from the hand-off's views of the ECO'd top and from the flow's reports
on the layout of run 23, which the ECO left in place. The 1.25 GHz grade,
laid out and signed off in run 30, is described in its own section near
the end, *The 1.25 GHz grade*.

Hand-off views
--------------

``make handoff`` writes ``build/handoff`` from a built checkout, after
``make signoff`` has built both levels and the ECO'd top and run their
sign-offs. The hand-off carries the lane and the ECO'd top of release 1.2,
not the top of release 1.1. Its GDS, netlists, SPEF by corner, timing by
mode and corner, constraints and spares list are those of the ECO'd top.
Every file is listed with its sha256 checksum in
``build/handoff/MANIFEST.sha256``, and the checksums of release 1.2 are
given in *Wetaskiwin-BRC release notes*, section *Release 1.2*. The text
views are committed in ``handoff/``, and the sign-offs of the lane and of
the ECO'd top check under ``[[rebuilt]]`` that they equal the ones just
built. When the layout changes, ``make handoff-views`` copies the new text
views into ``handoff/``.

The same command hands over the 1.25 GHz grade in ``build/handoff/1g25``,
with the same folders and files and a manifest of its own, and
``make handoff-views`` copies the grade's text views into ``handoff/1g25``,
which the grade's sign-off configurations compare in the same way. The
standard grade's files, paths and checksums are not changed by it. The
grade's part needs the grade's own layouts, sign-off runs and offset check
(section *The 1.25 GHz grade*). ``make handoff`` does not build them and
stops where one is missing, and ``make handoff HANDOFF_GRADES=`` hands over
the standard grade alone.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - committed
   * - ``odb/``, ``def/``, ``gds/``
     - routed database, DEF and GDS of the lane and the ECO'd top
     - no
   * - ``netlist/``
     - ``LEVEL.v`` without and ``LEVEL.pg.v`` with supply pins (taps,
       decap and fill included)
     - no
   * - ``spef/``
     - ``LEVEL.CORNER.spef`` for the slow, typical and fast corners
     - no
   * - ``lef/``, ``lib/``
     - the lane's abstract and its Liberty views at the three corners, as
       the top was built and signed off with them
     - yes
   * - ``sdc/``
     - ``LEVEL.MODE.CORNER.sdc``, the constraints of each mode as the
       timing session of that corner read them
     - yes
   * - ``schedule/``
     - the skew schedule of each level
     - yes
   * - ``timing/``
     - setup and hold WNS, TNS and failing endpoints by clock and by port
       budget, in each mode at each corner
     - yes
   * - ``offsets/``
     - each scheduled offset with its reason, scheduled and built values and
       the slack it buys
     - no
   * - ``spares/``
     - every free spare cell of the routed layout with its instance, cell,
       place and orientation, leaving out the spares that an ECO wired
     - yes
   * - ``power/``
     - IR drop by rail from the lane's and the ECO'd top's sign-offs, the
       loads of the lanes and SRAMs, the bumps with their feed points and
       the feed points as TOML
     - no

The kit's SRAMs have no layout and stay empty cells in the GDS, so the chip
must merge the memories' own GDS before its DRC and LVS. The constraints
in ``sdc/`` stand alone. Each port budget is written against a register
clock pin (``-reference_pin``), the reference register of that clock, mode
and corner, so the file differs by corner. The hand-off keeps these
registers fixed from one layout to the next, as the subsection *Reference
registers* below describes. The kit has one set of extraction rules, so the
three SPEF files of a level differ only in the last digits of a few values.

The committed text views of the top in ``handoff/`` were written from the
ECO'd top of run 27, and those of the lane are still those of run 18,
but for the header line of its spares list, which now calls the listed
cells free. The sign-offs of the clean clone of release 1.2 (run 28) found
both levels' views equal to the ones built from their layouts.

Against release 1.1 the top's timing table, its six constraint files and
its spares list changed. The constraints name other reference registers,
so a chip timing run set up with the files of release 1.1 must take the new
ones. The subsection *Reference registers* gives the cause and its figures.
``offsets/`` joins the skew schedules, the offsets as built and the offset
check's tables of the lane and the ECO'd top
(``build/checks/eco/offsets/LEVEL.offsets.csv``). ``power/`` is drawn from
the lane's and the ECO'd top's sign-off reports and the ECO'd top's power
analysis.

Reference registers
~~~~~~~~~~~~~~~~~~~

The constraints count every port budget from the mean clock arrival at the
level's registers. The sign-off's procedure ``at_mean_arrival`` writes this as
a reference pin, the clock pin of the register whose arrival, midway between
early and late, lies nearest the mean over all the level's rising-edge
registers. The timer times each port path against that register's clock
path and removes the pessimism of the part of the tree that the reference
register shares with the port's own register. How much it removes depends
on where the two clock paths part.

The top's mean is taken over 6,095 registers, and several of them lie
within a few fs of it. The metal-only ECO of release 1.2 moved the mean by
a few fs, and another register became the nearest at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.1 (run 24)
     - release 1.2 (run 27)
   * - slow
     - ``u_corr.product[6][9]``
     - ``u_align3.delay[2]``
   * - typical
     - ``u_align3.delayed_once[44]``
     - ``u_align3.delayed_twice[44]``
   * - fast
     - ``u_coef_loader.coef_taps_high[10]``
     - ``u_cfg.g_tone[4].step[21]``

At the fast corner the mean moved from 276.0770 to 276.0815 ps. The clock
pin of ``u_cfg.g_tone[4].step[21]`` stayed at 276.0807 ps, 0.8 fs from the
new mean, and that of ``u_coef_loader.coef_taps_high[10]`` moved from
276.0770 to 276.0889 ps, 7.4 fs from it (run 31). The registers of the
configuration and channel outputs, such as ``u_cfg.cfg_out_data[1]``, share
the tree with ``coef_taps_high[10]`` down to the output of
``clkbuf_leaf_0__07970_``, but with ``g_tone[4].step[21]``, which sits
behind its tone's clock gate on another branch, only down to
``clkbuf_2_0__f__07970_``, one buffer higher. The late and early delays of
that buffer and its input wire differ by 3.5 ps at the fast corner, so the
pessimism removed on the path to ``cfg_out_data[1]`` fell from 27.5 to
24.0 ps. The removed pessimism counts in both the setup and the hold slack,
so both fell by 3.5 to 3.6 ps on every output whose register parts from the
new reference register there, ``cfg_in_ready`` among them, which has the
worst setup of the configuration outputs.

Run 31 timed the ECO'd top again with the reference registers of release
1.1. Its tables then read within 0.2 ps of release 1.1's in every row, so
the ECO's own wires moved the port paths by 0.2 ps at most, and the rest of
the change came from the change of register. The rows that moved most, in
ps:

.. list-table::
   :header-rows: 1

   * - ports, check, corner
     - release 1.1 (run 24)
     - ECO'd top with the registers of 1.1 (run 31)
     - release 1.2 (run 27)
   * - ``cfg_*`` outputs, setup, fast
     - 241.6
     - 241.5
     - 237.9
   * - ``cfg_*`` outputs, hold, fast
     - 41.0
     - 41.0
     - 37.5
   * - ``out_*`` outputs, setup, fast
     - 313.9
     - 313.8
     - 310.3
   * - every output in ``shift``, hold, fast
     - 38.9
     - 38.9
     - 37.5
   * - ``cfg_*`` inputs, setup, slow
     - 34.8
     - 34.8
     - 34.5
   * - ``cfg_*`` outputs, setup, slow
     - 88.5
     - 88.3
     - 88.1

A move of a few fs in the mean should not move the hand-off by a few ps, so
the hand-off now takes its reference registers from a file, with one
register for each level, mode, clock and corner. The standard grade's file
is ``flow/handoff/references.tsv`` and the 1.25 GHz grade's
``flow/handoff/references_1g25.tsv``. Each timing session of ``make
handoff`` puts the register that the file names in place of the procedure's
choice, and stops if that register lies more than 0.5 ps from the mean
arrival of the session. The standard grade's file holds the registers of
release 1.2, so its views are those of run 28 byte for byte (run 31). After
a new layout a session may stop on a register that is no longer near the
mean, and ``make handoff-references`` then writes the file afresh from the
registers nearest the mean. The tables and constraints that come out of it
are committed with the new views, and the change of register is stated with
them. ``make handoff-selftest`` sees a session stop on a register 21.3 ps
from the mean, a trim loop register that the schedule clocks late, and on a
file that has no row for the session.

The constraints in ``constraints/`` and the sign-off are as they were, and
none of the sign-off's figures of release 1.2 changes. The sign-off still
counts the budgets from the register nearest the mean in each of its runs,
so its port figures can still move by such a step after a later change.

Placement
---------

``brc_top`` is an L, placed as one macro. Its bounding box is 327.024 x
291.6 um, with a notch of 155.52 x 153.36 um at the south-east corner that
is left to the acquisition trigger. The L covers 71,510 um2. The top
routes signals on M1 to M7. M8 and M9 carry the supply mesh (2 um straps of
each rail every 6 um), which the chip's bumps feed from above, so the chip
routes no wire over the block. Over each skew buffer a local grid adds M6
straps every 1.35 um and M7 straps every 2.16 um. Since run 22 the core
grid adds two pairs of M5 straps and two pairs of M7 straps in the rows
between the two skew buffer columns, which hold each channel's adder and
its clock taps.

``brc_lane`` is 75.492 x 60.750 um. It routes on M1 to M5 and keeps M6 and M7
free for the top's wires. Its supply pins are its M5 straps. The lanes are
placed by the top and stand in two columns of four rows, channel ``r`` in
row ``r`` from the north:

.. list-table::
   :header-rows: 1

   * - instance
     - band
     - origin (um)
     - orientation
   * - ``u_lane0``, ``u_lane1``
     - low, high of channel 0
     - (4.320, 218.160), (91.584, 218.160)
     - N
   * - ``u_lane2``, ``u_lane3``
     - low, high of channel 1
     - (4.320, 146.880), (91.584, 146.880)
     - N
   * - ``u_lane4``, ``u_lane5``
     - low, high of channel 2
     - (4.320, 75.600), (91.584, 75.600)
     - N
   * - ``u_lane6``, ``u_lane7``
     - low, high of channel 3
     - (4.320, 4.320), (91.584, 4.320)
     - N

The macro arm above the notch holds the four coefficient RAMs
(``fakeram7_64x256``), the two correlation RAMs (``fakeram7_256x32``) and the
eight skew buffers (``fakeregfile_64x64``) in two columns at the east edge.

Pins
----

Every pin of the top lies on the die's edge. None is on the notch's edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
   * - west
     - ``adc_clk``, ``adc_data``, ``adc_rst_n`` of the even (low-band) lanes
     - M4
     - beside the lane's row (lane 0 at y = 262.5 to 275.9)
   * - west
     - the same of the odd (high-band) lanes
     - M6
     - just south of their low-band partner, crossing it on M6 and M7
   * - east
     - ``out_data{c}``, ``out_valid{c}``
     - M6
     - beside the skew buffers of channel ``c`` (channel 0 at y = 260.2 to
       286.2, channel 3 at y = 163.0 to 189.0)
   * - north
     - ``scan_in[63:0]``, ``scan_out[63:0]`` (the lanes' chains),
       ``core_rst_n``
     - M7
     - over the lane array, x = 8.3 to 163.1; ``core_rst_n`` at x = 85.7
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_clk``, ``core_clk``
     - M5
     - x = 165.5, 167.5, 169.5 and 171.5, at the joint of the lane array
       and the arm
   * - north
     - ``scan_in[71:64]``, ``scan_out[71:64]``, ``cfg_in_*``, ``cfg_out_*``
     - M5
     - over the arm, x = 173.5 to 311.0
   * - top
     - ``VDD``, ``VSS``
     - M9
     - the supply mesh

The lane's signal pins are on M4 and M5:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``adc_clk``, ``adc_data[15:0]``, ``adc_rst_n``
     - M4
   * - east
     - ``coef_*``, ``trim_*``, ``ctl_*``, ``smp_*``, ``sts_*``
     - M4
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - insertion, slow corner
   * - ``core_clk``
     - north, M5, x = 171.5 um
     - 1.0625 GHz
     - 546.8 ps to the latest register (a trim loop partial sum with its
       late offset), and up to 271.2 ps from a lane's pin to its registers
   * - ``adc_clk0`` to ``adc_clk7``
     - west, beside each lane
     - 531.25 MHz, asynchronous to ``core_clk`` and to each other
     - 300.4 to 328.6 ps
   * - ``scan_clk``
     - north, M5, x = 169.5 um
     - 100 MHz, only while ``scan_mode`` is 1
     - 660.2 ps on average at the 181 registers that face the ports

The insertions of ``core_clk`` and ``adc_clk`` are the clock figures
check's on run 23, flat with both levels' sign-off parasitics and the 5%
late derate, and the check gave them again on the ECO'd top in run 27. The
figure of ``scan_clk`` is the top's sign-off's, equal in runs 24 and 27.
Every kind of ``core_clk`` sink meets the 600 ps limit:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latest, slow
     - latest, fast
   * - macro clock pins
     - 22
     - 448.0 ps
     - 230.0 ps
   * - lanes' registers
     - 15,920
     - 529.8 ps
     - 293.2 ps
   * - scheduled registers of the top
     - 35
     - 546.8 ps
     - 275.5 ps
   * - unscheduled registers of the top
     - 6,046
     - 530.3 ps
     - 271.5 ps

A clock multiplexer stands beside each clock pin and passes ``scan_clk``
while ``scan_mode`` is 1. Every memory takes its clock from the tree behind
that multiplexer, and each SRAM port is clocked through a clock gate of its
own (``ICGx8DC_ASAP7_75t_L``), placed beside the macro's pin. The gates of
the coefficient and correlation RAMs are fed from the register tree. The
skew buffers' sixteen gates hang on a branch of their own, one
``BUFx16f_ASAP7_75t_L`` for the skew buffers of channels 0 and 1 and one
for those of channels 2 and 3, both driven by a ``BUFx24_ASAP7_75t_L``
beside the tree's root. That buffer is fed from the register tree three
delay stages ahead of the root, because at the east edge every level below
the root comes too late for the skew buffers' early offset.

Over the unscheduled sinks the skew is 23.3 ps inside a lane, 36.6 ps among
the top's own registers and 57.5 ps across the hierarchy at the slow
corner, and 13.5, 24.8 and 46.6 ps at the fast corner (run 23), against
limits of 80 ps in a lane and 100 ps across the hierarchy. On the ECO'd top
(run 27) the fast skew across the hierarchy reads 46.5 ps, and the others
are equal. The constraints take 30 ps of setup and 10 ps of hold
uncertainty on every clock, which must cover the chip's jitter and skew at
the pin.

The ECO'd top's sign-off of run 27 gives the mean arrival from the top's
pins at the registers that face the ports (167 for ``core_clk``, 181 for
``scan_clk``):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``func``
     - 466.2 ps
     - 345.3 ps
     - 276.2 ps
   * - ``scan_clk``
     - ``shift``
     - 660.2 ps
     - 504.6 ps
     - 414.5 ps

The means moved by less than 0.01 ps from release 1.1 (run 24), but the
slow ``core_clk`` mean now rounds to 466.2 ps, where it rounded to
466.1 ps.

On the layout of run 23 the flow's final report
(``build/brc_top/final/brc_top.tree.txt``) puts the mean ``core_clk``
arrival at all 6,081 of the top's own registers at 504.6 ps at the slow
corner and 296.5 ps at the fast one, against 501.2 and 300.0 ps on the
layout of run 18. The ECO'd top's copy of that report
(``build/brc_top_eco/status_clear/final/brc_top.tree.txt``) gives the same
means. The report counts every register of the top, on the flow's own
constraints and extraction, and reads higher than the sign-off's figures
above for the registers that face the ports. The lane's sign-off (run 23,
as run 18) puts it at the lane's registers 234.4 ps after the lane's pin at
the slow corner, 173.3 ps typical and 138.4 ps fast.

The port budgets count from the mean clock arrival at the block's
registers, not from the pin. To time the chip's logic against the block,
take the sign-off's mean arrival at that corner, as above, as the latency
of the block's clock pin. The chip's clock tree must then deliver
``core_clk`` to the pin early by about that much where the chip's registers
face the ``cfg`` and ``out`` ports.

Scheduled offsets
-----------------

Some sinks are clocked early or late on purpose, against the balanced
arrival inside the block. Each offset has a slow-corner and a fast-corner
value and must be built within 20 ps of each.

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - scheduled slow / fast (ps)
     - built slow / fast (ps)
     - reason
   * - top
     - skew buffers, ``rclk``
     - -70 / -44
     - -68.5 to -60.0 / -30.5 to -29.0
     - the macros' 50 ps hold on read address and enable, and the read,
       half-word select and channel sum in one cycle
   * - top
     - skew buffers, ``wclk``
     - -70 / -44
     - -68.4 to -60.0 / -30.5 to -28.9
     - hold on the write word, address and enable
   * - top
     - coefficient RAMs, ``clk``
     - -70 / -44
     - -68.3 to -55.9 / -43.5 to -36.9
     - hold on the 256 data bits and the address
   * - top
     - correlation RAMs, ``clk``
     - -70 / -44
     - -57.2 to -54.7 / -39.8 to -35.8
     - hold on the holding register's data and the address
   * - top
     - ``u_trim_loop.partial`` (35 flops)
     - +40 / +22
     - +28.0 to +44.1 / +12.7 to +22.2
     - add or subtract of the registered operand and the shift into the partial sum
   * - lane
     - ``u_mixer.accumulator`` (31 flops in each lane)
     - -30 / -17
     - -43.9 to -25.1 / -26.1 to -16.2
     - the path out of the NCO accumulator has one operand more than the
       path in

The built values are those of the offset check on run 23 (``make
check-routed``), with the lanes flat and both levels' sign-off parasitics.
``make check-offsets`` on the same parasitics gives the same table, and the
check on the ECO'd top in run 27 gave it again. Every sink lies within
20 ps of its schedule, the farthest 15.3 ps off (a correlation RAM at the
slow corner). The clock figures check measures the
fast corner against its own balanced arrival and reads these offsets 1.8 to
6.5 ps nearer zero, also within 20 ps of the schedule (the skew buffers at
most 18.1 ps off). The correlator's accumulators carry no offset, and the
trim loop is scheduled at what was built before (the header of
``constraints/brc_top.skew.tcl`` gives the reasons).

The skew buffers' fast offsets land 13.5 to 15.1 ps later than scheduled.
Their gates hang on a branch that is mostly wire, and wire delay hardly
shortens at the fast corner, so their early tap shrinks less from the slow
corner to the fast one than the schedule assumes. The hold of their inputs
still covers it, with 10.7 ps on the write ports and 12.4 ps on the read
ports at the fast corner (table below).

The memory offsets are set after routing. The offsets stage of the flow
measures each memory's offset on the extracted wires and changes the delay
stages in front of its clock gates. On run 23 it found the skew buffers
11.9 to 47.4 ps early at the slow corner, and ``u_coef_ram0`` and
``u_coef_ram1`` 18.1 and 18.0 ps late. It added one to three delay stages in
front of each skew buffer's gates, 15 in all, and took one out in front of
each of those two coefficient RAMs' gates, which brought every memory to
within 14.3 ps of its schedule by its own estimate
(``build/brc_top/offsets.txt``).

Every offset lies inside the block and is built from the block's own tree,
so the chip's clock needs no offset of its own. A late offset counts
against the 600 ps insertion limit, and the latest register, a trim loop
partial sum, is at 546.8 ps. The slack that each offset buys was measured
by the same check on the ECO'd top in run 27, in the functional mode. It
equals run 23's but for the trim loop's path in, whose setup is 0.1 ps
lower both as built and balanced. Slack is in ps as built / with the sinks
balanced, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - sinks
     - setup in
     - setup out
     - hold in
     - hold out
   * - skew buffers, ``rclk``
     - 82.3 / 135.6
     - 49.6 / -17.9
     - 12.4 / -17.5
     - 162.0 / 188.4
   * - skew buffers, ``wclk``
     - 443.0 / 495.5
     - none
     - 10.7 / -18.2
     - none
   * - coefficient RAMs
     - 138.9 / 196.0
     - 338.4 / 282.6
     - 29.4 / -8.8
     - 143.0 / 176.4
   * - correlation RAMs
     - 146.8 / 194.0
     - 124.1 / 66.9
     - 25.3 / -14.5
     - 176.1 / 206.7
   * - ``u_trim_loop.partial``
     - 47.3 / 12.5
     - 113.5 / 141.7
     - 21.3 / 35.0
     - 21.4 / 9.8
   * - ``u_mixer.accumulator``
     - 59.3 / 80.9
     - 42.2 / 17.0
     - 27.4 / 10.4
     - 23.0 / 37.4

Balanced, every memory would miss hold at the fast corner, the skew
buffers by 18.2 ps on their write ports and 17.5 ps on their read ports, the
correlation RAMs by 14.5 ps and the coefficient RAMs by 8.8 ps, and the
skew buffers' read path would miss setup by 17.9 ps at the slow corner. The
trim loop's offset lifts the setup of its path in from 12.5 to 47.3 ps and
the hold of its path out from 9.8 to 21.4 ps, and the lanes' offset lifts
the NCO's path out from 17.0 to 42.2 ps. The full figures, with the shift
mode, are in ``build/checks/eco/offsets/brc_top.offsets.csv`` and
``brc_lane.offsets.csv``, which ``make handoff`` joins into ``offsets/``.
The headers of ``constraints/brc_top.skew.tcl`` and
``constraints/brc_lane.skew.tcl`` carry the same tables, rounded to whole
ps, from the check on run 23. The top's header therefore gives the trim
loop's balanced setup in as 13 ps, where the ECO'd top reads 12.5 ps.

Resets and scan
---------------

Each reset pin passes a two-flop synchronizer inside the block, so it needs
no timing against its clock. It must stay low for at least 8 cycles of its
own clock with that clock running, and each domain can be reset alone. The
constraints bound each reset pin to 565 ps from the pin to the lanes' pins
and check no hold.

``scan_mode`` selects ``scan_clk`` on every clock of the block and holds
every synchronized reset inactive. It is static in both signed-off modes
and may change only while every clock is stopped. A scan test runs as follows:

1. Stop ``core_clk`` and the eight ``adc_clk`` pins, then raise
   ``scan_mode``.
2. Raise ``scan_en`` and shift the 72 chains with ``scan_clk``. The lanes'
   chains hold 284 or 285 flops (chains 0 to 6) and 163 flops (chain 7), the
   top's own eight chains 763 or 764, so 764 shift cycles load every chain.
3. Lower ``scan_en`` for the capture cycles and raise it again to unload.
   The flow's constraints let ``scan_en`` change from the mean ``scan_clk``
   arrival at the registers to 4 ns after it. It reaches the top's scan
   flops, the lanes and the top's clock gates through a buffer tree, which
   on the layout of run 23 has 892 buffers and 6,166 pins, by the flow's
   final report (``build/brc_top/final/brc_top.scan_enable.txt``). On run 18
   the tree had 926 buffers and 6,144 pins. The 22 pins more are the SRAM
   ports' clock gates. The ECO'd top's final report gives the same tree.
4. Stop ``scan_clk``, lower ``scan_mode``, restart the functional clocks and
   hold every reset low as above, since the registers hold scan data.
5. Run the bring-up below in full, with the coefficient sets written again.

Release 1.2's clear of ``STATUS`` adds no register and uses no spare flop,
so the chains and their lengths are those of release 1.1 (*Wetaskiwin-BRC
plan*, section *Scan*). The scan shift check on the ECO'd top in run 27
shifted all 72 chains by their flop counts, with the 227 spare flops of the
block off them.

The capture cycles (``scan_mode`` 1, ``scan_en`` 0) are not a signed-off
mode. Their paths are timed only by the flow's constraints, which time
``scan_clk`` beside the functional clocks.

The SRAMs do not keep their contents through a scan test. ``scan_en`` is
the test input of every SRAM clock gate, so during shift each gate is held
open and its port is clocked on every ``scan_clk`` edge, while the port's
enables, addresses and data come from registers that are shifting. The
SRAMs then read and write at random, and their contents are undefined when
the test ends. The chip must therefore load every channel's coefficient
sets again before the lanes' output is used. In the capture cycles the
gates follow the port enables, as in functional operation (*Wetaskiwin-BRC
interface*, section *SRAMs in scan test*).

Bring-up
~~~~~~~~

1. Release ``core_rst_n`` and the eight ``adc_rst_n`` pins with the clocks
   running.
2. Write each channel's coefficient sets into its coefficient RAM (eight
   slices per set, in order), then each channel's ``CH_SET``.
3. Write each lane's ``LN_NCO_STEP``, then ``LN_ALIGN`` and
   ``LN_NCO_PHASE``. ``out_valid`` of a channel rises 192 cycles after the
   last of these writes once both its lanes run.
4. Write the pilot tones' steps and ``CORR_CTRL``, then ``CH_REF``,
   ``LOOP_GAIN``, ``LOOP_THRESH`` and ``CH_LOOP`` to close the trim loops.

After a lane restarts, its channel's ``out_valid`` stays low until
``LN_ALIGN`` and ``LN_NCO_PHASE`` of that lane are written again.

Software changes in release 1.2
-------------------------------

Release 1.2 changes two registers of the configuration port, and nothing
else that software sees (*Wetaskiwin-BRC interface*, section *Address
map*):

.. list-table::
   :header-rows: 1

   * - register
     - releases 1.0 and 1.1
     - release 1.2
   * - ``ID`` (0x0000)
     - reads 0x4252_4301
     - reads 0x4252_4302, with revision 0x02 in bits 7:0
   * - ``STATUS`` (0x0001), write
     - the word is dropped
     - a word with bit 0 set clears ``bad_headers``

Software identifies the block by bits 31:8 of ``ID``, 0x42_5243 in every
release, and reads the revision from bits 7:0. A driver that compares the
whole word with 0x4252_4301 does not recognize a release 1.2 part and must
be changed. Release 1.1 kept revision 0x01, so ``ID`` does not tell it from
release 1.0.

The host clears the count of dropped headers by writing 0x0000_0001 to
``STATUS``. Bit 0 is also the lowest bit of the count, so writing back a
word that was read clears the count only when the count is odd. A write
packet that passes over 0x0001 with bit 0 of that word set, one that starts
at ``ID`` for example, clears the count too, and software written for
earlier releases must be checked for such packets. When the cleared count
first reads 0 is given in *Wetaskiwin-BRC interface*, section *Register
timing*.

Interface timing at the pins
----------------------------

Each budget counts from the mean arrival of the port's clock at the block's
registers. The slacks are the worst of the three corners in the hand-off's
timing tables of the ECO'd top (``handoff/timing/brc_top.timing.txt``).

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack
     - hold slack
   * - ``adc_data{i}``, input
     - data arrive 0 to 850 ps after their own ``adc_clk{i}``
     - 551.1 ps (slow)
     - 25.4 ps (fast)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``, input
     - 0 to 520 ps after ``core_clk``
     - 34.5 ps (slow)
     - 36.4 ps (fast)
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``, output
     - the receiver takes 520 ps of the period
     - 88.1 ps (slow)
     - 37.5 ps (fast)
   * - ``out_data{c}``, ``out_valid{c}``, output
     - the receiver takes 375 ps of the period, 10 fF load
     - 91.3 ps (slow)
     - 38.7 ps (fast)
   * - every port in shift mode
     - 0 to 4 ns after ``scan_clk`` either way
     - 258.5 ps (slow)
     - 20.7 ps (fast)

Against release 1.1 these slacks moved by 0.4 ps at most, except the hold
of the configuration outputs, which fell from 41.0 to 37.5 ps at the fast
corner. The tables give no path, so we cannot say which output lost it.
The ADC inputs and the shift mode did not move.

The configuration inputs are the block's worst setup paths in the top's
sign-off (35.1 ps, ``cfg_in_data[21]`` to its register in ``u_cfg``, where
release 1.1 had 35.8 ps). The ECO took the 0.7 ps because the path counts
from the mean clock arrival, which moved a little when the router reworked
wires around the change (run 27). The hand-off's tables give these inputs
34.5 ps and put one ``core_clk`` path inside the block lower, at 33.2 ps.
The scan clock reaches the registers later than ``core_clk``, so these
inputs need more hold in shift mode than in ``func``. The flow's constraints
carry the shift mode's port budgets beside the functional ones, so the
routing stage's hold repair sees both.

On run 23 the routing stage left no hold to repair in either mode, and the
closing change list, ``eco/brc_top/closing.eco``, now holds only a comment.
It moves no memory clock tap and repairs no hold. The memory taps are set
by the offsets stage after routing (``flow/brc_top/offsets.tcl``), which
writes its delay stage changes ahead of that list, as described under
*Scheduled offsets*. With those changes the ECO stage added 15 cells,
removed 2 and changed 27 nets. The block's functional setup at the slow
corner stayed at 33.2 ps and its hold at the fast corner at 11.9 ps in both
modes (``build/brc_top/eco.summary.txt``). The metal-only ECO of release
1.2 passed through the same stage and left both figures as they were
(``build/brc_top_eco/status_clear/eco.summary.txt``). The chip must keep the
configuration inputs within their 520 ps budget, which leaves the block
34.5 ps.

The ADC's data reach the high-band lanes across the low-band lane on M6 and
M7. The top keeps 200 ps for that wire after the 850 ps, out of the rest of
the period, so a high-band lane's pins see up to 1050 ps. Every input is
driven in the constraints by a ``BUFx4_ASAP7_75t_R``, which the chip's driver
must match or beat.

Supply
------

The block is fed from bumps over M9, 26 for each rail, on a 34.56 um
checkerboard over the arm and the lane array. Each bump feeds its M9 strap
at five points 3 um apart. The east column stands over the skew buffers,
8 um inside the die's east edge, and the north row crosses the north skew
buffers. The chip's bump map must match it, since the skew buffers draw the
densest current of the block. The bump centres are in
``build/brc_top/bumps.txt``, and the feed points under ``[power]`` in the
top's sign-off configuration.

The top's sign-off puts the block's power on the workload (``func``,
typical corner) at 181.06 mW, in run 24 for release 1.1 and again in run 27
on the ECO'd top. Of this, 160.27 mW is drawn by the lanes and SRAMs as
loaded below and 20.79 mW by the top's own cells. Its static IR analysis
feeds each rail at its 130 feed points. The drop at the lanes' supply pins
is read from the same analysis at the pins of ``u_lane0`` to ``u_lane7``,
and the drop inside the lane is the lane's own sign-off's:

.. list-table::
   :header-rows: 1

   * - rail
     - static IR drop, top (limit 2.5%)
     - static IR drop at the lanes' pins
     - static IR drop inside the lane (limit 0.5%)
   * - VDD
     - 1.65%, 11.5 mV at ``u_align0.u_skew_ram_high.u_macro``
     - 1.18%, 8.25 mV at ``u_lane0``
     - 0.175%, 1.22 mV at ``clkbuf_leaf_32_core_clk``
   * - VSS
     - 1.27%, 8.92 mV at ``u_align3.delayed_once[32]$_DFF_P_``
     - 1.20%, 8.39 mV at ``u_lane2``
     - 0.165%, 1.16 mV at ``clkbuf_leaf_2_core_clk``

The top's figures are those of run 24, which the ECO'd top's sign-off gave
again in run 27, at the lanes' pins as well. The lane's are those of its
own sign-off (run 23, as run 18). The worst VDD drop lies at the north-east
skew buffer, at (318.2, 273.1) um, and the worst VSS drop at a register of
channel 3's alignment at the south-east corner of the arm, at
(324.1, 157.1) um. Both leave more than 0.8 points of the 2.5% limit. In
run 18 the VDD drop was 2.457%. Since then the grid between the skew buffer
columns was made denser and the SRAMs' power fell with their clock gates.

In the top's analysis each lane and SRAM loads the grid as follows:

.. list-table::
   :header-rows: 1

   * - instances
     - own power
     - locked power added
     - load
   * - ``u_lane0`` to ``u_lane7``
     - 10.89 mW, from the lane's own sign-off (run 23, as run 18)
     - none
     - 10.89 mW each
   * - eight skew buffers (``fakeregfile_64x64``)
     - 3.02 mW each
     - 3 mW
     - 6.02 mW each
   * - four coefficient RAMs (``fakeram7_64x256``)
     - 0.133 mW each
     - 5 mW
     - 5.133 mW each
   * - two correlation RAMs (``fakeram7_256x32``)
     - 0.239 and 0.254 mW
     - 2 mW
     - 2.239 and 2.254 mW

The locked power of each SRAM kind is the specification's figure and is
added to the SRAM's own Liberty power on the workload, as the top's
sign-off measured it. The SRAMs' own power fell with the clock gates of
release 1.1, because a gated port is clocked only in the cycles in which it
is enabled. The locked figures did not change, so they now make up 48.0 of
the SRAMs' 73.17 mW. The kit's SRAMs carry no other power figure, so the
block's power and IR drop are estimates where they touch the SRAMs.

Spare cells
-----------

Each lane and the top carry spare cells for metal-only changes, about 1% of
their logic cells at placement. They stand in clusters on a regular grid,
each of two NAND2x1, two NOR2x1, an INVx1, an INVx2, a BUFx2 and an SDFHx1,
with its own TIEHIx1 and TIELOx1. The NAND2 inputs are tied high and all
other inputs low, the flop's clock included, and the outputs are open. The
spare flops are on no scan chain. The instances are named
``spare_<cluster>_<kind>``. ``handoff/spares/brc_lane.spares.txt`` and
``handoff/spares/brc_top.spares.txt`` list every free spare with its cell,
place and orientation, in the routed layout of run 18 for the lane and in
the ECO'd top of run 27 for the top.

A list leaves out every spare that a change list has wired. A logic spare
counts as wired when its output drives a net, and a tie cell when its net
reaches a cell outside the spares. The header of each list gives the free
cells by kind and names the spares left out.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - logic spares, free of placed
     - flops among them
     - tie cells, free of placed
     - cells listed
   * - ``brc_lane``, in each of the eight lanes
     - 22
     - 176 of 176
     - 22
     - 44 of 44
     - 220
   * - ``brc_top``, its own
     - 51
     - 397 of 408
     - 51
     - 101 of 102
     - 498

Release 1.2 used 12 of the top's spares, in clusters 31, 39, 40 and 47
beside the configuration block (*Wetaskiwin-BRC plan*, section *Spare
cells*). They are six NAND2x1, four NOR2x1, the INVx1 of cluster 40 and the
TIEHIx1 of cluster 40. No spare flop was used, so all 51 of the top's spare
flops are still free. The top's clusters all lie in its arm, between
x = 173 and 308 um and y = 162 and 284 um, and the lane's spares are as in
release 1.0.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``, ``scan_en``
     - clocks
     - corners
   * - ``func``
     - 0, 0
     - ``core_clk``, ``adc_clk0`` to ``adc_clk7``
     - slow, typical, fast
   * - ``shift``
     - 1, 1
     - ``scan_clk`` on every clock pin
     - slow, typical, fast

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast
(FF, 0.77 V, 0 C), with 5% derates on cells and nets and 10% on the SRAMs,
which have a typical view only. Both levels pass their whole sign-off, the
lane in run 23 with the figures of run 18 and the ECO'd top in run 27. The
lane's worst setup slack is 40.2 ps (``func``, slow) and its worst hold
slack 6.2 ps (``shift``, fast). The ECO'd top's worst setup slack is
35.1 ps (``func``, slow), where release 1.1 had 35.8 ps in run 24, and its
worst hold slack is 10.7 ps (both modes, fast), as in release 1.1. The
top's sign-off times each lane by its Liberty views, not flat.

The hand-off's own timing, on the parasitics that the hand-off extracts,
meets setup and hold with no failing endpoint in either mode at any corner
at both levels. For the lane (run 18) its worst setup slack in ``func`` at
the slow corner is 33.6 ps against the sign-off's 40.2 ps, because the
sign-off extracts its own parasitics. The lane's other worst slacks lie
within 1.1 ps of the sign-off's. For the ECO'd top the worst are 33.2 ps of
setup (``func``, slow) and 11.9 ps of hold (both modes, fast), as on the
layout of run 23. The project's flat timing of the whole block on the ECO'd
top in run 27 (``make check-routed CHECK_TOP=eco``), with both levels'
sign-off parasitics, passes in both modes with the figures of run 23. It
reads 36.8 ps of setup (slow) and 4.6 ps of hold (fast) in ``func``, and
377.5 ps of setup (slow) and 10.7 ps of hold (fast) in ``shift``. The
4.6 ps of hold lies on the output path from ``u_cfg.cfg_out_data[19]`` to
its port, and the lanes keep 16.7 ps at that corner. None of the worst
paths that the flat timing reports, 95 in ``func`` and 15 in ``shift`` at
each corner, runs on a net that the ECO touched (``make
check-eco-paths``).

The 1.25 GHz grade
------------------

The 1.25 GHz grade is the block of release 1.2 laid out for a core clock
of 1.25 GHz. It has the function, ports, registers and software view of
release 1.2 (``ID`` reads 0x4252_4302), and the outline, floorplan, pins,
SRAMs, bumps and supply grid of the standard grade. Its lane and top are
laid out afresh from the sources in ``rtl/``, which both grades share,
with constraints of their own in ``constraints/1g25/`` and SLVT cells on
the paths that need them. ``make GRADE=1g25`` builds it in
``build/brc_lane_1g25`` and ``build/brc_top_1g25``, and ``make handoff``
hands it over in ``build/handoff/1g25``.

The grade's lane passed its whole sign-off with the record in run 30 and
its top in run 35, in both modes at the slow, typical and fast corners,
with ``period_ns`` at 0.8. Run 35 laid out the top again from the routed
database of run 30 with a longer closing list (subsection *Interface
timing of the grade*), and the project's checks passed on both levels in
run 35, on the sign-off's extraction. The figures of this section come
from those runs, from the hand-off's views of the final layout in
``handoff/1g25``, and from the flow's final reports. The clock trees are
those of run 30, so where a figure below names run 30 or 32 for the
clocks, the closing change did not touch what it measures. The worst slack
of the two sign-offs, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - ``func``, slow
     - 18.5
     - 27.5
     - 14.7
     - 19.9
   * - ``func``, typical
     - 116.3
     - 16.9
     - 87.7
     - 8.0
   * - ``func``, fast
     - 157.1
     - 9.2
     - 126.3
     - 4.6
   * - ``shift``, slow
     - 262.1
     - 27.5
     - 228.8
     - 18.6
   * - ``shift``, typical
     - 283.3
     - 16.9
     - 303.9
     - 7.2
   * - ``shift``, fast
     - 291.0
     - 9.2
     - 342.4
     - 4.7

The top's worst setup lies on ``cfg_in_data[20]`` into ``u_cfg``, and its
worst hold at every corner on ``cfg_in_data[30]`` into the register of
``cfg_in_ready``. The lane's worst paths are its own, inside
``u_halfband``.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - frequency
     - insertion, slow corner
   * - ``core_clk``
     - 800 ps
     - 1.25 GHz
     - 439.2 ps to the latest register (a trim loop partial sum with its
       late offset), and up to 153.5 ps from a lane's pin to its registers
   * - ``adc_clk0`` to ``adc_clk7``
     - 1600 ps
     - 625 MHz, asynchronous to ``core_clk`` and to each other
     - 210.6 to 241.0 ps, of which 153.0 to 171.9 ps inside the lane
   * - ``scan_clk``
     - 10 ns
     - 100 MHz, only while ``scan_mode`` is 1
     - 361.1 ps on average at the 180 registers that face the ports

The insertions of ``core_clk`` and ``adc_clk`` are the clock figures
check's in run 35, flat with the 5% late derate, and the figure of
``scan_clk`` is the top's sign-off's in run 30. The ADC samples each band
at 1.25 GS/s, and each channel gives two samples a core cycle, 2.5 GS/s.
The uncertainties are those of the standard grade, 30 ps for setup and
10 ps for hold, now a larger share of the period. Every kind of
``core_clk`` sink meets the 600 ps limit (run 35):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latest, slow
     - latest, fast
   * - macro clock pins
     - 22
     - 324.7 ps
     - 164.9 ps
   * - lanes' registers
     - 15,936
     - 430.0 ps
     - 249.5 ps
   * - scheduled registers of the top
     - 35
     - 439.2 ps
     - 220.2 ps
   * - unscheduled registers of the top
     - 6,046
     - 393.4 ps
     - 206.1 ps

The grade's core clock reaches the block's registers more than 100 ps
earlier than the standard grade's. The grade's lane is built to insert
160 ps from its clock pins, which its own trees reach with no buffer at the
ports, and measures 153.5 ps, where the standard grade's lane inserts
270.9 ps. The top waits for the lanes' registers, so its own registers
come earlier by about as much. By the flow's final report
(``build/brc_top_1g25/final/brc_top.tree.txt``) they sit at 381.7 ps on
average at the slow corner and 440.1 ps at the latest, against 504.6 and
549.3 ps in the standard grade's ECO'd top, and the lanes' pins at 228.3
to 267.5 ps. The 5% derates on the insertion count against every
port path at both ends, so the shorter tree is worth time on both sides of
each port.

The core clock's multiplexer takes ``scan_clk`` straight from the port's
root buffer, where the standard grade's tree leads it through the whole
west branch. In shift mode the registers that face the ports therefore see
``scan_clk`` only 8.4 ps after the functional mode's ``core_clk`` at the
slow corner, where the standard grade has it 194 ps later.

Over the unscheduled sinks the skew is 12.1 ps inside a lane, 18.2 ps among
the top's own registers and 57.2 ps across the hierarchy at the slow
corner, and 8.8, 19.1 and 62.5 ps at the fast corner (run 35, on the
sign-off's extraction; run 32 read 53.7 and 53.9 ps across the hierarchy on
the flow's), against limits of 80 and 100 ps.

The mean clock arrival from which the port budgets count, in ps. The
sign-off's figures are taken over the registers that face the ports, the
hand-off's over every rising-edge register of the level in the timing
sessions that wrote ``handoff/1g25/timing/``:

.. list-table::
   :header-rows: 1

   * - level, clock, registers
     - slow
     - typical
     - fast
     - standard grade, slow / typical / fast
   * - top, ``core_clk``, facing the ports (sign-off)
     - 352.7
     - 263.1
     - 212.7
     - 466.2 / 345.3 / 276.2
   * - top, ``scan_clk``, facing the ports (sign-off)
     - 361.1
     - 268.8
     - 216.7
     - 660.2 / 504.6 / 414.5
   * - top, ``core_clk``, all (hand-off)
     - 351.4
     - 261.5
     - 211.0
     - 467.5 / 345.7 / 276.1
   * - top, ``scan_clk``, all (hand-off)
     - 358.5
     - 266.0
     - 214.0
     - 651.3 / 496.2 / 406.4
   * - lane, ``core_clk``, all (hand-off)
     - 133.7
     - 99.2
     - 80.2
     - 235.7 / 174.2 / 139.0
   * - lane, ``adc_clk``, all (hand-off)
     - 143.9
     - 105.9
     - 84.0
     - 227.6 / 167.0 / 131.7

As in the standard grade, the chip should take the sign-off's mean arrival
at each corner as the latency of the block's clock pin.
``flow/handoff/references_1g25.tsv`` names the final layout's reference
registers, and each lies within 9 fs of the mean of its session.

Skew schedule of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the standard grade's scheduled sinks, reasons and slow
values, with one change. The skew buffers' gates hang two to a branch tap,
and their taps run about 0.4 times as long at the fast corner as at the
slow one, so the grade schedules them at what their taps give, -84 ps at
the slow corner and -40 ps at the fast one. The schedule files are
``handoff/1g25/schedule/brc_top.skew.tcl`` and ``brc_lane.skew.tcl``. The
offset check of run 35 found every offset within 20 ps of its schedule at
both corners, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - scheduled slow / fast
     - built slow / fast
   * - top
     - skew buffers, ``rclk`` and ``wclk``
     - -84 / -40
     - -90.2 to -80.6 / -42.8 to -33.7
   * - top
     - coefficient RAMs, ``clk``
     - -70 / -44
     - -73.4 to -57.8 / -49.6 to -39.9
   * - top
     - correlation RAMs, ``clk``
     - -70 / -44
     - -77.5 to -62.9 / -46.7 to -39.6
   * - top
     - ``u_trim_loop.partial`` (35 flops)
     - +40 / +22
     - +40.6 to +56.7 / +20.9 to +28.8
   * - lane
     - ``u_mixer.accumulator`` (31 flops in each lane)
     - -30 / -17
     - -46.1 to -28.4 / -26.5 to -17.0

The farthest are a trim loop register, 16.7 ps later than scheduled at the
slow corner, and the lanes' NCO accumulators, up to 16.1 ps early there.
The offsets stage of the flow took one delay stage out in front of the
gates of ``u_coef_ram0`` to ``u_coef_ram2``, which it found 14.8 to 16.9 ps
late at the slow corner (``build/brc_top_1g25/offsets.txt``). It kept the
other memories as the clock stage built them. The grade's stage leaves a
memory within 12 ps of its schedule alone, and ``u_coef_ram3``, 13.2 ps
late, stayed because taking its stage out would have left it farther off.

The slack that each offset buys, in the functional mode, as built and with
the sinks balanced, setup at the slow corner and hold at the fast one, in
ps (run 35):

.. list-table::
   :header-rows: 1

   * - sinks
     - setup in
     - setup out
     - hold in
     - hold out
   * - skew buffers, ``rclk``
     - 50.6 / 120.8
     - 64.7 / -17.7
     - 34.2 / -5.3
     - 150.7 / 187.3
   * - skew buffers, ``wclk``
     - 177.1 / 253.5
     - none
     - 27.8 / -10.5
     - none
   * - coefficient RAMs
     - 71.4 / 131.5
     - 238.6 / 179.2
     - 25.0 / -21.2
     - 133.1 / 174.5
   * - correlation RAMs
     - 74.8 / 125.6
     - 71.5 / 8.6
     - 41.9 / -4.8
     - 172.3 / 211.1
   * - ``u_trim_loop.partial``
     - 64.3 / 27.3
     - 65.3 / 107.2
     - 20.1 / 41.1
     - 36.8 / 17.2
   * - ``u_mixer.accumulator``
     - 28.7 / 60.8
     - 30.6 / 2.1
     - 23.3 / 6.2
     - 21.7 / 36.1

Balanced, every memory would miss hold at the fast corner, the coefficient
RAMs by 21.2 ps, the skew buffers by 10.5 ps on their write ports and
5.3 ps on their read ports and the correlation RAMs by 4.8 ps, and the
skew buffers' read path would miss setup by 17.7 ps at the slow corner.
Shift mode gives the same hold. The full tables are in
``build/checks/1g25/offsets/``. The headers of the grade's schedule files
carry the check's table from an earlier layout of run 30, before the
closing changes and with -44 ps scheduled for the skew buffers at the fast
corner, so they differ from these figures, most on the skew buffers' read
path in (78 ps there, 50.6 ps here).

Interface timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the standard grade's port budgets in ps, so less of the
period is left to the block. The table gives the worst of the three
corners in the hand-off's timing tables of the grade's top
(``handoff/1g25/timing/brc_top.timing.txt``, final layout of run 35).
Every port meets its budget at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack
     - hold slack
   * - ``adc_data{i}``, input
     - data arrive 0 to 850 ps after their own ``adc_clk{i}``
     - 374.4 ps (slow)
     - 16.2 ps (fast)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``, input
     - 0 to 520 ps after ``core_clk``
     - 12.3 ps (slow)
     - 3.9 ps (fast)
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``, output
     - the receiver takes 520 ps of the period
     - 24.6 ps (slow)
     - 42.0 ps (fast)
   * - ``out_data{c}``, ``out_valid{c}``, output
     - the receiver takes 375 ps of the period, 10 fF load
     - 72.6 ps (slow)
     - 40.8 ps (fast)
   * - every port in shift mode
     - 0 to 4 ns after ``scan_clk`` either way
     - 221.8 ps (slow)
     - 4.2 ps (fast)

The configuration inputs set the grade's limit. A 520 ps budget leaves
these ports 280 ps of an 800 ps period, against 421 ps in the standard
grade, and their path is an input buffer, the register's enable selection
and the hold buffers that both modes ask for. On the grade's first layout
they missed setup at the slow corner and hold in both modes. Three changes
closed them. The scan clock's direct path to the core multiplexer gave
shift mode's hold back, the lane's shorter insertion took derated clock
off both ends of every port path, and the routed SLVT pass swapped 54 of
the top's cells, which closed the 1.8 ps of setup that the ECO stage had
left at the slow corner. They now keep 12.3 ps of setup at the slow corner
and 3.9 ps of hold at the fast one (7.5 ps at the typical corner), where
the sign-off reads 14.7 and 4.6 ps (run 35). Neither side has anything to give to
the other.

Each configuration output and each output of channels 2 and 3 has one
delay cell, a ``BUFx2_ASAP7_75t_R`` in front of its output buffer, 82 in
all, put in by the grade's closing list (``eco/brc_top/closing_1g25.eco``).
Without them the project's flat timing, which counts the output budgets
from the constraints' reference register in a lane, found the
configuration outputs short of hold at the fast corner by up to 5.1 ps in
``func`` and 8.3 ps in ``shift`` (run 30), and the outputs of channels 2
and 3 by up to 1.5 ps and 4.2 ps on the sign-off's extraction (run 34).
The channel outputs' cells stand at the driver of their output buffer, not
at the buffer, since the rows at the east pins have no room for them. The
sign-off gives the configuration outputs 53.6 ps of setup at the slow
corner, on ``cfg_out_data[7]``, where the hand-off's tables give 24.6 ps.
The two count the budgets from different reference registers on this
layout, the sign-off from registers of ``u_cfg`` and the hand-off from
those that ``flow/handoff/references_1g25.tsv`` names, and they extract the
wires apart. How much of the 29 ps each gives was not traced. The chip
times the block with the hand-off's constraints, so 24.6 ps is the figure
to plan with.

Flat, across the hierarchy, the grade passes in both modes with less than
the top's own timing shows (run 35, on the sign-off's extraction of both
levels). It reads 0.8 ps of setup at the slow corner on
``cfg_in_data[20]``, and 2.6 ps (``func``) and 0.1 ps (``shift``) of hold
at the fast corner on ``cfg_out_data[21]``, a configuration output with
its delay cell. The channel outputs keep 3.8 ps or more of flat hold there
(``out_data1``) and 78.5 ps or more of flat setup. The lanes keep 9.3 ps
of hold at that corner. ``runs/brc_top_1g25_worst_paths.png`` shows the
nets of the 15 flat paths below 15 ps, all of them configuration inputs
and outputs at the north edge.

The top's constraints time ``adc_data*`` from the ADC clock at the pin,
since with the lanes as their views the top holds none of the registers
that capture them. The setup in the table therefore counts the ADC
insertion of 210.6 to 241.0 ps as margin, which the requirement, counted
from the mean arrival at the FIFO's registers, does not give, and their
hold asks the repair for about that insertion in hold buffers
(*Wetaskiwin-BRC design review*, section *Review of the 1.25 GHz grade's
plan after its layout*, row P5). The flat timing counts these inputs from
the lane's FIFO registers, as the requirement states them, and they pass
there (run 35).

The grade's reset pins are bounded to 480 ps from the pin, 60% of the
period, where the standard grade allows 565 ps. The sign-off's worst reset
path, ``core_rst_n`` to the pin of ``u_lane6``, keeps 228.8 ps of it.

The grade's lane meets its own budgets at every corner in both modes. In
its hand-off tables its worst setup slack is 14.7 ps (``func``, slow) and
its worst hold slack 9.4 ps (both modes, fast), where the standard grade's
lane reads 33.6 and 6.5 ps. Its inputs from the top and outputs to it
have budgets of 480 ps, which leave the lane 320 ps, 40% of the period,
where the standard grade's budgets are 565 ps. The inputs keep 39.4 ps of
setup (slow) and 18.3 ps of hold (fast, 15.2 ps in ``shift``), and the
outputs 67.6 and 43.9 ps.

Power and supply of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's floorplan comes from the standard grade's scripts, so its grid,
bumps and feed points are the standard grade's, and the bump list of its
floorplan equals the standard grade's. The sign-offs of the lane in run 30
and of the top in run 35 put the power on the workload (``func``, typical
corner) as follows, by the power groups check of run 35:

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - 1.25 GHz grade
     - grade's limit
   * - one lane
     - 10.89 mW
     - 13.35 mW
     - 13.5 mW
   * - the top's own cells
     - 20.79 mW
     - 25.61 mW
     -
   * - the 14 SRAMs, own and locked
     - 73.17 mW
     - 77.27 mW
     -
   * - the block
     - 181.06 mW
     - 209.64 mW
     - 212 mW

The lane draws 23% more than the standard grade's, a little above the
ratio of the clock frequencies (1.18), and the top 16% more. The top's
figure counts each SRAM at its locked power, 48.0 mW in all, which is set
at the standard grade's clock. At the grade's clock the SRAMs' figures
scale to 5.88, 3.53 and 2.35 mW and draw 8.46 mW more, so the block would
draw about 218.1 mW. The limit of 212 mW keeps the locked 48 mW unscaled,
so the power check passes, but the chip's supply must be sized for the
higher figure.

The static IR drop by the sign-offs of the lane in run 30 and of the top in
run 35, and at the lanes' pins by the grade's own IR run on the routed top
(run 35), which loads the SRAMs at the grade's figures:

.. list-table::
   :header-rows: 1

   * - rail
     - top, sign-off (limit 2.5%)
     - top, grade's IR run
     - at the lanes' pins, with the lane's own drop (limit 3%)
     - inside the lane, sign-off (limit 0.5%)
   * - VDD
     - 1.81%, 12.7 mV at ``u_align0.u_skew_ram_high.u_macro``
     - 1.51%
     - 0.96% (0.77% at ``u_lane0``)
     - 0.19%, 1.35 mV at ``clkbuf_leaf_8_core_clk``
   * - VSS
     - 1.47%, 10.3 mV at ``u_lane2``
     - 1.27%
     - 1.09% (0.90% at ``u_lane6``)
     - 0.16%, 1.13 mV at ``clkbuf_leaf_8_core_clk``

The worst VDD drop lies at the north-east skew buffer, as in the standard
grade, where the sign-off reads 1.65%. The grade's own IR run reads less
than the sign-off although it loads the SRAMs higher. The two are separate
analyses, and the difference was not traced.

What differs from the standard grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - standard grade
     - 1.25 GHz grade
   * - layout of the top
     - release 1.1's top after the metal-only ECO
     - laid out from the synthesis of release 1.2's sources, with a delay
       cell on each configuration output and each output of channels 2
       and 3
   * - ``core_clk``, ``adc_clk`` periods
     - 941.17 ps, 1882.34 ps
     - 800 ps, 1600 ps
   * - time left to the block on the configuration ports and the channel
       outputs
     - 421 ps and 566 ps
     - 280 ps and 425 ps
   * - bound of the reset pins, and the lane's budgets to and from the top
     - 565 ps
     - 480 ps
   * - ``core_clk`` insertion inside a lane, slow corner
     - 270.9 ps
     - 153.5 ps
   * - ``scan_clk`` into the core clock's multiplexer
     - through the tree's west branch
     - from the port's root buffer
   * - skew buffers' schedule, slow / fast
     - -70 / -44 ps
     - -84 / -40 ps
   * - SLVT cells, lane and top
     - none
     - 1,522 (7.7%) and 545 (1.0%)
   * - hold buffers, share of cell area, lane and top
     - 3.73% and 5.56%
     - 3.56% and 4.38% (4.46% with the closing list's delay cells)
   * - cells, lane and top, by the flow's final report
     - 19,530 and 54,651
     - 19,726 and 55,333
   * - free spare cells, each lane and the top
     - 220 and 498 (12 wired by the ECO)
     - 230 and 520, none wired
   * - the lane's abstract
     - 75.492 x 60.75 um
     - the same outline and pins, with SLVT implant layers in its
       obstructions
   * - scan
     - 72 chains, the lanes' chains 0 to 6 of 284 or 285 flops and chain 7
       of 163, the top's own of 763 or 764
     - the same chains
   * - hand-off
     - ``build/handoff``, ``handoff/``, ``flow/handoff/references.tsv``
     - ``build/handoff/1g25``, ``handoff/1g25``,
       ``flow/handoff/references_1g25.tsv``

The grade's top has the standard grade's outline and pins, every pin at
the same place on the same layer, so the chip can place either. Their
timing differs, and the chip must time the grade with its own constraints
and views from ``build/handoff/1g25``.

Open items of the grade
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means
   * - margins of the top
     - setup 14.7 ps (``func``, slow) and hold 4.6 ps (``func``, fast) in
       the sign-off of run 35
     - In shift mode at the fast corner the flow, the hand-off and the
       sign-off read 2.7, 4.2 and 4.5 ps of hold on the configuration
       inputs, so the spread between their extractions is about the
       margin. A change of reference register moved release 1.2's port
       slacks by 3.5 ps (subsection *Reference registers*). Any change
       ahead of the ECO stage needs the closing list written again, and in
       one layout of run 30 the route stage took its whole setup repair
       back because it cost hold.
   * - configuration inputs' window
     - 12.3 ps of setup and 3.9 ps of hold in the hand-off's tables
     - Neither side can give to the other. The chip's drivers must meet
       the 520 ps budget exactly, and a wider window needs a new share of
       the budget with the chip or a clock tap for the port registers,
       which the layout does not use.
   * - flat margins of the configuration ports
     - hold 0.1 ps (``shift``, fast) and 2.6 ps (``func``, fast) on
       ``cfg_out_data[21]``, setup 0.8 ps (``func``, slow) on
       ``cfg_in_data[20]``, run 35
     - The smallest margins of the grade, on the sign-off's extraction.
       The flow's extraction reads about 5 ps more hold on these outputs,
       so the flow cannot see a margin of this size: run 32 read 0.7 ps
       there on the flow's, and run 34 found the channel outputs short by
       up to 4.2 ps on the sign-off's, which the closing list then mended.
   * - hold at the typical corner
     - 8.0 ps (``func``) and 7.2 ps (``shift``), run 30
     - The flow repairs hold at the slow and fast corners only, so the
       typical corner passed in sign-off without the flow having looked
       at it.
   * - ADC inputs
     - timed from the pin
     - Only the flat timing judges them against the requirement (subsection
       *Interface timing of the grade*).
   * - power with the SRAMs at the grade's clock
     - about 218.1 mW
     - Over the 212 mW limit, which counts the SRAMs at the standard
       grade's clock. No check judges this figure.
   * - the grade's schedule files
     - headers of an earlier layout
     - ``make handoff`` wrote the grade's hand-off from the final layouts
       in run 37, but the offset tables in the headers of the schedule
       files are those of the layout before the closing changes. The
       built offsets are in ``offsets/`` of the hand-off.
   * - synchronizers
     - not stated
     - No mean time between failures is worked out for the grade's 800 ps
       and 1600 ps periods.
   * - reference registers of the grade
     - those of the final layout
     - ``make handoff-references`` after each new layout of the grade

Open items
----------

Nothing is pending in ``signoff/pending``. These weaknesses stand on the
layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are timed in sign-off. The
       capture paths are timed only by the flow's constraints.
   * - SRAM contents after scan
     - undefined
     - Every SRAM gate is held open during shift, so the SRAMs read and
       write at random. The coefficient sets must be loaded again after a
       scan test.
   * - SRAM clock gates in test
     - checked in the simulator's bench runs only
     - Checkers bound into the SRAM models check each port's gated clock
       in the simulator's runs of the bench (``make check-bench``, run 26).
       The sign-off's own bench carries the run ``scan_gates`` but not the
       checkers, since its bench may not reach inside the design. A shift
       on ``scan_clk`` with ``scan_mode`` at 1 is not checked at the SRAM
       pins, and but for one run outside sign-off the checkers have run on
       the RTL only.
   * - skew buffers' offsets at the fast corner
     - 13.5 to 15.1 ps later than scheduled
     - Their clock branch is mostly wire and hardly shortens at the fast
       corner. Their inputs keep 10.7 ps of hold there (run 23, equal on
       the ECO'd top in run 27).
   * - hold at the fast corner, flat
     - 4.6 ps (``func``, runs 23 and 27)
     - The flat timing reads less hold on the output path from
       ``u_cfg.cfg_out_data[19]`` than the sign-off's 10.7 ps. It passes,
       but it is the smallest hold margin of the block.
   * - setup of the configuration inputs
     - 34.5 ps in the hand-off's tables, 35.1 ps in sign-off (``func``,
       slow)
     - The chip's drivers must meet the 520 ps budget of these inputs. The
       ECO took 0.3 and 0.7 ps from these figures.
   * - timing of the SRAMs' paths
     - estimates
     - The SRAMs have a typical timing view only, which the other corners
       take with a 10% derate.
   * - DRC and LVS
     - SRAMs empty, DRC sampled
     - The SRAMs are empty cells, so the chip's DRC and LVS must merge
       their GDS. The sign-off's DRC ran its deck on 198 of the top's 990
       windows (runs 24 and 27) and 36 of the lane's 56 (run 23). Its LVS
       traced the metal to the cells' pins and extracted no device, as the
       kit has no LVS deck.
