Wetaskiwin-BRC plan
===================

Wetaskiwin-BRC recombines the two bands of each of the four channels of an
oscilloscope acquisition ASIC. The analog front end splits every channel into
a low and a high band, and each band has its own 8-bit ADC at 1.0625 GS/s.
Eight band lanes take one ADC each, bring its samples into the core clock,
convert the real IF to complex baseband, interpolate by two, move the band to
its place in the channel spectrum with a complex NCO and filter it with a
programmable crossover FIR. The top aligns each lane pair and adds it into a
12-bit channel stream at 2.125 GS/s, two samples per core cycle. A pilot
correlator and a first-order loop keep the gain and phase trims of the bands
in step.

The block is built in ASAP7 at a core clock of 1.0625 GHz (941.18 ps). This
plan is the specification. Ports, registers and the outcome of colliding
requests are in *Wetaskiwin-BRC interface*.

Function
--------

Number formats
~~~~~~~~~~~~~~

Every sample is a two's-complement integer. Two operators are used
throughout:

- ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, so it
  rounds half up.
- ``satN(v)`` clamps ``v`` to the range ``-2^(N-1)`` to ``2^(N-1) - 1``.

Only the stages that name ``sat`` saturate. The other stages are sized so
that no value can leave its width, and the bounds are given with them.

Lane sample stream
~~~~~~~~~~~~~~~~~~

A lane numbers its input samples from the start of its FIFO. ``x[n]`` is the
n-th 8-bit sample that the FIFO's read register holds after the lane last
started, so ``x[0]`` is the first. Each ADC word brings two samples, the one
in bits 7:0 first. The read register takes one sample per core cycle, so
``x[n]`` is in the read register in cycle ``t0 + n``, where ``t0`` is the
cycle that ``LN_START`` reports. The lane's output stream runs at twice the rate and is
numbered ``m``, with output pair ``u`` holding samples ``2u`` and ``2u + 1``.
Pair ``u`` is the first that uses ``x[u]``, and no pair uses any later
sample, so the index of a pair is also the index of its newest input.

Quarter-rate conversion
~~~~~~~~~~~~~~~~~~~~~~~

The real IF samples are multiplied by ``exp(-j pi n / 2)``, which moves the
band centre at fs/4 to zero:

============  =========  =========
``n mod 4``   ``cI[n]``  ``cQ[n]``
============  =========  =========
0             ``x[n]``   0
1             0          ``-x[n]``
2             ``-x[n]``  0
3             0          ``x[n]``
============  =========  =========

``cI`` and ``cQ`` are 9 bits wide, since ``-(-128)`` is 128.

Complex low-pass at the input rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conversion leaves the conjugate of every tone at ``fs/2 - f`` (mirrored
about fs/4). A 23-tap half-band low-pass ``h1`` with its cut at fs/4 removes
it before interpolation, applied alike to ``cI`` and ``cQ``:

``zI[n] = rnd(sum_{k=0..22} h1[k] * cI[n-k], 7)``, and the same for ``zQ``.

``h1`` is symmetric about ``k = 11``. Its taps, from the centre outwards,
are 512 at ``k = 11``, then at offsets 1, 3, 5, 7, 9 and 11 the values 320,
-92, 40, -17, 6 and -1. The taps at even offsets are 0. The taps add up to
1024, so the filter has a gain of 1/2 in units of 2^-10, and ``rnd(.., 7)``
leaves ``z`` at 8 times the scale of ``x``. Every other input of each of
``cI`` and ``cQ`` is zero, so an output sums either the centre tap alone
(``|z| <= 512``) or the taps at odd offsets, whose magnitudes add up to 952.
So ``|z| <= 952``, and ``z`` is 11 bits wide.

The passband ripple up to 0.17 fs is within 0.02 dB, and every frequency from
0.33 fs to 0.5 fs is at least 53 dB down (computed from the quantized taps).
A band therefore passes from 0.08 fs to 0.42 fs of the ADC's Nyquist zone
with its conjugate image 53 dB down.

Interpolation by two
~~~~~~~~~~~~~~~~~~~~

A half-band interpolator ``h2`` of 11 taps (3, 0, -25, 0, 150, 256, 150, 0,
-25, 0, 3, over 256, with an interpolation gain of 2) takes ``z`` to
2.125 GS/s. In polyphase form, for each of ``I`` and ``Q``:

- ``w[2n] = z[n-3]``
- ``w[2n+1] = rnd(150 * (z[n-3] + z[n-2]) - 25 * (z[n-4] + z[n-1]) + 3 * (z[n-5] + z[n]), 8)``

Each pair of taps in the odd phase meets one ``z`` of either kind, so
``|w| <= 178 * (512 + 952) / 256``, which is 1018, and ``w`` fits 11 bits. The image at the input rate is at
least 50 dB down for a band within 0.17 fs of zero.

Complex NCO mixer
~~~~~~~~~~~~~~~~~

The mixer moves the complex band to its place in the channel spectrum and
keeps the real part, so no image is made. With ``S`` = ``LN_NCO_STEP`` and
``P`` = ``LN_NCO_PHASE``:

- ``theta[m] = (P + m * S) mod 2^32`` for output sample ``m``
- ``p = theta[m] >> 22`` (the top 10 bits)
- ``C(p) = round(2047 * cos(2 pi p / 1024))`` and
  ``Sn(p) = round(2047 * sin(2 pi p / 1024))`` (no entry lies at a tie)
- ``r[m] = rnd(wI[m] * C(p) - wQ[m] * Sn(p), 11)``

``|r| <= 1440``, so ``r`` fits 12 bits. The phase accumulator counts from
the lane's start: ``m = 0`` is the first output sample after a start. The
formula holds while ``S`` is unchanged since the start. A write of
``LN_NCO_STEP`` while the lane runs lets the accumulator go on from where it
is with the new step, and the channel's ``out_valid`` settles as for any NCO
write, so the host writes the steps before it starts the lanes. The
same table serves the correlator.

Crossover FIR
~~~~~~~~~~~~~

The crossover FIR shapes each band's edge so that the two bands add to a flat
response, and corrects the residual gain and delay of the analog path. Its
``TAPS`` taps ``a[k]`` are 12-bit signed values with 10 fraction bits:

``f[m] = rnd(sum_{k=0..TAPS-1} a[k] * r[m-k], 10)``

With ``|a| <= 2048`` and ``|r| <= 1440`` the sum of ten products stays below
``2^25``, so ``|f| <= 28800`` and ``f`` fits 16 bits without saturation.

It runs at two samples per cycle, so it has ``2 * TAPS`` general
multipliers. ``TAPS`` is the design's sizing parameter, set in the package
``brc_pkg``. 6 to 10 are accepted, and the throughput does not depend on it.
This build uses 10, the value nearest the planned lane size (see *Size*).

The taps are double-buffered. ``coef_write`` fills the shadow taps one at a
time, and ``coef_load`` copies all of them into the active taps at once, as
stated in *Wetaskiwin-BRC interface*, section *Gain and tap loading*. An
output sample is always computed with one set of taps.

Gain trim
~~~~~~~~~

``s[m] = sat16(rnd(f[m] * G, 14))``

``G`` is the 16-bit unsigned gain loaded through ``trim_gain``, with 14
fraction bits. The lane sends pair ``u`` as ``smp_data = {s[2u+1], s[2u]}``.

The lane raises ``smp_valid`` for pairs ``u >= 48``, as long as it keeps
running. Earlier pairs depend on register contents from before the start
(the filters' delay lines are not reset) and are never valid.

Lane latency
~~~~~~~~~~~~

Pair ``u`` is in the lane's output register in cycle ``t0 + u + 12``: the
lane takes 12 cycles from the FIFO read register to ``smp_data``.

Coefficient sets
~~~~~~~~~~~~~~~~

Each channel has its own ``fakeram7_64x256``, which holds 64 coefficient
sets. A set is one 256-bit word:

===============  ===================================
bits             contents
===============  ===================================
127:0            low-band lane (lane 2c)
255:128          high-band lane (lane 2c + 1)
===============  ===================================

Within each 128-bit half, tap ``k`` is at bits ``12k + 11`` to ``12k`` for
``k < TAPS``, and the lane's 8-bit signed trim word ``t`` is at bits 127:120.
The bits between ``12 * TAPS`` and 119 are ignored. At ``TAPS = 10`` the taps
fill bits 119:0, so the layout holds at every accepted ``TAPS``.

The 64 sets of a channel are the fractional-delay variants of its crossover
taps, fitted offline by least squares. Moving from one set to the next steps
the phase of the high band against the low band, so the phase trim of a lane
pair is its set index.

Gain of a lane
~~~~~~~~~~~~~~

The gain ``G`` that a lane applies combines the current set's trim word
``t`` with the loop's correction ``v`` (``LN_CORR``), which survives set
changes:

``G = rnd((512 + t) * (65536 + v), 11)``

So ``t`` is a fine gain of ``1 + t/512`` and ``v`` one of ``1 + v/65536``.
G lies between 6144 and 30672. G is recomputed and loaded by a set load, by
the gain loop and by a write of ``LN_CORR``, which reloads the gains of both
lanes of its channel.

Set loads
~~~~~~~~~

A write of ``CH_SET`` or a step of the phase loop loads channel c's set. The
loader reads the set word from the channel's RAM, writes the shadow taps of
both lanes, computes both gains from the new trim words and from
``LN_CORR`` as it stands once the taps are written, and then sends each
lane ``coef_load`` and ``trim_load`` together. The lane with the larger
alignment gets them first, and the other lane ``|A_low - A_high|`` cycles
later, so both lanes' new taps and gains reach the adder on the same output
pair. The later lane's wait follows the ``LN_ALIGN`` registers as they stand
while it waits. Where an alignment write reverses the lanes' order, or
leaves less wait than has already passed, the later lane is loaded at once,
and any pair that mixes two sets falls inside the write's 192 settling
cycles. The correlator discards the window that holds the change.

Channel sum and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``L(t)`` and ``H(t)`` be the pairs that the low and high lane hold in
``smp_data`` in cycle ``t``, and ``A_low``, ``A_high`` their ``LN_ALIGN``
values. The channel's output register holds, in cycle ``t``:

``out[j](t) = sat12(L[j](t - 6 - A_low) + H[j](t - 6 - A_high))`` for
``j = 0, 1``

The top takes 6 cycles from ``smp_data`` to the output register at an
alignment of 0. A sample so takes 18 cycles from the FIFO read register to
the channel output, plus the alignment, with the filters' group delay left
out. The bound is 21.

Alignment
~~~~~~~~~

Each lane's alignment ``A`` (0 to 128 cycles) is made by a register delay of
``D`` cycles (0 to 2) ahead of the lane's skew buffer, followed by the skew
buffer itself, a ``fakeregfile_64x64``. A word of the skew buffer holds two
consecutive pairs, so its 64 words hold 128 cycles. Words are written whole,
every second cycle, after a word assembly register has taken the first pair.
A word is rewritten 128 cycles after it was written, and the write and the
read each take a cycle, so the RAM alone delays by at most 126 cycles.

``D = max(0, A - 126)``; the RAM supplies the rest, ``A_ram = A - D`` (0 to
126). A pair from ``smp_data`` in cycle ``t`` is in the entry register in
cycle ``t + 1`` and in the staging register in cycle ``t + 2 + D``. A phase
bit toggles every cycle, and a word is written at the edge after its second
pair is staged, when the phase is 1, after which the write pointer ``W``
advances. The read is issued when the phase equals bit 0 of ``A_ram``, at
address ``W - 1 - A_ram / 2`` (modulo 64, the halving truncates). The
macro's output holds the word while no read is issued, so the low half is
used in the first cycle after the read and the high half in the second. A
word written in cycle ``s`` is read in cycle ``s + 1 + A_ram``, at most
``s + 127``, and rewritten in cycle ``s + 128``, so no alignment from 0 to
128 puts a read and a write of one word on one edge. The design relies on
the macro holding its read data while ``ren_in`` is low, which the project's
model of ``fakeregfile_64x64`` states. The read, the half-word
select and the two-band adder close in one cycle into the output register.

Pilot correlator
~~~~~~~~~~~~~~~~

The front end adds a pilot of up to 16 tones in the crossover region of every
channel. The correlator measures one channel's lane pair on one tone at a
time, on the aligned samples at the skew-buffer read, so that both bands are
seen in the same window.

Each tone ``k`` has a 32-bit phase accumulator ``psi`` that starts at 0 when
the core domain leaves reset and advances by ``2 * TONE_STEP[k]`` every
cycle. The pair that the channel's output register holds in cycle ``t`` is
weighted with ``psi(t - 2)`` for its earlier sample and
``psi(t - 2) + TONE_STEP[k]`` for the later one, through the same tables
``C`` and ``Sn`` as the NCO. The correlator takes each lane's aligned sample,
before the adder. Over a window of ``N = 2^W`` cycles
the correlator forms, for each lane of the pair,

- ``I = sum s * C(p)`` and ``Q = sum s * Sn(p)``, over both samples of
  every cycle of the window

and stores ``rnd(I, W)`` and ``rnd(Q, W)`` as 32-bit words. They fit:
``|rnd(I, W)| <= 2^27``. The accumulators are 41 bits wide and close in one
cycle.

Windows run through the enabled channels in order, and through the enabled
tones of each channel in order, with a few idle cycles between windows. The
cycles of a window are those in which the channel's output register holds
its pairs. A window is discarded, and repeated for the same channel and
tone, when in any of its cycles the channel's ``out_valid`` is 0, or when
either lane got ``coef_load`` or ``trim_load`` in any of the 192 cycles
before its first one or during the window, since a load reaches the aligned samples up to about
150 cycles later. A window is also
discarded when the filling bank cannot take its sums. A set is complete when
every enabled window has been written. With no channel or no tone enabled,
the correlator is idle.

Correlation banks
~~~~~~~~~~~~~~~~~

Each ``fakeram7_256x32`` holds one bank: lane ``i``, tone ``k``, I and Q at
word ``32i + 2k + q``. One bank fills while the other, complete, can be read.
At the end of each window the four sums go to the filling bank over four
cycles from a holding register. When a set is complete the banks swap and
``CORR_STATUS.sets`` counts up. The swap waits for a readback packet in
progress and for the trim loop's read of the complete bank, and while it
waits, windows that end are discarded. Until a set completes after a core
reset (``CORR_STATUS`` bit 17 at 0), a readback returns the bank that bit
16 names, as it stood before the reset. Words of
channels and tones that are not enabled keep their old contents. A write of
``CORR_CTRL`` restarts the filling set from its first window, and cancels a pending swap
and any bank write in flight.

Trim loop
~~~~~~~~~

After each swap, the trim loop reads the complete bank and updates every
channel whose loop bits are set in ``CH_LOOP`` and that is enabled in the
correlator. The loop takes the channel and tone masks of ``CORR_CTRL`` and
every channel's ``CH_LOOP`` once, when the pass starts, and uses them for
the whole pass, so a write of these registers during a pass takes effect
from the next pass. For each lane ``i`` of channel c, over the enabled
tones:

- ``M_i = sum mag(I, Q)``, with ``mag(a, b) = max(|a|, |b|) + min(|a|, |b|)/2``
  (the halving truncates), as a 33-bit unsigned value
- gain loop: ``v_i = sat16(v_i + ((CH_REF - M_i) * K) >> 24)``, where ``K`` is
  ``LOOP_GAIN``, the shift is arithmetic and ``v_i`` is the value that
  ``LN_CORR`` holds when the update is written

The phase loop compares the two bands. With each stored word cut to its bits
27:12 (16 bits),

- ``X = sum (I_low * Q_high - Q_low * I_high)`` over the enabled tones
- if ``X > T`` the set index rises by one, if ``X < -T`` it falls by one,
  from the value that ``CH_SET`` holds when the update is written, within 0
  to 63, where ``T`` is ``LOOP_THRESH``; a change starts a set load

The loop hands both lanes' corrections and the set step to the loader
together. A gain-only update reloads both lanes' gains with the same
alignment offset as a set load. Both loops are first order: each update moves the trim by a step
proportional to the error (gain) or by one set toward it (phase).

Reset and restart
~~~~~~~~~~~~~~~~~

*Wetaskiwin-BRC interface*, section *Reset behaviour*, states what a reset of
each domain alone does, including the FIFO's reset handshake. The FIFO holds
eight 16-bit words. Its pointers are 4-bit Gray codes, and each crosses
through ``brc_sync``.

After a lane starts, the phase of its NCO and of its quarter-rate sequence
count from the new start. A restart can come back one core cycle away from
the old timing, which moves the sample against the other band by one cycle
and rotates its carrier. Writing the alignment alone would leave the high
band rotated (by half a turn where the net shift is fs/2 per cycle), so the
channel's ``out_valid`` waits for both the alignment and the NCO phase to be
written again.

Size
----

The requirements estimate 27,000 cells per lane and 15,000 of the top's own,
about 230,000 placed cells in all. ``TAPS`` was to bring the lane nearest its
estimate, but no accepted value reaches it. The figures below replace the
estimates.

=====================  ===========  ========  ========  =========================
level                  synthesized  placed    routed    note
=====================  ===========  ========  ========  =========================
lane, TAPS 6           13,495
lane, TAPS 8           15,389
lane, TAPS 10          17,139       17,754    19,574    the build's value
top's own cells        27,882       44,680    55,384    lanes' own cells not counted
whole block                         186,712   211,976   eight lanes and the top
=====================  ===========  ========  ========  =========================

The placed and routed counts are those of the closing layout of release 1.0
(run 18), spare cells included, with their tie cells in the routed counts.
That top had 52 spare clusters, 416 logic spares, where the top of release
1.1 has 51 (section *Spare cells*).

The lane is 37% under its estimate at the largest accepted ``TAPS``, because
its multipliers are narrower than the estimate assumed (12-bit taps against
12-bit samples). The top is nearly twice its estimate. The correlator alone
has 10,300 cells (eight 16 x 12 multipliers, 41-bit accumulators and 16 tone
accumulators), the packet parser and register file 6,100, and the placed top
gains about 14,800 buffers on the long buses to the lanes. The clock trees
and hold repair add the rest of the routed count. No logic was added or
removed to move these figures. They come from the synthesis, placement and
sign-off runs recorded in ``runs/`` (runs 1, 8, 9 and 18).

Floorplan
---------

Lane
~~~~

Data flows west to east through the lane. The ADC pins are on the west edge,
every pin to the top on the east edge, and ``core_clk``, ``core_rst_n`` and
the scan pins on the north edge. Pins are on M4 and M5, and the lane routes
on M1 to M5 only, so the top keeps M6 and M7 over the lanes.

The core is sized from the cell area of the netlist with its scan flops
(2,527 um2 placed) at 58%, with an aspect ratio that fits two lanes side by
side in a channel row of the top. This gives a core of 73.332 x 58.590 um and
a die of 75.492 x 60.750 um. Utilization by the plan's definition (cell area
with scan flops over core area) is 58.1% at the floorplan and 58.8% after
placement repair.

Top
~~~

The top is an L, a rectilinear die with the notch at its southeast corner,
where the acquisition trigger stands. The eight lanes form two columns of
four rows on the west side. Row ``r`` (row 0 at the north) holds channel
``r``, with the low-band lane in the west column and the high-band lane in
the east column, so the ADC pins on the west edge are in lane order and a
channel's two outputs leave its row together. The channel between the
columns is 11.772 um wide and the channels between rows 10.530 um, both
under the 12 um limit.

The macro arm sits above the notch. The coefficient RAMs stand nearest the
lane array, two by two with their pins facing a 14 um gap that holds the
loader. The correlation RAMs stand at the north edge beside them, facing the
correlator and the configuration logic. The skew buffers stand in two
columns of four at the east edge, one row per channel, facing the adders
between them, so no more than two sit side by side. The channel outputs leave
on the east edge beside their skew buffers, and the configuration, clock,
reset and scan pins are on the north edge.

The L's dimensions follow from three conditions. The lane array, with its
channels, sets the notch's west edge at ``x = 171.504 um`` and the height
``H = 291.6 um``. The notch is a quarter of the bounding box. The arm's free
area, after the macros with their 2.16 um halos (12,136 um2), holds the top's
own cells at 52%. With the arm ``X`` wide and the notch ``Y`` high:

- ``X * (H - Y - 4.32) = 12136 + 8662`` (the second term is the top's cell
  area of 4,504 um2 over 0.52)
- ``X * Y = (171.504 + X) * H / 4``

So ``X = (12136 + 8662 + 171.504 * H / 4) / (0.75 * H - 4.32)``, 155.33 um,
rounded up to the placement grid as 155.52 um. The die is 327.024 x
291.6 um, the notch 155.52 x 153.36 um (25.0% of the bounding box), and the
top's own cells fill the arm's free area (8,692 um2) at 51.8%. The floorplan
script prints this derivation from the netlist and views it reads.

Die outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``29e70ac``, where the lane and the top were
routed and signed off at full size. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
die outline that the utilization targets give joins the limits with the
freeze: a bounding box of 327.024 x 291.6 um (95,360 um2) less the notch of
155.52 x 153.36 um at the southeast corner, an L of 71,510 um2, and a lane of
75.492 x 60.750 um.

Since the freeze the RTL has changed twice. For release 1.1 (commit
``51512f1``) each SRAM port is clocked through a clock gate of its own. The
reasons are the power report of run 21, where the SRAMs' clock pins drew
62.8 mW of the top's 220.5 mW whatever the ports did, and the IR margin of
0.04 points on VDD that release 1.0 left. The lane's RTL did not change
then. For release 1.4 (runs 38 and 39) the sources take in release 1.2's
status clear and the lane FIFO's restart, and mend six faults at the top's ports,
each shown by a bench run that fails without its mend: ``out_valid`` at the
first set load after a core reset (``brc_status``), an alignment write while
a set load waits (``brc_coef_loader``), the correlator's window judged a
cycle late (``brc_corr``), the trim loop's masks read during a pass and its
updates written over host writes (``brc_trim_loop``, ``brc_cfg``), and a
lane that restarts on a stale ADC word (``brc_adc_fifo``). ``ID`` reads
revision 0x03 in release 1.4 (``brc_cfg``, run 39).

Clocks
------

``core_clk`` enters on the north edge at the joint of the lane array and the
macro arm. The clock multiplexers (``brc_clock_mux``) stand next to each
clock's entry pin, so each lane sees only its ``core_clk`` and ``adc_clk``
pins. The insertion limits are 350 ps inside a lane and 600 ps from the top
pin, measured at the slow corner with the late derate, and a late offset
counts against both. The balanced targets are therefore:

========================================  ======
path                                      target
========================================  ======
lane pin to the lane's registers          250 ps
top pin to a lane's pin (top trunk)       250 ps
top pin to the top's own registers        500 ps
``adc_clk{i}`` pin to the FIFO's writer   350 ps
========================================  ======

This leaves 100 ps for late offsets. A larger offset is built early. The
top's clock nets route on M2 to M7. The trunk's nets get twice the spacing
at the least width, because the kit bars twice the least width on M4 to M7.
The top's own registers are balanced to the lanes' register arrival, which
comes from the lane's timing view, because skew across the hierarchy must
stay within 100 ps. Skew within a lane is at most 80 ps.

Deliberate offsets go only on SRAM clock pins and on accumulator and
trim-loop registers, within 150 ps of the balanced arrival. Each is listed
with its reason in the level's schedule file among the constraints. Delay
cells and tree levels take about 0.55 times as long at the fast corner as at
the slow one while wire delay hardly moves, so each offset has a slow-corner
and a fast-corner value, and each must land within 20 ps of its value at its
own corner. Early SRAM offsets are sized from the macros' 50 ps hold at the
fast corner, and their cost to input setup is checked at the slow corner. An
offset on an accumulator moves both ends of its own one-cycle loop, so the
loops close in logic and offsets serve only the paths into and out of them.

Each SRAM port is clocked through a clock gate of its own (``brc_clock_gate``),
enabled by the port's enable, because the macros' clock pins draw their
power on every edge whatever the enables do. On the workload the skew
buffers' ports run in every second cycle, the coefficient memories in 0.13%
of the cycles and the correlation banks in about 4% (*run 21*). The gate is
part of the memory's tap, and the offsets are measured at the macro pins.
The flow places each gate beside its pin and swaps it for the kit's
strongest gate (``ICGx8DC``), which drives the 25 fF pin about as fast as a
buffer does. The RTL's gate gave the pin a 390 ps edge at the slow corner.
The coefficient memories and the correlation banks take their gates' clock
from the register tree's level nearest them that comes early enough. The
skew buffers stand at the east edge, where every level below the tree's
root comes too late, so their sixteen gates hang on a branch of their own,
fed three delay stages ahead of the root and trimmed by delay stages of
their own. After routing, a stage measures each memory's offset on the
extracted wires and writes the changes that bring it back within 12 ps of
its schedule, found from the schedule's pins, into the ECO stage's change
list. The sign-off's extraction of run 39 read the skew buffers' memory
clocks 13 to 16 ps later against the balanced arrival than the flow's own
extraction at the slow corner and 13 to 14 ps later at the fast one, and a
delay stage at about 18 ps at the slow corner and 10 ps at the fast one.
The standard grade's stage counts on these figures; the 1.25 GHz grade's
keeps 15 and 8.3 ps a stage and no difference.

Power
-----

The static IR limit of 3% per rail is shared as 0.5% inside the lane and
2.5% at the top, because their drops add. The lane has M1 and M2 rails and
straps up to M5, with its supply pins on the M5 straps. The top has straps
on M5 (0.12 um every 5.4 um), M6 (0.288 um every 5.4 um) and M7 (0.544 um
every 10.8 um), a mesh on M8 and M9, and macro grids whose M5 straps cross
each SRAM's M4 supply pins every 2.16 um.

The skew buffers draw the densest current of the die. Each is loaded in the
analysis with its own model's power on the workload and the specification's
3 mW on top. The model's power is nearly all on the two clock pins, so the
port clock gates took it from 5.87 to 3.02 mW, and the load from 8.87 to
6.02 mW in a macro of 8.36 x 28 um (*run 23*). Most of the drop to them was
the lateral path through the mesh (*run 17*), so the mesh has the widest
straps the deck allows, 2 um, at its 1 um wide-metal spacing, which is one
strap of each rail every 6 um. Each skew buffer also has M6 straps every
1.35 um and M7 straps every 2.16 um over it, four times the core's density,
stacked down to its M5 straps. The rows between the two columns of skew
buffers hold each channel's adder and the memories' clock gates, and take
two more pairs of M5 and of M7 straps than the core (*run 22*).

The chip's bumps are modelled on M9 on a 34.56 um checkerboard over the arm
and the lane array, 26 for each rail. The array is anchored on the skew
buffers. Its east column stands as far east as a 16 um pad fits, 8 um inside
the die's edge, and its north row crosses the middle of the north skew
buffers. The top's IR analysis loads each lane's M5 pins with the lane's own
power, because the lanes draw most of the current through the top's mesh.

Scan
----

Scan flops are swapped in after the floorplan and the chains are stitched by
location after global placement. A chain holds at most 1,000 flops, stays
within one clock tree and never ends on a synchronizer's first stage. Each
lane has eight chains on its own scan ports: chains 0 to 6 on the core clock
(284 or 285 flops each) and chain 7 on the ADC clock (163 flops). The top
passes the lanes' chains straight to ``scan_in[63:0]`` and
``scan_out[63:0]`` and stitches its own flops into eight chains on bits 71
to 64 (763 or 764 flops each).

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, because a
clock gate whose test enable is held at 1 passes no edge in the timer and its
registers would get no repair. Only the sign-off modes hold them by case
analysis.

The SRAM ports' clock gates take ``scan_en`` on their test input, so in
shift every SRAM port is clocked on each ``scan_clk`` edge, with enables,
addresses and data from shifting registers. The SRAMs' contents are lost in
a scan test. The sign-off's shift mode times every SRAM pin with its gate
held open (run 24), and the offset table in the top's schedule gives the
SRAM inputs' hold in shift at the fast corner (11 to 29 ps as built, run 23).

No port of the top shows whether an SRAM clock stops, since a macro keeps
its read word while its enable is 0. Checkers bound into the three SRAM
models therefore watch each port's clock and enable pins in the simulator's
runs of the bench (``make check-bench``). A cycle runs from one falling edge
of ``core_clk`` to the next. In a functional cycle, with ``scan_en`` at 0,
the port's clock may rise only where its enable is 1 at that edge, and while
``scan_en`` is 1 it must rise in every cycle. The run ``+test=scan_gates``
holds ``scan_en`` at 1 for 64 cycles with ``core_clk`` running and then
resets the core domain. The sign-off's bench carries that run but not the
checkers, because its bench may not reach inside the design (run 26).

Release 1.2's clear of ``STATUS.bad_headers`` adds no register. It is
decoded from the parser's existing registers and enters the count through
the count's own reset gates, so it uses no spare flop, and the chains and
their lengths stay as in release 1.1.

Spare cells
-----------

Each lane and the top carry spare cells for metal-only changes. After its
last global placement, the placement stage counts the level's logic cells
and adds 1% of that count in clusters of eight, rounded to whole clusters.
A cluster holds two NAND2x1, two NOR2x1, an INVx1, an INVx2, a BUFx2 and one
SDFHx1 flop, with a TIEHIx1 and a TIELOx1 of its own. The NAND2 inputs are
tied high and every other input low, the flop's clock included, and the
outputs are left open. The spare flops are on no scan chain. The clusters
stand on a regular grid over the core, clear of the macros, the lanes with
their halos and every placement blockage.

===============  ===========  ========  ============  ===========  =========  ============
level            logic cells  clusters  logic spares  flops among  tie cells  cells in all
                 counted                              them
===============  ===========  ========  ============  ===========  =========  ============
lane, each of 8  17,578       22        176           22           44         220
top, its own     41,035       51        408           51           102        510
===============  ===========  ========  ============  ===========  =========  ============

The counts are those of the placement stage's log and of the hand-off's
spares lists (``handoff/spares/brc_lane.spares.txt`` and
``handoff/spares/brc_top.spares.txt``, written from the final DEF), for the
lane of run 18 and the top of run 23. Each level places every cluster that
it asks for. The lane asks for 22 and finds 24 free points on its grid. The
top's 41,035 logic cells give 51.3 clusters, which round to 51, and 51 of
its grid's 65 free points take them. Release 1.0's top had 52 clusters
(416 logic spares), for which the stage must count at least 41,200 logic
cells. The gated top of release 1.1 counts fewer, so it carries one cluster
less. The flow's share of 1% did not change.

A metal-only ECO takes its logic from these cells. The hand-off's spares
list leaves out every spare that a change list wired: a logic spare whose
output drives a net, and a tie cell whose net reaches a cell outside the
spares. Release 1.2 wired 11 logic spares and one tie cell of the top, in
clusters 31, 39, 40 and 47 beside the configuration block, so its list
gives 397 logic spares, the 51 flops among them, and 101 tie cells (498
cells, run 27). The lane did not change.

Speed grade 1.25 GHz
--------------------

The 1.25 GHz grade (``1g25``) has the function of release 1.2 and runs
``core_clk`` at 800 ps and ``adc_clk0..7`` at 1600 ps. Every limit of the
requirements holds as written, and the absolute figures keep their values
at 800 ps: the port budgets against the mean clock arrival (520 ps for
``cfg_*`` in and out, 375 ps for ``out_*``, 850 ps for ``adc_data*``), the
clock uncertainty of 30 ps for setup and 10 ps for hold, the bound of
150 ps on a scheduled offset, the insertion limits (600 ps from the top's
pin, 350 ps inside a lane and from an ``adc_clk`` pin) and the skew limits
(80 ps in a lane, 100 ps across the hierarchy). The lane keeps 40% of the
core period on each side of its pins (320 ps) and leaves 480 ps to the top.

``make GRADE=1g25`` lays the grade out in ``build/brc_lane_1g25`` and
``build/brc_top_1g25`` from the standard grade's synthesis, with the
constraints of ``constraints/1g25/`` and an SLVT stage between placement
and the clock trees. Its sign-off configurations are
``signoff/brc_lane_1g25.toml`` and ``signoff/brc_top_1g25.toml``, named
``brc_lane_1g25`` and ``brc_top_1g25``. The standard grade stays as
released.

Release 1.2 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Run 29 timed the routed lane and the ECO'd routed top of release 1.2 with
the grade's constraints, on their sign-off netlists and parasitics: the
lane alone, the top with the lanes' views as its sign-off times it, and
both flat (``make GRADE=1g25 grade-paths``). Every endpoint's worst path
was sorted into a class, and the worst path of each class was timed again
with its cells swapped to their SLVT twins, which measures what SLVT on
that path alone can buy.

Every register-to-register setup slack is that of release 1.2 less
141.2 ps, and the lane's port paths lose 56.5 ps. Hold does not depend on
the period and keeps its value. At the slow corner the lane's worst setup
is -101.0 ps and the top's -105.2 ps (-104.4 ps flat), and 413 of the
lane's endpoints fail, 939 of the top's and 4,273 flat. The thinnest hold
at the fast corner is +4.6 ps flat, at ``cfg_out_data[19]``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 9 9 32

   * - class
     - worst path at 800 ps
     - slack (ps)
     - with SLVT (ps)
     - fix
   * - crossover FIR
     - ``u_fir.active_taps[2][3]`` to ``u_fir.products_odd[2][23]``, the
       tap product; the sums into ``u_fir.filtered_odd`` follow at -90.9
     - -101.0
     - +8.2
     - SLVT on the products' and the sums' paths, and sizing
   * - half-band
     - ``u_halfband.decimated_q[0][0]`` to ``u_halfband.outer_q[11]``
     - -99.4
     - +22.6
     - SLVT on the path
   * - NCO mixer and trim
     - ``u_trim.gain[2]`` to ``u_trim.product_odd[5]``
     - -98.1
     - +10.8
     - SLVT on the path, and sizing
   * - NCO accumulator
     - ``u_mixer.accumulator[1]`` to ``u_mixer.phase_odd[8]`` (out);
       ``u_mixer.step[0]`` to ``u_mixer.accumulator[30]`` (in, -81.8); its
       own loop -50.3
     - -99.0
     - +19.2 (in +71.4, loop +106.7)
     - SLVT on the loop and on both sides; the schedule splits the rest
       (budget below)
   * - lane's port budgets (320 ps)
     - ``coef_write`` to the shadow taps' clock gates; the outputs keep
       +65.8
     - -1.1
     - +59.2
     - SLVT on the gate enables' path; the split stays
   * - lanes' buses across their pins
     - ``u_cfg.g_lane[4].step[4]`` to the lane's ``u_mixer.step[4]``
       (flat); coefficients into the lanes -57.0, samples into
       ``lane_pair`` -40.1, status -54.5
     - -64.4
     - +92.3
     - SLVT on the top's side; fewer hold buffers inside the lanes (below)
   * - configuration inputs
     - ``cfg_in_data[21]`` to ``u_cfg.in_data[21]``, with 173.8 ps of hold
       buffers; -104.4 flat
     - -105.2
     - -63.4
     - the grade's limit: no cut of the path closes it (port windows below)
   * - configuration outputs
     - ``u_cfg.cfg_in_ready`` to ``cfg_in_ready`` (flat); -42.6 in the
       top's own timing
     - -78.6
     - -2.2
     - SLVT and sizing on the path; its wire alone cannot give it
   * - channel outputs
     - ``u_status.out_valid[2]`` to ``out_valid2`` (flat), 340 ps of
       repeaters to the east edge; -37.8 in the top's own timing
     - -73.9
     - +20.7
     - the port register beside its pin, and SLVT
   * - ADC inputs (flat)
     - ``adc_data1[13]`` to the lane's ``u_fifo.captured[13]``, with
       439.7 ps of hold buffers
     - -38.9
     - +54.9
     - fewer hold buffers, or SLVT on the path
   * - skew-buffer read into the output register
     - ``u_align3.u_skew_ram_high.u_macro`` read data to
       ``u_align3.out_data[2]``
     - -91.5
     - +61.4
     - SLVT on the half-word select and the two-band sum, with the read
       clock's offset (budget below)
   * - skew-buffer read address and enable
     - ``u_align1.write_address[0]`` to the macro's ``raddr_in``
     - -58.9
     - +179.1
     - SLVT on the address adder, kept off its short paths (hold +12.4)
   * - correlator accumulators
     - ``u_corr.product[4][1]`` to ``u_corr.accumulator[2][40]``; own loop
       -83.4
     - -100.5
     - +85.0 (loop +102.9)
     - SLVT on the path and the loop
   * - correlator tone phases
     - ``u_cfg.g_tone[3].step[0]`` to ``u_corr.tone_phase[122]``; own loop
       -91.8
     - -98.7
     - +101.7 (loop +102.5)
     - SLVT on the path and the loop
   * - correlator products
     - ``u_corr.u_sincos_even.cosine[1]`` to ``u_corr.product[4][23]``
     - -93.2
     - +12.1
     - SLVT on the path, and sizing
   * - trim loop
     - ``u_trim_loop.cross_sum[0]`` to ``u_trim_loop.cross_sum[36]``; the
       partial sums' own loop -86.6
     - -94.2
     - +94.2 (loop +131.9)
     - SLVT on the path and the loop, with the partial sums' offset
       (budget below)
   * - coefficient loader
     - ``u_coef_loader.trim_factor[2]`` to ``u_coef_loader.product[14]``
     - -78.3
     - +18.3
     - SLVT on the path, and sizing
   * - configuration and status registers
     - ``u_coef_loader.channel[0]`` to ``u_cfg.bad_headers[1]``
     - -75.0
     - +181.4
     - SLVT on the path

The slack is that of the top's own timing, flat where that is worse, and
the lane's classes read the same alone and flat. The lane's FIFO and
control (+44.2 ps), the skew buffers' writes and the paths from the lane
pairs into them (+46.5 ps) need nothing. Shift mode keeps over 180 ps of
setup everywhere.

SLVT serves nearly every class, but with 8 to 23 ps to spare on the lane's
datapath, the correlator's products and the coefficient loader, where
sizing must add to it. The grade's first lane layout bears this out: at
placement it read -79.4 ps with ideal clocks, its SLVT stage swapped 2,944
cells (16.0%) for +40.2 ps, and the flow's final stage closed at +10.0 ps
with hold at +13.2 ps. The clock stage's repair, which may not choose
SLVT, changed the threshold voltage of 3,506 of the lane's cells and of
16,460 of the top's, and the SLVT cells fell to 1,433 in the lane (7.2% at
its final stage) and to 513 in the top (1.1%). The grade's flow should keep
the SLVT stage's cells through the later repairs, or swap again after the
clock trees, so that the gain stays where it was placed. Every figure of
the grade's first layout here is from its stage reports, read in run 29.

Hold is where SLVT must stay away. The memories' inputs keep +10.7 ps
(skew-buffer writes) and +12.4 ps (read address) at the fast corner, and
SLVT on their short paths takes them to -3.4 and -6.7 ps (run 29). The
lanes' coefficient and NCO setting pins carry about 150 ps of hold buffers
inside each lane, set by the lane's own input budget of 0 ps from the mean
arrival, while flat they keep +54.9 and +64.4 ps of hold. Part of them can
go once the lane's hold budget at those pins counts the top's wire.

Offset budgets
~~~~~~~~~~~~~~

An offset only moves slack between the paths into and out of its sinks,
so the sum of the two is the budget that logic must cover. At 800 ps each
sum is that of the schedule tables less twice 141.2 ps. The built sums are
those of the paths as built, and the balanced sums take each sink's own
offset out, which lowers them where the worst path in and the worst path
out end on sinks with different offsets (run 29):

.. list-table::
   :header-rows: 1

   * - offset (scheduled, slow)
     - in / out, built (ps)
     - sum, built
     - sum, balanced
     - logic gain that covers it
     - with it, in / out (ps)
   * - skew buffers' ``rclk`` (-70 ps)
     - -58.9 / -91.5
     - -150.4
     - -164.7
     - SLVT on the read address adder and on the half-word select and the
       two-band sum
     - +179.1 / +61.4
   * - lanes' NCO accumulator (-30 ps)
     - -81.8 / -99.0
     - -180.8
     - -184.4
     - SLVT on the step and the phase adders, and sizing on the phase
       register's path
     - +71.4 / +19.2
   * - trim loop's partial sums (+40 ps)
     - -93.9 / -27.7
     - -121.6
     - -128.2
     - SLVT on the add or subtract of the registered operand into the sums
       and on the saturating add out of them
     - +130.9 / +116.6

With the gain on both sides, the sums come to +240.5, +90.6 and +247.5 ps,
and the worst path in and the worst path out of each meet setup at today's
offsets. The schedule
then only splits what is left, always within 150 ps of the balanced
arrival. The loops that no offset moves close in logic alone: the NCO
accumulator's own loop goes from -50.3 to +106.7 ps with SLVT, the trim
loop's partial sums from -86.6 to +131.9 ps, the correlator's accumulators
from -83.4 to +102.9 ps and its tone phases from -91.8 to +102.5 ps.

Port windows
~~~~~~~~~~~~

A port's setup is timed at the slow corner and its hold at the fast one, so
each class of ports has a window: a cut of its path's delay at the slow
corner takes 0.55 (cells) to 1.0 (wire) times as much at the fast one, and
the cut that hold allows is the hold slack over that share. Run 29
measured 0.40 for the hold buffers on the configuration inputs, and 0.15
to 0.23 for SLVT on their buffer, selection and port register (0.24 to
0.29 on the outputs). A window below 0 means that no cut of the path's
delay closes both sides. Setup is in functional mode, hold the worse of the
two modes, in ps:

.. list-table::
   :header-rows: 1

   * - class, timing
     - setup
     - hold, func / shift
     - window, cells / wire
     - window with SLVT
   * - configuration inputs, top's own
     - -105.2
     - +35.9 / +19.4
     - -58.4 / -77.7
     - -29.3
   * - configuration inputs, flat
     - -104.4
     - +50.7 / +27.7
     - -42.3 / -68.5
     - -13.2
   * - configuration outputs, top's own
     - -42.6
     - +39.9 / +39.9
     - +121.4 / +47.6
     - +158.6
   * - configuration outputs, flat
     - -78.6
     - +4.6 / +12.0
     - +19.9 / -23.7
     - +58.3
   * - channel outputs, top's own
     - -37.8
     - +38.1 / +38.1
     - +252.2 / +129.3
     - +304.9
   * - channel outputs, flat
     - -73.9
     - +5.8 / +13.3
     - +149.9 / +49.2
     - +194.5
   * - ADC inputs, flat
     - -38.9
     - +174.9 / +252.9
     - +421.0 / +214.2
     - +447.3

Flat timing moves every window, because the mean arrival then counts the
lanes' registers and the budgets count from a register inside a lane: the
outputs' windows narrow by about 100 ps and the inputs' widen by 16 ps.
The outputs and the ADC inputs have open windows and close by the fixes in
the table of classes. The configuration outputs need cells cut, not wire,
since their wire window is shut flat.

The configuration inputs' window is empty in both timings, so they are the
grade's limit. Their setup path at the slow corner is an input buffer, the
register's enable selection and 127 to 189 ps of hold buffers, which the
hold of both modes asked for, shift mode's the most. These levers move one
side without the other (run 29):

- The scan clock's own path in shift. The functional hold exceeds the
  shift hold by 16.5 ps (22.9 ps flat), because the scan clock reaches the
  core clock's multiplexer over a path that the functional clock does not
  share, and its derate counts against the port registers. A shorter scan
  clock path ahead of the multiplexer gives that hold back in shift only,
  worth about 30 ps of window in the top's own timing and 42 ps flat.
- SLVT on the setup side, which gives setup at 0.15 to 0.23 of its cost in
  hold, and brings the window to -29.3 ps (-13.2 ps flat).
- The port registers' tap. Against the budget's reference, the port
  registers' clock comes 74 to 81 ps early at the slow corner and 35 to
  40 ps late at the fast one. The 5% derates make 46 and 27 ps of this,
  which no tap moves, and the rest is where the registers hang on the tree,
  which a tap at the reference's arrival takes back on both sides at once.
- Where the hold buffers sit. They sit on the path from the port into its
  register, which both modes time, so each costs the functional setup its
  full delay at the slow corner. Every ps of hold that the levers above
  return lets hold buffers go at a share of 0.40, each giving its delay
  back to the functional setup.

SLVT and the scan clock's path together bring the window to +0.7 ps in the
top's own timing and +28.4 ps flat (run 29, on ``cfg_in_valid``), with
nothing to spare in the top's own timing, so the port registers' tap is
needed too. The grade's first layout shows the same limit: every hold miss
that its reports list is at a configuration input, down to -47.5 ps at the
slow corner after the clock stage and -22.4 ps at the fast one after
routing, while their setup stood at -7.8 ps. A layout of the grade is
judged first on these ports.

The grade's layout
~~~~~~~~~~~~~~~~~~

The grade's layout (run 30) took the levers above in this order, each judged
at the clock stage or on the routed top before the next went in.

- SLVT comes in by a stage of its own (``flow/grades/slvt.tcl``), twice.
  After placement it swaps every cell on the paths below 40 ps of setup
  margin, with placed wires and ideal clocks, to its SLVT twin, round by
  round from the worst, up to 30% of the cells. On the routed layout it
  does the same below 10 ps on extracted wires, and leaves a cell alone
  where a path through it holds by less than 10 ps, and clock gates and
  tree buffers always. The stock repair stays barred from SLVT. The lane's
  first stage swapped 3,353 cells (18.3%); the repairs that follow took
  most back to LVT where slack allowed, and 1,522 (7.7%) remain.
- The core multiplexer takes the scan clock from the port's root buffer.
  The tree builder had balanced the nine multiplexers' scan inputs, and led
  the core one, a few microns from the port, through the west branch. On
  the first layout this cut the shift-mode hold misses of the
  configuration inputs after the clock stage from -47.5 to +14.7 ps at the
  slow corner and from -39.8 to -10.0 ps at the fast one.
- The lane inserts 160 ps from its clock pins, not 250 ps. Its own trees
  reach that with no buffer at the ports, and the top, which waits for the
  lanes' registers, then clocks its own registers at 381 ps at the slow
  corner rather than 505 ps. Every port path pays the 5% derates on that
  insertion at both ends, so this widens every port window on both sides:
  after it the ECO stage's timing of the routed top read -2.5 ps of setup
  and +2.9 ps (func) and +5.1 ps (shift) of hold at the fast corner.
- The port registers keep their place and their tap. The routed SLVT pass
  closed what was left.
- Flat timing counts the lanes' registers into the mean arrival, and at the
  fast corner these sit later than the top's own, so the configuration
  outputs held by -5.1 ps (func) and -8.3 ps (shift) flat in run 30 while
  the top's own timing read +27.0 ps, and the channel outputs by up to
  -4.2 ps on the sign-off's extraction (run 34). The grade's closing list
  (``eco/brc_top/closing_1g25.eco``, generated from the routed database's
  netlist by ``eco/brc_top/port_hold.py``) puts one delay cell in front of
  the output buffer of each of the 34 configuration outputs and the 96
  channel outputs. The channel outputs' cells stand at the buffer's
  driver, since the rows at the east pins have no room; placed at the
  buffers, such cells were legalized up to 60 um away and took up to
  145 ps of setup.
- The configuration inputs hold by about 5 ps in the top's own timing at
  the fast corner behind the routing stage's hold buffers, and flat timing,
  which counts their budgets from another reference register, reads about
  20 ps more hold and 10 ps less setup there. The closing list ends with a
  setup repair in ``func`` to 3 ps, and gives a cell on an input path its
  LVT twin where flat timing reads that input short of setup (four in run
  38, none in run 39). Flat timing then passes with +0.9 ps of setup at the
  slow corner, on ``cfg_out_data[9]``, and +8.3 ps of hold at the fast one
  (run 39).

The offsets keep the standard grade's sinks, reasons and slow values but
one: the offset check at 800 ps (run 30) finds the paths into and out of
each scheduled sink nearly even as built. The skew buffers' taps, which
hang two gates to a long branch, run about 0.4 times as long at the fast
corner as at the slow one, and the standard grade's -70 and -44 ps left
them up to 25 ps late at the fast corner. A delay stage in front of such a
branch took 30 to 45 ps at the slow corner where the offsets stage counts
15, so the grade schedules them at what their taps give, -84 ps (slow) and
-40 ps (fast), and its offsets stage leaves a memory within 12 ps of its
schedule alone. The schedule files carry the check's table at 800 ps, with
the slack that each offset buys.

RTL
~~~

Both grades build from the same sources in ``rtl/``, so an RTL change for
the grade alone is a parameter whose default elaborates to the standard
grade's design. A retiming stays inside the segments that the
locked assertions fix: pair ``u`` at ``smp_data`` in cycle ``t0 + u + 12``
(section *Lane latency*), each skew-buffer word equal to ``{staged,
assembled}`` of the cycle before ``write_phase`` (section *Alignment*), and
a write of ``LN_CORR`` against the gain loop's update in a fixed cycle
(*Wetaskiwin-BRC interface*, section *Where requests meet*).

No class needs an RTL change. SLVT and sizing reach every class's worst
path in run 29, the one-cycle loops included, with no register moved. The
configuration inputs are the one class that SLVT does not close, and their
path runs from the port into its first register, so no retiming can
shorten it. Their limit lies in the clocks and the hold buffers, which the
levers above address in the layout.

The lane's FIFO is the same in both grades. Its reader restarts after an
underflow only once the writer has seen it stop (``writer_idle``, crossed
to the core clock through a two-flop synchronizer), which costs three flops
in each lane and no port cycle.
