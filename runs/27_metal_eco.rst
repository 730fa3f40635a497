Run 27: release 1.2 as a metal-only ECO of the routed top
==========================================================

Release 1.2 adds two things to the released top, both in metal from the
spare clusters: a host write to ``STATUS`` with bit 0 set clears
``bad_headers``, and ``ID`` reads 0x4252_4302, with bits 7:0 as the
revision (*Wetaskiwin-BRC interface*, sections *Address map* and *Register
timing*). The RTL and bench change is ``eco/brc_top/status_clear.patch``,
which make applies to a copy of ``rtl/`` and ``tb/``. The change list is
``eco/brc_top/status_clear.eco``, applied by ``make top-eco`` to a copy of
the released final database of run 23. This run built commit ``d61d5c9``
and signed the ECO'd top off with the record. The lane did not change.

Finding the logic in the netlist
--------------------------------

We simulated the routed netlist of 1.1 at random, with the parser's address
registers biased towards 0x0001 and the readback address towards 0x0000,
and looked for nets equal to the terms that the change needs. Synthesis had
built most of them already:

==============  ====================================================
net             function
==============  ====================================================
``_09363_``     ``in_valid`` and ``write_packet``, a data word at any address below 0x1000
``_10486_``     ``write_address[3:0]`` is 1
``_10613_``     ``write_address[7:4]`` is 0
``_10401_``     ``write_address[13:10]`` is 0
``_10999_``     low when the readback fetches address 0, into the ID's one bits
==============  ====================================================

Address bits 8, 9, 14 and 15 and ``in_data[0]`` come from their flops' QN
pins. The count already falls to 0 on reset through reset inputs of its
gates, which the nine pins of the list move to ``eco_headers_keep`` (no
reset and no clear) and ``eco_headers_reset`` (reset or clear). So the
clear costs no gate per bit. For ``ID``, bit 0 of the readback word takes a
tie to 1 in place of ``_10999_``, and bit 1 gains the term through a NAND
with its own inverted next state. The same simulation, with the list
applied, gave the next state of all eight count bits and both word bits as
the patched RTL does on 32,768 patterns, and a list with one pin left out
failed it. The equivalence check is the proof.

Spares used
-----------

The clusters were chosen by distance to the configuration block's
registers: 39 and 40 stand among them, 31 and 47 one cluster row away.
Each spare's wire is the routed length of the net that it drives. The
slacks are through its output pin, on extracted wires, setup at the slow
corner and hold at the fast one, in ``func`` (``make top-eco-spares``).

=====================  ===========  ========================  ========  ==========  =========
spare                  cell         drives                    wire um   setup (ps)  hold (ps)
=====================  ===========  ========================  ========  ==========  =========
``spare_39_nand2_a``   NAND2x1      ``eco_low_addr_n``        0.09      158.6       134.6
``spare_39_nand2_b``   NAND2x1      ``eco_mid_addr_n``        0.86      54.6        128.0
``spare_39_nor2_a``    NOR2x1       ``eco_low_match``         12.51     54.6        128.0
``spare_39_nor2_b``    NOR2x1       ``eco_high_match``        12.70     239.6       111.1
``spare_31_nand2_a``   NAND2x1      ``eco_addr_8_9_n``        12.59     239.6       113.4
``spare_31_nand2_b``   NAND2x1      ``eco_addr_14_15_n``      12.82     245.8       111.1
``spare_47_nand2_a``   NAND2x1      ``eco_status_write_n``    0.54      54.6        111.1
``spare_47_nor2_a``    NOR2x1       ``eco_headers_clear``     25.27     54.6        80.5
``spare_40_nor2_a``    NOR2x1       ``eco_headers_keep``      7.81      54.6        80.5
``spare_40_inv_x1``    INVx1        ``eco_headers_reset``     6.08      84.3        87.0
``spare_40_nand2_a``   NAND2x1      ``eco_word_1``            3.29      74.0        59.9
``spare_40_tie_high``  TIEHIx1      ``spare_40_high``         9.47      constant    constant
=====================  ===========  ========================  ========  ==========  =========

The 34 nets that the list made or rewired hold 319.2 um of wire. The worst
path through the clear starts at the input register, passes the existing
data-word term at 840 ps (slow corner) and ends at ``bad_headers[1]`` with
54.6 ps to spare. In ``shift`` every spare has over 9.1 ns of setup and the
same hold as in ``func``. No hold repair was needed, and no spare flop was
used, so the scan chains are those of 1.1.

Stage, proof and sign-off
-------------------------

::

  kind metal: 0 cells added, removed, resized or moved, 0 fill cells changed
  34 nets routed again, global route overflow 0, router violations 0
  equivalence with the patched sources: proved (exit 0), lanes and memories at their pins
  the released netlist against the patched sources: not equal, as it must be
  the list on the ECO'd database: refused at line 24, _37334_/B is on eco_headers_reset, not net37991

  SIGNOFF PASS brc_top_eco-status_clear: 31 passed; not applicable: antenna, faults, record
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

The frozen table keeps ports, placement, base layers, clock tree, pins, pin
order and outline as the released top has them. The sign-off counts 38
rerouted nets, four more than the list touched, whose wires the router
reworked beside the new ones. The bench passes its 11
runs on RTL and the gate-level runs on the ECO'd netlist. Mutants 96.7%
(29 of 30, control 95%). The one mutant that the draw puts on the patch's
lines, a control mutant that holds the count's condition at 0
(``brc_cfg.sv``, line 180 of the patched file), is caught by
``+test=status_clear``, and the survivors are the two of 1.1. Coverage 99.91% of lines and 99.53% of branches.

Worst slack by mode and corner, sign-off of 1.1 (run 24) and of 1.2:

==================  =============  =============  ============  ============
mode, corner        setup, 1.1     setup, 1.2     hold, 1.1     hold, 1.2
==================  =============  =============  ============  ============
func, slow          +35.8          +35.1          +32.6         +32.6
func, typical       +151.4         +151.3         +20.8         +20.8
func, fast          +209.1         +208.5         +10.7         +10.7
shift, slow         +266.9         +266.9         +32.6         +32.6
shift, typical      +375.0         +375.0         +20.8         +20.8
shift, fast         +431.8         +431.8         +10.7         +10.7
==================  =============  =============  ============  ============

The setup loss of 0.7 ps is on the input path ``cfg_in_data[21]`` to
``u_cfg.in_data[21]``, which counts from the mean clock arrival. That mean
moved a little once the router had reworked wires around the change.

Layers
------

``make check-gds-layers`` compared the GDS of 1.1 and 1.2 cell by cell:
only the top cell's own shapes differ, and only on metal and via layers.

::

  19/0      M1                 metal     3633738    3633744        46        52
  20/0      M2                 metal     2699123    2699213       234       324
  21/0      V1                 via       6178242    6178248        46        52
  25/0      V2                 via       1014616    1014667        85       136
  30/0      M3                 metal     1924865    1924990       242       367
  35/0      V3                 via        360054     360085        55        86
  40/0      M4                 metal      693975     694068       120       213
  45/0      V4                 via        231694     231720        16        42
  50/0      M5                 metal      300543     300626        30       113
  55/0      V5                 via         42926      42942         2        18
  60/0      M6                 metal       82376      82407         3        34
  65/0      V6                 via         42684      42688         0         4
  70/0      M7                 metal       36342      36348         0         6
  gds layers: PASS, only metal and via layers differ

The columns are the shape counts before and after and the shapes removed
and added. Every other layer, M8 and M9 among them, is equal.

Checks of the ECO'd top
-----------------------

``make check-routed CHECK_TOP=eco``, with both levels' sign-off
parasitics, passed 8 of 8. The figures equal those of 1.1 on run 23:

======================================  ===============  ===============
figure                                  1.1 (run 23)     1.2
======================================  ===============  ===============
flat setup, func slow                   +36.8 ps         +36.8 ps
flat hold, func fast                    +4.6 ps          +4.6 ps
flat hold, shift fast                   +10.7 ps         +10.7 ps
core_clk insertion, latest sink         546.8 ps         546.8 ps
skew in a lane / across the hierarchy   23.3 / 57.5 ps   23.3 / 57.5 ps
worst offset against the schedule       15.3 ps          15.3 ps
hold buffers, lane / top                3.73% / 5.56%    3.73% / 5.56%
routed IR, flow's run, VDD / VSS        1.30% / 1.07%    1.30% / 1.07%
sign-off IR, VDD / VSS                  1.65% / 1.27%    1.65% / 1.27%
top power on the workload               181.06 mW        181.06 mW
======================================  ===============  ===============

The flat hold of +4.6 ps at the fast corner in ``func`` is still the
block's thinnest margin, on the output path from
``u_cfg.cfg_out_data[19]`` to its port. ``make
check-eco-paths`` found none of the worst reported paths of either mode at
either corner on a net that the change touched (0 of 95 in ``func``, 0 of
15 in ``shift``). The scheduled offsets and the slack that each buys moved
by 0.1 ps at most. The scan shift check passed through all 72 chains of
the top, 227 spare flops off them as before.

The picture ``runs/brc_top_eco.png`` (``make top-eco-picture``) shows the
34 nets in yellow over the configuration block, from the spare clusters at
the left to the readback's ID term at the right.

Not run here
------------

The released top's own sign-off was not repeated in this run, because its
layout did not change. Release 1.2 is rebuilt from a clean clone in run
28.
