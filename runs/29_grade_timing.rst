Run 29: release 1.2 timed at 800 ps
===================================

The 1.25 GHz grade runs ``core_clk`` at 800 ps and ``adc_clk0..7`` at
1600 ps with the function of release 1.2. Before any layout of the grade is
judged, the plan needs to know where the released design stands at that
period and how each class of path will close. This run timed the routed
lane and the ECO'd routed top of release 1.2 with the grade's constraints
(``constraints/1g25/``), and read the grade's first placed databases and
the reports of its stages. Nothing was laid out and nothing was signed off.
The run used commit ``3899053`` with ``make GRADE=1g25 grade-paths``.

What was timed
--------------

The lane and the top are the sign-off runs' netlists and extracted
parasitics of run 27 (the lane's of run 23), which are those of the final
DEFs of release 1.2. Each was timed in a session of its own for each mode
and corner, setup at the slow corner and hold at the fast one, in three
ways:

- the lane alone, with ``constraints/1g25/brc_lane.MODE.sdc``, whose port
  budgets keep the 40/60 split (320 ps in the lane, 480 ps to the top);
- the top with each lane as its released Liberty view, as the top's
  sign-off times it;
- both flat, as ``checks/flat_timing.tcl`` does, with the lane's own
  exceptions applied at each instance.

The grade's placed databases (``build/brc_lane_1g25/place.odb`` and
``build/brc_top_1g25/place.odb``) were timed the same way with ideal clocks
and parasitics estimated from placement. Their stage keys hold the files
of commit ``50dbf1d``.

``checks/grade_paths.tcl`` puts every endpoint whose worst path is within
200 ps of failing setup (100 ps for hold) into a class of
``checks/path_classes.tcl`` by its worst path, and the run fails if any
endpoint has none. For the worst path of each class, of each port and of
each selection (the paths into and out of three offsets' sinks, and four
one-cycle loops), it gives the cells, the wires, the hold buffers and the
clock arrivals, and times the same path again with every cell but the hold
buffers swapped to its SLVT twin. ``checks/offset_slack.tcl`` gave the
slack around each scheduled offset with the grade's period. Every session
ran on four threads. A second run of the target gave the same tables byte
for byte, in 2.3 minutes, and so did a third at commit ``804add0``, which
only moved the codes of the timer's notes on the lanes' views into
``tools/``.

Results
-------

Every register-to-register setup slack is that of release 1.2 less
141.2 ps, and hold does not move, since the period enters neither. The
lane's port paths lose 56.5 ps, the difference between 40% of the two
periods. The worst setup slack is -101.0 ps in the lane, at the
multiplier product ``u_fir.active_taps[2][3]`` to
``u_fir.products_odd[2][23]`` (+40.2 ps in the lane's sign-off of run 23),
-105.2 ps in the top's own timing and -104.4 ps flat, both at
``cfg_in_data[21]`` into ``u_cfg.in_data[21]``. 413 of the lane's
endpoints fail setup, 939 of the top's and 4,273 flat. Shift mode keeps
more than 180 ps of setup everywhere. The worst hold at the fast corner is
+6.4 ps in the lane (shift, a scan chain, +6.2 ps in its sign-off), and
+10.7 ps in the top and +4.6 ps flat (``cfg_out_data[19]``), as in run 27.

Some lines of ``build/grade_paths/summary.txt``:

::

  class                                      lane    top     flat    placed lane  placed top  placed flat  failing  with SLVT  cells ...
  crossover FIR                              -101.0  -       -101.0  -80.1        -           -80.1        251      +8.2       25 ...
  configuration inputs                       -       -105.2  -104.4  -            +22.0       +22.0        35       -63.4      3 ...
  skew-buffer read into the output register  -       -91.5   -91.5   -            +27.6       +27.6        88       +61.4      21 ...

  NCO accumulator, own loop          -50.3  +106.7     24     lane reg u_mixer.acc ...
  skew-buffer read        -70        -68.5 to -60.0  -58.9  -91.5  -150.4  -5.6          -159.1         -164.7 ...
  top    configuration inputs   34     -105.2 cfg_in_data[21]  +35.9 cfg_in_data[5]    +19.4 cfg_in_data[5]    -58.4 cfg_in_valid     -77.7 ...

The classes, at the slow corner in functional mode (the top's own timing,
flat where it is worse), with each class's worst path timed again with
SLVT on its cells:

=========================================  ======  ======  ==============================
class                                      slack   SLVT    failing endpoints
=========================================  ======  ======  ==============================
crossover FIR                              -101.0  +8.2    251 a lane
half-band                                  -99.4   +22.6   59 a lane
NCO mixer and trim                         -98.1   +10.8   81 a lane
NCO accumulator                            -99.0   +19.2   21 a lane
NCO accumulator, paths in                  -81.8   +71.4
NCO accumulator, own loop                  -50.3   +106.7
lane inputs from the top (lane's 320 ps)   -1.1    +59.2   1 a lane
lane outputs to the top (lane's 320 ps)    +65.8   +108.8  none
configuration inputs                       -105.2  -63.4   35
configuration outputs (flat)               -78.6   -2.2    14 (1 in the top's own timing)
channel outputs (flat)                     -73.9   +20.7   2 (1 in the top's own timing)
ADC inputs (flat)                          -38.9   +54.9   2
skew-buffer read into the output register  -91.5   +61.4   88
skew-buffer read address and enable        -58.9   +179.1  4
lane samples into the top                  -40.1   +72.7   39
lane status into the top                   -54.5   +72.7   4
coefficients and gains into the lanes      -57.0   +75.0   52
NCO settings and controls into the lanes   -64.4   +92.3   122
correlator accumulators                    -100.5  +85.0   78
correlator accumulators, own loop          -83.4   +102.9
correlator tone phases                     -98.7   +101.7  161
correlator tone phases, own loop           -91.8   +102.5
trim loop                                  -94.2   +94.2   119
trim loop partial sums, own loop           -86.6   +131.9
coefficient loader                         -78.3   +18.3   38
correlator                                 -93.2   +12.1   124
configuration and status registers         -75.0   +181.4  74
=========================================  ======  ======  ==============================

A class's slack is that of its worst endpoint's worst path, and the own
loops and the paths in come from selections of their own. SLVT on the
whole worst path brings every class to 0 or above but the configuration
inputs and, flat, the configuration outputs (-2.2 ps), and the lane's
datapath, the correlator's products and the coefficient loader by 8 to
23 ps only. The grade's placed lane reads -80.1 ps at the same
multiplier with ideal clocks, and the placed top has no failing endpoint
in its own timing (+1.1 ps into the lanes).

Offsets
~~~~~~~

The slack in and out of the three offsets that the plan budgets, as
built and with each sink's own offset taken out:

========================  =========  ==================  ==================  ==================
offset                    scheduled  in / out, built     sum, built          sum, balanced
========================  =========  ==================  ==================  ==================
skew buffers' ``rclk``    -70 ps     -58.9 / -91.5       -150.4              -164.7
NCO accumulator           -30 ps     -81.8 / -99.0       -180.8              -184.4
trim loop partial sums    +40 ps     -93.9 / -27.7       -121.6              -128.2
========================  =========  ==================  ==================  ==================

Each built figure is the schedule table's of run 23 (run 18 for the lane)
less 141.2 ps, within the table's rounding. The balanced sums are lower,
because the worst path in and the worst path out end on different sinks,
whose built offsets differ by up to 19 ps. With SLVT on the worst path in
and the worst path out, the sums are +240.5, +90.6 and +247.5 ps.

Ports
~~~~~

Each port's setup at the slow corner in functional mode was set against
its hold at the fast corner in both modes. On the configuration inputs, the
setup path holds 127 to 189 ps of hold buffers at the slow corner, the
func hold exceeds the shift hold by 16.2 to 16.5 ps (22.6 to 23.0 ps flat),
and SLVT on the buffer, the selection and the port register loses 0.15 to
0.23 ps of hold at the fast corner for each ps of setup that it gains at
the slow one. The port registers' clock comes 73.9 to 81.2 ps before the
budget's reference register at the slow corner (setup) and 34.9 to 39.8 ps
after it at the fast one (hold, func), and no clock reconvergence credit
applies between the two. The 5% derates make 46.4 to 46.8 ps and 27.3 to
27.6 ps of these.

The grade's first layout
------------------------

Read from the stage reports of the grade's build:

=======================  ====================================  ==========================
stage, ps                lane                                  top
=======================  ====================================  ==========================
placement, ideal clocks  -79.4                                 +23.1
SLVT stage               +40.2, 2,944 SLVT (16.0%)             +40.1, 1,475 SLVT (3.2%)
clock stage, setup       +17.3                                 +3.4
clock stage, hold        +10.0 (fast)                          -47.5 (slow), -39.8 (fast)
routing repaired, setup  +3.1                                  -9.3
routing repaired, hold   +20.0 (fast)                          -18.8 (slow), -22.4 (fast)
final stage              +10.0, hold +13.2, 1,433 SLVT (7.2%)  not read
=======================  ====================================  ==========================

Every hold miss that the top's reports list is at a configuration input,
most of them against the scan clock and, after routing, 8 against the core
clock at the fast corner. The clock stage's repair, which may not choose
SLVT, changed the threshold voltage of 3,506 cells of the lane and 16,460
of the top, by its log, and the SLVT cells fell to 1,433 in the lane and
to 513 (1.1%) in the top.

Not checked
-----------

Hold was timed at the fast corner only, and the grade's first layout
shows the configuration inputs' shift hold worse at the slow corner. The
SLVT trials swap one path at a time and time that path alone, so they say
nothing of the SLVT share a whole class needs or of the paths that the
swap slows elsewhere. The windows' shares (0.55 for cells, 1.0 for wire)
are the plan's, not measured on each path, except the SLVT share above and
the hold buffers' 0.40 (69.0 of 173.8 ps on ``cfg_in_data[21]``). The top's
own timing, taken back to 941 ps, reads ``cfg_in_data[21]`` 0.9 ps better
than the sign-off of run 27 (+35.1 ps), and the cfg inputs' hold is 0.5 ps
(func) and 1.3 ps (shift) below the +36.4 and +20.7 ps that the plan
started from. Our sessions take the budgets from ``u_align0.staged[8]``
(slow) and ``u_cfg.g_lane[0].phase[10]`` (fast), the sign-off's from
registers of the coefficient loader, and we did not trace the difference
further. The top with the lanes as
views times ``adc_data*`` from the ADC clocks' source, since the top holds
no register of those clocks, so only the flat run measures that class. The
grade's top was being rebuilt while we worked. The copy read here stopped
after the ECO stage, and its final stage was not read.
