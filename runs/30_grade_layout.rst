Run 30: the 1.25 GHz grade laid out and signed off
===================================================

The 1.25 GHz grade runs ``core_clk`` at 800 ps and ``adc_clk0`` to
``adc_clk7`` at 1600 ps, with the function of release 1.2. This run laid
out both levels of the grade several times, from commit ``50dbf1d`` (the
grade's constraints, settings and SLVT stage) to commit ``4875782`` (the
closing list's final form), and signed off the last layout with the
record. Every layout is from ``make GRADE=1g25``, at 8 threads in the lane
and 4 at the top.

What each layout taught
-----------------------

The first layout took the standard grade's synthesis and the grade's
constraints alone, with the SLVT stage after placement. The lane closed in
the flow (+10.0 ps setup, +13.2 ps hold), and the top did not: after the
ECO stage the configuration inputs missed setup by up to 17.2 ps at the
slow corner while their hold in shift mode missed by up to 23.8 ps at the
fast one, and the skew buffers' read address missed setup by 16.0 ps.

The shift-mode misses came from the scan clock's path to the core
multiplexer, which the tree builder had led through the whole west branch
to balance it with the ADC multiplexers' scan inputs. The multiplexer
stands a few microns from the port. Taking its scan input from the port's
root buffer (``scan_clock_direct``) gave these after the clock stage:

==========================  ==============  ==============
hold after the clock stage  slow corner     fast corner
==========================  ==============  ==============
first layout                -47.5 ps        -39.8 ps
scan clock direct           +14.7 ps        -10.0 ps
==========================  ==============  ==============

What was left was the 5% derates on the top's insertion, which every port
path pays at both ends, since its launch shares no clock path with its
capture. The top waits for the lanes' registers, and the lane inserted
250 ps from its pins. At 160 ps, which the lane's trees reach with no
buffer at the ports, the top's own registers came at 381 ps at the slow
corner instead of about 505 ps, and the ECO stage's timing of the routed
top read -2.5 ps of setup and +2.9 ps (func) and +5.1 ps (shift) of hold.
The routed SLVT pass then swapped 55 cells and closed setup.

Three closing changes followed, each on the routed top alone. The
project's flat timing, which counts the lanes' registers into the mean
arrival, failed hold on the configuration outputs by up to 5.1 ps (func)
and 8.3 ps (shift) at the fast corner, where the top's own timing read
+27.0 ps, so the closing list puts a BUFx2 in front of each of their 34
output buffers (``eco/brc_top/port_hold.py``). Its first form named each
new net as its cell, and the sign-off's extraction failed 28 of them as
unextracted, since a SPEF's name map holds cells and nets together; the
nets now end in ``_net``. The project's offset check failed the skew
buffers at the fast corner, up to 25 ps late against the standard grade's
-44 ps, and a delay stage in front of their gates, which share long branch
taps, took 30 to 45 ps at the slow corner where the offsets stage counts
15. The grade schedules them at -84 ps (slow) and -40 ps (fast), what their
taps give, and its offsets stage leaves a memory within 12 ps of its
schedule alone.

One layout in between showed how close the top runs: with the lane
changed by one SLVT cell, the route stage's setup repair reached +8 ps and
was then taken back whole because it cost hold, which left -292 ps on the
configuration block's readback path. Nothing of it is in the final flow,
but a top that depends on a repair not being taken back is a weak point.

The FIFO patch
--------------

The lane's first sign-off failed the locked bench's ``adc_reset`` run at
800 ps, on release 1.2's sources (``bench``, ``coverage``, ``mutants`` and
``gatesim`` all stopped on it). In the second underflow case lane 0
restarted on ADC word 1436, driven 36 cycles before its restart, where the
bench allows 1437 or later. A print in a copy of the FIFO showed the cause:
the reader restarted while the writer still saw it running and its pointer
stood at zero by wrapping::

  [2344000] brc_tb.dut.u_lane0.u_fifo: reader restarts, reader_run_seen in the writer 1, write_pointer 0

The ADC clock was held, so the writer had never seen the stop, and it then
wrote its stale captured word into slot 0. ``grades/1g25/fifo_restart.patch``
adds a flag that the writer sets once it has seen the reader stop, crossed
to the core clock through a two-flop synchronizer, and the reader restarts
only with it seen. With the patch all 11 bench runs pass at 800 ps with
their assertions (``make check-bench-grade``), and the lane's proof passes
against the patched sources. Release 1.2's sources pass the same run at
941 ps only because the bench's ADC phase there never lands the hold on
pointer zero.

The grade's lane is now synthesized from the patched copy with the
standard grade's settings: 17,077 cells and 2,155 registers, against
17,139 and 2,152 from release 1.2's sources, on the standard grade's core
of 73.332 x 58.590 um (58.0% at the start).

Sign-off
--------

Both levels passed their whole sign-off with ``--record`` on the final
layout, in both modes at the slow, typical and fast corners:

- ``brc_lane_1g25``: SIGNOFF PASS, 28 checks, 9 min 46 s at ``-j 12``.
- ``brc_top_1g25``: SIGNOFF PASS, 31 checks, 27 min 44 s at ``-j 10``,
  the skew-buffer gate fault caught.

Worst slack in ps:

==================  ===========  ===========  ===========  ===========
mode, corner        lane setup   lane hold    top setup    top hold
==================  ===========  ===========  ===========  ===========
func, slow          +18.5        +27.5        +11.9        +17.0
func, typical       +116.3       +16.9        +87.8        +8.0
func, fast          +157.1       +9.2         +126.1       +4.3
shift, slow         +262.1       +27.5        +228.8       +15.7
shift, typical      +283.3       +16.9        +303.9       +7.2
shift, fast         +291.0       +9.2         +342.4       +4.5
==================  ===========  ===========  ===========  ===========

Other figures of the two runs:

=========================  ================  ================
figure                     lane              top
=========================  ================  ================
``period_ns``              0.8               0.8
power on the workload      13.35 mW          209.58 mW
clock latency (mean)       143.2 ps          361.1 ps
clock skew                 52.5 ps           59.2 ps
static IR drop             0.19 %            1.81 %
cell area                  2,759.1 um2       7,266.4 um2
synthesized cells          17,077            27,402
=========================  ================  ================

The top's power counts the SRAMs at the locked figures of the standard
grade's clock (48 mW), as the grade's limit of 212 mW allows for. At the
grade's clock they would draw 8.46 mW more.

The flow's reports of the final layout: the lane's SLVT stage swapped 3,353
cells (18.3%) after placement and the repairs took most of them back to
LVT, leaving 1,522 (7.7%); the top's left 545 (1.0%).

What was not done
-----------------

The flow repairs hold at the slow and fast corners only, and the
sign-off's typical corner passed without the flow having looked at it. The
top's closing leaves +4.3 ps of hold and +11.9 ps of setup, and its
configuration inputs have no more to give on either side. The closing list
holds only for the routed database that it was written from, so a change
ahead of the ECO stage needs the list written again.
