Run 23: SRAM ports clocked by access
=====================================

Run 21 found that the SRAM models drew 64.9 mW of the top's 220.5 mW, 96.8%
of it on their clock pins, which the kit's views charge on every edge
whatever the enables do. The skew buffers' ports are used every second
cycle, the coefficient memories in 0.13% of the cycles and the correlation
banks in about 4%. Each SRAM port now has a clock gate of its own
(``brc_clock_gate``), enabled by the port's enable, with ``scan_en`` on its
test input. The bench, the lock and the mutants passed on the new RTL before
any layout (29 of 30 mutants caught, three of them on the new gates).

Run 17 had tried this on the skew buffers and taken it back. This run
built the whole top from synthesis with the gates in, with a new way of
tapping the memories in the clock stage and a new stage after routing.

Tapping the memories
--------------------

The clock stage judges each try on the placed top by the memory pins'
arrival against the schedule (-70 ps at the slow corner). We went through
these in turn:

==========================================================  ===========================================
memory clocking in the clock stage                          memory pins against the schedule (slow)
==========================================================  ===========================================
RTL gate (ICGx1) and a BUFx6f at each pin, taps within      3 to 77 ps late, the skew buffers worst
150 um as in 1.0
the same within 250 um                                      95 ps early to 55 ps late
ICGx8DC at the pin, taps within 150 um                      7 ps early to 121 ps late, 98 delay stages
nearest tree buffer, then each level above it               skew buffers only on the root, whose 16
                                                            long wires slowed the whole tree by 230 ps
skew buffers on one branch fed from the root's input        5 ps early to 20 ps late
two column buffers and a driver beside the root             skew buffers 18 to 24 ps late
branch fed three delay stages ahead of the root, memory     9 ps early to 17 ps late
delay stages set after the tree is balanced again
==========================================================  ===========================================

Two faults lay under the early tries. A gate placed west of its pin landed
inside the flipped macros, whose pins face east, and legalization took it
away from the pin. And the taps were chosen on driver arrivals measured
before any memory was tapped, although each tap on an upper level slows
that level. The kit's strongest gate (``ICGx8DC``) drives the 25 fF pin in
about 35 ps with a 45 ps edge at the slow corner, so the flow swaps each
memory gate for it and places it beside its pin on the pin's side. The
coefficient memories and the correlation banks take their gates' clock from
the level of the register tree nearest them that comes early enough. At the
east edge every level below the root comes too late for the skew buffers,
so their sixteen gates hang on a branch of their own: a BUFx24 beside the
root drives two BUFx16f, one between each pair of skew-buffer columns, fed
three of the register tree's delay stages ahead of the root. Their delay
stages are set after the tree's last balance.

Offsets on the routed wires
---------------------------

The routed branch came out faster than estimated, as the trunk did in 1.0,
so the skew buffers were 12 to 47 ps early after routing. A new stage
(``flow/brc_top/offsets.tcl``) times the routed top on extracted wires,
finds each memory's gates from the schedule's pins and writes the changes
that bring the worse of the two corners nearest the schedule: delay stages
in front of the gates, a delay stage taken out, or a move one level up the
tree. The ECO stage applies them ahead of the closing list. On this layout
the stage added 15 delay stages in front of the skew buffers' gates and took
one out in front of two coefficient memories:

::

  u_align0.u_skew_ram_high.u_macro error_ps slow -47.4 fast -17.2, ..., 3 delay stages, expected_ps slow -2.4 fast 7.7
  u_coef_ram0.u_macro error_ps slow 18.1 fast 10.2, ..., remove clock_memory_delay33626, expected_ps slow -6.3 fast -3.5
  u_corr.u_corr_ram0.u_macro error_ps slow 14.3 fast 7.8, ..., keep, expected_ps slow 14.3 fast 7.8

The first sign-off stopped on the new cells: a delay stage and its net had
one name, which the sign-off's netlist reader refuses. The nets now carry a
suffix. The closing list's hold repair in shift mode added no cell, since
the routing stage's repair, which sees both modes, left the shift mode's
hold at +13.9 ps, so the list holds no statement now.

Results
-------

The top's sign-off passed every check but two: ``levels``, since the lane's
sign-off of run 18 predates the RTL change, and ``record``, since the power
fell. The lane's sign-off was run again on its unchanged layout and passed
whole with its record equal. The project's seven checks of the routed
design passed.

====================================================  =================  =================
figure                                                release 1.0 (18)   run 23
====================================================  =================  =================
top power on the workload (func, typical)             220.5 mW           181.1 mW
skew buffer model power, each                         5.87 mW            3.02 mW
coefficient / correlation model power, each           2.98 mW            0.13 / 0.24 mW
static IR, VDD / VSS                                  2.457% / 1.787%    1.647% / 1.27%
setup func SS / hold func FF (sign-off)               +17.3 / +12.0 ps   +35.8 / +10.7 ps
setup shift SS / hold shift FF (sign-off)             +291.9 / +12.0 ps  +266.9 / +10.7 ps
flat timing setup / hold func / hold shift            +25.0 / +11.1 /    +36.8 / +4.6 /
                                                      +13.8 ps           +10.7 ps
core_clk insertion, latest sink                       554.2 ps           546.8 ps
skew across the hierarchy                             59.9 ps            57.5 ps
worst memory offset against the schedule              14.7 ps            15.3 ps
hold buffers, top                                     4.83%              5.56%
placed cells, top                                     55,384             55,273
mutants, top                                          96.7% (run 20)     96.7%
====================================================  =================  =================

The power check's groups (``make check-power-groups``) put the SRAM models
at 25.2 mW against run 21's projection of 25.2 mW, and the top at 181.06 mW
against 180.80 mW projected. The gates, the branch and the extra delay
stages sit in the clock group, which stayed at 3.3 mW, and the hold buffers
rose from 0.64 to 1.11 mW.

The memory gates' enables are ``core_clk`` paths into gates whose clock
comes early. On the sign-off's parasitics they meet setup by 107 ps at the
slow corner (``u_coef_ram1``) and hold by 106 ps at the fast corner (a skew
buffer's write gate).

The skew buffers' branch is mostly wire, which hardly shortens at the fast
corner, so their fast offsets came out at -30 ps against -44 ps scheduled,
14 to 15 ps late, while their slow ones are within 10 ps. The offset table
in the schedule file shows that the inputs' hold at the fast corner still
has 11 to 12 ps as built, write and shift included.

What was not run
----------------

The release run from a clean clone and ``signoff run --release`` came
later. The top's sign-off here ran without ``--record``. The DRC deck saw
its default sample of windows. Flat timing's worst hold at the fast corner
is 4.6 ps, in the top's own paths, against 10.7 ps in the top's sign-off
alone; both meet the limit.
