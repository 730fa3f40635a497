Wetaskiwin-BRC release notes
============================

Release 1.4
-----------

Release 1.4 mends six faults of the function that show at the top's ports,
takes release 1.2's status clear and the lane FIFO's restart into the
sources, so that both grades are built from one ``rtl/`` and one ``tb/``,
and reads revision 0x03 in ``ID``. The lanes are those laid out in run 38,
and both grades' tops were synthesized and laid out afresh in run 39, with
the outlines, floorplans, pin order, SRAMs, bumps and grids of release 1.3.
Release 1.4 is built from commit ``5220301``. The clean clone of run 40
rebuilt every layout of both grades from it with ``make signoff``, which
ended with exit 0 after 49 minutes: the four configurations
``brc_lane``, ``brc_top``, ``brc_lane_1g25`` and ``brc_top_1g25`` passed
their whole sign-off with their records equal to run 39's, and the
project's checks passed on both tops on the sign-off's extraction.
``signoff run --release`` then gave SIGNOFF PASS at all four, and ``make
handoff`` wrote both grades' hand-off.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change is a rule of *Wetaskiwin-BRC interface* or *Wetaskiwin-BRC
plan* that the design now keeps, and each has a bench run that fails
without its mend:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3
     - release 1.4
   * - first set load after a core reset
     - ``out_valid`` was 1 for one cycle at the load
     - ``out_valid`` stays 0 until 192 cycles after the load (interface,
       *Settling*)
   * - ``LN_ALIGN`` written while a set load waits for its second lane
     - the two lanes could switch sets on different output pairs for up
       to several tens of valid cycles
     - the loader follows ``LN_ALIGN`` as it stands, so both lanes switch
       on one pair (plan, *Set loads*)
   * - ``CORR_CTRL`` or ``CH_LOOP`` written during a trim-loop pass
     - a channel could be updated from part of its tones
     - the masks are taken at the start of each pass (plan, *Trim loop*)
   * - a correlator window next to a fall of ``out_valid``
     - judged one cycle late at both ends
     - judged on the cycles of its own pairs, loads included (plan,
       *Pilot correlator*)
   * - host write of ``LN_CORR`` or ``CH_SET`` just before the loop's
       update
     - the write was lost
     - the register keeps the host's value or the loop's step applied to
       it (interface, *Where requests meet*)
   * - a lane's ADC clock stopped with its write pointer at zero
     - the standard grade could restart on one stale word
     - both grades restart on a fresh word (interface, *Reset behaviour*)
   * - a read of ``ID``
     - 0x4252_4302, revision 0x02 as in release 1.2
     - 0x4252_4303, revision 0x03 (interface, *Address map*)

A timing write (``LN_ALIGN``, ``LN_NCO_STEP``, ``LN_NCO_PHASE``) accepted in
cycle a now takes ``out_valid`` of its channel to 0 from cycle a + 2.

Layout and closing
~~~~~~~~~~~~~~~~~~

- **Lane.** The lane's core is frozen at its outline (75.492 x 60.75 um),
  since the new netlist would have made the standard lane one site
  narrower. The standard lane's constraints gained the ``writer_idle``
  crossing of the FIFO restart. The lanes' layouts have no ``ID`` logic and
  are those of run 38.
- **Closing lists.** Each top's flow ends with a closing list from
  ``eco/brc_top/``, written by ``eco/brc_top/port_hold.py`` from the routed
  database. Both put one delay cell in front of the buffer of each of the
  34 configuration outputs and the 96 channel outputs, for flat hold at the
  fast corner. The 1.25 GHz grade's list also moves any load that the
  routing repairs hang on a configuration input's net behind the port's
  buffer (none in run 39; one on ``cfg_in_valid`` in run 38) and ends with
  a setup repair in ``func`` to 3 ps. The ECO stage holds the ports' nets
  while a repair runs. The lists of run 38 stay in ``eco/brc_top/run38/``.
- **Skew schedule and offsets.** The standard grade's skew buffers are
  scheduled at -33 ps at the fast corner, what their taps give (0.47 times
  the slow -70 ps). The offsets stage leaves a memory within 12 ps of its
  schedule as it is. In the standard grade it counts a delay stage as 18 ps
  at the slow corner and 10 ps at the fast one, and reads the skew buffers'
  memory clocks 14 ps later than its own extraction gives, as the
  sign-off's extraction did in run 39; with 15 ps a stage and no such
  difference, the first layout of run 39 left them up to 32 ps late against
  their schedule. The 1.25 GHz grade keeps 15 and 8.3 ps a stage.
- **Bench.** The ``pass_load_window`` run holds the new cases, and the
  ``adc_reset`` and ``core_reset`` runs take the FIFO case at several phases
  of each lane's ADC clock. The bench steps the set of channels 1 to 3 up
  and down through the phase loop, and compares the whole ``ID`` word with
  0x4252_4303, after a later core reset too.

Figures of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of every level in run 39, and the project's checks of both tops on
the sign-off's extraction in the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - 1.25 GHz grade
   * - ``period_ns``
     - 0.94117
     - 0.8
   * - setup, slow corner, lane / top
     - +17.0 / +14.5 ps
     - +18.5 / +10.8 ps
   * - hold, fast corner, lane / top
     - +12.8 / +8.9 ps
     - +9.2 / +1.9 ps
   * - flat timing, setup (func, slow) / hold (fast)
     - +8.8 / +9.7 ps
     - +0.9 / +8.3 ps
   * - power on the workload, lane / top
     - 10.73 / 179.70 mW
     - 13.35 / 208.75 mW (limits 13.5 and 212)
   * - static IR drop of the sign-off, top VDD / VSS
     - 1.64% / 1.23%
     - 1.80% / 1.47%
   * - routed IR run at the lanes' pins with the lane's drop, VDD / VSS
     - 0.80% / 0.91%
     - 0.96% / 1.09%
   * - core_clk insertion; in a lane; adc_clk
     - 522.0; 243.4; 332.8 ps
     - 433.6; 153.5; 238.6 ps
   * - skew in a lane / across the hierarchy
     - 10.9 / 56.3 ps
     - 12.1 / 60.8 ps
   * - scheduled offsets, worst distance from the schedule
     - 10.8 ps
     - 16.1 ps
   * - hold buffers, lane / top
     - 3.56% / 4.83%
     - 3.56% / 4.35%
   * - SLVT share, lane / top
     - 0% / 0%
     - 7.7% / 1.6%
   * - cells placed, lane / top's own
     - 19,214 / 55,447
     - 19,772 / 56,096
   * - mutants, lane / top (control)
     - 90.0% (85%) / 96.7% (100%)
     - 90.0% (85%) / 96.7% (100%)
   * - coverage, top lines / branches
     - 99.8% / 99.4%
     - 99.8% / 99.4%

Against release 1.2, the standard top's setup fell from +35.1 to +14.5 ps,
its hold fell from +10.7 to +8.9 ps and its power fell from 181.06 to
179.70 mW, on a layout that is new on every layer. The grade's top holds
+1.9 ps at the fast corner in ``shift``, thinner than release 1.3's
+4.6 ps.

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote ``build/handoff`` and ``build/handoff/1g25``, each
with a manifest of sha256 checksums of its 42 files, in run 39 from the
build of ``c95203b`` and in run 40 from the clean clone of ``5220301``,
with the same checksums for the files below. The committed text views in
``handoff/`` and ``handoff/1g25/``, 22 a grade, equal the built ones byte
for byte. The layouts' DEFs and netlists:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, standard grade
     - sha256, 1.25 GHz grade
   * - ``def/brc_lane.def``
     - ``9027958191780a4b0e6528ae2718160b8877bcc5ba17c44bfacb202ca82d37c9``
     - ``dc001d14430ad7140bb0d0a971e7b59bda716b94273c557a2451dbddb907c9d9``
   * - ``netlist/brc_lane.v``
     - ``d3bfb7138a48f2b8a860ced629827b0037187d12a4fbd41911a105bdb6d530df``
     - ``6d54b5174654df0b359297f90ccdcdaa7bab78c18475ffd8f298dbe01aaa8ecd``
   * - ``def/brc_top.def``
     - ``22eaa158320712798a94ac3b9d4761ba35bdaa4f9b5fdaa87e6a115eb9bf8e07``
     - ``fe5118a0f974380af3e7998d704f22d5bf14009e6e162720aa966214cdfc411f``
   * - ``netlist/brc_top.v``
     - ``febb1855ec96026858872de8770848ffcad7de73d6d913cf20901401654c4421``
     - ``6365d364286a9db5fbde924f65c61445a784a11d9c23b69070cf94093463e030``

The constraints name other reference registers than those of release 1.3,
taken afresh from these layouts, so a chip timing run set up with the files
of an earlier release must take the new ones.

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - thin margins of the grade's top
     - sign-off +10.8 ps setup, +2.4 ps (func) and +1.9 ps (shift) hold; flat +0.9 ps setup
     - The configuration ports' window has little to give on either side,
       and flat timing counts their budgets from another reference
       register than the top's own timing. Flat setup binds on
       ``cfg_out_data[9]`` through its output's delay cell.
   * - surviving mutants
     - lane 3 of 30 and 3 of 20 control, top 1 of 30 and none of 20 control
     - The lane's survivors are those of earlier releases, at new line
       numbers: the three FIFO survivors of the main draw change nothing
       the ports can show (the bench's bound assertions, run 14), and the
       control draw's FIFO word write reset, crossover FIR tap 9's shadow
       enable and the trim's load delay reset have no test that catches
       them. The top's one survivor inverts a bit of channel 0's skew-buffer word at ``brc_align.sv:71``, which the macro's write enable never lets through; it is equivalent, and the bound assertion of run 20 checks the argument.
   * - the phase loop's step test
     - phase terms of 2 to 42
     - The passes on channels 1 to 3 rely on small phase terms; in the
       sign-off's simulator channel 3 stepped up only on its third pass.
       A change of the stimulus can leave a channel without a step up, and
       the run then fails rather than passes.
   * - the offsets stage's figures
     - read on one layout of each grade
     - The standard grade's 18 and 10 ps a stage and its 14 ps difference
       on the skew buffers were read off the sign-off's extraction of run
       39's first standard top; the 1.25 GHz grade keeps the stage's first
       model. A new layout can read otherwise, and only the offset check
       on the sign-off's extraction shows it.
   * - the grade's flow and the typical corner
     - repaired at slow and fast only
     - The sign-off's typical corner passes without the flow having looked
       at it.
   * - SRAM power at the grade's clock
     - 8.46 mW not counted
     - The sign-off loads the SRAMs at the locked figures of the standard
       grade's clock; the grade's routed IR run takes the scaled ones.
   * - the closing lists
     - hold for one routed database each
     - They name the routed database's cells, so any change ahead of the
       ECO stage needs them written again with ``eco/brc_top/port_hold.py``.
   * - bench weakness B1
     - listed in *Wetaskiwin-BRC design review*
     - The ``regs`` run does not show that a write of ``STATUS`` with bit 0
       at 0 leaves its read-only fields alone.
   * - unchanged from release 1.3
     -
     - Scan capture is not signed off, the SRAMs are typical-only with no
       layout, DRC runs on sampled windows, and the top's GDS records carry
       the time they were written.

Release 1.3
-----------

Release 1.3 holds two grades of the block. The standard grade at
1.0625 GHz is release 1.2 as released, the lane of release 1.0 and the
ECO'd top of release 1.2, rebuilt byte for byte. The new 1.25 GHz grade
runs ``core_clk`` at 800 ps and ``adc_clk0`` to ``adc_clk7`` at 1600 ps, so
each ADC samples at 1.25 GS/s and each channel gives 2.5 GS/s. It has the
ports, registers and port cycles of release 1.2 (``ID`` reads 0x4252_4302),
the standard grade's outline, floorplan, pin order, SRAMs, bumps and grid,
and every limit of the requirements as written: the port budgets, the
uncertainty, the insertion and skew limits and the 150 ps bound on an
offset keep their values at the shorter period (*Wetaskiwin-BRC plan*,
section *Speed grade 1.25 GHz*).

The grade's lane was signed off with the record in run 30, and its top in
run 35 after the closing list below took in the outputs of channels 2 and
3; the project's checks passed on both in run 35, on the sign-off's
extraction. Two clean clones came before the release. Run 33 (commit
``830ad6d``) stopped on the grade top's fault command, which commit
``edab7b8`` mends. Run 34 (commit ``e35cf5a``) passed every sign-off and
failed the project's flat timing by up to 4.2 ps of hold at the channel
outputs of the grade's top at the fast corner, on the sign-off's
extraction, which runs 30 and 32 had not yet read; commit ``1466a40``
mends it. Release 1.3 is built from commit ``b0dd6fe``. Its clean clone
in run 36 had to stop before it ended. The clean clone of run 37 rebuilt
every layout of both grades as the commit gives it, and ``make signoff``
ended with exit 0 after 164 minutes, with all five sign-offs passed with
their records equal, the project's checks of both grades' tops (8 of 8 on
the ECO'd top, 11 of 11 on the grade) and the layer comparison of the two
standard tops. ``signoff run --release`` then gave SIGNOFF PASS at all five
configurations, ``brc_lane``, ``brc_top``, ``brc_top_eco``,
``brc_lane_1g25`` and ``brc_top_1g25``, and ``make handoff`` wrote both
grades' hand-off (subsection *Hand-off of release 1.3*).

What the grade is
~~~~~~~~~~~~~~~~~

- **Constraints.** ``constraints/1g25/`` holds the grade's copies of both
  levels' constraints at 800 and 1600 ps. The crossings keep one core
  period (800 ps) and the reset pins 60% and 40% of it at the top and in
  the lane. The lane keeps 320 ps on each side of its pins to the top and
  leaves 480 ps to the top's wire.
- **Sources.** ``grades/1g25/fifo_restart.patch`` is the grade's one RTL
  change (below). Make applies it after release 1.2's patch to a copy of
  the sources in ``build/source_1g25``. The lane is synthesized from that
  copy with the standard grade's settings and constraints (17,077 cells
  against 17,139) on the standard grade's core, and the top starts from
  release 1.2's synthesis of its own files, which the patch does not touch.
- **SLVT.** A stage of the flow swaps the cells on the paths below a setup
  margin to their SLVT twins, after placement (40 ps, ideal clocks) and on
  the routed layout (10 ps, extracted wires, none where a path through the
  cell holds by less than 10 ps). The stock repair never picks SLVT. The
  lane ends with 1,522 SLVT cells (7.7% of cells, 7.9% of cell area; in
  ``u_fir``, ``u_mixer``, ``u_halfband`` and ``u_trim``) and the top with
  545 (1.0%, 1.1%; most in ``u_corr``), against a ceiling of 35% (run 32).
- **Clocks.** The lane inserts 160 ps from its clock pins, so the top's own
  registers are clocked at 381 ps at the slow corner rather than about
  505 ps and every port path pays the derates on less insertion. The core
  clock multiplexer takes the scan clock from the port's root buffer. The
  skew schedule keeps the standard grade's sinks and reasons. The skew
  buffers are scheduled at -84 ps (slow) and -40 ps (fast), what their taps
  give at 800 ps; the other offsets keep their values.
- **Closing.** The top's closing list puts one delay cell in front of each
  of the 34 configuration outputs and the 48 outputs of channels 2 and 3,
  for flat hold at the fast corner (``eco/brc_top/closing_1g25.eco``). The
  channel outputs' cells stand at the driver of their output buffer, since
  the rows at the east pins have no room.

The FIFO fault
~~~~~~~~~~~~~~

The locked bench's ``adc_reset`` run fails at 800 ps on release 1.2's
sources. In its second underflow case lane 0 restarts on an ADC word
written 36 cycles before its restart. The reader restarts once it sees the
write pointer at zero, which it takes for the writer's cleared pointer; but
the ADC clock is held, the writer never sees the reader stop, and its
pointer can stand at zero by wrapping. The writer then puts its stale
captured word into the FIFO's first slot. The grade's patch adds a flag
that the writer sets once it has seen the reader stop, crossed to the core
clock through a two-flop synchronizer, and the reader restarts only with it
seen. All bench runs pass with it at 800 ps.

The standard grade, releases 1.0 to 1.2, carries the same fault. The bench
passes there only because its fixed ADC phases never hold the ADC clock with
the pointer at zero at 941 ps. A chip that stops a lane's ADC clock while
the lane runs can see that lane restart on one stale word, once in about 16
stops. Resetting the lane's ADC domain after its clock stops should avoid
it, but this was not tried.

Figures of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the grade's lane in run 30 and of its top in run 35, and the
checks of both in run 35, beside release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - 1.25 GHz grade
     - runs
   * - ``period_ns``
     - 0.94117
     - 0.8
     - 27, 30
   * - setup, slow corner, lane / top
     - +40.2 / +35.1 ps
     - +18.5 / +14.7 ps
     - 23, 27, 30, 35
   * - hold, fast corner, lane / top
     - +6.2 / +10.7 ps
     - +9.2 / +4.6 ps
     - 23, 27, 30, 35
   * - flat timing, setup (func, slow) / hold (func and shift, fast)
     - +36.8 / +4.6 and +10.7 ps
     - +0.8 / +2.6 and +0.1 ps
     - 27, 35
   * - power on the workload, lane / top
     - 10.89 / 181.06 mW
     - 13.35 / 209.64 mW (limits 13.5 and 212)
     - 23, 27, 30, 35
   * - static IR drop of the sign-off, top / lane
     - 1.65% / 0.17%
     - 1.81% / 0.19%
     - 27, 23, 30, 35
   * - routed IR run, top; at the lanes' pins with the lane's drop
     - 1.30%; 1.37%
     - 1.51%; 1.09%, with the SRAMs at 5.88, 3.53 and 2.35 mW
     - 27, 35
   * - core_clk insertion; in a lane; adc_clk
     - 546.8; 270.9; 328.6 ps
     - 439.2; 153.5; 241.0 ps
     - 23, 35
   * - skew in a lane / across the hierarchy
     - 23.3 / 57.5 ps
     - 12.1 / 62.5 ps
     - 23, 35
   * - hold buffers, lane / top
     - 3.73% / 5.56%
     - 3.56% / 4.38%
     - 23, 35
   * - SLVT share, lane / top
     - 0% / 0%
     - 7.7% / 1.0%
     - 23, 35
   * - cells placed, lane / top's own
     - 19,574 / 55,273
     - 19,772 / 55,957
     - 23, 27, 30, 35
   * - mutants, lane / top (control)
     - 90.0% (85%) / 96.7% (95%)
     - 90.0% (85%) / 96.7% (95%)
     - 23, 27, 30, 35
   * - coverage, top lines / branches
     - 99.9% / 99.5%
     - 99.9% / 99.5%
     - 27, 30, 35

The skew schedule at 800 ps, scheduled and built in ps at the slow and fast
corners against the balanced arrival, with the slack of the paths in and out
as built and balanced (the offset check of run 35; the tables in the
schedule files are those of the layout before its closing changes):

==============================  =========  =============  =============  ==============  ===============  =============
sinks                           scheduled  built, slow    built, fast    setup in (ps)   setup out (ps)   hold in (ps)
==============================  =========  =============  =============  ==============  ===============  =============
skew buffers' ``rclk``          -84 / -40  -90 to -81     -43 to -34     51 / 121        65 / -18         34 / -5
skew buffers' ``wclk``          -84 / -40  -90 to -81     -43 to -34     177 / 254       none             28 / -11
coefficient RAMs' ``clk``       -70 / -44  -73 to -58     -50 to -40     71 / 132        239 / 179        25 / -21
correlation RAMs' ``clk``       -70 / -44  -78 to -63     -47 to -40     75 / 126        72 / 9           42 / -5
trim loop's partial sums        +40 / +22  +41 to +57     +21 to +29     64 / 27         65 / 107         20 / 41
lanes' NCO accumulator          -30 / -17  -46 to -28     -27 to -17     29 / 61         31 / 2           23 / 6
==============================  =========  =============  =============  ==============  ===============  =============

Setup is at the slow corner and hold at the fast one in ``func``, each as
built / with the sinks balanced. Each early SRAM offset buys 38 to 47 ps of
hold into its macro at the fast corner, and costs the paths out of it 37 to
41 ps of hold, of which they keep 133 ps or more (the hold-cost table of
run 35, the same in ``shift``). The skew buffers' read clock also moves
about 75 ps of setup from the read address to the two-band sum.

Hand-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in run 37 wrote ``build/handoff``, the standard grade,
and ``build/handoff/1g25``, the 1.25 GHz grade, each with a manifest of
sha256 checksums of its 42 files. The standard grade's top files have the
checksums of release 1.2 listed under *Hand-off* in section *Release 1.2*,
all 14 of them. The committed text views in ``handoff/`` and
``handoff/1g25/``, 22 a grade, equal the built ones byte for byte. The
grade's layout files, timing tables, offsets and power in run 37:

.. list-table::
   :header-rows: 1

   * - file of ``build/handoff/1g25``
     - sha256
   * - ``odb/brc_lane.odb``
     - ``0edff0e3211c52c18e6b042acdaf32e69d402a0076459db8e6e52365089bc3a1``
   * - ``def/brc_lane.def``
     - ``dc001d14430ad7140bb0d0a971e7b59bda716b94273c557a2451dbddb907c9d9``
   * - ``gds/brc_lane.gds``
     - ``c731fec88775ca6561c92592d654e7d94b063873ecfe406aa260bde7c3cfc18c``
   * - ``netlist/brc_lane.v``
     - ``6d54b5174654df0b359297f90ccdcdaa7bab78c18475ffd8f298dbe01aaa8ecd``
   * - ``netlist/brc_lane.pg.v``
     - ``2b2bd0a31ab7101a963860adda5739a11b8f2ed81a122b66bd5fc08f3285d35b``
   * - ``spef/brc_lane.slow.spef``
     - ``e114cc12662a747d0cabb321659dde0c7a01befcfdfcf58839d85daab74542eb``
   * - ``spef/brc_lane.typical.spef``
     - ``eb5abf8163b6cdeca60d216f5aeead83386c555337982e6968a33ee333444191``
   * - ``spef/brc_lane.fast.spef``
     - ``44d3fa88882d330b1d6fabe5720c7cc9fda04f0c157f7dfe19f03c385717ed5f``
   * - ``timing/brc_lane.timing.txt``
     - ``97ece46d68e5bb7da4d2f99cca6da56b05d4b48ebd9f2b9f81a22eb159b5bb30``
   * - ``offsets/brc_lane.offsets.txt``
     - ``7edc84db92c0ec954b54cb28ec0e070708616c4b138b9aa0168f8d022f034abd``
   * - ``odb/brc_top.odb``
     - ``9bb8f32f5f8052c6df61ac21038360408b838fd9ca50bd0665ad38f67c2aaa77``
   * - ``def/brc_top.def``
     - ``156dc19e458d88be60f6917390c87cf94c2b8ba0ad858e0430fbaa8b8b1a3830``
   * - ``gds/brc_top.gds``
     - ``7736720373cab6b13c53f9db7b997db75b737fdd7133cf959f0d4909e40e140e``
   * - ``netlist/brc_top.v``
     - ``6be417e750923b4b5459116759f63a536be1fa16ee0be5b13af1865eb6a016a5``
   * - ``netlist/brc_top.pg.v``
     - ``90aa15aa7c012afc880fc17f32fd4cc407251286e52e31ca8b6d1e5ebe1ab554``
   * - ``spef/brc_top.slow.spef``
     - ``bcddcfe8335fd79b18349cbccbd7eff6919b09c959e907c350155a5164e02426``
   * - ``spef/brc_top.typical.spef``
     - ``fa5c18b98d96dce87788c1d802c1eceb7f40691a338359af0feece9d27a530f9``
   * - ``spef/brc_top.fast.spef``
     - ``8ef8001346377f57f2f3020483ccd0bca79204ab3088063a87798453335971c6``
   * - ``timing/brc_top.timing.txt``
     - ``8e029c19b42285a79737fbe4179c49870c3f95a48c56ce0df89607d0709b0e9f``
   * - ``offsets/brc_top.offsets.txt``
     - ``e5aefdd73b0a285b9e5cb9730d61c8d7d81abb980800061415fb07d1cd1a4e3e``
   * - ``power/brc_top.power.txt``
     - ``bf8e25218cdec93f621b1e11096c5a85a4812429525a448a6bae5c240235ece3``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - the standard grade's FIFO fault
     - one stale word in about 16 stops of an ADC clock
     - Releases 1.0 to 1.2 are released and their RTL frozen, so only the
       grade carries the fix. The workaround above is not tried.
   * - thin margins of the grade's top
     - +14.7 ps setup, +4.6 ps hold; flat setup +0.8 ps, flat shift hold
       +0.1 ps (``cfg_out_data[21]``), on the sign-off's extraction
     - The configuration inputs' window has no more to give on either
       side, and a change of the sign-off's reference register moved port
       figures by 3.5 ps in release 1.2. The flow's extraction reads about
       5 ps more hold at these outputs than the sign-off's, so the flow
       cannot tell a margin of this size (run 34).
   * - hold-buffer share of the grade's top
     - 4.38%, or 4.46% with the closing list
     - The check counts the flow's hold repair and not the closing list's
       82 delay cells; both figures are far under 10%.
   * - the grade's flow and the typical corner
     - repaired at slow and fast only
     - The sign-off's typical corner passes (+8.0 ps hold in func) without
       the flow having looked at it.
   * - SRAM power at the grade's clock
     - 8.46 mW not counted
     - The sign-off loads the SRAMs at the locked figures of the standard
       grade's clock; the grade's routed IR run takes the scaled ones.
   * - the bench's fixed ADC phases and the ``regs`` run
     - listed as B1 and B2
     - The bench is locked (*Wetaskiwin-BRC design review*).
   * - the closing list of the grade
     - holds for one routed database
     - It names the routed database's buffers, so any change ahead of the
       ECO stage needs it written again with ``eco/brc_top/port_hold.py``.
   * - unchanged from release 1.2
     - 
     - Scan capture is not signed off, the SRAMs are typical-only with no
       layout, DRC runs on sampled windows, and the same mutants survive.

Release 1.2
-----------

Release 1.2 is release 1.1's routed top after a metal-only ECO, with the
lane of 1.1 unchanged. Two things change for software. A host write to
``STATUS`` with bit 0 set clears ``bad_headers``, so that a host can count
configuration errors over a window of time, and ``ID`` reads 0x4252_4302,
whose bits 7:0 give the revision (*Wetaskiwin-BRC interface*, sections
*Address map* and *Register timing*). A driver that compares the whole
``ID`` word with 0x4252_4301 must be changed to compare bits 31:8, and
software that writes packets over address 0x0001 must be checked, since
such a word with bit 0 set now clears the count.

It was built from commit ``cb0a723`` in run 28: ``make signoff`` from a
clean clone with an empty ``build/``, then ``signoff run --release`` on
that build for the lane, the released top and the ECO'd top, then ``make
handoff``. Releases 1.0 and 1.1 stay buildable from their commits,
``deac162`` and ``063d8b4``.

What changed
~~~~~~~~~~~~

- **RTL and bench (patch).** ``eco/brc_top/status_clear.patch`` changes the
  configuration block (``brc_cfg.sv``): the new ``ID`` value and the clear,
  decoded from the data word, the packet's address and bit 0 of the word.
  It adds the bench run ``+test=status_clear`` and changes the bench's ``ID``
  checks. Make applies it to a copy of ``rtl/`` and ``tb/``, so the sources
  in the repository still build release 1.1's layout.
- **Layout (change list).** ``eco/brc_top/status_clear.eco`` wires 11 spare
  gates and one spare tie cell into the released top (run 27). The clear
  reuses the decodes that synthesis had built and enters the count through
  the count's own reset gates. ``ID`` bit 0 takes a tie to 1 in place of
  the readback's address term, and bit 1 takes that term through a spare
  NAND. No cell was added, removed, resized or moved, and no register was
  added, so the scan chains are those of 1.1.
- **Review.** Rows R19 to R23 of *Wetaskiwin-BRC design review* come from a
  review of the change against the requirements, the interface and the plan
  alone. They fixed the interface's statement of the clear's timing,
  documented the write-back of an even count, the ``ID`` change for old
  drivers, the meaning of the revision field and the scan chains.
- **Bench of 1.1.** The simulator's runs of the bench bind a checker into
  each SRAM port, which fails a gated clock that rises in a cycle in which
  its port is not enabled, or that does not rise in a cycle with
  ``scan_en`` at 1, and the new run ``+test=scan_gates`` holds ``scan_en``
  at 1 (run 26). A sign-off fault that holds a skew buffer's read gate open
  is caught by them.
- **Hand-off.** The hand-off carries the ECO'd top, and its spares list
  leaves out the spares that the change wired.

Spares used
~~~~~~~~~~~

The clusters stand beside the configuration block's registers: 39 and 40
among them, 31 and 47 one cluster row away. Wire is the routed length of
the net that the spare drives. Slack is through its output, setup at the
slow corner and hold at the fast one, in ``func`` (run 27).

=====================  ===========  ========  ==========  =========
spare                  cell         wire um   setup (ps)  hold (ps)
=====================  ===========  ========  ==========  =========
``spare_39_nand2_a``   NAND2x1      0.09      158.6       134.6
``spare_39_nand2_b``   NAND2x1      0.86      54.6        128.0
``spare_39_nor2_a``    NOR2x1       12.51     54.6        128.0
``spare_39_nor2_b``    NOR2x1       12.70     239.6       111.1
``spare_31_nand2_a``   NAND2x1      12.59     239.6       113.4
``spare_31_nand2_b``   NAND2x1      12.82     245.8       111.1
``spare_47_nand2_a``   NAND2x1      0.54      54.6        111.1
``spare_47_nor2_a``    NOR2x1       25.27     54.6        80.5
``spare_40_nor2_a``    NOR2x1       7.81      54.6        80.5
``spare_40_inv_x1``    INVx1        6.08      84.3        87.0
``spare_40_nand2_a``   NAND2x1      3.29      74.0        59.9
``spare_40_tie_high``  TIEHIx1      9.47      constant    constant
=====================  ===========  ========  ==========  =========

The 34 nets that the list made or rewired hold 319.2 um of wire. The top
has 498 spare cells left, 397 logic cells (51 flops among them) and 101
tie cells, listed in ``handoff/spares/brc_top.spares.txt``. The lane keeps
its 220.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (run 28)
     - ``signoff run --release`` (run 28)
     - pending
   * - ``brc_lane``
     - SIGNOFF PASS, 28 checks, record equal to run 23
     - SIGNOFF PASS, 28 checks
     - none
   * - ``brc_top``, release 1.1's layout
     - SIGNOFF PASS, 30 checks, record equal to run 24
     - SIGNOFF PASS, 30 checks
     - none
   * - ``brc_top_eco-status_clear``, the ECO'd top
     - SIGNOFF PASS, 31 checks, record equal to run 27
     - SIGNOFF PASS, 31 checks
     - none

``make signoff`` ended with exit 0 in 85 minutes, with the project's eight
checks of the ECO'd top passing, its own IR run within its limits and the
layer comparison passing. The three final layouts have the checksums of
runs 23 and 27. ``signoff/pending`` is empty. The ECO'd top's sign-off
keeps its ``[frozen]`` table (ports, placement, base layers, clock tree,
pins, pin order, outline, 7 of 7) and proves the ECO'd netlist equal to the
patched sources' synthesis. The project's own equivalence check, with the
lane's settings, proves the same, and finds the released netlist not equal
to the patched sources. The commits after ``cb0a723`` up to the one that
adds this section change documents, run records, CI's steps and one make
target of the checks (``make check-bench-eco``), and no input of ``make
signoff``.

Timing before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the top's sign-off in ps, release 1.1 (run 24) and release
1.2 (run 27):

==================  =============  =============  ============  ============
mode, corner        setup, 1.1     setup, 1.2     hold, 1.1     hold, 1.2
==================  =============  =============  ============  ============
func, slow          +35.8          +35.1          +32.6         +32.6
func, typical       +151.4         +151.3         +20.8         +20.8
func, fast          +209.1         +208.5         +10.7         +10.7
shift, slow         +266.9         +266.9         +32.6         +32.6
shift, typical      +375.0         +375.0         +20.8         +20.8
shift, fast         +431.8         +431.8         +10.7         +10.7
==================  =============  =============  ============  ============

The 0.7 ps of setup lost at the slow corner is on the input
``cfg_in_data[21]``, whose budget counts from the mean clock arrival, which
moved a little where the router reworked wires beside the change. The worst
path through the new logic keeps 54.6 ps of setup and 59.9 ps of hold. The
project's flat timing of the whole block gives +36.8 ps of setup and
+4.6 ps of hold in ``func`` (fast) as in 1.1, and none of the worst paths of
either mode at either corner passes through a net that the change touched.

Layer comparison
~~~~~~~~~~~~~~~~

``make check-gds-layers`` compares the GDS of 1.1 and 1.2 cell by cell.
Only the top cell's own shapes differ, on M1 to M7 and V1 to V6, so the
change needs new masks for those layers alone (run 27):

::

  19/0      M1                 metal     3633738    3633744        46        52
  20/0      M2                 metal     2699123    2699213       234       324
  30/0      M3                 metal     1924865    1924990       242       367
  40/0      M4                 metal      693975     694068       120       213
  50/0      M5                 metal      300543     300626        30       113
  60/0      M6                 metal       82376      82407         3        34
  70/0      M7                 metal       36342      36348         0         6
  gds layers: PASS, only metal and via layers differ

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - run
   * - top's sign-off, setup / hold
     - +35.8 / +10.7 ps
     - +35.1 / +10.7 ps
     - 24, 27
   * - flat timing, setup / hold (``func``)
     - +36.8 / +4.6 ps
     - +36.8 / +4.6 ps
     - 23, 27
   * - top power on the workload
     - 181.06 mW
     - 181.06 mW
     - 24, 27
   * - static IR drop, VDD / VSS
     - 1.65% / 1.27%
     - 1.65% / 1.27%
     - 24, 27
   * - core_clk insertion, skew in a lane / across the hierarchy
     - 546.8 ps, 23.3 / 57.5 ps
     - 546.8 ps, 23.3 / 57.5 ps
     - 23, 27
   * - worst offset against the schedule
     - 15.3 ps
     - 15.3 ps
     - 23, 27
   * - hold buffers, lane / top
     - 3.73% / 5.56%
     - 3.73% / 5.56%
     - 23, 27
   * - routed wire of the top
     - 628,299 um
     - 628,442 um
     - 24, 27
   * - mutants, top (control)
     - 96.7% (95%)
     - 96.7% (95%)
     - 24, 27
   * - coverage, top lines / branches
     - 99.9% / 99.5%
     - 99.9% / 99.5%
     - 24, 27
   * - spare cells of the top left
     - 510
     - 498
     - 23, 27
   * - ``ID``
     - 0x4252_4301
     - 0x4252_4302
     - 27

Hand-off
~~~~~~~~

``make handoff`` in run 28 wrote ``build/handoff`` with its manifest of
sha256 checksums (42 files). The committed text views in ``handoff/`` equal
the ones that run 28 built. The top's files are those of the ECO'd top. The
lane's layout files have the checksums of release 1.1, and its spares list
differs from 1.1's in its header line alone. The top's timing tables at the
fast corner read up to 3.7 ps less on the ``cfg_*`` and ``out_*`` outputs
than 1.1's, because the constraints count the port budgets from another
reference register, which the ECO's wires made the nearest to the mean
arrival. The sign-off, which places the budgets itself, reads 0.5 ps more
there. The top's files in run 28:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``odb/brc_top.odb``
     - ``41d646b38a63abb2e08882149ea5145fa9e0f85bc63424b593e0e8d409553b28``
   * - ``def/brc_top.def``
     - ``4ab2a6b53269bae1a70c05d17b6efd40d7e5e7fa358c124a877ae7281ad27470``
   * - ``gds/brc_top.gds``
     - ``8885249cbd1cd219b5fd6729f4c367aa0a05650d8d577096d35d8409bfc7116c``
   * - ``netlist/brc_top.v``
     - ``94fe7401deef13acae6f865c32c1114355ac960344fd1b1655cac3ba11e610b0``
   * - ``netlist/brc_top.pg.v``
     - ``52ba505928afccd9a2e2a377886179282b97250c629ebfc303edb45441aea8dd``
   * - ``spef/brc_top.slow.spef``
     - ``7f2f7aa5d01cef1aa45c266e8918bfa52c56872b36e0774200e9b02003b162c4``
   * - ``spef/brc_top.typical.spef``
     - ``a3972e065f8b3c564cf9d7461e88577af61763695f395706b7c5c0a444ccf531``
   * - ``spef/brc_top.fast.spef``
     - ``14dfda8e1b9947b4399433689774d90851e98e5ab54a3b41320f093f2f4cd7ad``
   * - ``timing/brc_top.timing.txt``
     - ``057070985d20e5f48b11681b382ea344233f2c27556316ee9fded311fad2c46e``
   * - ``spares/brc_top.spares.txt``
     - ``be8ee54690338dc01b0c8cc6c616c06daf166327fc998ec053850e87579a784c``
   * - ``offsets/brc_top.offsets.txt``
     - ``c9e25df6e12aef1e5f33c11c81e97742c9f6f71fe95a51163b4145024078a0df``
   * - ``offsets/brc_lane.offsets.txt``
     - ``9dc4cfd62f37f5bf707b78cd914d40957a49d22551ff47373da11bbfd9e91fe9``
   * - ``power/brc_top.power.txt``
     - ``c10c791b6b156e02bcba11e8ab180945c77357a4e62b616c758b09f9f8e482de``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - SRAM clock checkers in the sign-off's bench
     - not there
     - The sign-off's bench may not reach inside the design, so the
       checkers that watch each SRAM port's gated clock run in the
       simulator's runs of the bench only, on the RTL of 1.1 (``make
       check-bench``, run 26) and on the patched sources (``make
       check-bench-eco``). They are not run on the netlists, and a shift
       with ``scan_mode`` at 1 is not checked at the SRAM pins.
   * - flat timing hold at the fast corner
     - +4.6 ps
     - Unchanged from 1.1, on the output path from
       ``u_cfg.cfg_out_data[19]`` to its port, 6 ps under the top's
       sign-off alone, within what the lanes' flat clocks take. No net of
       the ECO is on it.
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are signed off.
   * - SRAM timing, power and layout
     - estimates, empty cells
     - The kit's SRAMs have a typical timing view only and no layout.
   * - surviving mutants
     - top 1 of 30, control 1 of 20
     - The inverted bit of channel 0's skew-buffer word
       (``brc_align.sv:71``) cannot reach a port, and a lane's reader
       held running (``brc_adc_fifo.sv:149``) shows in no run. The bench
       assertions cover the first in the bench's own runs.
   * - the clear's own cycle
     - read-back only
     - The bench sees the clear at cycle a + 2 through a header dropped in
       cycle a + 1, whose count would meet a later clear, not by a direct
       read of the register's edge.

Nothing is pending in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 is the block's first power recovery, on the outline, clocks and
targets of release 1.0. Each SRAM port is now clocked only in the cycles in
which it is enabled, which takes the top from 220.5 to 181.1 mW on the
workload, and the grid between the skew buffers is denser, which takes the
top's worst static drop from 2.46% to 1.65%. It was built from commit
``063d8b4`` in run 25: ``make signoff`` from a clean clone with an
empty ``build/``, then ``signoff run --release`` at both levels on that
build, then ``make handoff``. This section was added in commit
``38b7e12``. Release 1.0 stays buildable from its commit ``deac162``.

What changed
~~~~~~~~~~~~

- **SRAM clock gates (RTL).** The kit's SRAM views charge their clock pins'
  power on every edge whatever the enables do, 62.8 mW of the top's
  220.5 mW in release 1.0 (run 21). Each SRAM port now has a clock gate
  (``brc_clock_gate``) enabled by the port's enable. ``scan_en`` holds every
  gate open, so in scan shift each SRAM is clocked on every edge as before
  (*Wetaskiwin-BRC interface*, section *SRAMs in scan test*). This is the
  RTL's only change since the freeze, and the lane's RTL did not change.
- **Memory clocking in the flow.** Each gate is swapped for the kit's
  strongest gate and placed beside its pin, and the offset is measured at
  the pin. The skew buffers' gates hang on a branch of their own, fed ahead
  of the register tree's root, since no level below the root reaches them
  early enough (run 23).
- **Offsets set on the routed wires.** A stage after routing times the
  routed top on extracted wires, finds each memory's gates from the skew
  schedule's pins and writes the delay-stage changes that bring it to its
  schedule, ahead of the closing change list. The closing list of 1.0 named
  three clock-tap instances of that layout. It now holds no statement: the
  offsets come from the stage, and the routing stage's hold repair, which
  sees both modes, leaves no shift-mode miss to repair (run 23).
- **Grid.** The rows between the two skew-buffer columns take two more
  pairs of M5 and M7 straps (run 22).
- **Power report.** ``make check-power-groups`` splits each level's
  sign-off power by group, with each SRAM port's access share (run 21).

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (run 25)
     - ``signoff run --release`` (run 25)
     - pending
   * - ``brc_lane``
     - SIGNOFF PASS, 28 checks, record equal to run 23
     - SIGNOFF PASS, 28 checks
     - none
   * - ``brc_top``
     - SIGNOFF PASS, 30 checks, record equal to run 24
     - SIGNOFF PASS, 30 checks
     - none

``make signoff`` ended with exit 0 in 50 minutes, with the project's seven
checks of the routed design passing and the routed top's own IR run within
its limits. Both layouts equal runs 23 and 24 (the same final DEF at both
levels). ``signoff/pending`` is empty. The commits after ``063d8b4`` up to
``38b7e12`` change documents and run records only.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are of run 19, equal to run 18. Release 1.1's are of
run 24, the recorded sign-off of the layout of run 23, and run 25 gave the
same. The lane did not change, and its figures are those of 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - top power on the workload (``func``, typical)
     - 190 mW for 1.1
     - 220.5 mW
     - 181.1 mW
   * - lane power on the workload
     - no higher than 1.0
     - 10.89 mW
     - 10.89 mW
   * - SRAM models' power (8 skew buffers, 4 coefficient, 2 correlation)
     - none set
     - 47.0, 11.9, 6.0 mW
     - 24.1, 0.53, 0.49 mW
   * - static IR drop, top (VDD, VSS)
     - 2.5%, and 2.0% for 1.1
     - 2.46%, 1.79%
     - 1.65%, 1.27%
   * - IR drop at the lanes' pins with the lane's own
     - 3%
     - 1.35%, 1.37%
     - 1.35%, 1.37%
   * - setup, slow corner, ``func`` / ``shift``
     - >= 0
     - top +17.3 / +291.9 ps
     - top +35.8 / +266.9 ps
   * - hold, fast corner, ``func`` / ``shift``
     - >= 0
     - top +12.0 / +12.0 ps
     - top +10.7 / +10.7 ps
   * - flat timing: setup, hold ``func``, hold ``shift``
     - >= 0
     - +25.0, +11.1, +13.8 ps
     - +36.8, +4.6, +10.7 ps
   * - ``core_clk`` insertion from the top pin / inside a lane / ``adc_clk``
     - 600 / 350 / 350 ps
     - 554.2 / 270.4 / 327.4 ps
     - 546.8 / 270.9 / 328.6 ps
   * - skew in a lane / across the hierarchy
     - 80 / 100 ps
     - 23.3 / 59.9 ps
     - 23.3 / 57.5 ps
   * - scheduled offsets against the schedule, both corners
     - 20 ps
     - 14.7 ps at the farthest, three taps set by hand
     - 15.3 ps at the farthest, every tap set by the flow
   * - hold buffers, share of cell area (lane, top)
     - 8%, 10%
     - 3.73%, 4.83%
     - 3.73%, 5.56%
   * - SLVT share
     - 35%
     - 0% at both levels
     - 0% at both levels
   * - mutants (control), top
     - 85% (70%)
     - 93.3% (95%), 96.7% after run 20
     - 96.7% (95%), three of the 30 on the new gates, all caught
   * - latency, samples per cycle
     - 21 cycles, 2
     - 18, 2
     - 18, 2
   * - die area (lane, top)
     - 4,587, 95,361 um2
     - 4,586.1, 95,360.2 um2
     - 4,586.1, 95,360.2 um2

The scheduled offsets of the top and what each buys are tabled in
``constraints/brc_top.skew.tcl`` (run 23). The skew buffers' fast offsets
come out at -30 ps against -44 ps scheduled, 14 to 15 ps later, because
their branch is mostly wire and hardly shortens at the fast corner. Their
inputs keep 11 to 12 ps of hold at the fast corner as built, write and
shift included.

Hand-off
~~~~~~~~

``make handoff`` in run 25 wrote ``build/handoff`` with its manifest of
sha256 checksums (42 files). The committed text views in ``handoff/`` equal
the ones that run 25 built. The lane's files have the checksums of release
1.0 but for its offset table, whose flat paths out through the top moved by
up to 5 ps. The top's GDS is now written without time stamps, so a rebuild
gives the same file. The top's files in run 25:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``odb/brc_top.odb``
     - ``b9c70f5dae1d60a4d6ed16518fa3d58997479537a529df980f2a10b34624e699``
   * - ``def/brc_top.def``
     - ``6680597e977e8f28f3cdc68cc5b6b23a79bb46d81b5e8a3fc71cf17535757f21``
   * - ``gds/brc_top.gds``
     - ``0bdaa4f42d0f2937c0b8616e25af2d000efef653bba448a2784e37684aeba29c``
   * - ``netlist/brc_top.v``
     - ``9c02cfe46af8c3a1567f57932902e5bfeaf2e0e2b4e9328453f2f1c60186d3bf``
   * - ``netlist/brc_top.pg.v``
     - ``3489f785b1a93f9203802c4a7398881881944a137981db28f30b6b8c0705e3ca``
   * - ``spef/brc_top.slow.spef``
     - ``dbc4c6ca28d5cb7dc8d2411771e0c75c6c90dfcc42ec0f058ebc702e01141ef8``
   * - ``spef/brc_top.typical.spef``
     - ``f8d69ebf82a11d069c9213ddbcfe934040143d8c149fe104920a28f0347ce745``
   * - ``spef/brc_top.fast.spef``
     - ``f8923d7b1cd9b0bd3908986c4e8496957f0c9a24bfa0c89220fe114a996cd306``
   * - ``offsets/brc_top.offsets.txt``
     - ``76202a76d6d2f2a427f10f4459c1e03bff1e43fbf2539b6fd2a2fe951da7d264``
   * - ``offsets/brc_lane.offsets.txt``
     - ``be5767b41bacced8fa854dcff707becf4aa95af8fef957b6771274d00f671651``
   * - ``power/brc_top.power.txt``
     - ``633f936da3d241278ec5191f9fbbd92da3ae76ff6e526d4c79f8c70a2bbb2d89``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - tests of the gates
     - none added
     - The bench is locked for this release. A gate enable held high is
       invisible at the ports, since the SRAM's own enable still holds its
       word, and no run or assertion checks that the SRAM clock stops. A
       bench assertion on the gated clocks should come after the release.
   * - flat timing hold at the fast corner
     - +4.6 ps
     - The top's own worst hold in flat timing is 6 ps under the top's
       sign-off alone (+10.7 ps), within the 4 to 6 ps that the lanes'
       flat clocks are known to take.
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are signed off. In a capture
       cycle the SRAM gates follow the ports' enables.
   * - SRAM timing, power and layout
     - estimates, empty cells
     - The kit's SRAMs have a typical timing view only and no layout. Their
       power is their Liberty model's on the workload plus the
       specification's figure, 48 mW of the top's 181.1 mW.
   * - surviving mutant
     - top 1 of 30
     - The inverted bit of channel 0's skew-buffer word
       (``brc_align.sv:71``) cannot reach a port. The bench assertion of
       run 20 covers it in the bench's own runs, not in the mutant run.

Nothing is pending in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 hands the chip team ``brc_top``, the band-interleave recombiner
as one hard macro, with its eight placed copies of the hardened lane
``brc_lane``. It was built from commit ``deac162`` in run 19: ``make
signoff`` from a clean clone with an empty ``build/``, then ``signoff run
--release`` at both levels on that build, then ``make handoff``. This note
was added in commit ``968dca1``. That commit and the ones
between it and ``deac162`` change documents, pictures, the run records and
a make target for the IR maps, and no input of any stage of the build.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (run 19)
     - ``signoff run --release`` (run 19)
     - pending
   * - ``brc_lane``
     - SIGNOFF PASS, 28 checks, record equal to run 18
     - SIGNOFF PASS, 28 checks
     - none
   * - ``brc_top``
     - SIGNOFF PASS, 30 checks, record equal to run 18
     - SIGNOFF PASS, 30 checks
     - none

``make signoff`` ended with exit 0 in 53 minutes, with the project's seven
checks of the routed design passing and the routed top's own IR run within
its limits. ``signoff/pending`` is empty.

Exit criteria
~~~~~~~~~~~~~

1. Sign-off in both modes at every level. Both levels pass their whole
   sign-off and the release run, in the ``func`` and ``shift`` modes at the
   slow, typical and fast corners (run 19).
2. Every scheduled offset within 20 ps of its schedule, and hold-buffer
   area within budget, at both corners. The farthest offset is 14.7 ps from
   its schedule (a correlation RAM at the slow corner, ``make
   check-offsets``). Hold buffers take 3.73% of the lane's cell area against
   8% and 4.83% of the top's against 10%, the same cells at both corners
   (run 19).
3. Two samples per cycle per channel and the latency bound on the sustained
   workload. The bench's workload run gives 2 samples per cycle on every
   channel and 18 cycles from the FIFO read to the channel output against
   21, in RTL and at gate level (the sign-off's ``bench``, ``gatesim`` and
   ``goals`` checks, run 19).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - run
   * - setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV)
     - >= 0
     - lane +40.2 ps, top +17.3 ps
     - 19
   * - hold, both modes, every corner
     - >= 0
     - lane +6.2 ps, top +12.0 ps
     - 19
   * - flat timing across the hierarchy
     - >= 0
     - setup +25.0 ps, hold +11.1 ps (``func``), +13.8 ps (``shift``)
     - 19
   * - samples per cycle per channel, latency
     - 2, 21 cycles
     - 2, 18 cycles
     - 19
   * - ``core_clk`` insertion from the top pin / inside a lane / ``adc_clk``
     - 600 / 350 / 350 ps
     - 554.2 / 270.4 / 327.4 ps
     - 19
   * - skew in a lane / across the hierarchy
     - 80 / 100 ps
     - 23.3 / 59.9 ps
     - 19
   * - scheduled offsets against the schedule
     - 20 ps
     - 14.7 ps at the farthest
     - 19
   * - hold buffers, share of cell area
     - lane 8%, top 10%
     - 3.73%, 4.83%
     - 19
   * - SLVT share
     - 35%
     - 0% at both levels
     - 19
   * - static IR drop, top (VDD, VSS)
     - 2.5%
     - 2.46%, 1.79%
     - 19
   * - static IR drop, lane (VDD, VSS)
     - 0.5%
     - 0.17%, 0.17%
     - 19
   * - IR drop at the lanes' pins with the lane's own
     - 3%
     - 1.35%, 1.37%
     - 18
   * - DRC, LVS, router violations
     - 0
     - 0 at both levels
     - 19
   * - coverage, lines and branches
     - 90%
     - lane 100% and 100%, top 99.9% and 99.5%
     - 19
   * - mutants (control)
     - 85% (70%)
     - lane 90.0% (85%), top 93.3% (95%)
     - 19
   * - die area
     - lane 4,587 um2, top 95,361 um2
     - 4,586.1 and 95,360.2 um2
     - 19
   * - power on the workload, typical corner
     - none set
     - lane 10.89 mW, top 220.5 mW with the lanes
     - 19

The cell estimates of the requirements (27,000 a lane and 15,000 of the
top's own) stand corrected in the plan's *Size* section: 19,574 routed cells
a lane and 55,384 of the top's own, spare cells included.

Hand-off
~~~~~~~~

``make handoff`` wrote ``build/handoff`` with its manifest of sha256
checksums (``MANIFEST.sha256``, 42 files). The text views, which the
sign-off holds to the build under ``[[rebuilt]]``, are committed in
``handoff/``: the lane's LEF and its Liberty at the slow, typical and fast
corners, the constraints of each level by mode and corner, the skew
schedules, the timing tables by mode and corner, and the spare cells. Each
committed view equals the one that run 19 built. The databases, GDS,
netlists and parasitics are not committed. Their checksums in run 19:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``odb/brc_lane.odb``
     - ``8b087f5e5edc9f9a8399db2268ae36fc624dec507672365900d89835baea70a7``
   * - ``def/brc_lane.def``
     - ``e0f8dadd00936a8fa43cf23c4ff717c7dd743c264239431caeadd1a473f8716d``
   * - ``gds/brc_lane.gds``
     - ``ff0aeb0fcd0a5875b7fac948468c719ebf6c62eb82e8e1e696d5d4b17e3608ed``
   * - ``netlist/brc_lane.v``
     - ``ec46ae3b4c62ef99b2b6004ddfa4fbe1c0687877cd1b24745594fe2597233b73``
   * - ``netlist/brc_lane.pg.v``
     - ``52d7f20d839aa885ff8fd3f2a0b6a67e96c1dda83d30f9ef1b9592437cc8b8c0``
   * - ``spef/brc_lane.slow.spef``
     - ``2b4ea115d51fbe3c4ec68a0c7326bd65ef85124d6c5b45957fcb8be3c7da5732``
   * - ``spef/brc_lane.typical.spef``
     - ``633945bc5ab82c79264e8200bf3b74417e341ce222b51ebab18437610420f063``
   * - ``spef/brc_lane.fast.spef``
     - ``48205b76544235569cc4940a7059d6e64e719b08b91c3e1d4220a83b8bdd1625``
   * - ``offsets/brc_lane.offsets.txt``
     - ``1eabacfba1b393175a4561b8764a52dee0208a13c2c5a719114b4572540196e1``
   * - ``odb/brc_top.odb``
     - ``9c5c5b5005045ac62a3a54fab557a81c93797bfd37893a201af0e36938aea22e``
   * - ``def/brc_top.def``
     - ``919a6b91ae3adb8b7cf3c5a32225612c2957918ccf47b1b6c4f5fb6dd6d5f88d``
   * - ``gds/brc_top.gds``
     - ``d2ccbedd0ee14940c0a2aef033a5f95c0d53ab32a5df6c207875cfda1f962404``
   * - ``netlist/brc_top.v``
     - ``bc00f8827976b4ddb5faae1226cccb9672bb1f45c9ad9fcb322d1c4057f847ce``
   * - ``netlist/brc_top.pg.v``
     - ``69278225d46317b6e7287e5e7c26bea8d06eb59d5d9d40c3fada2eea124817c6``
   * - ``spef/brc_top.slow.spef``
     - ``b00f5011072abd2977987944c065cc5c97f6ea53055b78915331a337818f2626``
   * - ``spef/brc_top.typical.spef``
     - ``81016670c5bb194a320c74af8036fd35f01b2c368299bf6372a279a17bd01931``
   * - ``spef/brc_top.fast.spef``
     - ``85c6d98c38a2db70396590d2179a9a95d42399de8863faff4c89bbc721f68ea3``
   * - ``offsets/brc_top.offsets.txt``
     - ``acd189c5dc8eddade505e5570ba4f6e07262127931280d327b592f924f580edc``
   * - ``power/brc_top.power.txt``
     - ``fb796789c6fa208fc7625a3ed7b1fbb248688af702a09d5d2ad15668c10b811e``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

The chip team's guide to placing and clocking the block, its pins, supply,
scan and spare cells is *Wetaskiwin-BRC integration guide*.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - static IR drop on VDD at the top
     - 2.46% against 2.5%
     - The margin is 0.04 points, at a clock buffer between the north skew
       buffers. The SRAMs load the grid with their Liberty power and the
       specification's figure added, so an SRAM that draws more would take
       it.
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are signed off.
   * - SRAM timing and layout
     - estimates, empty cells
     - The kit's SRAMs have a typical timing view only and no layout, so
       every path through them is an estimate and the chip's DRC and LVS
       must merge their GDS.
   * - top GDS checksum
     - differs between builds
     - The top's GDS records carry the time they were written, so a rebuild
       gives the same layout under another checksum. The lane's GDS does
       not.
   * - surviving mutants
     - lane 3 of 30, top 2 of 30
     - The lane's three FIFO survivors change nothing the ports can show,
       which the bench's bound assertions check (run 14). The top's two,
       an inverted bit of channel 0's skew-buffer word
       (``brc_align.sv:70``) and an inverted tone compare in the
       correlator (``brc_corr.sv:140``), have no test that catches them
       yet. They stand as misses of the bench.

Nothing is pending in ``signoff/pending``.
