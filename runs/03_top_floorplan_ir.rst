Run 3: top floorplan and first IR
=================================

``make top-floorplan top-ir`` built the L from the placed lane's LEF, the
macros' LEFs and the top's netlist with scan flops, then the grid and the
bumps, and ran a static IR analysis at the typical corner (0.7 V).

::

  floorplan: lane 75.492 x 60.750 um, channels 11.772 um between columns and 10.530 um between rows
  floorplan: macros with halos 12136 um2, own cells with scan flops 4504 um2
  floorplan: die 327.024 x 291.600 um, notch 155.520 x 153.360 um (25.0% of the box), arm 20827 um2
  floorplan: the arm's free area 8692 um2 holds the own cells at 51.8%

The rectilinear die was accepted by the layout tool, and no rows are made in
the notch.

=====  ==========  ==============  ================================
rail   worst drop  share of 0.7 V  where
=====  ==========  ==============  ================================
VDD    11.0 mV     1.58%           lane 7, at the notch's corner
VSS    8.4 mV      1.20%           skew buffers at the east edge
=====  ==========  ==============  ================================

Both are within the top's 2.5% share. The load was the macros' 5, 3 and
2 mW, each lane at 24.03 mW drawn at its M5 supply pins, and the top's own
cells, 248 mW in all. The lane's power is an estimate from its placed netlist
at the typical corner with inputs toggling one cycle in ten, not from the
workload, which did not exist yet. The clock multiplexer's net was left out,
because before the clock tree it would draw the whole clock current at one
cell. The run with the workload's activity comes with sign-off.
