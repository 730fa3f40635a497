Run 13: timing evidence on the routed design
============================================

This run times the routed layout of run 10 again, without changing it. It
traces the hold miss that the ECO stage read and sign-off did not, compares
the sign-off's clock latency with the project's insertion figure, and
measures what each scheduled clock offset buys. The parasitics are those of
the top's and the lane's sign-off runs (runs 8 and 10) unless a row names
others. Every timing session loads one corner.

The ECO stage's hold miss
-------------------------

Before its repair, the ECO stage (``flow/brc_top/eco.tcl``) read a hold miss
of -19.7 ps in shift mode at the fast corner at
``u_align0.u_skew_ram_low.u_macro/wdata_in[46]``, launched by
``u_align0.staged[14]``. The top's sign-off (run 10) passes the same
endpoint with +20.9 ps. We timed the endpoint with each part of the stage's
set-up changed in turn:

=============  ===========================================  ==============  ========
layout         parasitics                                   corners loaded  hold
=============  ===========================================  ==============  ========
routed         extracted, not handed to the timer (stage)   slow and fast   -19.7 ps
routed         none read                                    slow and fast   -19.7 ps
routed         none read                                    fast            -19.7 ps
routed         extracted and handed to the timer            slow and fast   +21.9 ps
routed         extracted and handed to the timer            fast            +21.9 ps
final          final stage's SPEF                           fast            +21.9 ps
final          sign-off's ``FF.spef``                       fast            +20.9 ps
final          sign-off's ``SS.spef`` and ``FF.spef``       slow and fast   +20.9 ps
final          none read                                    slow and fast   -19.7 ps
=============  ===========================================  ==============  ========

The stage extracts the routed wires but never gives the extraction to the
timer, so every figure it prints, before and after the repair, is timed
without wire parasitics. The repair itself estimated wires from the
placement (the layout tool's messages are in ``tools/log_excerpts.rst``).
Without wires every clock arrives early, the launching register's by
134.0 ps and the memory's by 110.4 ps, and the path reads 41.6 ps short:

==============================  ===========  =========
fast corner, shift mode         no wires     extracted
==============================  ===========  =========
launch clock at ``staged[14]``  224.6 ps     358.6 ps
clock to ``wdata_in[46]``       51.1 ps      60.0 ps
capture clock at ``wclk``       257.6 ps     368.0 ps
reconvergence credit            22.2 ps      31.4 ps
slack                           -19.7 ps     +21.9 ps
==============================  ===========  =========

Loading both corners in one session changes nothing at this endpoint. The
port paths, whose budgets count from the mean clock arrival, move by 0.2 ps
(-0.4 ps with both corners, -0.2 ps with the fast corner alone, at
``cfg_in_data[25]`` on the routed layout). The memories' typical-only views
and their 10% derate do not enter the path, since the macro is its
endpoint and the hold check is not derated. The sign-off's extraction sets
the via resistances before it extracts, and reads 1.0 ps less slack than
the final stage's SPEF at this endpoint. The sign-off's figure is the right
one: the path meets hold by +20.9 ps and there is no miss to report.

The stage's other figures were also timed without wires. With the
extraction handed to the timer, the routed layout reads -0.4 ps at the fast
corner before any repair, at the port path that run 7 found in flat timing.
A scratch copy of the stage with that change repaired to its 15 ps margin
on extracted wires and added or resized 1,191 cells (1,027 hold buffers,
176 resized), with no router violation. Hold then read +48.6 ps slow and
+18.4 ps fast. That layout was not taken further, and neither its
hold-buffer share nor its sign-off was measured. The fix for the stage is
to read the extraction back before timing, as the final stage does. This is
the procedure that the scratch copy ran::

  proc extract_and_constrain {} {
    global platform_dir sdc_file stage_dir
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $stage_dir/eco.spef
    read_spef $stage_dir/eco.spef
    delete_clock [all_clocks]
    read_constraints $sdc_file
  }

With extracted wires the 15 ps margin costs far more than 31 cells, so the
margin should be chosen again with the fix. The ECO stage was not changed
here.

Clock insertion
---------------

The sign-off's ``clock_latency_ns`` of 635.1 ps and the project's 522.9 ps
measure different things:

=====================  =================================  ==========================================
                       sign-off ``clock_latency_ns``      ``make check-clock-figures``
=====================  =================================  ==========================================
clock and mode         ``scan_clk``, shift mode           ``core_clk``, functional mode
from                   the ``scan_clk`` pin               the ``core_clk`` pin
sinks                  the top's own 6,081 registers      all 22,023: the top's registers, the
                                                          memories' clock pins and the lanes'
                                                          registers, flat with the lane netlists
figure                 mean of the sinks                  latest sink
arrival                midway between early and late      late, with the 5% late derate
corner                 slow (the largest of all modes     slow
                       and corners)
=====================  =================================  ==========================================

In shift mode ``scan_clk`` reaches the core clock's multiplexer over its own
tree, 180 ps (early) to 204 ps (late) after the port at the slow corner,
where ``core_clk`` reaches it after 55 to 66 ps. The sign-off's figure is
therefore the mean ``core_clk`` arrival of the same registers (442.9 ps,
the sign-off's ``clock_arrival_core_clk_func_SS_ns``) plus 192.2 ps of
scan clock distribution ahead of the multiplexer. Held to 600 ps it would
fail for a reason that no change to the core clock's tree can mend, so it
does not measure the plan's limit. No sign-off limit is set on it.

The clock figures check now lists every kind of ``core_clk`` sink with its
latest insertion, and stops when the constraints carry no 5% late derate.
On this layout, slow corner, late derate 1.05:

===========================  ======  =========  =====================================
sinks                        count   latest     at
===========================  ======  =========  =====================================
macro clock pins             22      418.9 ps   ``u_align3.u_skew_ram_high.u_macro/rclk``
lanes' registers             15,920  494.1 ps   ``u_lane7/u_trim.gain[0]``
scheduled registers          199     522.9 ps   ``u_corr.accumulator[2][2]``
unscheduled registers        5,882   490.0 ps   ``u_cfg.g_lane[4].phase[15]``
===========================  ======  =========  =====================================

Every sink meets 600 ps, the latest with 77.1 ps to spare.

Skew schedule
-------------

``make check-offsets`` times the functional and the shift mode at both
corners with the lanes flat. For each entry of the two schedules it gives
the worst setup and hold slack of the paths into and out of its sinks, as
built and balanced, and checks that each sink lands within 20 ps of its
schedule and within 150 ps of the balanced arrival. Balanced slack adds each
sink's own offset back to its paths, as if the offset were taken out below
the last clock buffer that launch and capture share. Paths between two sinks
of one entry move at both ends and are left out. An offset is a sink's late
arrival less the mean late arrival of the unscheduled registers on the same
clock pin of its part. The flow's clock report also counts the scheduled
registers into that mean, which moves the top's offsets by about 1 ps, and
the lane's report takes midpoints on the lane alone (-33.0 ps there against
-34.7 to -40.9 ps here).

All four runs pass. Slack in ps as built / balanced, setup at the slow
corner and hold at the fast corner:

===================================  ===========  ==========  ========  =========  =======  ========  ==========
offset                               built slow   built fast  setup in  setup out  hold in  hold out  shift in
===================================  ===========  ==========  ========  =========  =======  ========  ==========
skew buffers' ``rclk``, -70/-44      -76 to -58   -48 to -32  101/160   70/8       37/-10   156/184   37/-10
skew buffers' ``wclk``, -70/-44      -76 to -59   -48 to -32  441/487   none       18/-26   none      18/-26
coefficient memories, -70/-44        -69 to -60   -45 to -37  132/178   337/277    28/-16   150/187   28/-16
correlation memories, -70/-44        -66 to -62   -50 to -38  106/156   202/139    37/-11   152/193   37/-11
correlator accumulators, +40/+22     24 to 46     11 to 26    87/56     643/680    20/32    18/3      20/32
trim loop's partial sums, +50/+28    33 to 44     18 to 26    91/51     95/129     20/42    28/11     20/42
lanes' NCO accumulators, -30/-17     -41 to -35   -25 to -21  39/68     49/8       26/4     22/40     26/4
===================================  ===========  ==========  ========  =========  =======  ========  ==========

The early memory clocks each hold their inputs: balanced, all four would
miss hold at the fast corner by 10 to 26 ps. The skew buffers' read clock
also buys 62 ps on the read path. The lanes' NCO offset buys 41 ps of setup
on the path out, which balanced would be the lane's worst at 8.4 ps. The
full figures, with the shift mode's setup and the slow corner's hold, are in
``build/checks/offsets/brc_top.offsets.csv`` and ``brc_lane.offsets.csv``,
and the two schedule files carry the table of their own entries.

Recommendations, not applied to the layout:

- The correlator accumulators' late offset buys 31 ps of setup on the paths
  in, which need none of it: balanced they keep 55.9 ps, above the top's own
  setup WNS of 53.0 ps. It costs 11.6 ps of hold on those paths at the fast
  corner and makes the accumulators the latest ``core_clk`` sinks (522.9 ps
  against 494.1 ps for the next kind). We would remove it. Its one gain is
  15 ps of hold on the paths out (18.5 ps built, 3.1 ps balanced), which
  hold repair would then have to give.
- The trim loop's partial sums fall short of their schedule: 33 to 44 ps
  against 50 at the slow corner and 18 to 26 ps against 28 at the fast one.
  As built the paths in keep 90.6 ps and the paths out 94.8 ps. Sizing the
  taps up to the full 50 ps would move about 10 ps from the paths out to
  the paths in and lower the worse of the two, so we would size the schedule
  to what is built, +40 ps slow and +22 ps fast, rather than the taps.
- The skew buffers' write clocks of channels 2 and 3 land 7 to 10 ps short
  of -44 ps at the fast corner (the flow's report). Sizing those taps to the
  schedule would give their write ports that much more hold than the 19.6 to
  30.9 ps that they keep.

What was not checked
--------------------

The balanced figures are worked out from the built paths, not timed on a
rebuilt tree, so the slews and the shared clock paths are as built. The
fixed ECO stage ran once in a scratch folder on the routed database and was
not built to a final layout or signed off. The shift mode's port paths read
12.3 ps at the fast corner in our session against the sign-off's 10.7 ps,
through another reference register of the port budgets, which we did not
trace further. Writing the tables into the two schedule files changes the
files' checksums, so the next ``make`` redoes the clock stage and the stages
after it at both levels, with the same layout expected.
