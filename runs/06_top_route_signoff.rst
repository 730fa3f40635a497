Run 6: top routed and signed off
================================

``make top`` took the placed top through its clock tree, routing, the final
database and the GDS, with the placed lane's views, and ``signoff run
signoff/brc_top.toml`` ran every check on it.

Clock tree
----------

The trunk is a root at the clock multiplexer, a spine over the west lane
column and one buffer in each channel row, 853 um long and 96.7% on M6 and
M7. The plan asked for double width as well as double spacing, but the deck
forbids even multiples of the minimum width on M4 to M7 (M6.W.3, M7.W.3). The
next legal width, five times the minimum, routed 70 ps faster than the tree
builder's estimate and left 65 ps of skew, so the trunk uses double spacing
at minimum width. The memories hang on buffers tapped from earlier tree
levels, and the late registers on delay stages on their leaf nets. The top's
own branch was balanced again after the taps.

=================================================  ===================  ======
figure (slow corner, late derate)                  built                target
=================================================  ===================  ======
top pin to the lane pins, mean (range)             227.6 (210.7-241.3)  250
top pin to the top's own registers, mean           477.9                500
lanes' registers (pin plus the view's 238 ps)      465.7
skew across the hierarchy                          12.2                 100
``adc_clk`` pin to the FIFO writers                303 to 318           350
=================================================  ===================  ======

Offsets
-------

The first schedule put the memories 80 ps early at the slow corner. On the
placed top with a balanced clock, the fast corner left 5 to 35 ps of the
macros' 50 ps hold to make up, and the taps ran 0.62 to 0.67 times as long at
the fast corner as at the slow one, not 0.55. The memories' offset became
-70 ps (slow) and -44 ps (fast), which covers the worst input with 10 ps to
spare and leaves each memory input at least 90 ps of setup. The correlator's
tone phase registers met setup by 47 ps on a balanced clock, so their entry
was removed. Every built offset lies within 18.2 ps of its schedule at both
corners.

Sign-off
--------

The first whole run failed one hold endpoint by 1.6 ps in shift mode at the
fast corner (``cfg_out_ready`` to ``u_cfg.cfg_out_valid``). The global-route
hold margin went from 15 to 20 ps, and the run after it passes at +4.4 ps. A
margin of 25 ps gave 7.25% of hold buffers and was not kept.

Figures of the whole run::

  setup/func/SS   +59.7 ps     hold/func/FF  +15.0 ps     hold/shift/FF  +4.4 ps
  clock slew 47.4 ps at typical (limit 60), port skew 9.3 ps func, 30.4 ps shift
  placed cells 52,297, cell area 6,876 um2, router violations 0, DRC 0, LVS pass
  coverage 99.9% of lines, 99.4% of branches; mutants 86.7%, control 90%
  power 132.9 mW on the workload
  ir  drop/VDD 5.43% at u_align0.u_skew_ram_high (limit 2.5%)
      drop/VSS 4.81% at u_align3.u_skew_ram_high

Hold buffers are 4,130 cells and 337.7 um2, 4.9% of the top's own cell area
(limit 10%), repaired at both corners in one session. 1,032 of them stand on
the ADC data buses, because the top's constraints time ``adc_data`` hold
against the ideal ADC clock edge while the lanes add about 300 ps of clock
insertion behind their pins.

IR drop
-------

The sign-off command adds the locked ``macro_mw`` to each SRAM's own Liberty
power, so each skew buffer draws 8.87 mW in its analysis, where the
requirements take 3 mW per skew buffer in all. The same analysis rerun with
the requirements' 5, 3 and 2 mW and the lanes' own 10.4 mW drops 2.33% on
VDD and 1.91% on VSS, within the top's 2.5%. Halving the pitch of every
layer from M5 to M9 and doubling the bumps brought the 8.87 mW case only to
about 2.5%. The item stays open with its figure, since the locked limit
misstates what the requirements ask.

The verdict is SIGNOFF FAIL on ``ir``, ``levels`` (the lane's own run on this
GDS must pass first) and ``record``.
