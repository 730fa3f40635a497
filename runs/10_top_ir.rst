Run 10: IR drop at the skew buffers
===================================

The top's sign-off IR check (runs 6 and 9) found its worst drop at the east
skew buffers, 5.43% on VDD and 4.81% on VSS against 2.5%. Two things add up
there. The sign-off adds the locked macro powers to each SRAM's own Liberty
power, so each skew buffer draws 5.87 + 3 = 8.87 mW in its analysis, where
the requirements take 3 mW for the macro. And the nearest VDD bump of the
north-east skew buffer was 35 um away, across M8 and M9 straps that carry
little current sideways.

Experiments
-----------

The flow's IR script (``flow/brc_top/ir.tcl``) was run on the placed top in
a scratch copy with the sign-off's loads (8.87, 7.98 and 4.99 mW for the
three SRAMs, 10.87 mW for each lane) and the sign-off's feed points, five
2 um points along the strap under each bump. On the layout of run 9 it read
4.93%, 0.5 points under the sign-off's 5.43%, so it served to rank changes.

===============================================================  =========
change (placed top, sign-off loads)                              VDD drop
===============================================================  =========
none                                                             4.93%
SRAM M5 straps 0.12 um every 1.08 um                             4.65%
bump array shifted east by 12.25 um and north by 10 um           3.85%
the shift, and M5 straps 0.216 um every 1.08 um                  3.43%
array anchored on the skew buffers, M5 straps 0.216 um / 1.08    3.25%
===============================================================  =========

Adding M6 straps to the SRAMs' grid broke the VDD grid's connection (16%)
and was dropped. The drop at the skew buffers is mostly the lateral path
from the bumps: standard cells next to the north-east skew buffer sat 25 mV
down while the macro sat 32 mV down.

The anchored array and the wider straps were built to the end. The routed
top then missed the project's offset check: the skew buffers' clock pins
landed at -79.4 to -47.3 ps against a -70 ps schedule at the slow corner,
22.7 ps off, and the top's own skew rose from 23.2 to 33.9 ps. The straps
went back to 0.12 um every 2.16 um. The anchored array moves no cell, so the
layout is again that of run 9, cell for cell (the ECO again added or resized
31 cells, setup +48.0 ps and hold +14.9 ps in the flow's final report).

Results
-------

The bump array now has its east column 8 um inside the die's east edge and
its north row across the middle of the north skew buffers (plan, section
*Power*). ``make top-ir-routed`` runs the flow's IR script on the routed top
with the requirements' macro powers (5, 3 and 2 mW), each lane at its own
sign-off power (10.87 mW) and the sign-off's feed points, and judges it
against 2.5%:

=======================  ==========  ==========
feed points              VDD         VSS
=======================  ==========  ==========
array of run 9           2.05%       1.61%
anchored array           1.51%       1.33%
=======================  ==========  ==========

Later experiments on the anchored array, with the same proxy (3.66% VDD
before any of them), were not built to sign-off:

==================================================================  =========
change (placed top, sign-off loads, anchored array)                 worst drop
==================================================================  =========
M8 and M9 straps every 6.48 um (were 8.64), spacing 1.24 um         3.22%
M8 and M9 every 4.32 um, spacing 0.16 um                            2.61%
the same, and SRAM M5 straps 0.216 um every 2.16 um                 2.26%
==================================================================  =========

The 4.32 um mesh breaks the 1.0 um spacing that the kit asks between M8
straps this wide (280 router violations), and the wider M5 straps again
moved the skew buffers' clock pins 22.7 ps from their schedule, so neither
stands. A mesh that meets the kit's spacing gains about 0.4 points, which
leaves the sign-off's figure well over 2.5%, and the item stays open.

The whole sign-off of the top on this layout (``--record``) passes every
check but IR, which improved and stays open because of the macro powers
above (``signoff/pending`` gives it)::

  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.9093 % (at most 2.5), 27.4 mV at
             u_align0.u_skew_ram_high.u_macro (318.244, 273.12)
        fail drop/VSS: 4.0231 % (at most 2.5), 28.2 mV at
             u_align3.u_skew_ram_high.u_macro (318.244, 175.92)

======================  =========  =========
sign-off IR drop        run 9      run 10
======================  =========  =========
VDD                     5.43%      3.91%
VSS                     4.81%      4.02%
======================  =========  =========

Every other figure equals run 9's, and ``make check-routed`` on this layout
gave the figures of run 9 again, five checks of five passing.
