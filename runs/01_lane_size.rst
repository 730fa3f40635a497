Run 1: lane size against TAPS
=============================

The lane was synthesized at 941 ps with ``TAPS`` at 6, 8 and 10 to choose the
value nearest the planned 27,000 cells (``make lane-synth`` with the value
set in ``brc_pkg``).

====  ======  =========
TAPS  cells   registers
====  ======  =========
6     13,495
8     15,389
10    17,139  2,152
====  ======  =========

No accepted value reaches the estimate, so the build uses 10 and the plan's
*Size* section now carries these figures. The first synthesis of the lane's
first RTL version gave 14,717 cells at ``TAPS`` 8.

With SLVT cells allowed, synthesis chose 16.7% SLVT and the placed lane
missed by 3.6 ps. RVT and LVT alone closed the lane (run 2), so the lane is
synthesized without SLVT. Synthesis's own estimate, taken before any repair
and with wires by fan-out alone, is -43 ps on the FIR's adder tree. The FIR's
sum stage was split into two half sums and a final add when its saturation
proved unreachable (``|f| <= 28800``), which shortened that stage.
