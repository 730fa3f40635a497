Run 7: the project's own checks on the routed design
====================================================

``make check-routed`` ran the project's checks on the routed lane and top,
with the netlists and parasitics of the sign-off runs 5 and 6 (their
records).

Flat timing across the hierarchy, top and lane netlists linked, each lane's
parasitics read at its instance, the top's sign-off constraints:

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   slow    +22.3 ps   +33.8 ps
func   fast    +219.1 ps  +14.1 ps
shift  slow    +360.7 ps  +21.2 ps
shift  fast    +464.0 ps  -1.2 ps
=====  ======  =========  ========

The one miss is ``cfg_in_data[25]`` into ``u_cfg.in_data[25]`` in shift mode
at the fast corner. The port budget counts from the mean clock arrival of
every register, and flat that mean takes in the lanes' 17,000 registers per
copy, whose reference arrives earlier than the top's own. The top's own
sign-off, which counts its own registers only, passes the same path with
+4.4 ps. An ECO hold buffer on that input is the fix that follows. In shift
mode at the fast corner all six FIFO crossings of all eight lanes keep their
bound (R12), with no hold check.

Clock figures, slow corner with the late derate:

- ``core_clk`` from the top pin: up to 522.9 ps over 22,023 sinks (limit 600).
- Inside a lane: up to 246.1 ps (limit 350), skew 15.5 ps (limit 80).
- ``adc_clk0`` to ``adc_clk7`` from the top pins: 307 to 329 ps (limit 350).
- Skew across the hierarchy: 50.0 ps at the slow corner and 37.0 ps at the
  fast one (limit 100), scheduled sinks aside.
- Every scheduled offset lands within 20 ps of its schedule at both corners.

The scan shift through every chain passes: 8 chains and 2,152 flops in the
lane, 72 chains and 23,297 flops at the top, each shifting by its flop count
from an unknown state. The four-state run of the RTL found no unknown control
output after reset in 2,993 cycles. Hold buffers are 3.58% of the lane's
cell area and 4.91% of the top's.
