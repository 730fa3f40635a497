Wetaskiwin-BRC interface
========================

This document gives what is seen at the ports and in the registers of
``brc_top`` and of its hardened partition ``brc_lane``. It is written to be
verified from: every figure a testbench needs is stated here or in the
function section of the plan (*Wetaskiwin-BRC plan*, section *Function*).

All times are in cycles of the clock named for the port. A core cycle is
941.18 ps, an ADC cycle 1882.35 ps. "Cycle a" is the core cycle that ends at
the rising edge where a transfer is accepted.

Top-level ports
---------------

Lane ``i`` (0 to 7) serves channel ``i/2``. Even lanes carry the low band and
odd lanes the high band.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``adc_clk0`` .. ``adc_clk7``
     - in
     - 1
     - own
     - west
     - ADC interface clock of lane i, 531.25 MHz
   * - ``adc_rst_n0`` .. ``adc_rst_n7``
     - in
     - 1
     - adc_clk{i}
     - west
     - active-low reset of lane i's ADC domain
   * - ``adc_data0`` .. ``adc_data7``
     - in
     - 16
     - adc_clk{i}
     - west
     - two 8-bit two's-complement samples, earlier in bits 7:0
   * - ``out_data0`` .. ``out_data3``
     - out
     - 24
     - core_clk
     - east
     - two 12-bit two's-complement channel samples, earlier in bits 11:0
   * - ``out_valid0`` .. ``out_valid3``
     - out
     - 1
     - core_clk
     - east
     - ``out_data{c}`` holds a calibrated sample pair
   * - ``cfg_in_data``
     - in
     - 32
     - core_clk
     - north
     - configuration stream into the block
   * - ``cfg_in_valid``
     - in
     - 1
     - core_clk
     - north
     - word on ``cfg_in_data`` is valid
   * - ``cfg_in_ready``
     - out
     - 1
     - core_clk
     - north
     - block accepts the word
   * - ``cfg_out_data``
     - out
     - 32
     - core_clk
     - north
     - read responses
   * - ``cfg_out_valid``
     - out
     - 1
     - core_clk
     - north
     - word on ``cfg_out_data`` is valid
   * - ``cfg_out_ready``
     - in
     - 1
     - core_clk
     - north
     - host accepts the word
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - active-low reset of the core domain
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - tester clock, 100 MHz, shift and capture only
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ``scan_clk`` on every clock and holds the resets off
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 72
     - scan_clk
     - north
     - chain inputs: bits 8i+7:8i to lane i, bits 71:64 to the top's own chains
   * - ``scan_out``
     - out
     - 72
     - scan_clk
     - north
     - chain outputs, numbered as ``scan_in``

Every input is synchronous to the clock in its row. The ADC data arrive at
the block's pins at most 850 ps after the edge of their own ``adc_clk``. The
channel outputs must be valid 375 ps before the core clock edge at the
receiver, and the configuration stream has 520 ps each way, because the
control fabric is across the die.

Transfers
~~~~~~~~~

Both configuration streams use valid/ready. A word moves in a cycle where
valid and ready are both 1. Valid never waits for ready, and a source holds
its word until it moves. ``cfg_in_ready`` can fall at any word.

``out_data{c}`` moves every cycle in which ``out_valid{c}`` is 1; there is no
back pressure. ``adc_data{i}`` is taken at every ``adc_clk{i}`` edge.

Lane ports
----------

The partition ``brc_lane`` has these ports. ``TAPS`` is the number of
crossover taps (see the plan, section *Crossover FIR*).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``adc_clk``
     - in
     - 1
     -
     - west
     - ADC clock, from the top's clock multiplexer
   * - ``adc_rst_n``
     - in
     - 1
     - adc_clk
     - west
     - ADC-domain reset, straight from the top pin
   * - ``adc_data``
     - in
     - 16
     - adc_clk
     - west
     - ADC samples, as at the top
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, from the top's clock multiplexer
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - core reset, straight from the top pin
   * - ``smp_data``
     - out
     - 32
     - core_clk
     - east
     - two trimmed 16-bit samples, earlier in bits 15:0
   * - ``smp_valid``
     - out
     - 1
     - core_clk
     - east
     - ``smp_data`` is a valid output pair
   * - ``coef_taps``
     - in
     - 12
     - core_clk
     - east
     - one crossover tap for the shadow register
   * - ``coef_index``
     - in
     - 4
     - core_clk
     - east
     - tap number, 0 to TAPS-1
   * - ``coef_write``
     - in
     - 1
     - core_clk
     - east
     - writes ``coef_taps`` into shadow tap ``coef_index``
   * - ``coef_load``
     - in
     - 1
     - core_clk
     - east
     - copies all shadow taps into the active taps
   * - ``trim_gain``
     - in
     - 16
     - core_clk
     - east
     - gain G, unsigned, 14 fraction bits
   * - ``trim_load``
     - in
     - 1
     - core_clk
     - east
     - loads ``trim_gain`` (see *Gain and tap loading* below)
   * - ``ctl_nco_step``
     - in
     - 32
     - core_clk
     - east
     - NCO phase step per 2.125 GS/s sample
   * - ``ctl_nco_phase``
     - in
     - 32
     - core_clk
     - east
     - NCO phase offset
   * - ``ctl_clear``
     - in
     - 1
     - core_clk
     - east
     - one-cycle pulse that clears the sticky FIFO flags, which are 0 from the next cycle; a flag set in the same cycle stays set
   * - ``sts_running``
     - out
     - 1
     - core_clk
     - east
     - the FIFO has started and has not failed since
   * - ``sts_underflow``
     - out
     - 1
     - core_clk
     - east
     - sticky: the reader found the FIFO empty; rises in cycle ``u + 6`` (below)
   * - ``sts_overflow``
     - out
     - 1
     - core_clk
     - east
     - sticky: the writer found the FIFO full (brought over from the ADC domain)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan_clk
     - north
     - chain 7 is on the ADC clock, chains 0 to 6 on the core clock

``sts_running`` is 1 from cycle ``t0 + 1`` on, where ``t0`` is the cycle in
which the FIFO read register holds the lane's first sample. It falls within
12 core cycles of ``adc_rst_n`` or ``core_rst_n`` falling at the lane's pin.

Both flags follow an underflow in fixed cycles. Let ``u`` be the cycle in
which the read register holds the later sample of the last word in the FIFO,
so that the reader finds the FIFO empty when it looks for the next word.
``sts_running`` is 1 in cycle ``u + 1`` and 0 from ``u + 2``, and
``sts_underflow`` is 1 from cycle ``u + 6`` on. A flag that was clear before
the underflow is still 0 in cycle ``u + 5``.

``ctl_nco_step`` and ``ctl_nco_phase`` are static in normal use. A change
reaches the lane's mixer within 4 core cycles of the change at the port;
the top keeps the channel's ``out_valid`` low for long enough that the
exact cycle is never seen (see *Settling* below).

Gain and tap loading
~~~~~~~~~~~~~~~~~~~~

``coef_write`` in cycle a writes shadow tap ``coef_index``. ``coef_load`` in
cycle a makes every active tap equal to its shadow tap, including a tap
written in cycle a, for all products
computed after the FIR's input register has taken the sample pair of cycle
a + 1. The lane delays ``trim_load`` internally by the number of cycles
between the FIR's input register and its gain multiplier, so that a
``trim_load`` in the same cycle as a ``coef_load`` changes the gain on
exactly the first output pair that used the new taps. A ``trim_load``
without ``coef_load`` acts in the same way: on the output pair that the
FIR's input register took in cycle a + 1.

Configuration stream
--------------------

The host sends packets on ``cfg_in``. Each packet starts with a header word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - ``op``
     - 1: write, 2: read, other values: the header is dropped and counted
   * - 27:16
     - ``len``
     - number of data words less one (1 to 4096 words)
   * - 15:0
     - ``addr``
     - first word address; the address rises by one for every word

A write header is followed by ``len + 1`` data words, written to ``addr``,
``addr + 1`` and so on. A read header alone asks for ``len + 1`` words,
which the block returns on ``cfg_out`` in address order, with no header. A
read header is accepted only once every word of the previous read has left
on ``cfg_out``, so responses never interleave. Writes are not answered.

Words written to an unmapped or read-only address are dropped. Unmapped
addresses read as 0. A header with an unknown ``op`` is dropped and counts
in ``STATUS.bad_headers``; the next word is taken as a header. The host can
clear that count by writing ``STATUS`` (below), so that it can count the
configuration errors over a window of time.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4252_4303
     - 31:8 block identifier 0x42_5243, 7:0 revision
   * - 0x0001
     - ``STATUS``
     - RW1C
     - 0
     - 7:0 ``bad_headers`` (saturates at 255), 11:8 ``out_valid`` of channels 3 to 0, 15:12 ``loader_busy`` of channels 3 to 0 (1 while a load of the channel waits or runs). Writing 1 to bit 0 clears ``bad_headers`` (see *Register timing*), and every other bit of a written word is ignored.
   * - 0x0002
     - ``TIME``
     - R
     - 0
     - 31:0 core cycles since the core domain left reset, wrapping
   * - 0x0100 + 16c
     - ``CH_SET`` (channel c)
     - RW
     - 0
     - 5:0 coefficient set; every write starts a set load
   * - 0x0101 + 16c
     - ``CH_LOOP``
     - RW
     - 0
     - 0 gain loop on, 1 phase loop on
   * - 0x0102 + 16c
     - ``CH_REF``
     - RW
     - 0
     - 31:0 gain loop reference magnitude (unsigned)
   * - 0x0200 + 16i
     - ``LN_ALIGN`` (lane i)
     - RW
     - 0
     - 7:0 alignment in core cycles (0 to 128). Bits 7:0 are stored, a value above 128 as 128.
   * - 0x0201 + 16i
     - ``LN_NCO_STEP``
     - RW
     - 0
     - 31:0 NCO step
   * - 0x0202 + 16i
     - ``LN_NCO_PHASE``
     - RW
     - 0
     - 31:0 NCO phase offset
   * - 0x0203 + 16i
     - ``LN_CORR``
     - RW
     - 0
     - 15:0 gain correction, signed, factor 1 + v / 65536; reads back zero-extended
   * - 0x0204 + 16i
     - ``LN_GAIN``
     - R
     - 0
     - 15:0 gain G now loaded in the lane
   * - 0x0205 + 16i
     - ``LN_STATUS``
     - RW1C
     - 0
     - 0 ``running``, 1 ``underflow``, 2 ``overflow``, 3 alignment written, 4 NCO phase written (below). Writing 1 to bit 1 or 2 clears both flags (see *Register timing*). Bits 0, 3 and 4 are read-only.
   * - 0x0206 + 16i
     - ``LN_START``
     - R
     - 0
     - 31:0 ``TIME`` of the cycle in which lane i's FIFO read register holds the first sample since the lane last started
   * - 0x0300
     - ``CORR_CTRL``
     - RW
     - 0
     - 0 enable, 7:4 window W (4 to 12, a lower value is stored as 4 and a higher one as 12, and W reads back as stored), 11:8 channel mask, 31:16 tone mask
   * - 0x0301
     - ``CORR_STATUS``
     - R
     - 0
     - 15:0 ``sets`` (completed sets, wrapping), 16 complete bank, 17 a complete bank exists
   * - 0x0302
     - ``LOOP_GAIN``
     - RW
     - 0
     - 15:0 gain loop constant K (unsigned)
   * - 0x0303
     - ``LOOP_THRESH``
     - RW
     - 0
     - 31:0 phase loop threshold T (unsigned)
   * - 0x0310 + k
     - ``TONE_STEP`` (tone k, 0 to 15)
     - RW
     - 0
     - 31:0 pilot tone phase step per 2.125 GS/s sample
   * - 0x1000 + 512c + 8s + j
     - coefficient RAM of channel c, set s, slice j
     - W
     - kept
     - bits 32j+31:32j of the 256-bit set word (layout in the plan)
   * - 0x2000 + a
     - correlation sums, complete bank
     - R
     - kept
     - word a = 32i + 2k + q of lane i, tone k, q = 0 for I and 1 for Q

Bits outside a register's fields are ignored when written and read as 0.

Bits 3 and 4 of ``LN_STATUS`` count a write of ``LN_ALIGN`` or
``LN_NCO_PHASE`` whose data word is accepted in cycle ``t0 + 1`` or later,
where ``t0`` is the cycle that ``LN_START`` gives. They clear one cycle
after ``running`` falls, so a read whose header is accepted in the first
cycle with ``running`` at 0 can still show them set.

Bits 7:0 of ``ID`` give the revision, so that software can tell a
metal-only change from its base release. They read 0x01 in releases 1.0 and
1.1, 0x02 in releases 1.2 and 1.3, and 0x03 in release 1.4. Release 1.2's
only other change is the clear of ``bad_headers``, and release 1.4 mends six
faults seen at the ports (*Wetaskiwin-BRC release notes*, section *Release
1.4*). Release 1.1 kept 0x01 although its layout was new on every layer,
because its ports and registers behave as those of release 1.0, and release
1.3, which adds the 1.25 GHz grade, kept 0x02 as release 1.2, so ``ID`` does
not tell 1.0 from 1.1 nor 1.2 from 1.3. Bits 31:8 are the same in every
release, and each later release takes a revision above every earlier one.

Software identifies the block by bits 31:8 alone. A driver written for
releases 1.0 and 1.1 that compares the whole word with 0x4252_4301 does not
recognize a release 1.2 part and must be changed. A word written to 0x0001
was dropped before release 1.2, so such software must also be checked for
write packets that pass over that address with bit 0 set.

A coefficient set word is written to its RAM when its slice 7 is written.
Slices 0 to 6 are kept in a holding register as they arrive, whatever their
channel and set, so a set word is written by its eight slices in order 0 to
7, as one write packet or several. Reads of the coefficient RAM space return
0. The coefficient RAMs and the
correlation RAMs are not cleared by any reset.

Register timing
~~~~~~~~~~~~~~~

A register written by a data word accepted in cycle a holds its new value
from cycle a + 2. This includes ``TONE_STEP``, so ``psi`` advances by the
new step from cycle a + 2. A clear of the FIFO flags reaches the lane
later. Where the data word of an ``LN_STATUS`` write with bit 1 or 2 set is
accepted in cycle a, the lane's ``ctl_clear`` is 1 in cycle a + 2 alone,
and its ``sts_underflow`` and ``sts_overflow`` are 0 from cycle a + 3. A cleared flag therefore reads 0 in
an ``LN_STATUS`` read whose header is accepted in cycle a + 3 or later, and
a read accepted in cycle a + 1 or a + 2 returns the flags as they were
before the write. A flag that the lane sets again from cycle a + 2 on reads
1 as usual.

Where the data word of a ``STATUS`` write with bit 0 set is accepted in
cycle a, ``bad_headers`` is cleared at the edge that ends cycle a + 1, as
every register write is, and reads 0 from cycle a + 2 on. A dropped header
accepted in cycle b is counted in the same way, at the edge that ends cycle
b + 1. The parser decodes one word a cycle, so a clear and a count never
fall on one edge. A dropped header accepted before the clearing data word is
cleared with the rest of the count. One accepted in cycle a + 1, directly
after it, is counted at the edge that ends cycle a + 2 and reads as 1. A
``STATUS`` read whose header is accepted in cycle a + 1 returns
``bad_headers`` 0, since its header is decoded in cycle a + 2.

A write with bit 0 at 0 changes nothing. Bit 0 is also the lowest bit of the
count, so writing back a ``STATUS`` word that was read clears the count only
when the count is odd. The host clears it by writing 0x0000_0001. A write
packet that only passes over address 0x0001, one that starts at ``ID`` for
example, clears the count in the same way when its word for 0x0001 has bit 0
set.

A read holds ``cfg_in_ready`` low from its header until its last word has
left on ``cfg_out``, so no write lands in the middle of a read. ``TIME``,
``STATUS``, every ``LN_STATUS`` and ``CORR_STATUS`` are captured once, when
the header is decoded, and every word of the read returns that capture.
Bits 0 to 2 of ``LN_STATUS`` are then the lane's ``sts_running``,
``sts_underflow`` and ``sts_overflow`` of the cycle in which the header was
accepted. The other registers are read as they are when their word is
fetched. Only the loader, the trim loop and a lane start change them without
a host write. The packet address wraps at 16 bits.

No word leaves sooner than two cycles after the one before. With
``cfg_out_ready`` held at 1, register words leave one every second cycle
and correlation words at most one every third, because each is read from
its macro. The readback keeps one fetched word behind ``cfg_out_data``, so
after a stall the next correlation word can leave two cycles after the
previous transfer, and then every third cycle again.

Settling
~~~~~~~~

The output of channel c is valid when all of the following hold, and
``out_valid{c}`` is then 1:

- both lanes report ``running``,
- both lanes have had ``LN_ALIGN`` and ``LN_NCO_PHASE`` written since they
  last started (bits 3 and 4 of ``LN_STATUS``),
- a coefficient set has been loaded into both lanes since the core reset,
- both lanes' ``smp_valid`` is 1,
- 192 core cycles have passed since the last of the following events for
  either lane of the channel: a write to ``LN_ALIGN``, ``LN_NCO_STEP`` or
  ``LN_NCO_PHASE``, the lane's ``running`` rising, or the channel's first set
  load since the core reset,
- no such event falls in the cycle itself.

For the channel's first set load since the core reset, the event is the
cycle in which the load completes, so ``out_valid`` stays 0 for 192 cycles
after it however long the other conditions have held.

After a write of ``LN_ALIGN``, ``LN_NCO_STEP`` or ``LN_NCO_PHASE`` whose data
word is accepted in cycle a, ``out_valid`` of the channel is 0 from cycle
a + 2 and rises in cycle a + 193 at the earliest. Set loads and gain
changes leave ``out_valid`` high, because both lanes switch on the same
output sample (below).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write to coefficient RAM c and the loader reading RAM c in one cycle
     - the loader reads first and sees the old word; the write waits one cycle with ``cfg_in_ready`` low
   * - coefficient RAM write of the set word that a pending load will read
     - the load reads whatever the RAM holds when its read is issued; the host must write the set before writing ``CH_SET``
   * - ``CH_SET`` written while channel c's load is in progress
     - the new value is kept, and one more load of the latest value follows the current one. The load in progress takes the new value if it has not yet read its set word. A value that is overwritten before a load reads it is never loaded.
   * - set loads of several channels
     - served one at a time, lowest channel first among those waiting
   * - ``LN_ALIGN`` written while a set or gain load of the channel waits for its second lane
     - the second lane's load follows the alignments as they stand while it waits, and is issued at once where the write leaves less wait than has passed. Every pair with ``out_valid`` at 1 comes from one set in both lanes.
   * - ``CORR_CTRL`` or ``CH_LOOP`` written during a trim loop pass
     - the pass keeps the masks that it took when it started; the write takes effect from the next pass
   * - host write of ``LN_CORR`` or ``CH_SET`` before a trim loop update of its channel
     - the update applies the loop's step to the value that the register holds when the update is written: ``LN_CORR`` becomes ``sat16(h + step)``, and ``CH_SET`` moves one set up or down from ``h`` within 0 to 63
   * - gain loop update and a host write of ``LN_CORR`` for one lane in one cycle
     - the host's value is kept
   * - phase loop step and a host write of ``CH_SET`` in one cycle
     - the host's value is kept
   * - host readback and the trim loop reading the complete correlation bank in one cycle
     - the trim loop reads first; the readback word waits one cycle
   * - readback and a window write
     - never on one macro: windows are written only into the filling bank
   * - bank swap during a readback packet
     - the swap waits until the last word of the packet has been read from the macro; a readback packet sees one bank only
   * - skew-buffer read and write of one word on one edge
     - never happens at any alignment from 0 to 128 (see the plan, section *Alignment*)
   * - register write during traffic
     - takes effect as in *Register timing*; ``out_valid`` covers the settling of alignment and NCO writes
   * - clear of ``bad_headers`` and a dropped header
     - never in one cycle, because one word is decoded a cycle; the order of acceptance decides (see *Register timing*)

Reset behaviour
---------------

Each clock domain has its own reset. A reset must stay asserted for at
least 8 cycles of its own clock. The reset ports are sampled through a
two-stage synchronizer. Let cycle k be the first whose closing edge samples
the pin at its new level, counted in core cycles for ``core_rst_n`` and in
ADC cycles for ``adc_rst_n{i}``. After a rise, k is the first cycle after
the pin rises, and the logic leaves reset in cycle k + 2. After
``core_rst_n`` rises, ``cfg_in_ready`` is 1 in cycle k + 3 at the earliest.
After ``adc_rst_n{i}`` rises, an ADC word presented in cycle k is always
discarded. After ``core_rst_n`` falls, ``cfg_in_ready``, ``cfg_out_valid``
and every ``out_valid`` are 0 from cycle k + 3, and a packet in progress is
lost.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n`` alone
     - Every core-domain register of the top and of all lanes returns to its reset value: the register file, loaders, correlator state, trim loop and the FIFO readers. ``cfg_in_ready``, ``cfg_out_valid`` and every ``out_valid`` are 0 while the core domain is in reset. Each lane's ADC side sees its reader stop and discards samples, and it keeps no stale word (below). RAM contents are kept.
   * - ``adc_rst_n{i}`` alone
     - Lane i's FIFO writer stops and discards samples. Its reader stops within 12 core cycles of the pin falling, ``running`` of lane i falls, ``out_valid`` of its channel falls, and lane i's alignment and NCO phase flags clear. Nothing else changes.
   * - ``scan_mode`` = 1
     - every synchronized reset is held inactive

The lane FIFO joins its two resets by a handshake, so that neither side acts
on a pointer that the other side has just reset:

- Each side reports that it is out of reset. The writer's report is
  synchronized into the core domain, the reader's into the ADC domain.
- The reader runs only while it is out of reset and sees the writer out of
  reset. While it does not run, its pointer is zero and ``smp_valid`` and
  ``running`` are 0.
- The writer writes only while it is out of reset and sees the reader
  running. It clears its pointer only when it sees the reader not running;
  in its own reset it holds the pointer where it is.
- The writer also reports that it has seen the reader stop
  (``writer_idle``). A stopped reader starts again only once it sees that
  report with the write pointer at zero, so after an underflow a lane whose
  ``adc_clk{i}`` has stopped restarts only on words written after the clock
  runs again.
- After both sides are out of reset and the writer writes again, the reader
  starts once it sees two full words in the FIFO. It then hands on one
  sample per core cycle, the earlier sample of each word first.
- A word at ``adc_data`` is captured at a rising ``adc_clk`` edge and
  written into the FIFO at the next one. The write pointer that shows the
  word holding ``x[2]`` and ``x[3]`` passes the two synchronizer stages at
  the first two rising ``core_clk`` edges after that write, and at the third
  the reader loads ``x[0]`` into the read register, so ``t0`` is the cycle
  that this third edge begins. Where a core edge coincides with the write,
  the synchronizer takes the pointer at that edge or the next.

The start latency of a lane is uncertain by one core cycle, because the
phase of ``adc_clk`` against ``core_clk`` is unknown. After a lane starts or
restarts, its channel's ``out_valid`` stays low until both the lane's
``LN_ALIGN`` and ``LN_NCO_PHASE`` are written again. The host finds the
whole-cycle error from the slope of the correlator's phase across the pilot
tones, and the carrier phase error from its intercept.

If the reader finds the FIFO empty, it sets ``underflow``, drops ``running``
and starts again as after a reset. If the writer finds the FIFO full, it
drops the word and sets ``overflow``. Neither happens while the two clocks
run at their nominal rates.

An overflow leaves ``running`` and ``out_valid`` as they are, although the
lane's stream has lost a word, so the channel's output is wrong until the
lane's ADC domain is reset. This is a limit of the design. The ADC clocks
share the PLL's reference, so an overflow needs an ADC clock above its
rated frequency.

SRAMs in scan test
------------------

Each SRAM port is clocked through a clock gate of its own, which passes
``core_clk`` only in the cycles in which the port is enabled, so that the
macros' clock power falls with their use. ``scan_en`` is the gates' test
input. While it is 1 every gate is open and every SRAM port is clocked on
each ``scan_clk`` edge, as it was before the gates were added. The ports'
enables, addresses and data then come from registers that are shifting, so
the SRAMs read and write at random during shift.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - gated ports
     - in scan shift
   * - skew buffers (8, ``fakeregfile_64x64``)
     - write (``wclk``, enabled by ``wen_in``), read (``rclk``, ``ren_in``)
     - both ports clocked on every edge, writes and reads at random
   * - coefficient memories (4, ``fakeram7_64x256``)
     - the one port (``clk``, ``ce_in``)
     - clocked on every edge, writes and reads at random
   * - correlation banks (2, ``fakeram7_256x32``)
     - the one port (``clk``, ``ce_in``)
     - clocked on every edge, writes and reads at random

The contents of every SRAM are therefore undefined after a scan test, and
the host must load the coefficient sets again before the lanes run. In a
capture cycle (``scan_en`` 0) the gates follow the port enables as in
functional operation. The shift mode of the sign-off times each SRAM port
on ``scan_clk`` with its gate held open.
