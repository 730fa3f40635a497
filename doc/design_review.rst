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
     - Bench run ``+test=status_clear``, which reads ``ID`` as 0x4252_4302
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
       word with 0x4252_4302.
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
