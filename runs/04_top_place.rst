Run 4: top placement
====================

``make top-place`` placed the top with the lanes and macros fixed, using the
placed lane's Liberty views, and stitched eight chains of the top's own flops
(760 or 761 each).

- 28,236 own cells synthesized, 42,744 placed. Setup +46.7 ps, TNS 0; hold
  -8.4 ps on 44 endpoints, left for the clock tree.
- The worst endpoints are the correlator's 41-bit accumulators
  (``u_corr.product[4][1] -> u_corr.accumulator[2][15]``, +48 to +60 ps).
- The worst lane input is ``u_lane6/coef_taps[10]`` at +218 ps, the worst lane
  output ``u_lane4/sts_running`` at +266 ps. The high-band ADC buses reach lane
  3's pins at 1,043 ps, within the 1,050 ps that the lane's budget assumes.

Without a setup repair after detailed placement, slack swung between -269 and
+14 ps with small floorplan changes, the worst paths being the shared
``coef_taps`` and ``coef_index`` buses to lanes 4 and 6 (-95 ps). The flow now
repairs setup after detailed placement and places again. Moving
``core_rst_n`` from the joint to above the channel between the lane columns
took its worst path to the lower lanes from -269 ps to about +140 ps.
