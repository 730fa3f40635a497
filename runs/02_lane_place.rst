Run 2: lane placement
=====================

``make lane-place`` took the lane from its netlist through the floorplan,
scan swap, global placement, repair, chain stitching and detailed placement.

- Core 73.332 x 58.590 um, 58.1% at the floorplan, 58.8% after repair.
- 17,578 cells, 2,152 scan flops and 12 clock gates. RVT 58.5%, LVT 41.5%,
  SLVT 0%.
- Setup +5.6 ps, TNS 0. Hold -10.6 ps, left for the clock-tree stage.
- Eight chains: seven on ``core_clk`` of 284 or 285 flops, one on
  ``adc_clk`` of 162. None ends on a synchronizer's first stage.
- The placed netlist, with ``scan_en`` held at 0 and the scan outputs
  removed, is proved equal to the RTL.
- No slew, capacitance or fanout violation.

The worst paths all lie in the FIR's adder trees, with 24 to 26 levels of
logic::

  u_fir.products_odd[8][2]  -> u_fir.late_odd[24]     +5.6 ps
  u_fir.products_even[8][2] -> u_fir.late_even[24]
  u_fir.filtered_odd[0]     -> u_trim.product_odd[14]
  u_halfband.baseband_q_even[2] -> u_mixer.product_q_even[21]

The RTL needs no further pipelining at this stage. ``signoff run --early``
on the placed DEF passes every check that it judges (lock, taps, exceptions,
constrained, sdc).
