Wetaskiwin-BRC design review
============================

The plan was reviewed before any design work by working concrete cases
through it, and each case that failed is listed below with the fix that the
plan now carries and the test or run that covers it. R14 to R18 come from a
second reading of the revised plan. The rows from R19 on come from a review
of the release 1.2 change against the requirements, the interface and the
plan alone. A section named in the table belongs to the *Wetaskiwin-BRC
plan* unless the *Wetaskiwin-BRC interface* is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A real cosine mixer puts a high-band tone at f both at f0 + f and at
       f0 - f. With the band at 50 to 400 MHz and the NCO at 400 MHz, a
       60 MHz tone also lands at 340 MHz in the low band, where the
       crossover FIR cannot remove it. Only NCO steps of 0 and 2^31 are free
       of the image, and those leave no overlap for a crossover.
     - serious
     - The lane moves the real IF down by a quarter of the sample rate to
       complex baseband and filters it with complex half-band filters. The
       mixer multiplies by cosine and sine tables and keeps the real part
       (sections *Quarter-rate conversion* and *Complex NCO mixer*).
     - Bench run ``+test=spectral``, with a single tone in the high band,
       checked against the model for any image in the low band.
   * - R2
     - The skew buffer rewrites a word 128 cycles after writing it, and the
       write and the read each take a cycle, so the RAM delays by 126
       cycles at most. At alignments of 127 and 128 a read either meets the
       rewrite of its word on one edge or returns data 128 cycles too new.
     - serious
     - A register delay of 0 to 2 cycles sits ahead of each skew buffer,
       and the alignment is split so that no setting reads and writes one
       word on one edge (section *Alignment*).
     - Bench run ``+test=align``, at alignments 0, 125, 126, 127 and 128 on
       opposite lanes of one channel.
   * - R3
     - The FIFO's start latency depends on where the ADC clock edge falls
       against the pointer synchronizer, so after an ADC restart the two
       lanes of a channel can come back one cycle apart. At a 400 MHz
       crossover that puts 135 degrees between the bands and a dip of 8 dB
       in the response.
     - serious
     - The one-cycle uncertainty is specified. After a lane starts, its
       channel's ``out_valid`` stays low until the lane's alignment is
       written again, and the slope of the correlator's phase across the
       pilot tones gives the host the whole-cycle error (interface, section
       *Reset behaviour*). R15 extends this fix.
     - Bench run ``+test=sync_edge``, which places the ADC clock edge on the
       core clock's edge and restarts the lane, checking ``out_valid`` and
       the output after the alignment is rewritten.
   * - R4
     - With the Gray pointers at 13 (write) and 9 (read), a reset of the ADC
       domain alone clears the write pointer while the core side keeps 9.
       Three Gray bits change at once across the synchronizer, so the reader
       can see a fill of 9 in an eight-word FIFO and hand on seven stale
       words. A core reset alone leaves the writer filling a FIFO whose
       reader is in reset.
     - serious
     - The FIFO joins its two resets by a handshake. Each side's reset state
       crosses through ``brc_sync``, both pointers stay at zero until both
       sides are out of reset, the writer discards samples while the reader
       is in reset, and the core side drops ``smp_valid`` (interface,
       section *Reset behaviour*).
     - Bench runs ``+test=core_reset`` and ``+test=adc_reset``, each reset
       alone in mid-traffic, with a transfer in the first cycle after it
       ends.
   * - R5
     - Channel 1 has an alignment of 90 on lane 2 and 0 on lane 3. A set
       change loaded into each lane in turn reaches the adder 90 cycles
       apart, so for about 178 output samples a new high-band filter is
       added to an old low-band filter while ``out_valid`` is high.
     - serious
     - The loader writes the shadow taps of both lanes first and sends each
       lane its ``coef_load`` offset by the difference of the two
       alignments, and the correlator discards the window that holds the
       change (section *Set loads*).
     - Bench run ``+test=align``, which changes the set with alignments of
       0 and 128 on opposite lanes, checked sample by sample against the
       model.
   * - R6
     - ``fakeram7_256x32`` has one address port. With both banks spread
       over both macros, the sum write at the end of a window and a readback
       of the complete bank meet on one macro in one cycle at every window
       end, and only one of them can happen.
     - serious
     - Each macro holds one bank, and the four sums are written over four
       cycles from a holding register. The port priority and what a
       readback sees when the banks swap are specified (section
       *Correlation banks*, and interface, section *Where requests meet*).
     - Bench run ``+test=corr``, with a readback across a window end and
       across a bank swap.
   * - R7
     - An offset built from tree levels or delay cells scales with the
       corner. A tap 150 ps early at the slow corner is about 85 ps early at
       the fast one, so a single scheduled value cannot land within 20 ps at
       both corners.
     - serious
     - The skew schedule gives each offset a value for the slow corner and
       one for the fast corner, and each is checked within 20 ps at its own
       corner. Early SRAM offsets are sized from the hold need at the fast
       corner.
     - The project's schedule check on the routed databases at both
       corners.
   * - R8
     - A top trunk of 250 ps and a lane tree of 350 ps put the balanced
       arrival at the 600 ps limit, so a late correlator register would be
       reached at 750 ps and a late NCO register at 500 ps inside the lane.
     - serious
     - The balanced targets are 250 ps inside a lane and 500 ps to the
       top's registers, at the slow corner with the late derate. Late
       offsets of up to 100 ps fit, and larger ones are built early.
     - The project's insertion-delay script at both levels on the routed
       databases.
   * - R9
     - Eight skew buffers of 3 mW each in one column of 25 by 118 um draw
       about 8 W/mm2. Scaled from the kit's 1.3% at 1.6 W/mm2 with 50 um
       bumps, that cluster drops about 3.2%, more than the top's share of
       2.0% and more than the whole 3% of the rail.
     - serious
     - Two skew buffers stand beside each channel's adder, spread along the
       east edge. The IR limit is split as 0.5% for the lane and 2.5%
       for the top, with bumps about 35 um apart over the macro arm, and an
       IR run comes with the first power grid. The bump array is anchored
       on the skew buffers. The sign-off loads each skew buffer with its
       own model's 5.87 mW and the specification's 3 mW, so the top's mesh
       has the widest straps the deck allows and each skew buffer a local
       M6 and M7 grid four times denser than the core's.
     - The sign-off IR check at each level, and the IR run on the routed
       top with the sign-off's macro loads, which also judges the drop at
       the lanes' pins with the lane's own drop against 3%
       (``make top-ir-routed``).
   * - R10
     - The lane core was sized from the netlist before scan. SDFHx1 is 25%
       larger than DFFHQNx1 and scan added 11 to 13% of area on this kit,
       so a lane sized at 58% starts near 65%, where a run on the kit lost
       130 ps in legalization.
     - serious
     - Every core is sized from the area of the netlist with its scan
       flops, and utilization counts that area.
     - The floorplan and scan check in CI on the placed lane and top, which
       fails a design placed before the scan flops are swapped in.
   * - R11
     - With ``scan_en`` held at 1 in the flow's SDC, a clock gate whose test
       enable is 1 passes no edge in the timer. Its registers then get no
       hold repair on scan paths and fail at sign-off.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, and only
       the sign-off modes hold them by case analysis.
     - The sign-off run in shift mode at both levels, and the flat timing
       check, which reports the registers behind clock gates in each mode.
   * - R12
     - In shift mode the top brings ``scan_clk`` to a lane's ``core_clk``
       pin through the trunk and to its ``adc_clk`` pin from a nearby
       multiplexer, about 150 ps apart, while the lane was closed with both
       arriving together. The FIFO's data paths are still timed there.
     - minor
     - The FIFO crossing keeps its bound without a hold check in shift mode
       too, because its data pins are not captured in shift.
     - Flat timing across the hierarchy in shift mode at the fast corner.
   * - R13
     - An offset on an accumulator moves both ends of its own loop, so it
       cannot rescue a one-cycle accumulate that misses the period.
     - minor
     - One-cycle loops close in logic, and offsets serve only the paths
       into and out of the accumulators.
     - Placed timing at the slow corner on the NCO and correlator
       accumulators.
   * - R14
     - The half-band interpolator alone does not remove the conjugate
       image. At 1062.5 MS/s, a high-band tone at 106.25 MHz leaves its
       conjugate at -371.9 MHz after the quarter-rate conversion, and a 2x
       half-band at 2125 MS/s passes it. With the NCO at 796.9 MHz the
       image becomes a false tone at 425 MHz, as strong as the wanted tone
       at 637.5 MHz.
     - serious
     - The 23-tap complex half-band low-pass ``h1``, cut at fs/4, runs at
       the input rate between the quarter-rate conversion and the
       interpolator (section *Complex low-pass at the input rate*).
     - Bench run ``+test=spectral``, with the wanted high-band tone at
       637.5 MHz, checked against the model at 425 MHz.
   * - R15
     - Realigning a restarted lane leaves its carrier phase wrong. A restart
       one cycle later rotates the high band by half a turn where the net
       shift is fs/2 per cycle, so writing the alignment alone would raise
       ``out_valid`` with the band inverted.
     - serious
     - ``out_valid`` waits for both ``LN_ALIGN`` and ``LN_NCO_PHASE`` to be
       written after a start. The NCO and the quarter-rate sequence count
       from the lane's start, and the host corrects the carrier phase from
       the intercept of the correlator's phase (section *Reset and
       restart*, and interface, section *Settling*).
     - Bench runs ``+test=adc_reset`` and ``+test=sync_edge``, with restarts
       at different phases of the ADC clock.
   * - R16
     - The top's IR analysis leaves out the current that the lanes draw.
     - serious
     - The top's IR run loads the M5 supply pins of each lane with the
       lane's workload power. The sign-off command's top run adds each
       hardened block's own power by default, and the run on the first
       grid adds an estimate.
     - The top's IR runs.
   * - R17
     - A discarded correlation window could leave an old sum in a bank that
       is then read as complete.
     - serious
     - A discarded window is repeated for the same channel and tone before
       the correlator moves on, and the banks swap only when every enabled
       window has been written (section *Pilot correlator*).
     - Bench run ``+test=corr``, in which windows are discarded and the
       bank that is read back is checked against the model.
   * - R18
     - A phase step loads a new set, whose trim word could overwrite the
       gain that the loop had reached.
     - serious
     - The applied gain combines the set's trim word ``t`` with a separate
       loop correction ``v`` that survives set changes, as
       ``G = rnd((512 + t) * (65536 + v), 11)``, and it changes on the same
       output pair as the taps (section *Gain of a lane*).
     - Bench run ``+test=loops``, with the gain loop settled and then phase
       steps, checking ``LN_CORR``, ``CH_SET`` and ``LN_GAIN``.
   * - R19
     - The draft gave the clear as "``bad_headers`` is 0 from cycle a + 2"
       and the count as rising "in the cycle after" its header, two forms
       that read as if the clear came a cycle later than every other
       register write. Read so, a write packet that ends on 0x0001,
       followed at once by a header with an unknown ``op`` in cycle a + 1,
       puts the clear and the count in cycle a + 2, where the count was
       said to be both 0 and 1, and a ``STATUS`` read accepted in cycle
       a + 1 would capture the count before the clear.
     - serious
     - The interface now gives both events in one form, by the edge that
       writes them: the clear at the edge that ends cycle a + 1, as every
       register write, and a count at the edge that ends the cycle after
       its header is accepted. A header dropped in cycle a + 1 is counted
       an edge after the clear and reads as 1, and a ``STATUS`` read
       accepted in cycle a + 1 returns 0 (section *Register timing*). The
       design clears the count on the edge of any register write and needs
       no register of its own for it.
     - Bench run ``+test=status_clear``, with the write's last word on
       0x0001 followed at once by a dropped header (count 1 after it), or
       by a ``STATUS`` read (count 0), and with a dropped header accepted
       just before the write's header (cleared with the rest).
   * - R20
     - Bit 0, the clear bit, is also the lowest bit of the count. A host
       that clears by writing back the ``STATUS`` word it read, as is usual
       for a write-one-to-clear register, clears a count of 3 but leaves a
       count of 2.
     - minor
     - The interface says that writing back a ``STATUS`` word clears the
       count only when it is odd, and that the host clears it by writing
       0x0000_0001 (section *Register timing*).
     - Bench run ``+test=status_clear``, which writes 0xFFFF_FFFE and 0 to
       ``STATUS`` (no clear), writes 0xFFFF_FFFF with all four channels
       valid (a clear, bits 15:8 still 0x0f), and writes 1 to every address
       one bit away from 0x0001 (no clear).
   * - R21
     - Releases 1.0 and 1.1 gave ``ID`` as one identifier, 0x4252_4301. A
       driver that compares the whole word rejects a release 1.2 part.
       Software of those releases that writes over 0x0001, with a packet
       that starts at ``ID`` or wraps from 0xFFFF, now clears the count
       whenever bit 0 of that word is 1, where the word was dropped before.
     - serious
     - Software identifies the block by bits 31:8 alone. The interface
       says that a driver comparing the whole word must be changed for
       release 1.2, and that its writes over 0x0001 must be checked
       (section *Address map*).
     - Bench run ``+test=status_clear``, which reads ``ID`` as 0x4252_4303
       and clears the count with a write packet that starts at 0xFFFF and
       wraps through ``ID`` to ``STATUS``.
   * - R22
     - Bits 7:0 of ``ID`` were called the layout's metal revision, but
       release 1.1, new on every layer, kept 0x01 from release 1.0. Nothing
       said what a later release on every layer reads, since bits 31:8
       never change.
     - minor
     - Bits 7:0 are the revision, and each later release takes a value
       above every earlier one. The interface says that 1.1 kept 0x01
       because its ports and registers behave as those of 1.0, so ``ID``
       does not tell those two apart (section *Address map*).
     - Bench run ``+test=status_clear``, which compares the whole ``ID``
       word with 0x4252_4303.
   * - R23
     - Nothing says whether the clear adds a register. A metal-only change
       can take one only from the spare flops, which are on no scan chain
       and have their clock tied low (run 15). Such a register would be
       missed by scan test and need a tap on the core clock tree, and its
       state after a core reset is not stated.
     - minor
     - The plan's section *Scan* states whether the clear adds a register.
       With the timing of R19 it needs none, and the chains and their
       lengths stay as in release 1.1. A spare flop taken for it would be
       stitched into a chain and reset with the core domain.
     - The scan shift check on the routed release 1.2 top (``make
       check-routed CHECK_TOP=eco``, run 27), and bench run
       ``+test=status_clear``, which drops two headers before a core reset
       and then clears and counts again from the first cycle after it.

Review of the 1.25 GHz grade before its layout
----------------------------------------------

The 1.25 GHz grade's plan was reviewed before its layout. Rows G1 to G9
give that review's findings, the fix that the plan and the flow carry and
the run or test that covers each now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The outline is locked and the start sits a few tenths of a point
       inside the floorplan check (58.1% in the lane, 52.2% at the top).
       Synthesis at 800 ps would upsize and restructure, and 2,400 more
       top cells would add about 4.5 points.
     - serious
     - The grade is synthesized with the standard grade's settings and
       constraints, and the lane keeps the standard grade's core. Speed
       comes from SLVT, placement, repair after the start and the schedule
       (section *Speed grade 1.25 GHz*).
     - The floorplan check on the grade's start DEF at both levels (``make
       GRADE=1g25 check-floorplan``, run 32).
   * - G2
     - An offset only moves slack between the paths into and out of its
       sink. Summed at 800 ps the pairs miss by about 150 ps (skew-buffer
       read), 181 ps (NCO accumulator) and 121 ps (trim loop), and the
       skew-buffer read alone would need an early clock past the 150 ps
       bound.
     - serious
     - The plan budgets each pair's sum and names the logic gain that
       covers it (section *Offset budgets*). The schedule keeps its
       offsets, since the paths in and out come out nearly even at 800 ps.
     - The offset check at 800 ps with the slack each offset buys (``make
       GRADE=1g25 check-offsets``, runs 30, 32 and 35).
   * - G3
     - The configuration inputs keep about 250 ps of the 800 ps period for
       buffer, wire and setup, while their hold in both modes asks for hold
       buffers on the same path. A cut at the slow corner takes 0.55 to
       1.0 times as much at the fast one.
     - serious
     - Each port class is a window (section *Port windows*). The levers
       that widened it: the scan clock taken straight to the core
       multiplexer, which gives shift mode's hold back alone, and 160 ps
       of insertion in the lane, which takes derated insertion off both
       sides of every port path (section *The grade's layout*).
     - Flat timing in both modes at the slow and fast corners (``make
       GRADE=1g25 check-flat-timing``) and the sign-off's port items at
       every corner, runs 30 and 32, and on the sign-off's extraction of
       the final layout, runs 34 (failed at the channel outputs) and 35.
   * - G4
     - The locked assertions fix internal cycles, so a retiming that moves
       a stage between the lane and the top fails them although the ports
       keep their cycles.
     - serious
     - No class needs a retiming (section *RTL*). The grade's one patch
       fixes the FIFO's restart and moves no stage.
     - The bench's runs with the assertions on the grade's sources at
       800 ps (``make check-bench-grade``, in CI), and the sign-off's bench
       at both grade levels.
   * - G5
     - If 800 ps were missed, the goal would be pending, and a release run
       allows nothing open.
     - serious
     - ``--release`` runs at the standard grade's configurations always,
       and at the grade's only with nothing pending.
     - The release runs of release 1.3: runs 33 and 34 stopped and run 36
       did not finish; run 37, a clean clone of ``b0dd6fe``, passed ``make
       signoff`` and ``signoff run --release`` at all five configurations,
       the grade's two with nothing pending, and wrote the hand-off.
   * - G6
     - The top's power cap scaled the locked 48 mW of the SRAM figures,
       which the sign-off does not scale.
     - minor
     - The cap scales the rest: (181.1 - 48) x 1.25 / 1.0625 x 1.05 + 48,
       about 212 mW.
     - ``make GRADE=1g25 check-power-groups``, runs 32 and 35.
   * - G7
     - "51 clusters" of spare cells conflicts with the flow's rule of spares
       as a share of logic cells.
     - minor
     - The grade takes spares by the standard grade's rule.
     - The grade's spares lists in ``handoff/1g25/spares/``.
   * - G8
     - ``period_ns`` is the first clock of the design file in the main mode,
       not of each SDC.
     - minor
     - ``core_clk`` stays first in the grade's design files.
     - The sign-off's ``goals`` item at both grade levels, which reads
       ``period_ns`` 0.8 (run 30).
   * - G9
     - The requirements do not make the trim loop one cycle; the bench
       fixes its update cycle.
     - minor
     - The plan words it so.
     - Bench run ``+test=loops`` at 800 ps.

Review of the 1.25 GHz grade's plan after its layout
----------------------------------------------------

The rows from P1 on come from a review of the plan's section *Speed grade
1.25 GHz*, with its subsections *The grade's layout* and *RTL*. It was read
against the project's targets, the rest of the plan, *Wetaskiwin-BRC
interface*, *Wetaskiwin-BRC integration guide* and the rows above. Where a
claim rests on them, the grade's constraints (``constraints/1g25/``), its
settings (``flow/brc_lane/grade_1g25.tcl``, ``flow/brc_top/grade_1g25.tcl``
and ``flow/grades/``), its patch (``grades/1g25/``) and its sign-off
configurations were read too, with runs 29 and NN and the reports in the
grade's build folders. Nothing was run for the review. Each figure comes
from the run or report that its row names, and a row says so where a
figure is our estimate, scaled from figures that it names. A section named
in a row belongs to the *Wetaskiwin-BRC plan* unless another document is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The port windows of section *Port windows* weigh setup at the slow
       corner against hold at the fast corner alone, while the sign-off
       judges hold at the slow and typical corners too. At one corner a cut
       of a port path's delay costs its hold almost one for one (0.95 over
       1.05 with the derates), so neither SLVT nor fewer hold buffers
       widens the window there. Release 1.2's configuration inputs hold
       96.0 ps in ``func`` at the slow corner (the hand-off's tables of run
       27), so by our estimate a cut of the 105.2 ps that setup lacks at
       800 ps leaves about +1 ps of slow-corner hold in ``func`` and less
       in ``shift``.
       The grade's layout of run 31, before the scan clock went straight to
       the core multiplexer, read -14.2 ps of setup and -21.5 ps of
       ``shift`` hold at the slow corner on these inputs, a slow-corner
       window of about -38 ps by the same estimate. The windows of +0.7 ps and +28.4 ps that the
       section gives for SLVT with the scan clock's path hold at the fast
       corner only.
     - serious
     - Work each class's window out at every corner that the sign-off
       judges, in both modes, and take the least. At the slow corner only
       the clock levers widen it (the scan clock's own path and the part of
       the port registers' clock path that the budget's reference register
       does not share), so the plan should say which of them carries the
       configuration inputs there, and by how much.
     - None yet. ``make GRADE=1g25 grade-paths`` times hold at the fast
       corner only (run 29, *Not checked*). On a layout the sign-off's
       items ``hold/MODE/SS`` and ``hold/MODE/TT`` judge the result.
   * - P2
     - The grade's flow times and repairs at the slow and fast corners
       alone, since ``flow/brc_top/corners.tcl`` loads no other corner
       unless ``TIMING_CORNERS`` names it, and the routed SLVT stage's hold
       guard reads the same two. The sign-off judges hold at the typical
       corner as well. There the grade's hand-off tables of run 31 read the
       worst hold of the top, -23.2 ps in ``shift`` on 23 inputs and
       -4.3 ps in ``func``, against -21.8 and -6.6 ps at the fast corner.
       Subsection *The grade's layout* judges the routed top by the ECO
       stage's timing at the fast corner, so a layout that it calls closed
       may still fail at the typical corner.
     - serious
     - Load the typical corner in the grade's repairs after the clock trees
       and in the SLVT stage's guard, or at least time it in the ECO and
       final stages' reports and stop on a miss. The plan should quote each
       hold figure at all three corners.
     - The hand-off's timing tables of the grade and the sign-off's items
       ``hold/func/TT`` and ``hold/shift/TT``. No check of the flow sees the
       typical corner.
   * - P3
     - The configuration inputs close with almost nothing to spare. The
       section's levers leave +0.7 ps in the top's own timing, and the ECO
       stage's timing of the grade's routed top reads +1.6 ps of setup at
       the slow corner and +4.2 ps of hold at the fast one
       (``build/brc_top_1g25/eco.summary.txt``). Each budget counts from the
       register nearest the mean arrival, which the sign-off picks afresh
       in every run. In release 1.2 a move of a few fs in the mean changed
       that register and took 3.5 ps of removed pessimism from setup and
       hold alike (*Wetaskiwin-BRC integration guide*, section *Reference
       registers*), and run 29's sessions took other registers than the
       sign-off's, a difference that was not traced. The section also
       counts the 46 and 27 ps of derate as beyond any tap, although the
       same effect shows that the clock path which the port registers
       share with the reference register sets how much of the derate is
       removed.
     - serious
     - Judge these inputs by the sign-off's own timing of each layout, and
       close them with at least the step that a change of reference
       register gives (about 4 ps) to spare at every corner. The plan
       should say that a tap shares pessimism only with the register that
       the sign-off picks in that run, so it cannot be aimed in advance.
     - The sign-off's timing of the grade's top. No check measures the
       margin against a change of reference register, and ``make
       handoff-selftest`` only sees a far register refused.
   * - P4
     - The routed SLVT stage guards hold in the top's own timing, with the
       lanes as views, where the channel outputs keep about 38 ps. Flat,
       with the budgets counted from a register inside a lane, they keep
       only +5.8 ps in ``func`` and +13.3 ps in ``shift`` (run 29). The
       grade's layout has SLVT flops as channel output registers
       (``u_align2.out_data[20]`` is an ``SDFHx1_ASAP7_75t_SL`` in
       ``build/brc_top_1g25/final/brc_top.v``, as are many of its
       neighbours), and the project's flat timing of the grade's routed top
       reads -1.0 ps of hold in ``shift`` at the fast corner at
       ``out_data2[20]``, two endpoints below the flat limit of 0
       (``build/checks2/1g25/final/flat_timing/shift.fast.log``, which no
       run record covers yet). The section's fix for the channel outputs,
       SLVT beside the port register, moves the same way.
     - serious
     - Keep the port registers and the cells after them at their threshold
       voltage in the SLVT stage, or let its guard read the port paths'
       flat hold. Repair the two endpoints, and state the flat hold of every
       class of port in the plan beside its own timing.
     - The project's flat timing check (``make GRADE=1g25 check-routed``),
       which fails on the layout read here. The SLVT stage checks nothing
       flat.
   * - P5
     - With the lanes as views the top holds no register of the ADC clocks,
       so its constraints time ``adc_data*`` from the ADC clock's source,
       not from the mean arrival at the lane's FIFO registers (run 29,
       *Not checked*). The budget's minimum then asks the top's hold repair
       for about the whole ADC insertion, which would account for the
       439.7 ps of hold buffers that run 29 found on ``adc_data1[13]``, and
       for its -38.9 ps of flat setup at 800 ps.
       The setup that the sign-off and the hand-off's tables give these
       inputs (247.5 ps on the grade's layout of run 31) is counted from the
       pin and overstates the requirement's margin by about the insertion,
       213 to 233 ps by the flow's final report of the grade. The fix
       "fewer hold buffers" names no way to keep the repair from putting
       them back.
     - minor
     - In the grade's top constraints, add the lane's ADC clock arrival at
       its FIFO registers, as the lane's view gives it, to both delays of
       each ADC input, so that repair, sign-off and hand-off see the
       requirement's budget. Until then the plan and the guide's interface
       table should say that only the flat timing judges this class.
     - The project's flat timing check. The sign-off's port timing does not
       measure this class as the requirement states it.
   * - P6
     - After placement the SLVT stage has no hold guard, since its clocks
       are ideal there. In the grade's build it swapped 3,353 cells of the
       lane (18.3%) and 1,175 of the top, and left hold at -12.5 ps and
       -10.9 ps (``slvt.rounds.txt`` of each level). Section *Release 1.2
       at 800 ps* keeps SLVT away from the memories' short paths, where it
       takes +10.7 and +12.4 ps to -3.4 and -6.7 ps, but only the routed
       pass guards them, after the clock stage's repair has already undone
       SLVT on 3,506 cells of the lane and 16,460 of the top (run 29) or
       buffered around it. The "with SLVT" column of each class is one worst path
       swapped whole and timed alone, so it gives neither the share that a
       class needs nor the cost to the paths that share its cells.
     - minor
     - Bar the placement pass from the memories' input cones and from the
       port paths by name, as the routed pass bars clock cells, and give
       each class's SLVT cells from the layout's stage logs rather than
       from the single-path trial.
     - None. ``check-slvt-share`` reports the share and the units that the
       cells went to, not their hold.
   * - P7
     - Section *Release 1.2 at 800 ps* would remove part of the lanes'
       150 ps of hold buffers at the coefficient and NCO setting pins once
       the lane's hold budget there counts the top's wire. The lane's
       sign-off configuration states these inputs as ``input_ns = [0.0,
       0.480]``, which allows no minimum above 0, and the section gives no
       figure for the top's shortest wire to those pins at the fast corner.
       A minimum raised past what the top's wire delivers would be seen
       only through the lane's Liberty views in the top's timing and by
       the flat check.
     - minor
     - Measure the top's least delay to those pins at the fast corner in
       both modes and raise the lane's minimum below it with a margin. The
       lane's configuration, its constraints and its views change
       together.
     - The top's sign-off through the lane's views and the flat timing
       check. None yet for the figure itself.
   * - P8
     - Subsection *The grade's layout* keeps the standard grade's schedules
       and finds each sink within 20 ps of its schedule. The offset check
       at 800 ps puts the skew buffers at -76 to -54 ps at the slow corner
       and -38 to -28 ps at the fast one, against -70 and -44 ps
       (``build/checks/1g25/offsets/brc_top.comment.txt``). The flow's final
       report of the grade's top builds ``u_align2.u_skew_ram_high`` at
       -23.6 ps at the fast corner, 20.4 ps from its schedule
       (``build/brc_top_1g25/final/brc_top.tree.txt``). Their branch is
       mostly wire, so the fast value misses by design. The grade's
       schedule files also copy the standard grade's headers, generated
       from run 23 at 941 ps, whose slack table and "at least 80 ps of
       setup" at the memories' inputs do not hold at 800 ps.
     - minor
     - Say which measure judges the 20 ps and why the two differ by 4 ps.
       Set the skew buffers' fast value from their branch's own ratio, about
       -33 ps for -70 ps, once the hold of their inputs allows it. Write the
       grade's schedule headers from the grade's own offset check, or mark
       them as the standard grade's.
     - ``make GRADE=1g25 check-offsets`` judges the schedule. Nothing
       compares the headers.
   * - P9
     - The section does not say whether the grade meets 13.5 mW a lane and
       212 mW at the top. Scaled from release 1.2's sign-off (lane
       10.89 mW, top 181.06 mW), by the ratio of the placement estimates
       for the lane (28.75 over 24.03 mW, run 31) and by 1.25 over 1.0625
       elsewhere, the lane comes to about 13.0 mW and the top to about
       206 mW with the SRAMs at the locked figures of the standard clock,
       which the sign-off loads. With the SRAMs at the grade's figures
       (5.88, 3.53 and 2.35 mW, 8.46 mW more over the 14 macros), the top
       comes to about 215 mW, over its limit. These are estimates, since the grade's sign-off has not run.
     - serious
     - Give the power at 800 ps in the plan, and decide whether the 212 mW
       counts the SRAMs at the grade's clock. If it does, find about 3 mW
       in the top's own cells or hold buffers, and keep an eye on the
       lane's margin of about 0.5 mW.
     - ``make GRADE=1g25 check-power-groups`` on the grade's sign-off judges
       the sign-off's figure, whose SRAM loads are those of the standard
       clock, so it cannot see the 8.46 mW. None judges the top with the
       grade's SRAM figures.
   * - P10
     - Subsection *RTL* finds that release 1.2's FIFO can restart a lane on
       a stale word. A reader that stops while its ADC clock is held takes
       a write pointer that stands at zero by wrapping for a cleared one,
       and the writer then puts the word that it captured before the stop
       into the first slot, so the lane starts a word earlier than the
       interface allows. The standard grade's bench passes only because
       its ADC phase never lands there. Nothing records the fault for the
       released part. *Wetaskiwin-BRC interface*, section *Reset
       behaviour*, still says that the handshake keeps every stale word
       out, and neither the release notes nor the integration guide's open
       items mention an ADC clock that stops while its lane runs.
     - serious
     - Record the fault in the release notes and in the guide's open items,
       with its condition and effect, and give the chip a workaround. As
       far as the RTL shows, a lane whose ADC clock has stood restarts
       cleanly once ``adc_rst_n{i}`` has been held low for 8 cycles of the
       running clock.
       The plan should say whether a later standard release takes the
       patch.
     - For the grade, the bench's ``adc_reset`` run at 800 ps in the
       grade's sign-off. For release 1.2 none, since the bench at 941 ps
       never reaches the case. A CI step that runs the locked bench on
       release 1.2's sources at 800 ps and expects the failure would show
       it. No run tries the workaround yet.
   * - P11
     - The section leaves out what the FIFO patch changes beyond the FIFO.
       The grade's lane has 163 flops on chain 7
       (``build/brc_lane_1g25/scan_chains.txt``), where section *Scan*
       gives 162 and the guide's table of differences "the same
       chains and lengths". The grade's views in ``handoff/1g25`` were
       written before the patch, so the grade's ``[[rebuilt]]`` items will
       differ once the patched lane is laid out. The interface's handshake
       lacks the writer's new report. Subsection *RTL* also calls 18 cycles
       the lane's latency, which is the top's from the FIFO read register
       to the channel output, where the lane's is 12 (section *Lane
       latency*).
     - minor
     - State the grade's chain lengths and its new crossing in the plan,
       give the interface's handshake for the grade, and write the grade's
       views and reference registers afresh (``make handoff-views`` and
       ``make handoff-references``) after the patched lane's layout.
       Correct the latency's wording.
     - The scan shift check of ``make GRADE=1g25 check-routed``, which
       shifts each chain by its own count, and ``signoff run --only
       rebuilt`` on both of the grade's configurations. Nothing checks the
       interface's text.
   * - P12
     - Nothing states the synchronizers' mean time between failures at
       either grade. At 800 ps the core side's two-flop synchronizers have
       141 ps less to resolve in, and at 1600 ps the ADC side's 282 ps
       less, while the events that they sample come 1.18 times as often.
       Each lane has seven synchronized bits on the core side (the write
       pointer, the writer's run and idle flags and the overflow toggle)
       and five on the ADC side, 96 in the block besides the resets.
     - minor
     - Work the failure rate out at the slow corner from the kit flop's
       resolution constant and window, over every synchronized bit, for
       both grades, and record it in the plan.
     - None.
   * - P13
     - Subsection *The grade's layout* gives its figures as those of run
       30, the SLVT counts, the hold before and after the scan clock's new
       path, the ECO stage's timing and the offset check at 800 ps. No run
       30 stands in ``runs/`` or in the run table, so none of them can be
       traced to a commit, a command or what was left unchecked.
     - minor
     - Add the record of run 30 with its commit, its commands, some lines
       of the reports, a table before and after each lever, and a note of
       what it did not check (the typical corner, the flat timing, the
       grade's sign-off).
     - None. No check compares the runs that the documents cite with the
       records.

Where rows P1 to P13 stand on the grade's final layout of release 1.4 (run 39):

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - id
     - state
   * - P1, P2
     - Open in the plan and the flow, which still weigh and repair the
       slow and fast corners only. The final layout passes the sign-off's
       hold at every corner: the top holds +25.9, +14.3 and +2.4 ps in
       ``func`` and +25.9, +12.7 and +1.9 ps in ``shift`` at the slow,
       typical and fast corners (run 39).
   * - P3
     - Open. The top's setup is +10.8 ps and its hold +1.9 ps in the
       sign-off of run 39.
   * - P4
     - Done. Flat timing failed on the configuration outputs before the
       closing list's delay cells, by up to 8.3 ps (run 30), and on the
       outputs of channels 2 and 3 by up to 4.2 ps once it read the
       sign-off's extraction (run 34), where run 32 had read the flow's.
       With delay cells on every configuration and channel output, the
       final layout passes with +8.3 ps of hold at the fast corner and
       +0.9 ps of setup at the slow one (``cfg_out_data[9]``), on the
       sign-off's extraction (run 39). The layout of run 38 also needed
       LVT cells on four configuration input paths that flat timing read
       short of setup by up to 2.0 ps. The SLVT stage still reads no flat
       hold.
   * - P5, P6, P7
     - Open, as the rows state.
   * - P8
     - Done. The grade's schedule files carry the offset check's table at
       800 ps, and the skew buffers are scheduled at what their taps give;
       every offset lies within 16.1 ps of its schedule at both corners
       (run 39).
   * - P9
     - Measured: the lane draws 13.35 mW and the top 208.75 mW on the
       workload, under 13.5 and 212 mW (run 39). At the grade's clock the
       SRAMs would draw 8.46 mW more, which the limit does not count.
   * - P10
     - Done in release 1.4. Both grades build the mended FIFO from
       ``rtl/``, and the bench's ``adc_reset`` and ``core_reset`` runs fail
       on the FIFO without the mend at both periods and pass with it
       (run 38).
   * - P11
     - Done. The plan gives chain 7 of the grade's lane (163 flops) and the
       latency the patch keeps, the interface gives the new flag, and the
       grade's hand-off views are those of the final layout.
   * - P12
     - Open. No synchronizer's MTBF is stated for either grade.
   * - P13
     - Done. Runs 30, 32, 34 and 35 have their records.

Weaknesses of the bench
-----------------------

The bench was locked up to release 1.3. From release 1.4 it may take new
checks, and B2 is mended there; B1 stays as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The ``regs`` run still writes -1 to ``STATUS`` under "read-only
       writes are dropped". From release 1.2 on that write is a clear of the
       dropped-header count, which is 0 at that point, so the run passes
       without showing that a write of ``STATUS`` leaves its read-only
       fields alone.
     - minor
     - Once the bench may change, the ``regs`` run writes ``STATUS`` with
       bit 0 at 0 and checks every field, and leaves the clear to
       ``+test=status_clear``.
     - ``+test=status_clear`` checks the clear and its timing; nothing
       checks the read-only fields against a write with bit 0 at 0.
   * - B2
     - Each lane's ADC clock runs at a fixed phase against the core clock,
       ``(lane x 613 + 137) ps`` from the bench's start, so only some ADC
       phases are ever simulated. At the standard grade's period no
       ``adc_reset`` case holds the ADC clock with the FIFO's write pointer
       at zero, and the FIFO fault of row P10 passes; at 800 ps one does.
     - serious
     - Once the bench may change, the ``adc_reset`` run repeats its
       underflow cases at several phases of each lane's ADC clock, pointer
       zero among them.
     - Mended in release 1.4. The ``adc_reset`` run holds each lane's ADC
       clock with the write pointer at 0, 15 and 0 again, at three phases
       a third of a core period apart, and the ``core_reset`` run ends with
       a core reset while lane 0's clock stands at pointer zero. Both fail
       on the FIFO without the mend at 941 and 800 ps (run 38).
