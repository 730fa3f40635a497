Run 21: power baseline of release 1.0
=====================================

Release 1.0 draws 220.534 mW at the top and 10.887 mW in each lane on the
sign-off's gate-level workload (5.79 us, typical corner). This run splits
both figures by group so that a later change can be weighed against them.
Nothing was built or signed off again. Every figure below comes from the
sign-off folders of run 18 (commit ``93a478e``), read by
``checks/power_groups.py`` through ``make check-power-groups``. The check
fails unless its groups add up to the report's ``power_mw`` within
0.05 mW, and both levels passed::

    power groups: PASS, the groups add up to 10.887 mW, the sign-off's 10.887 mW
    power groups: PASS, the groups add up to 220.534 mW, the sign-off's 220.534 mW

How the top's figure is made
----------------------------

The sign-off's power check computes every leaf instance of the top on the
workload's per-pin activity. It then adds the specification's locked figure
for each SRAM (5.0 mW a ``fakeram7_64x256``, 3.0 mW a
``fakeregfile_64x64``, 2.0 mW a ``fakeram7_256x32``) and counts each lane
at the lane's own sign-off figure, since the lanes carry nothing in the
top's instance table.

=============================================  ========
part of the top's figure (run 18)              mW
=============================================  ========
8 lanes at 10.887 mW                           87.099
SRAM models on the workload                    64.899
SRAM locked figures (4 x 5 + 8 x 3 + 2 x 2)    48.000
the top's own cells                            20.536
total                                          220.534
=============================================  ========

Groups
------

An instance goes to the first group whose rule it meets:

=================  ==========================================================================
group              rule
=================  ==========================================================================
clock network      ICG cells, then instances named ``clkbuf_*``, ``clkload*``, ``clock_*``
                   (the top's trunk, memory taps, delay stages and offsets),
                   ``*_clk_insertion_<N>`` (the lane's), and the clock multiplexers
                   ``u_*clock_mux*``
registers          DFF, SDF and latch cells, spare flops included
hold buffers       ``hold<N>``
bus repeaters      ``rebuffer<N>``, ``split<N>``, ``load_slew<N>``, ``max_length<N>``,
                   ``wire<N>`` and the port buffers ``input<N>`` and ``output<N>``
other logic        everything else: synthesized and remapped gates, ties, spare cells other
                   than flops, and fill, decap and tap cells, which draw nothing
=================  ==========================================================================

The clock group agrees with the sign-off's own ``clock_power_mw`` (3.304 mW
top, 1.117 mW lane) within 0.1 uW, and the register group with its
``sequential_power_mw``, so the names miss no tree buffer.

=============================  ===========  ========  ===========  ========
group (run 18)                 top mW       share     lane mW      share
=============================  ===========  ========  ===========  ========
clock network                  3.304        1.5%      1.117        10.3%
registers                      6.805        3.1%      4.082        37.5%
hold buffers                   0.639        0.3%      0.187        1.7%
bus repeaters                  5.923        2.7%      0.639        5.9%
other logic                    3.865        1.8%      4.861        44.7%
fakeram7_256x32 model (2)      5.971        2.7%
fakeram7_256x32 locked         4.000        1.8%
fakeram7_64x256 model (4)      11.938       5.4%
fakeram7_64x256 locked         20.000       9.1%
fakeregfile_64x64 model (8)    46.990       21.3%
fakeregfile_64x64 locked       24.000       10.9%
lanes (8)                      87.099       39.5%
total                          220.534      100%      10.887       100%
=============================  ===========  ========  ===========  ========

The SRAMs take about half of the top's figure (112.9 mW) and the lanes
40%. Within a lane the registers and the logic between them draw four
fifths, and the clock tree a tenth. At the top the 18,504 repeaters, most
of them ``rebuffer`` and ``load_slew`` buffers, draw more than the clock
network.

Largest instances
-----------------

The check's log lists five of each group; three are given here.

=============  ==========================================  =================  ======
group          top instance (run 18)                       cell               mW
=============  ==========================================  =================  ======
clock network  ``clock_trunk_spine36080``                  BUFx24             0.0372
clock network  ``clkbuf_2_0__f__07970_``                   BUFx12f            0.0347
clock network  ``clock_memory36100``                       BUFx6f             0.0302
registers      ``u_corr.u_sincos_even.sine[11]$_DFF_P_``   SDFHx4             0.0062
registers      ``u_corr.u_sincos_odd.sine[11]$_DFF_P_``    SDFHx4             0.0061
registers      ``u_corr.u_sincos_even.cosine[9]$_DFF_P_``  SDFHx4             0.0056
hold buffers   ``hold50147``                               BUFx2              0.0012
hold buffers   ``hold50019``                               BUFx2              0.0012
hold buffers   ``hold50142``                               BUFx2              0.0011
bus repeaters  ``load_slew36255``                          BUFx16f            0.0080
bus repeaters  ``load_slew36229``                          BUFx16f            0.0077
bus repeaters  ``load_slew36217``                          BUFx16f            0.0077
other logic    ``_32135_``                                 XOR2x2             0.0030
other logic    ``_32058_``                                 INVx3              0.0028
other logic    ``_31570_``                                 XNOR2x2            0.0027
SRAM model     ``u_align1.u_skew_ram_high.u_macro``        fakeregfile_64x64  5.8753
SRAM model     ``u_corr.u_corr_ram1.u_macro``              fakeram7_256x32    2.9859
SRAM model     ``u_coef_ram0.u_macro``                     fakeram7_64x256    2.9846
=============  ==========================================  =================  ======

=============  ==========================================  =================  ======
group          lane instance (run 18)                      cell               mW
=============  ==========================================  =================  ======
clock network  ``clkbuf_leaf_47_core_clk``                 BUFx16f            0.0249
clock network  ``clkbuf_leaf_4_core_clk``                  BUFx12             0.0246
clock network  ``clkbuf_leaf_34_core_clk``                 BUFx16f            0.0229
registers      ``u_fir.history[5][2]$_DFF_P_``             SDFHx4             0.0055
registers      ``u_fir.history[0][5]$_DFF_P_``             SDFHx4             0.0054
registers      ``u_mixer.u_sincos_odd.sine[1]$_DFF_P_``    SDFHx4             0.0052
hold buffers   ``hold1781``                                BUFx4              0.0011
hold buffers   ``hold1786``                                BUFx4              0.0008
hold buffers   ``hold1462``                                BUFx4              0.0008
bus repeaters  ``rebuffer219``                             BUFx6f             0.0091
bus repeaters  ``rebuffer220``                             BUFx5              0.0079
bus repeaters  ``rebuffer226``                             BUFx5              0.0066
other logic    ``_31189_``                                 INVx5              0.0075
other logic    ``_30294_``                                 INVx4              0.0065
other logic    ``_33109_``                                 INVx2              0.0040
=============  ==========================================  =================  ======

SRAM port accesses
------------------

A port's enabled share is the duty of its enable pin in the workload's
activity. The enables change only on clock edges, so this is the share of
cycles in which the port is used. Every SRAM clock pin toggles
2.12314e9 times a second, 0.9991 of two edges per cycle at 1.0625 GHz. The
bench rounds the half period to a whole picosecond (471 ps), so the
workload's core clock runs at 942 ps and not at 941.17 ps, which accounts
for the difference.

====================================  =================  =================  =========  =========  ============
instance (run 18)                     cell               wen_in or ce_in    ren_in     we_in      toggles / 2f
====================================  =================  =================  =========  =========  ============
``u_align0.u_skew_ram_high.u_macro``  fakeregfile_64x64  49.79%             50.22%                0.9991
``u_align0.u_skew_ram_low.u_macro``   fakeregfile_64x64  49.79%             50.21%                0.9991
``u_align1.u_skew_ram_high.u_macro``  fakeregfile_64x64  49.79%             50.20%                0.9991
``u_align1.u_skew_ram_low.u_macro``   fakeregfile_64x64  49.79%             50.21%                0.9991
``u_align2.u_skew_ram_high.u_macro``  fakeregfile_64x64  49.79%             50.21%                0.9991
``u_align2.u_skew_ram_low.u_macro``   fakeregfile_64x64  49.79%             50.22%                0.9991
``u_align3.u_skew_ram_high.u_macro``  fakeregfile_64x64  49.79%             50.20%                0.9991
``u_align3.u_skew_ram_low.u_macro``   fakeregfile_64x64  49.79%             50.20%                0.9991
``u_coef_ram0.u_macro``               fakeram7_64x256    0.13%                         0.11%      0.9991
``u_coef_ram1.u_macro``               fakeram7_64x256    0.13%                         0.11%      0.9991
``u_coef_ram2.u_macro``               fakeram7_64x256    0.13%                         0.11%      0.9991
``u_coef_ram3.u_macro``               fakeram7_64x256    0.13%                         0.11%      0.9991
``u_corr.u_corr_ram0.u_macro``        fakeram7_256x32    3.84%                         2.08%      0.9991
``u_corr.u_corr_ram1.u_macro``        fakeram7_256x32    4.35%                         2.27%      0.9991
====================================  =================  =================  =========  =========  ============

The skew buffers write and read every second cycle. The coefficient RAMs
are enabled in 0.13% of cycles and the correlation RAMs in about one cycle
of 25. The last column is the clock pin's toggle rate over two edges a
cycle of the core clock.

Clock pin power, and a projection
---------------------------------

The kit's SRAM views charge 1.345 pJ on every rising and every falling
edge of each clock pin, whatever the enables do. Nearly all of each SRAM
model's power on the workload is this clock pin power. The projection
column below is not a measurement. It keeps each model's other power and
takes its clock pin power only in the cycles in which the port is enabled,
as if each port's clock were gated by its enable.

=================  =====  ==========  ==============  ======  ==================  ==========
cell (run 18)      count  model mW    clock pins mW   share   projected model mW  locked mW
=================  =====  ==========  ==============  ======  ==================  ==========
fakeregfile_64x64  8      46.990      45.690          97.2%   24.145              24.000
fakeram7_64x256    4      11.938      11.422          95.7%   0.531               20.000
fakeram7_256x32    2      5.971       5.711           95.7%   0.494               4.000
total              14     64.899      62.823          96.8%   25.170              48.000
=================  =====  ==========  ==============  ======  ==================  ==========

With the locked figures and the lanes unchanged, the projected top would
draw 180.804 mW, 39.730 mW under run 18. Most of that would come from the
six memories that are seldom used (16.9 mW), and the rest from the skew
buffers, whose ports are used half the time. The projection counts nothing
for the clock gates themselves or for the tree that would drive them. Run
17 tried gating the skew buffers' clocks and the layout did not take it.
The coefficient and correlation RAMs have not been tried.

What was not measured
---------------------

No simulation, layout or power analysis was run. All figures are those of
run 18's sign-off at the typical corner on its one workload. The lanes at
the top are counted at the lane's own sign-off figure, from the lane's
workload, and were not split inside the top. The locked SRAM figures come
from the specification and not from any analysis. The projection was not
built or simulated. The checks' self-test (``make check-selftest``) passed
113 of 113 cases, the seven new power cases among them, which include a
table with a row removed that must fail.
