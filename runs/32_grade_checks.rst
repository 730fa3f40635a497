Run 32: the project's checks on the 1.25 GHz grade
==================================================

This run ran ``make GRADE=1g25 check-routed``'s steps on the grade's final
layout of run 30, from commit ``4875782``. Flat timing, the clock figures
and the offsets read the top's parasitics from the flow's final stage, since
the top's sign-off run of the same layout was still going, and the lane's
from its sign-off run. The power groups and the routed IR run read both
sign-off runs.

::

  flat timing brc_top, mode func, corner slow    setup: WNS 5.8 ps    hold: WNS 23.3 ps
  flat timing brc_top, mode func, corner fast    setup: WNS 108.0 ps  hold: WNS 3.0 ps
  flat timing brc_top, mode shift, corner slow   setup: WNS 307.0 ps  hold: WNS 23.3 ps
  flat timing brc_top, mode shift, corner fast   setup: WNS 396.7 ps  hold: WNS 0.7 ps
  core_clk: insertion from core_clk up to 439.8 ps over 22039 sinks (limit 600 ps at the slow corner, late derate 1.05)
  core_clk across the hierarchy: skew 53.9 ps over 21734 unscheduled sinks
  brc_top: u_align*.u_skew_ram_*.u_macro/rclk: 8 sinks at -93.6 to -85.9 ps from the balanced arrival, scheduled -84 ps
  hold area brc_top: 4087 hold buffers of 318.6 um2 over 7266.4 um2 of 55909 logic cells = 4.39% against 10%
  slvt share brc_lane: 1522 of 19772 logic cells = 7.7% against 35%
  slvt share brc_top: 545 of 55909 logic cells = 1.0% against 35%
  power groups: brc_lane draws 13.346 mW on the workload, within its limit of 13.5 mW
  power groups: brc_top draws 209.583 mW on the workload, within its limit of 212 mW
  ir limit: VDD 1.514% (10.60 mV) within 2.5%, 130 feed points
  ir limit: VSS at the lanes' pins 0.901% (worst u_lane6) + the lane's own 0.193% = 1.094% within 3.0%

Every step passed: flat timing at both corners in both modes, the clock
figures at both levels and corners, the offsets, the scan shift through all
8 lane chains and 72 top chains, the reset outputs on the grade's sources
and on its gate netlists (``ID`` 0x4252_4302, the two dropped headers
cleared by a write of ``STATUS``), the hold-buffer share (lane 3.56%, top
4.39%), the shift-mode proof of the lane's crossing exceptions (21
endpoints of 7 exceptions, the FIFO's new flag among them), the floorplan
and utilization (lane 58.0% on the standard grade's core, top 43.9% of the
arm's placeable area), the SLVT share with its area and units, the power
groups and the routed IR run with the SRAMs at 5.88, 3.53 and 2.35 mW.

The SLVT cells went to ``u_fir`` (940), ``u_mixer`` (254), ``u_halfband``
(181) and ``u_trim`` (147) in the lane, and to ``u_corr`` (348),
``u_trim_loop`` (68) and the skew buffers' alignment (99) at the top.

==========================================  ===============  ================
limit                                       lane             top
==========================================  ===============  ================
hold buffers, share of cell area            3.56% / 8%       4.39% / 10%
SLVT share of cells                         7.7% / 35%       1.0% / 35%
power on the workload                       13.35 / 13.5 mW  209.58 / 212 mW
IR drop, the grade's routed run             0.19%            1.51% (VDD)
==========================================  ===============  ================

Flat hold in shift mode at the fast corner leaves 0.7 ps. The power check
judges the sign-off's figure, whose SRAM loads are the locked 48 mW of the
standard grade's clock; at the grade's clock the SRAMs draw 8.46 mW more,
which the limit of 212 mW does not count. ``make signoff`` runs these checks
again on the sign-off's own extraction.
