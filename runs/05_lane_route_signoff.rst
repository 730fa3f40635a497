Run 5: lane routed and signed off
=================================

``make lane`` took the placed lane through its clock trees, routing, fill,
the final database, the GDS and its views. ``signoff run
signoff/brc_lane.toml`` then ran every check on it.

Clock trees
-----------

The trees use BUFx12 and BUFx16 cells under a 40 ps skew bound, with five
buffers at the ``core_clk`` pin and ten at the ``adc_clk`` pin to reach the
plan's 250 ps target. The natural trees were about 160 ps and 70 ps. The
accumulator offset of the lane's schedule is built as taps on an earlier
tree level.

=========================  ===========  ===========
figure                     slow corner  fast corner
=========================  ===========  ===========
core_clk latest arrival    247.9 ps
core_clk skew              51.0 ps
adc_clk latest arrival     248.4 ps
adc_clk skew               2.1 ps
NCO accumulator offset     -33.0 ps     -20.4 ps
schedule                   -30 ps       -17 ps
=========================  ===========  ===========

Both offsets land within 20 ps of their schedule.

Routing and sign-off
--------------------

Global routing on M2 to M5 had no overflow, and detailed routing ended with
no violation. Decap and filler cells go in before detailed routing, so the
router keeps its spacing to the decaps' M1. The first timing run of
sign-off failed ``electrical/port_buffers`` on nine ports without a buffer
(``adc_rst_n``, ``coef_index[3:0]`` and four more). The clock stage now
buffers every port, and the check passes.

Sign-off figures (report of the whole run)::

  setup/func/SS   +24.3 ps  u_fir.late_odd[4] -> u_fir.filtered_odd[14]
  hold            +11.7 ps  shift mode, fast corner
  clock latency 229.6 ps mean, skew 48.5 ps, port skew 32.4 ps (limit 47)
  clock slew 32.5 ps at typical (limit 60)
  placed cells 19,064, utilization 62.9% with taps, fill aside
  router violations 0, DRC 0 (13,948 stock markers), LVS pass
  power 10.41 mW on the workload, IR 0.17% (limit 0.5%)
  coverage 100% of lines and branches
  mutants 25 of 30 caught (limit 85%), control mutants 75% (limit 70%)

Hold buffers are 1,238 cells and 96.1 um2, 3.6% of the lane's cell area
(limit 8%). SLVT is 0%.

The verdict is SIGNOFF FAIL on two items. ``mutants`` missed the bar by one
mutant: four survivors lie in the FIFO's pointer and start logic and one in a
FIR product bit, and each calls for a better test. ``record`` had no row yet
in the sign-off record.
