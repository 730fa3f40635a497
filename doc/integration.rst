Wetaskiwin-BRC integration guide
================================

Wetaskiwin-BRC is handed to the chip as one hard macro, ``brc_top``, which
contains eight placed copies of the hardened lane ``brc_lane`` and 14 kit
SRAMs. Ports, registers and reset behaviour are given in *Wetaskiwin-BRC
interface*, and function, floorplan and clocking in *Wetaskiwin-BRC plan*.
The views and figures below are of release 1.4. Its sources mend six faults
at the top's ports, take in release 1.2's clear of ``STATUS`` and the lane
FIFO's restart (*Wetaskiwin-BRC plan*, section *Die outline and RTL
freeze*) and read revision 0x03 in ``ID``. The lanes of both grades were
laid out in run 38. The lanes hold no ``ID`` logic, so in run 39 both
grades' tops were synthesized again and laid out afresh, and the lanes kept
the layouts of run 38. Release 1.4 is built from commit ``5220301``. The
outline, floorplan, pins, SRAMs, bumps and supply grid are those of earlier
releases, and the lane keeps its outline of 75.492 x 60.75 um. Each grade's
top ends its flow with a closing change list, which the flow's ECO stage
applies to the routed top, so the top that is handed over is the one that
make builds. The figures come from the sign-offs of both levels in run 39,
from the project's checks of the routed layouts in run 39 (``make
check-routed``), from the hand-off's views and from the flow's reports. A
figure of an earlier layout names its run.

Both levels of both grades passed their whole sign-off with the record in
run 39, each on its final layout. The lanes (final DEFs ``90279581`` and
``dc001d14``) were signed off again at commit ``07fc3c1`` and gave the
figures of run 38. The standard grade's top was signed off at ``c95203b``
(final DEF ``22eaa158``), and the 1.25 GHz grade's top at ``e761856``
(final DEF ``fe5118a0``), which the build of ``c95203b`` gives unchanged.
The clean clone of ``5220301`` in run 40 rebuilt all four layouts with the
same DEFs, passed ``make signoff`` with every record equal and passed the
sign-off's release runs at all four configurations.
The project's checks of both routed tops pass on those layouts with the
sign-offs' extraction. The 1.25 GHz grade is described in its own section
near the end, *The 1.25 GHz grade*.

Hand-off views
--------------

``make handoff`` writes ``build/handoff`` from a built checkout, after
``make signoff`` has built both levels and run their sign-offs. Its GDS,
netlists, SPEF by corner, timing by mode and corner, constraints and spares
list are those of the lane of run 38 and the top of run 39, the top with its
closing change list applied. Every file is listed with its sha256 checksum in
``build/handoff/MANIFEST.sha256``, and *Wetaskiwin-BRC release notes* give
the checksums of each released hand-off. The text views are committed in
``handoff/``, and the sign-offs of the lane and of the top check under
``[[rebuilt]]`` that they equal the ones just built. When the layout
changes, ``make handoff-views`` copies the new text views into
``handoff/``.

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
     - routed database, DEF and GDS of the lane and the top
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
     - IR drop by rail from the lane's and the top's sign-offs, the loads of
       the lanes and SRAMs, the bumps with their feed points and the feed
       points as TOML
     - no

The kit's SRAMs have no layout and stay empty cells in the GDS, so the chip
must merge the memories' own GDS before its DRC and LVS. The constraints
in ``sdc/`` stand alone. Each port budget is written against a register
clock pin (``-reference_pin``), the reference register of that clock, mode
and corner, so the file differs by corner. The hand-off keeps these
registers fixed from one layout to the next, as the subsection *Reference
registers* below describes. The kit has one set of extraction rules, so the
three SPEF files of a level differ only in the last digits of a few values.

The committed text views in ``handoff/`` and ``handoff/1g25/`` were written
from the tops of run 39 and the lanes of run 38. Against release 1.3 every
view of the standard grade changed, and of the 1.25 GHz grade every view of
the top. The grade's lane was built from the same sources and constraints
as before and gave the same views. The constraints name other reference
registers than those of release 1.3 and of run 38's tops, so a chip timing
run set up with the files of an earlier release or build must take the new
ones. ``make handoff`` was run in run 39 on the final layouts of both
grades and wrote 42 files a grade, and its text views equal the committed
ones. The sign-offs of run 39 found the committed views equal to those of
their build too (``[[rebuilt]]``). ``make handoff`` in the clean clone of
run 40 gave the same checksums for the DEFs and netlists, and the same
text views.
``offsets/`` joins the skew schedules, the offsets as built by the flow's
final report and the offset check's tables of the lane and the top
(``build/checks/offsets/LEVEL.offsets.csv``). ``power/`` is drawn from the
lane's and the top's sign-off reports and the top's power analysis.

Reference registers
~~~~~~~~~~~~~~~~~~~

The constraints count every port budget from the mean clock arrival at the
level's registers. The sign-off's procedure ``at_mean_arrival`` writes this as
a reference pin, the clock pin of the register whose arrival, midway between
early and late, lies nearest the mean over all the level's rising-edge
registers. The timer times each port path against that register's clock
path and removes the pessimism of the part of the tree that the reference
register shares with the port's own register. How much it removes depends
on where the two clock paths part. The top's mean is taken over more than
6,000 registers, several of which lie within a few fs of it, so a move of a
few fs can make another register the nearest and move a port's slack by a
few ps. In release 1.2 such a change of register took 3.5 ps from the setup
and hold of the configuration outputs at the fast corner, because the new
register parted from their clock path one buffer higher in the tree (runs
27 and 31).

The hand-off therefore takes its reference registers from a file, with one
register for each level, mode, clock and corner. The standard grade's file
is ``flow/handoff/references.tsv`` and the 1.25 GHz grade's
``flow/handoff/references_1g25.tsv``. Each timing session of ``make
handoff`` puts the register that the file names in place of the procedure's
choice, and stops if that register lies more than 0.5 ps from the mean
arrival of the session. After a new layout ``make handoff-references``
writes the file afresh from the registers nearest the mean, and the tables
and constraints that come out of it are committed with the new views. Both
files were written afresh for the top layouts of run 39, and the hand-off's
sessions of run 39 found each register that they name within 9 fs of the
mean of its session. The standard grade's top counts its budgets from these
registers, one register for both modes at the slow and fast corners and one
for each mode at the typical corner:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register of ``brc_top``
     - mean arrival (``core_clk`` / ``scan_clk``)
   * - slow
     - ``u_corr.issue_count[11]``
     - 452.1 / 635.1 ps
   * - typical
     - ``u_status.g_lane[5].start[8]`` (``func``),
       ``u_cfg.g_lane[0].phase[29]`` (``shift``)
     - 334.9 / 482.7 ps
   * - fast
     - ``u_corr.product[7][25]``
     - 267.7 / 394.7 ps

``make handoff-selftest`` sees a session stop on a register far from the
mean, a trim loop register that the schedule clocks late, and on a file that
has no row for the session. The sign-off still counts the budgets from the
register nearest the mean in each of its runs, so its port figures can
differ from the hand-off's by such a step.

Placement
---------

``brc_top`` is an L, placed as one macro. Its bounding box is 327.024 x
291.6 um, with a notch of 155.52 x 153.36 um at the south-east corner that
is left to the acquisition trigger. The L covers 71,510 um2. The top
routes signals on M1 to M7. M8 and M9 carry the supply mesh (2 um straps of
each rail every 6 um), which the chip's bumps feed from above, so the chip
routes no wire over the block. Over each skew buffer a local grid adds M6
straps every 1.35 um and M7 straps every 2.16 um. The core grid adds two
pairs of M5 straps and two pairs of M7 straps in the rows between the two
skew buffer columns, which hold each channel's adder and its clock taps.

``brc_lane`` is 75.492 x 60.750 um, with its core frozen at 73.332 x
58.590 um. It routes on M1 to M5 and keeps M6 and M7 free for the top's
wires. Its supply pins are its M5 straps. The lanes are placed by the top
and stand in two columns of four rows, channel ``r`` in row ``r`` from the
north:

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
     - 522.0 ps to the latest register (a trim loop partial sum with its
       late offset), and up to 246.7 ps from a lane's pin to its registers
   * - ``adc_clk0`` to ``adc_clk7``
     - west, beside each lane
     - 531.25 MHz, asynchronous to ``core_clk`` and to each other
     - 306.0 to 332.8 ps
   * - ``scan_clk``
     - north, M5, x = 169.5 um
     - 100 MHz, only while ``scan_mode`` is 1
     - 644.9 ps on average at the 181 registers that face the ports

The insertions of ``core_clk`` and ``adc_clk`` are the clock figures
check's in run 39, flat with both levels' sign-off parasitics and the 5%
late derate. The figure of ``scan_clk`` is the top's sign-off's in run 39.
Every kind of ``core_clk`` sink meets the 600 ps limit:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latest, slow
     - latest, fast
   * - macro clock pins
     - 22
     - 421.0 ps
     - 222.0 ps
   * - lanes' registers
     - 15,936
     - 502.9 ps
     - 280.5 ps
   * - scheduled registers of the top
     - 35
     - 522.0 ps
     - 263.3 ps
   * - unscheduled registers of the top
     - 6,076
     - 517.4 ps
     - 262.3 ps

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

Over the unscheduled sinks the skew is 10.9 ps inside a lane, 43.9 ps among
the top's own registers and 56.3 ps across the hierarchy at the slow
corner, and 9.8, 23.3 and 41.6 ps at the fast corner (run 39), against
limits of 80 ps in a lane and 100 ps across the hierarchy. The constraints
take 30 ps of setup and 10 ps of hold uncertainty on every clock, which
must cover the chip's jitter and skew at the pin.

The top's sign-off of run 39 gives the mean arrival from the top's pins at
the registers that face the ports (167 for ``core_clk``,
181 for ``scan_clk``):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``func``
     - 450.8 ps
     - 334.4 ps
     - 267.7 ps
   * - ``scan_clk``
     - ``shift``
     - 644.9 ps
     - 491.4 ps
     - 402.8 ps

The flow's final report (``build/brc_top/final/brc_top.tree.txt``) puts the
mean ``core_clk`` arrival at all 6,111 of the top's own registers at
488.5 ps at the slow corner and 287.7 ps at the fast one (run 39). The
report counts every register of the top, on the flow's own constraints and
extraction, and reads higher than the sign-off's figures above for the
registers that face the ports. The lane's sign-off of run 39 puts the mean
arrival at the 238 registers that face the lane's ports 219.4 ps after the
lane's pin at the slow corner, 162.2 ps typical and 129.4 ps fast.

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
     - -70 / -33
     - -74.6 to -66.7 / -36.0 to -29.2
     - the macros' 50 ps hold on read address and enable, and the read,
       half-word select and channel sum in one cycle
   * - top
     - skew buffers, ``wclk``
     - -70 / -33
     - -74.2 to -66.7 / -35.8 to -29.0
     - hold on the write word, address and enable
   * - top
     - coefficient RAMs, ``clk``
     - -70 / -44
     - -67.0 to -66.2 / -44.9 to -44.3
     - hold on the 256 data bits and the address
   * - top
     - correlation RAMs, ``clk``
     - -70 / -44
     - -69.0 to -65.5 / -44.2 to -40.8
     - hold on the holding register's data and the address
   * - top
     - ``u_trim_loop.partial`` (35 flops)
     - +40 / +22
     - +30.9 to +35.5 / +15.5 to +18.2
     - add or subtract of the registered operand and the shift into the
       partial sum
   * - lane
     - ``u_mixer.accumulator`` (31 flops in each lane)
     - -30 / -17
     - -40.8 to -34.2 / -24.0 to -20.4
     - the path out of the NCO accumulator has one operand more than the
       path in

The built values are those of the offset check of run 39 (``make
check-offsets``, part of ``make check-routed``), with the lanes flat and
both levels' sign-off parasitics. Every sink lies within 20 ps of its
schedule at both corners. The farthest are the lanes' NCO accumulators, 10.8
ps early at the slow corner, and in the top the trim loop's partial sums,
9.1 ps short of their late offset there. The clock figures check measures
the fast corner against its own balanced arrival and reads the offsets 1.9
to 7.0 ps nearer zero, also within 20 ps of the schedule (the correlation
RAMs at most 9.5 ps off). The correlator's accumulators carry no offset, and
the trim loop is scheduled at what an earlier layout built (the header of
``constraints/brc_top.skew.tcl`` gives the reasons).

The skew buffers' gates hang on a branch that is mostly wire, and wire delay
hardly shortens at the fast corner, so their early tap comes out at about
0.46 times the slow offset there, where the other memories' taps give 0.63
to 0.67 times (run 39). The schedule therefore asks -33 ps of them at the
fast corner, against -44 ps for the other memories. Run 38 first checked
them against -44 ps, which they missed by up to 1.9 ps, and the layout did
not change when the schedule did. The hold of their inputs covers the late
tap, with 9.7 ps on the write ports and 15.7 ps on the read ports at the
fast corner (table below).

The memory offsets are set after routing. The offsets stage of the flow
measures each memory's offset on the extracted wires, against the mean
arrival at the top's own registers, and changes the delay stages in front
of its clock gates. The stage leaves a memory within 12 ps of its schedule
alone, and changes one further off only where a stage brings it nearer.

The sign-off's extraction reads the skew buffers' clocks later than the
flow's own. On the first top layout of run 39 it read them 13 to 16 ps
later at the slow corner and 13 to 14 ps later at the fast one, and a delay
stage came to about 18 ps and 10 ps there, not the 15 and 8.3 ps that the
stage counted, so the skew buffers ended up as much as 32 ps short of their
early offset. The standard grade's settings (``flow/brc_top/setup.tcl``)
therefore count a delay stage as 18 ps at the slow corner and 10 ps at the
fast one, and have the stage read the skew buffers' clocks 14 ps later than
its own extraction gives, at both corners. On the final layout of run 39 it
found seven of the eight skew buffers 15.2 to 39.2 ps early at the slow
corner and added one or two delay stages in front of their gates, 11 in
all. It kept the eighth (``u_align1.u_skew_ram_low``, 3.0 ps early) and
every coefficient and correlation RAM as the clock stage built them, which
left every memory within 6.9 ps of its schedule at both corners by its own
estimate (``build/brc_top/offsets.txt``).

Every offset lies inside the block and is built from the block's own tree,
so the chip's clock needs no offset of its own. A late offset counts
against the 600 ps insertion limit, and the latest register, a trim loop
partial sum, is at 522.0 ps. The slack that each offset buys was measured
by the same check in run 39, in the functional mode. Slack is in ps as
built / with the sinks balanced, setup at the slow corner and hold at the
fast one:

.. list-table::
   :header-rows: 1

   * - sinks
     - setup in
     - setup out
     - hold in
     - hold out
   * - skew buffers, ``rclk``
     - 75.1 / 138.8
     - 31.9 / -35.7
     - 15.7 / -13.5
     - 156.1 / 187.6
   * - skew buffers, ``wclk``
     - 334.2 / 397.9
     - none
     - 9.7 / -23.9
     - none
   * - coefficient RAMs
     - 123.9 / 178.7
     - 331.9 / 264.9
     - 41.3 / -3.4
     - 143.2 / 181.1
   * - correlation RAMs
     - 69.5 / 126.7
     - 264.6 / 195.6
     - 37.0 / -3.8
     - 167.5 / 202.0
   * - ``u_trim_loop.partial``
     - 63.0 / 34.7
     - 215.7 / 246.7
     - 21.4 / 39.0
     - 33.9 / 18.9
   * - ``u_mixer.accumulator``
     - 47.8 / 76.3
     - 54.4 / 13.5
     - 29.5 / 5.4
     - 21.3 / 39.1

Balanced, every memory would miss hold at the fast corner, the skew
buffers by 23.9 ps on their write ports and 13.5 ps on their read ports,
the correlation RAMs by 3.8 ps and the coefficient RAMs by 3.4 ps, and the
skew buffers' read path would miss setup by 35.7 ps at the slow corner. The
trim loop's offset lifts the setup of its path in from 34.7 to 63.0 ps and
the hold of its path out from 18.9 to 33.9 ps, and the lanes' offset lifts
the NCO's path out from 13.5 to 54.4 ps. Shift mode gives the same hold. The
full figures, with the shift mode, are in
``build/checks/offsets/brc_top.offsets.csv`` and ``brc_lane.offsets.csv``,
which ``make handoff`` joins into ``offsets/``. The headers of
``constraints/brc_top.skew.tcl`` and ``constraints/brc_lane.skew.tcl`` and
their copies in ``handoff/schedule/`` carry the check's tables of earlier
layouts (runs 23 and 18), rounded to whole ps, and differ from the figures
above.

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
   in run 39 has 904 buffers and 6,196 sinks, by the flow's final report
   (``build/brc_top/final/brc_top.scan_enable.txt``).
4. Stop ``scan_clk``, lower ``scan_mode``, restart the functional clocks and
   hold every reset low as above, since the registers hold scan data.
5. Run the bring-up below in full, with the coefficient sets written again.

The chains are described in *Wetaskiwin-BRC plan*, section *Scan*. The scan
shift check of run 39 shifted all 72 chains of the routed top by their flop
counts, 964 cycles from an unknown state, with the 227 spare flops of the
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
   last of these writes once both its lanes run, and no sooner than 192
   cycles after the channel's first set load completes.
4. Write the pilot tones' steps and ``CORR_CTRL``, then ``CH_REF``,
   ``LOOP_GAIN``, ``LOOP_THRESH`` and ``CH_LOOP`` to close the trim loops.

After a lane restarts, its channel's ``out_valid`` stays low until
``LN_ALIGN`` and ``LN_NCO_PHASE`` of that lane are written again.

Software changes in releases 1.2 and 1.4
----------------------------------------

Release 1.2 changed two registers of the configuration port (*Wetaskiwin-BRC
interface*, section *Address map*), and releases 1.3 and 1.4 keep both.
Release 1.4 reads a new revision in ``ID``. Release 1.3 changed nothing that
software sees.

.. list-table::
   :header-rows: 1

   * - register
     - releases 1.0 and 1.1
     - releases 1.2 and 1.3
     - release 1.4
   * - ``ID`` (0x0000)
     - reads 0x4252_4301
     - reads 0x4252_4302
     - reads 0x4252_4303
   * - ``STATUS`` (0x0001), write
     - the word is dropped
     - a word with bit 0 set clears ``bad_headers``
     - a word with bit 0 set clears ``bad_headers``

Software identifies the block by bits 31:8 of ``ID``, 0x42_5243 in every
release, and reads the revision from bits 7:0 (the interface, section
*Address map*, gives each release's revision). A driver that compares the
whole word with one release's value does not recognize a part of a later
release and must be changed.

The host clears the count of dropped headers by writing 0x0000_0001 to
``STATUS``. Bit 0 is also the lowest bit of the count, so writing back a
word that was read clears the count only when the count is odd. A write
packet that passes over 0x0001 with bit 0 of that word set, one that starts
at ``ID`` for example, clears the count too, and software written for
releases 1.0 and 1.1 must be checked for such packets. When the cleared
count first reads 0 is given in *Wetaskiwin-BRC interface*, section
*Register timing*.

Release 1.4 adds no register and changes no address. It mends six
behaviours that software can see. The last column names the section of
*Wetaskiwin-BRC interface* that states the rule, or of *Wetaskiwin-BRC plan*
for the correlator's windows.

.. list-table::
   :header-rows: 1

   * - case
     - up to release 1.3
     - release 1.4
     - stated in
   * - a channel's first set load after a core reset
     - ``out_valid`` was 1 for one cycle
     - ``out_valid`` stays 0, and rises no sooner than 192 cycles after
       the load completes
     - *Settling*
   * - ``LN_ALIGN`` written while a set or gain load waits for its second
       lane
     - the two lanes could take different sets
     - the waiting load follows ``LN_ALIGN`` as it stands, so every pair
       with ``out_valid`` at 1 comes from one set
     - *Where requests meet*
   * - ``CORR_CTRL`` or ``CH_LOOP`` written during a trim loop pass
     - the pass could read the new masks part way through
     - the pass takes the channel and tone masks and ``CH_LOOP`` once, when
       it starts, and the write counts from the next pass
     - *Where requests meet*
   * - a correlator window near ``out_valid`` at 0 or a load
     - judged a cycle late
     - judged on the cycles in which the channel's output register holds
       the window's own pairs
     - *Pilot correlator* (plan)
   * - host write of ``LN_CORR`` or ``CH_SET`` just before a trim loop
       update of its channel
     - the update could write over the host's value
     - the host's value is kept, and the loop's step is applied to it
     - *Where requests meet*
   * - the standard grade's lane restarting after its ``adc_clk`` stopped
     - the FIFO could restart on a stale word
     - the lane restarts only on words written after the clock runs again,
       as the 1.25 GHz grade already did
     - *Reset behaviour*

Interface timing at the pins
----------------------------

Each budget counts from the mean arrival of the port's clock at the block's
registers. The slacks are the worst of the three corners in the hand-off's
timing tables of the top (``handoff/timing/brc_top.timing.txt``, run 39).

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack
     - hold slack
   * - ``adc_data{i}``, input
     - data arrive 0 to 850 ps after their own ``adc_clk{i}``
     - 556.4 ps (slow)
     - 21.9 ps (fast)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``, input
     - 0 to 520 ps after ``core_clk``
     - 5.1 ps (slow)
     - 37.3 ps (fast)
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``, output
     - the receiver takes 520 ps of the period
     - 62.5 ps (slow)
     - 61.7 ps (fast)
   * - ``out_data{c}``, ``out_valid{c}``, output
     - the receiver takes 375 ps of the period, 10 fF load
     - 131.3 ps (slow)
     - 47.5 ps (fast)
   * - every port in shift mode
     - 0 to 4 ns after ``scan_clk`` either way
     - 162.9 ps (slow)
     - 21.9 ps (fast)

Against release 1.3 (the tables of run 27) the largest moves are in
setup. The configuration inputs fell from 34.5 to 5.1 ps and the
configuration outputs from 88.1 to 62.5 ps, while the channel outputs rose
from 91.3 to 131.3 ps. The hold in shift mode at the fast corner went from
20.7 to 21.9 ps. The flow's constraints carry the shift mode's port budgets
beside the functional ones, so the routing stage's hold repair sees both.
The top's sign-off of run 39 reads 14.5 ps of setup at the configuration
inputs (``cfg_in_data[29]`` into the register of ``cfg_in_ready``, slow
corner), where the hand-off's tables read 5.1 ps. The two count from
different reference registers and extract the wires apart. The sign-off's
worst hold, 8.9 ps at the fast corner in both modes, lies inside the block
on the write data of a skew buffer (``u_align2.staged[57]`` into
``u_align2.u_skew_ram_high``).

The closing change list, ``eco/brc_top/closing.eco``, was written from the
routed top of run 39. It puts one delay cell, a ``BUFx2_ASAP7_75t_R``, in
front of the output buffer of ``cfg_in_ready``, ``cfg_out_valid``, every
bit of ``cfg_out_data`` and every bit of the four ``out_data`` buses, 130
cells in all. The project's flat timing counts the output budgets from the
constraints' reference register in a lane, which at the fast corner is
clocked later than the top's own registers. Without the cells the channel
outputs held by as little as -0.1 ps there in ``func`` on the flow's
parasitics (run 38). The channel outputs' cells stand at the driver of
their output buffer, since the rows at the east pins have no room for them.
The memory taps are set by the offsets stage after routing
(``flow/brc_top/offsets.tcl``), which writes its delay stage changes ahead
of that list, as described under *Scheduled offsets*. With both, the ECO
stage added 141 cells (11 delay stages and 130 delay cells) and changed 278
nets. The block's functional setup at the slow corner went from 6.2 to
5.1 ps, and its hold at the fast corner stayed at 16.1 ps in both modes
(``build/brc_top/eco.summary.txt``, run 39). The chip must keep the
configuration inputs within their 520 ps budget, which leaves the block
5.1 ps in the hand-off's tables.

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

The top's sign-off of run 39 puts the block's power on the workload
(``func``, typical corner) at 179.70 mW. Of this, 159.03 mW is drawn by the
lanes and SRAMs as loaded below and 20.67 mW by the top's own cells. Its
static IR analysis feeds each rail at its 130 feed points. The drop at the
lanes' supply pins is read from the same analysis at the pins of
``u_lane0`` to ``u_lane7``, and the drop inside the lane is the lane's own
sign-off's, also of run 39:

.. list-table::
   :header-rows: 1

   * - rail
     - static IR drop, top (limit 2.5%)
     - static IR drop at the lanes' pins
     - static IR drop inside the lane (limit 0.5%)
   * - VDD
     - 1.64%, 11.4 mV at ``u_align0.u_skew_ram_high.u_macro``
     - 1.16%, 8.14 mV at ``u_lane0``
     - 0.18%, 1.27 mV at ``clkbuf_leaf_14_core_clk``
   * - VSS
     - 1.23%, 8.62 mV at ``clkbuf_leaf_85__08000_``
     - 1.18%, 8.27 mV at ``u_lane2``
     - 0.16%, 1.10 mV at ``clkbuf_leaf_17_core_clk``

The worst VDD drop lies at the north-east skew buffer, at (318.2, 273.1) um,
and the worst VSS drop at a clock buffer of the top's tree just north of
the notch, at (319.0, 158.2) um. Both leave more than 0.8 points of the
2.5% limit, and the lanes' pins with the lane's own drop stay below 1.4%
against 3%.

In the top's analysis each lane and SRAM loads the grid as follows:

.. list-table::
   :header-rows: 1

   * - instances
     - own power
     - locked power added
     - load
   * - ``u_lane0`` to ``u_lane7``
     - 10.73 mW, from the lane's own sign-off (run 39)
     - none
     - 10.73 mW each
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
sign-off measured it in its power by instance. A
gated port is clocked only in the cycles in which it is enabled, so the
SRAMs' own power is small, and the locked figures make up 48.0 of the
SRAMs' 73.17 mW. The kit's SRAMs carry no other power figure, so the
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
place and orientation, in the routed layouts of the lane of run 38 and the
top of run 39.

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
     - 408 of 408
     - 51
     - 102 of 102
     - 510

The closing list adds cells and wires no spare, so every spare of release
1.4 is free. The placement stage counted 17,465 logic cells in the lane
(run 38) and 41,114 in the top (run 39). The top's clusters all lie in its
arm, between x = 173 and 308 um and y = 163 and 284 um.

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

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and
fast (FF, 0.77 V, 0 C), with 5% derates on cells and nets and 10% on the
SRAMs, which have a typical view only. Both levels passed their whole
sign-off with the record in run 39, the lane at commit ``07fc3c1`` and the
top at ``c95203b``. The top's sign-off times each lane by its Liberty
views, not flat. The worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - ``func``, slow
     - 17.0
     - 43.7
     - 14.5
     - 45.8
   * - ``func``, typical
     - 145.4
     - 28.7
     - 136.7
     - 29.1
   * - ``func``, fast
     - 193.9
     - 17.6
     - 203.1
     - 8.9
   * - ``shift``, slow
     - 320.3
     - 43.7
     - 175.8
     - 45.8
   * - ``shift``, typical
     - 339.9
     - 26.2
     - 307.0
     - 29.1
   * - ``shift``, fast
     - 347.6
     - 12.8
     - 377.2
     - 8.9

The lane's worst setup lies inside ``u_halfband`` and its worst hold on the
path from ``scan_in[0]`` into its reset synchronizer in shift mode. The
top's worst setup in ``func`` is the configuration input ``cfg_in_data[29]``
into the register of ``cfg_in_ready``, and in ``shift`` the reset path from
``core_rst_n`` to the pin of ``u_lane6``. Its worst hold at the fast corner
is the write data of ``u_align2``'s high skew buffer in both modes, and at
the slow and typical corners a scan path inside ``u_cfg``. The lane's worst
setup fell from 40.2 ps in release 1.3 (run 23) to 17.0 ps, on a new layout
of the frozen outline.

The hand-off's own timing, on the parasitics that the hand-off extracts,
meets setup and hold with no failing endpoint in either mode at any corner
at both levels. For the lane its worst setup slack in ``func`` at the slow
corner is 13.6 ps against the sign-off's 17.0 ps, because the sign-off
extracts its own parasitics, and its worst hold 13.9 ps (``shift``, fast)
against 12.8 ps. For the top the worst are 5.1 ps of setup (``func``,
slow, on the configuration inputs) and 16.1 ps of hold (fast, in both
modes). The project's flat timing of the whole block in run 39 (``make
check-routed``), with both levels' sign-off parasitics, passes in both
modes. It reads 8.8 ps of setup (slow) and 9.7 ps of hold (fast) in
``func``, and 335.1 ps of setup (slow) and 9.7 ps of hold (fast) in
``shift``. The setup lies on ``cfg_in_data[29]``, and the lanes keep
16.9 ps. The hold lies on the top's own paths in both modes, and the lanes
keep 17.8 ps at that corner.

The 1.25 GHz grade
------------------

The 1.25 GHz grade is the block of release 1.4 laid out for a core clock of
1.25 GHz. It has the function, ports, registers and software view of the
standard grade (``ID`` reads 0x4252_4303), and its outline, floorplan, pins,
SRAMs, bumps and supply grid. Both grades are built from the same sources
in ``rtl/`` and differ only in constraints and flow settings. The grade's
constraints are in ``constraints/1g25/``, and SLVT cells stand on the paths
that need them. ``make GRADE=1g25`` builds it in ``build/brc_lane_1g25``
and ``build/brc_top_1g25``, and ``make handoff`` hands it over in
``build/handoff/1g25``.

Both levels were laid out beside the standard grade, with ``period_ns`` at
0.8. The grade's lane is the layout of run 30 byte for byte (final DEF
``dc001d14``), since its sources and constraints did not change, and it
passed its whole sign-off with the record again in run 39. The grade's top
was synthesized again and laid out afresh in run 39 with the flow settings
of run 38, and its closing list was written again from the new routed
database (subsection *Interface timing of the grade*). This layout (final
DEF ``fe5118a0``) passed its whole sign-off at ``e761856``, and the build
of ``c95203b`` gives the same DEF. The project's checks ran on it with that
sign-off's extraction and pass, all 11 of ``make GRADE=1g25
check-routed``. The worst slack of the two sign-offs of run 39, in ps:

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
     - 10.8
     - 25.9
   * - ``func``, typical
     - 116.3
     - 16.9
     - 85.3
     - 14.3
   * - ``func``, fast
     - 157.1
     - 9.2
     - 124.1
     - 2.4
   * - ``shift``, slow
     - 262.1
     - 27.5
     - 214.8
     - 25.9
   * - ``shift``, typical
     - 283.3
     - 16.9
     - 291.8
     - 12.7
   * - ``shift``, fast
     - 291.0
     - 9.2
     - 332.0
     - 1.9

The top's worst setup at the slow corner in ``func`` lies on
``cfg_in_data[23]`` into ``u_cfg``, and at the other corners on
``cfg_in_valid`` into the register of ``cfg_in_ready``. In shift mode the
worst setup is the reset path from ``core_rst_n`` to the pin of
``u_lane6``. The worst hold at the typical and fast corners lies on
``cfg_in_data[21]`` into its register of ``u_cfg`` (in ``func`` at the
typical corner, in both modes at the fast one), and at the slow corner on a
scan path inside ``u_cfg``. The lane's worst paths are its own, inside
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
     - 433.6 ps to the latest register (a trim loop partial sum with its
       late offset), and up to 150.2 ps from a lane's pin to its registers
   * - ``adc_clk0`` to ``adc_clk7``
     - 1600 ps
     - 625 MHz, asynchronous to ``core_clk`` and to each other
     - 212.0 to 238.6 ps, of which 153.2 to 170.4 ps inside the lane
   * - ``scan_clk``
     - 10 ns
     - 100 MHz, only while ``scan_mode`` is 1
     - 382.7 ps on average at the 180 registers that face the ports

The insertions of ``core_clk`` and ``adc_clk`` are the clock figures check's
in run 39, flat with both levels' sign-off parasitics and the 5% late
derate. The figure of ``scan_clk`` is the top's sign-off's in run 39. The
ADC samples each band at 1.25 GS/s, and each channel gives two samples a
core cycle, 2.5 GS/s. The uncertainties are those of the standard grade, 30
ps for setup and 10 ps for hold, now a larger share of the period. Every
kind of ``core_clk`` sink meets the 600 ps limit (run 39):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latest, slow
     - latest, fast
   * - macro clock pins
     - 22
     - 337.1 ps
     - 167.8 ps
   * - lanes' registers
     - 15,936
     - 405.7 ps
     - 232.9 ps
   * - scheduled registers of the top
     - 35
     - 433.6 ps
     - 218.3 ps
   * - unscheduled registers of the top
     - 6,076
     - 416.8 ps
     - 216.5 ps

The grade's core clock reaches the block's registers 85 to 100 ps earlier
than the standard grade's. The grade's lane is built to insert 160 ps from
its clock pins, which its own trees reach with no buffer at the ports, and
measures 153.5 ps alone, where the standard grade's lane inserts 243.4 ps
(run 39). The top waits for the lanes' registers, so its own registers
come earlier by about as much. By the flow's final report
(``build/brc_top_1g25/final/brc_top.tree.txt``, run 39) they sit at
392.8 ps on average at the slow corner and 433.1 ps at the latest, against
488.5 and 525.7 ps in the standard grade, and the lanes' pins at 220.7 to
256.1 ps.
The 5% derates on the insertion count against every port path at both
ends, so the shorter tree is worth time on both sides of each port.

The core clock's multiplexer takes ``scan_clk`` straight from the port's
root buffer, where the standard grade's tree leads it through the whole
west branch. In shift mode the registers that face the ports therefore see
``scan_clk`` only 19.4 ps after the functional mode's ``core_clk`` at the
slow corner, where the standard grade has it 194.1 ps later (sign-offs of
run 39).

Over the unscheduled sinks the skew is 12.1 ps inside a lane, 34.5 ps among
the top's own registers and 60.8 ps across the hierarchy at the slow
corner, and 8.8, 26.4 and 42.8 ps at the fast corner (run 39, on the
sign-offs' extraction), against limits of 80 and 100 ps.

The mean clock arrival from which the port budgets count, in ps. The
sign-off's figures are taken over the registers that face the ports, the
hand-off's over every rising-edge register of the level in the timing
sessions that wrote ``handoff/1g25/timing/`` and ``handoff/timing/``, all
of run 39:

.. list-table::
   :header-rows: 1

   * - level, clock, registers
     - slow
     - typical
     - fast
     - standard grade, slow / typical / fast
   * - top, ``core_clk``, facing the ports (sign-off)
     - 363.3
     - 269.2
     - 216.4
     - 450.8 / 334.4 / 267.7
   * - top, ``scan_clk``, facing the ports (sign-off)
     - 382.7
     - 282.4
     - 226.0
     - 644.9 / 491.4 / 402.8
   * - top, ``core_clk``, all (hand-off)
     - 361.9
     - 267.8
     - 214.8
     - 452.1 / 334.9 / 267.7
   * - top, ``scan_clk``, all (hand-off)
     - 380.4
     - 280.1
     - 223.7
     - 635.1 / 482.7 / 394.7
   * - lane, ``core_clk``, all (hand-off)
     - 133.7
     - 99.2
     - 80.2
     - 220.4 / 162.8 / 129.7
   * - lane, ``adc_clk``, all (hand-off)
     - 143.9
     - 105.9
     - 84.0
     - 230.9 / 169.6 / 133.9

As in the standard grade, the chip should take the sign-off's mean arrival
at each corner as the latency of the block's clock pin.
``flow/handoff/references_1g25.tsv`` names the reference registers of the
top of run 39 and the lane of run 38, and each lies within 9 fs of the mean
of its session in run 39.

Skew schedule of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the standard grade's scheduled sinks, reasons and slow
values, with one change. The skew buffers' gates hang two to a branch tap,
and their taps run 0.4 to 0.5 times as long at the fast corner as at the
slow one, so the grade schedules them at what their taps give, -84 ps at
the slow corner and -40 ps at the fast one. The schedule files are
``handoff/1g25/schedule/brc_top.skew.tcl`` and ``brc_lane.skew.tcl``. The
offset check of run 39 found every offset within 20 ps of its schedule at
both corners, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - scheduled slow / fast
     - built slow / fast
   * - top
     - skew buffers, ``rclk``
     - -84 / -40
     - -93.5 to -85.9 / -45.6 to -38.8
   * - top
     - skew buffers, ``wclk``
     - -84 / -40
     - -93.5 to -85.6 / -45.7 to -38.4
   * - top
     - coefficient RAMs, ``clk``
     - -70 / -44
     - -70.3 to -56.6 / -40.6 to -37.7
   * - top
     - correlation RAMs, ``clk``
     - -70 / -44
     - -77.1 to -70.4 / -46.6 to -45.5
   * - top
     - ``u_trim_loop.partial`` (35 flops)
     - +40 / +22
     - +29.6 to +39.8 / +14.5 to +21.1
   * - lane
     - ``u_mixer.accumulator`` (31 flops in each lane)
     - -30 / -17
     - -46.1 to -28.4 / -26.5 to -17.0

The farthest are the lanes' NCO accumulators, up to 16.1 ps early at the
slow corner, and a coefficient RAM, 13.4 ps later than scheduled there.
The grade's settings keep the offsets stage at 15 ps and 8.3 ps a delay
stage, with every memory read on the stage's own extraction, so the
standard grade's new settings left the grade's layout as it was. In run 39
the stage added one delay stage to the branch that
feeds the gates of the skew buffers of ``u_align2`` and ``u_align3``, which
it found 19.1 to 19.4 ps early at the slow corner, and took one out in
front of the gates of both correlation RAMs, which it found 18.1 and
18.2 ps late (``build/brc_top_1g25/offsets.txt``). It kept the skew
buffers of ``u_align0`` and ``u_align1``, 10.8 to 11.3 ps early, and the
coefficient RAMs, up to 14.7 ps late, as the clock stage built them.

The slack that each offset buys, in the functional mode, as built and with
the sinks balanced, setup at the slow corner and hold at the fast one, in
ps (run 39):

.. list-table::
   :header-rows: 1

   * - sinks
     - setup in
     - setup out
     - hold in
     - hold out
   * - skew buffers, ``rclk``
     - 58.6 / 132.6
     - 66.5 / -27.0
     - 34.6 / -10.9
     - 154.0 / 188.8
   * - skew buffers, ``wclk``
     - 187.0 / 266.9
     - none
     - 32.1 / -13.5
     - none
   * - coefficient RAMs
     - 88.4 / 145.3
     - 201.0 / 144.4
     - 28.0 / -10.0
     - 142.2 / 173.7
   * - correlation RAMs
     - 37.8 / 99.7
     - 135.4 / 61.0
     - 51.2 / 5.7
     - 157.7 / 195.8
   * - ``u_trim_loop.partial``
     - 44.0 / 18.1
     - 109.5 / 149.2
     - 20.1 / 35.9
     - 36.7 / 20.6
   * - ``u_mixer.accumulator``
     - 28.7 / 60.8
     - 30.6 / 2.1
     - 23.3 / 6.2
     - 21.7 / 36.2

Balanced, the skew buffers would miss hold at the fast corner by 13.5 ps on
their write ports and 10.9 ps on their read ports and the coefficient RAMs
by 10.0 ps, and the skew buffers' read path would miss setup by 27.0 ps at
the slow corner. The correlation RAMs would keep 5.7 ps of hold, and the
trim loop's path in 18.1 ps of setup. Shift mode gives the same hold. The
full tables are in ``build/checks/1g25/offsets/``. The headers of the
grade's schedule files carry the check's table from an earlier layout of
run 30, before its closing changes and with -44 ps scheduled for the skew
buffers at the fast corner, so they differ from these figures.

Interface timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the standard grade's port budgets in ps, so less of the
period is left to the block. The table gives the worst of the three
corners in the hand-off's timing tables of the grade's top
(``handoff/1g25/timing/brc_top.timing.txt``, run 39). Every port meets its
budget at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack
     - hold slack
   * - ``adc_data{i}``, input
     - data arrive 0 to 850 ps after their own ``adc_clk{i}``
     - 349.4 ps (slow)
     - 22.6 ps (fast)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``, input
     - 0 to 520 ps after ``core_clk``
     - 11.2 ps (slow)
     - 2.9 ps (fast)
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``, output
     - the receiver takes 520 ps of the period
     - 26.3 ps (slow)
     - 36.2 ps (fast)
   * - ``out_data{c}``, ``out_valid{c}``, output
     - the receiver takes 375 ps of the period, 10 fF load
     - 92.7 ps (slow)
     - 46.9 ps (fast)
   * - every port in shift mode
     - 0 to 4 ns after ``scan_clk`` either way
     - 213.0 ps (slow)
     - 2.5 ps (fast)

The configuration ports set the grade's limit. A 520 ps budget leaves these
ports 280 ps of an 800 ps period, against 421 ps in the standard grade, and
the inputs' path is an input buffer, the register's enable selection and
the hold buffers that both modes ask for. They keep 11.2 ps of setup at the
slow corner and 2.9 ps of hold at the fast one (2.5 ps in ``shift``) in the
hand-off's tables, where the sign-off of run 39 reads 10.8 and 2.4 ps
(1.9 ps in ``shift``). Neither side has anything to give to the other. The
configuration outputs keep 26.3 ps of setup in the hand-off's tables. The
hand-off and the sign-off count the budgets from different reference
registers, the sign-off from the register nearest the mean in its own run
and the hand-off from those that ``flow/handoff/references_1g25.tsv``
names, and they extract the wires apart. How much of the difference each
gives was not traced. The chip times the block with the hand-off's
constraints, so the hand-off's figures are the ones to plan with.

The grade's closing list (``eco/brc_top/closing_1g25.eco``) was written
from the routed top of run 39. It puts the same 130 delay cells as the
standard grade's list in front of the output buffers of the configuration
outputs and the ``out_data`` buses, and ends with a setup repair in
``func`` to 3 ps, because without a repair the routed layout of run 38
missed setup by 0.5 ps at ``cfg_in_data[25]`` on the flow's parasitics. The
ECO stage holds the ports' nets while that repair runs. Routing repairs can
hang a load on a configuration input's net beside the port's buffer, as
they did on ``cfg_in_valid`` in run 38, so the list is written with a guard
that moves such a load behind the buffer. The routed top of run 39 had
none, and the list changes no cell to another threshold voltage. With the
offsets stage's changes the ECO stage added 134 cells, removed 2, resized 1
and moved 71 (``build/brc_top_1g25/eco.summary.txt``). The flow's final
report (``build/brc_top_1g25/final/brc_top.summary.txt``) reads 10.9 ps of
setup at the slow corner and 2.1 ps of hold at the fast one. After the ECO
stage the routed SLVT pass leaves 921 SLVT cells in the top (1.6%).

Flat, across the hierarchy and on the sign-offs' extraction of both levels,
the final layout of run 39 passes in both modes at the slow and fast
corners, the two that the check times. Its worst setup is 0.9 ps at the
slow corner in ``func``, on ``cfg_out_data[9]``, and its worst hold 8.3 ps
at the fast corner in both modes, on the top's own paths. The lanes keep
18.0 ps of setup at the slow corner and 9.3 ps of hold at the fast one.

The top's constraints time ``adc_data*`` from the ADC clock at the pin,
since with the lanes as their views the top holds none of the registers
that capture them. The setup in the table therefore counts the ADC
insertion of 212.0 to 238.6 ps as margin, which the requirement, counted
from the mean arrival at the FIFO's registers, does not give, and their
hold asks the repair for about that insertion in hold buffers
(*Wetaskiwin-BRC design review*, section *Review of the 1.25 GHz grade's
plan after its layout*, row P5). The flat timing counts these inputs from
the lane's FIFO registers, as the requirement states them, and they pass
there in run 39.

The grade's reset pins are bounded to 480 ps from the pin, 60% of the
period, where the standard grade allows 565 ps. The sign-off's worst reset
path in run 39, ``core_rst_n`` to the pin of ``u_lane6``, keeps 214.8 ps
of it in shift mode at the slow corner.

The grade's lane meets its own budgets at every corner in both modes. In
its hand-off tables its worst setup slack is 14.7 ps (``func``, slow) and
its worst hold slack 9.4 ps (both modes, fast), where the standard grade's
lane reads 13.6 and 13.9 ps. Its inputs from the top and outputs to it
have budgets of 480 ps, which leave the lane 320 ps, 40% of the period,
where the standard grade's budgets are 565 ps. The inputs keep 39.4 ps of
setup (slow) and 18.3 ps of hold (fast, 15.2 ps in ``shift``), and the
outputs 67.6 and 43.9 ps.

Power and supply of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's floorplan comes from the standard grade's scripts, so its grid,
bumps and feed points are the standard grade's, and the bump list of its
floorplan equals the standard grade's. The sign-offs of run 39 put the power
on the workload (``func``, typical corner) as follows. The top's own
cells and the SRAMs are summed from the sign-off's power by instance.

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - 1.25 GHz grade
     - grade's limit
   * - one lane
     - 10.73 mW
     - 13.35 mW
     - 13.5 mW
   * - the top's own cells
     - 20.67 mW
     - 24.73 mW
     -
   * - the 14 SRAMs, own and locked
     - 73.17 mW
     - 77.25 mW
     -
   * - the block
     - 179.70 mW
     - 208.75 mW
     - 212 mW

The lane draws 24% more than the standard grade's, a little above the
ratio of the clock frequencies (1.18), and the top 20% more. The top's
figure counts each SRAM at its locked power, 48.0 mW in all, which is set
at the standard grade's clock. At the grade's clock the SRAMs' figures
scale to 5.88, 3.53 and 2.35 mW and draw 8.46 mW more, so the block would
draw about 217.2 mW. The limit of 212 mW keeps the locked 48 mW unscaled,
but the chip's supply must be sized for the higher figure. The power
groups check, which judges the sign-off's figure against the limit, passed
on both levels in run 39.

The static IR drop by the sign-offs of run 39, and by the grade's own IR
run on the top's final layout, which loads the SRAMs at the grade's
figures:

.. list-table::
   :header-rows: 1

   * - rail
     - top, sign-off (limit 2.5%)
     - top, grade's IR run
     - at the lanes' pins, with the lane's own drop (limit 3%)
     - inside the lane, sign-off (limit 0.5%)
   * - VDD
     - 1.80%, 12.6 mV at ``u_align0.u_skew_ram_high.u_macro``
     - 1.51%
     - 0.96% (0.77% at ``u_lane0``)
     - 0.19%, 1.35 mV at ``clkbuf_leaf_8_core_clk``
   * - VSS
     - 1.47%, 10.3 mV at ``u_lane2``
     - 1.26%
     - 1.09% (0.90% at ``u_lane6``)
     - 0.16%, 1.13 mV at ``clkbuf_leaf_8_core_clk``

The worst VDD drop lies at the north-east skew buffer, as in the standard
grade, where the sign-off reads 1.64%. The grade's own IR run reads less
than the sign-off although it loads the SRAMs higher. The two are separate
analyses, and the difference was not traced.

What differs from the standard grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - standard grade
     - 1.25 GHz grade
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
     - 243.4 ps
     - 153.5 ps
   * - ``scan_clk`` into the core clock's multiplexer
     - through the tree's west branch
     - from the port's root buffer
   * - skew buffers' schedule, slow / fast
     - -70 / -33 ps
     - -84 / -40 ps
   * - closing list of the top
     - 130 delay cells
     - the same 130 delay cells and a setup repair in ``func`` to 3 ps
   * - SLVT cells, lane and top
     - none
     - 1,522 (7.7%) and 921 (1.6%)
   * - hold buffers, share of cell area, lane and top
     - 3.56% and 4.85%
     - 3.56% and 4.37%
   * - cells, lane and top, by the flow's final report
     - 19,170 and 54,825
     - 19,726 and 55,472
   * - free spare cells, each lane and the top
     - 220 and 510, none wired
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

The hold buffer shares and cell counts are those of the flow's final
reports, of run 38 for the lanes and run 39 for the tops. The hold area
check of run 39 reads 4.83% and 4.35% on the two tops as signed off. The
SLVT counts are the SLVT share check's of run 39. The grade's top has the
standard grade's outline and pins, every pin at the same place on the same
layer,
so the chip can place either. Their timing differs, and the chip must time
the grade with its own constraints and views from ``build/handoff/1g25``.

Open items of the grade
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means
   * - margins of the top
     - setup 11.2 ps (``func``, slow), hold 2.9 ps (``func``, fast) and
       2.5 ps (``shift``, fast) in the hand-off's tables (run 39)
     - All three lie on the configuration inputs. The spread between the
       flow's, the hand-off's and the sign-off's extractions is about the
       margin, and a change of reference register moved release 1.2's port
       slacks by 3.5 ps (subsection *Reference registers*). Any change
       ahead of the ECO stage needs the closing list written again.
   * - configuration ports' window
     - inputs 11.2 ps of setup and 2.9 ps of hold, outputs 26.3 ps of
       setup, in the hand-off's tables, and 0.9 ps of setup flat at
       ``cfg_out_data[9]`` (run 39)
     - Neither side can give to the other. The chip's drivers and receivers
       must meet the 520 ps budgets exactly, and a wider window needs a new
       share of the budget with the chip or a clock tap for the port
       registers, which the layout does not use.
   * - hold at the typical corner
     - 15.0 ps (``func``) and 13.5 ps (``shift``) in the hand-off's
       tables, and 14.3 and 12.7 ps in the sign-off of run 39
     - The flow repairs hold at the slow and fast corners only, so the
       typical corner passed in sign-off without the flow having looked
       at it.
   * - ADC inputs
     - timed from the pin
     - Only the flat timing judges them against the requirement (subsection
       *Interface timing of the grade*).
   * - power with the SRAMs at the grade's clock
     - about 217.2 mW
     - Over the 212 mW limit, which counts the SRAMs at the standard
       grade's clock. No check judges this figure.
   * - the grade's schedule files
     - headers of an earlier layout (run 30)
     - The offset tables in the headers of the schedule files are those of
       a layout before its closing changes. The built offsets are in
       ``offsets/`` of the hand-off.
   * - synchronizers
     - not stated
     - No mean time between failures is worked out for the grade's 800 ps
       and 1600 ps periods.
   * - reference registers of the grade
     - written in run 39
     - ``make handoff-references`` after each new layout of the grade

Open items
----------

Nothing is pending in ``signoff/pending``. These weaknesses stand on the
layout of release 1.4:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - hold at the fast corner
     - 8.9 ps in sign-off in both modes, 16.1 ps in the hand-off's tables
       and 9.7 ps flat (run 39)
     - The smallest hold margin of the block, on the write data of a skew
       buffer (``u_align2.u_skew_ram_high`` in sign-off). It passes.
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
       in the simulator's runs of the bench (``make check-bench``). The
       top's sign-off of run 38 gave them a skew buffer whose read clock
       runs whatever its enable, and they caught it. The sign-off's own
       bench carries the run ``scan_gates`` but not the checkers, since its bench may not
       reach inside the design. A shift on ``scan_clk`` with ``scan_mode``
       at 1 is not checked at the SRAM pins.
   * - setup of the configuration inputs
     - 5.1 ps in the hand-off's tables (``func``, slow), 14.5 ps in
       sign-off and 8.8 ps flat at ``cfg_in_data[29]`` (run 39)
     - The chip's drivers must meet the 520 ps budget of these inputs.
   * - timing of the SRAMs' paths
     - estimates
     - The SRAMs have a typical timing view only, which the other corners
       take with a 10% derate.
   * - DRC and LVS
     - SRAMs empty, DRC sampled
     - The SRAMs are empty cells, so the chip's DRC and LVS must merge
       their GDS. The sign-off's DRC ran its deck on 198 of the top's 990
       windows and 36 of the lane's 56 (run 39). Its LVS traced the metal
       to the cells' pins and extracted no device, as the kit has no LVS
       deck.
