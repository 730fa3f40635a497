Run 18: the closing layout of both levels
=========================================

This run builds both levels from the closing commit and signs each off
whole with ``--record``. Since run 10 the layout took in the spare cells
(run 15), the grid at the skew buffers (run 17), the ECO stage by change
list (run 16), and the timing evidence of run 13. Building it to the end
turned up four faults, each fixed at its cause before the closing build.

What failed on the way, and why
-------------------------------

Offsets off their schedule. With the denser grid the south-east skew
buffer found no tree buffer within 150 um early enough and came 38 ps late.
Taps sought within 250 um brought it in at the clock stage, but on the
routed wires the skew buffers of channels 2 and 3 then came 35 ps early,
since a long tap wire is estimated slower than it routes. With taps within
150 um again and the fault below mended, three memories came 20 to 21.4 ps
late on the routed wires. The closing change list
(``eco/brc_top/closing.eco``) moves those three taps: one delay stage
fewer for each coefficient RAM of channels 2 and 3, and the south-east skew
buffer's buffer one tree level up. Every offset then lands within 14 ps of
its schedule at both corners.

Memories clocked ahead of the clock multiplexer. The 250 um search also
took in the core clock port's own root buffer, which stands ahead of the
clock multiplexer, and six memories were tapped there. In shift mode they
would have been clocked by the core clock and not the scan clock. The
project's flat timing found them as registers without a clock in shift
mode. The memory taps now come only from the tree behind the multiplexer.

Shift-mode hold against functional setup at the configuration inputs. The
scan clock reaches the top's registers about 190 ps after its pin, so in
shift mode the configuration inputs need more hold than in the functional
mode. Once the ECO stage timed on the routed wires, its repair in shift
mode put hold buffers on those inputs that it could not see were costing
their functional setup: 41 ps short at a 10 ps margin, 10.5 ps at 5 ps and
23 ps at 0 ps, where the repair also pads ends that meet hold narrowly. The
flow's constraints now carry the shift mode's port budgets beside the
functional ones, so the routing stage's repair sees both, and the ECO's
repair mends only a miss that is left. On the closing layout there was
none.

The die outline. The skew buffers clocked by access (run 17) grew the top's
cells, and the floorplan derived a die 0.43 um wider than the outline that
was frozen with the RTL. That change was taken back, and the floorplan now
keeps the frozen outline whatever the cells of a later change.

Sign-off
--------

Both levels were signed off whole with ``--record`` on the closing layout:
SIGNOFF PASS, 28 checks at the lane and 30 at the top, nothing pending.

::

  SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, faults, record
  ir drop/VDD 2.4571 % (at most 2.5), 17.2 mV at clock_memory36105 (302.508, 285.93)
  ir drop/VSS 1.7867 % (at most 2.5), 12.5 mV at u_align3.u_skew_ram_high.u_macro (318.244, 175.92)
  goals bench_latency_cycles 18 (at most 21)
  goals die_area_um2 95360 (at most 95361)

Worst slack in ps by mode and corner (sign-off):

=========  ======  ===========  ===========  ==========  ==========
level      mode    setup SS     setup FF     hold SS     hold FF
=========  ======  ===========  ===========  ==========  ==========
lane       func    +40.2        +196.0       +40.9       +16.8
lane       shift   +317.8       +346.9       +38.8       +6.2
top        func    +17.3        +196.5       +38.6       +12.0
top        shift   +291.9       +441.4       +38.6       +12.0
=========  ======  ===========  ===========  ==========  ==========

The top's worst setup is a configuration input (``cfg_in_valid`` to
``u_cfg.cfg_in_ready``), the port path that the shift mode's hold pulls
against.

==========================================  ==================  ==================
figure                                      run 10              run 18
==========================================  ==================  ==================
top verdict                                 OPEN (IR)           PASS
top IR drop, VDD / VSS                      3.91% / 4.02%       2.46% / 1.79%
IR at the lanes' pins with the lane's own   not reported        1.35% / 1.37%
top setup, func SS                          +53.3 ps            +17.3 ps
top hold, worst                             +10.7 ps            +12.0 ps
offsets, farthest from the schedule         17.9 ps (flow)      14.7 ps
top hold-buffer share                       4.94%               4.83%
top placed cells                            52,318              55,384
top mutants (control)                       90.0% (95%)         93.3% (95%)
lane verdict                                PASS (run 8)        PASS
lane setup / hold                           +24.3 / +11.7 ps    +40.2 / +6.2 ps
==========================================  ==================  ==================

The project's own checks on the same layout
-------------------------------------------

``make check-routed`` passed all seven steps: flat timing in both modes at
both corners (setup +25.0 ps, hold +11.1 ps functional and +13.8 ps shift),
clock figures (``core_clk`` 554.2 ps at the latest sink against 600 ps,
lanes 270.4 ps against 350 ps, ``adc_clk`` up to 327.4 ps, skew 23.3 ps in
a lane and 59.9 ps across the hierarchy), the offset check (every offset
within 14.7 ps of its schedule at both corners, with the slack each buys),
the scan shift through 8 lane chains and 72 top chains, the reset outputs,
the hold-buffer share (3.73% lane, 4.83% top) and the proof of the lane's
crossing exceptions in shift mode. ``make top-ir-routed`` read 2.02% and
1.57% with the sign-off's macro loads, and 0.80% and 0.91% at the lanes'
pins with the lane's own drop. ``make lane-eco-demo`` passed on the closing
lane. The sign-off's ``clock_latency_ns`` reads 659.6 ps: it is the scan
clock's mean arrival in shift mode, which run 13 explains, not the
insertion limit.

The goals check of runs 8 to 11 named ``bench_max_latency_cycles``, which
the sign-off derives from the bench's ``latency_cycles`` over its runs, so
those runs did judge latency (18 cycles against 21). The new name,
``bench_latency_cycles``, reads the same 18.

What was not checked
--------------------

The VDD drop keeps 0.04 points under its limit, at a clock buffer between
the north skew buffers. The SRAMs are timed on their typical view alone,
so every path through them is an estimate. Scan capture (``scan_mode`` 1,
``scan_en`` 0) is not a signed-off mode.
