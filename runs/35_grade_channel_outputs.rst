Run 35: delay cells on the grade's channel outputs, signed off and checked again
================================================================================

Run 34 found flat hold at the fast corner short by up to 1.5 ps (func) and
4.2 ps (shift) at the outputs of channels 2 and 3 of the 1.25 GHz grade's
top, on the sign-off's extraction. This run, from commit ``1466a40``,
extends the grade's closing list to those 48 outputs, lays out the grade's
top again from its routed database, signs it off with the record and runs
the project's checks on the sign-off's extraction. The route stage and
everything before it are those of run 30, byte for byte: the closing list
was written from the same ``route.odb``, whose netlist gives the 34
configuration outputs' changes of run 30 unchanged.

The first try put each new cell at its output buffer, as for the
configuration outputs. The rows at the east pins have no room, so the
legalizer moved the cells 35 to 60 um away, and the flat timing on the
flow's parasitics read up to 145 ps less setup on the channel outputs,
-2.9 ps at ``out_data1``. It was stopped before sign-off.
``eco/brc_top/port_hold.py`` then got ``--near-driver``, which places a
port's cell at the cell that drives its buffer's input (the output
register's inverter or the repair's buffer after it), where the legalizer
found room. The list took the outputs of channels 2 and 3 that way, 48
cells; channels 0 and 1, at +6.6 and +3.8 ps of flat hold in run 34, were
left as they are.

The ECO stage added 82 cells (34 as before and 48 new) with no global-route
overflow and no router violation. The grade top's sign-off:

::

  PASS  slack        36 of 36 items passed
  PASS  faults       1 of 1 items passed, 31 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS brc_top_1g25: 31 passed; not applicable: frozen, antenna, record

Worst slack in ps, against run 30 on the layout before this change:

==================  ==============  ==============  ==============  ==============
mode, corner        setup, run 30   setup           hold, run 30    hold
==================  ==============  ==============  ==============  ==============
func, slow          +11.9           +14.7           +17.0           +19.9
func, typical       +87.8           +87.7           +8.0            +8.0
func, fast          +126.1          +126.3          +4.3            +4.6
shift, slow         +228.8          +228.8          +15.7           +18.6
shift, typical      +303.9          +303.9          +7.2            +7.2
shift, fast         +342.4          +342.4          +4.5            +4.7
==================  ==============  ==============  ==============  ==============

The worst setup is ``cfg_in_data[20]`` into ``u_cfg.in_data[20]`` and the
worst hold ``cfg_in_data[30]`` into ``u_cfg.cfg_in_ready``, as in run 34's
sign-off of the layout before. The sign-off's own worst output hold at the
fast corner went from ``out_data3[19]`` (+49.8 ps) to ``cfg_out_data[21]``
(+53.8 ps): the sign-off places the port budgets itself and reads far more
hold there than the flat timing does. Power on the workload is 209.64 mW
(209.58 mW), the static IR drop VDD 1.81% and VSS 1.47%, the cell area
7,269.9 um2 (7,266.4) and the placed cells 55,957 (55,909).

The project's checks, ``make GRADE=1g25 check-routed`` with both levels'
sign-off extraction, passed 11 of 11::

  flat timing brc_top, mode func, corner slow    setup: WNS 0.8 ps    hold: WNS 23.7 ps
  flat timing brc_top, mode func, corner fast    setup: WNS 102.8 ps  hold: WNS 2.6 ps
  flat timing brc_top, mode shift, corner slow   setup: WNS 311.7 ps  hold: WNS 23.7 ps
  flat timing brc_top, mode shift, corner fast   setup: WNS 398.1 ps  hold: WNS 0.1 ps
  core_clk: insertion from core_clk up to 439.2 ps over 22039 sinks (limit 600 ps at the slow corner, late derate 1.05)
  core_clk across the hierarchy: skew 57.2 ps (slow) and 62.5 ps (fast) over 21734 unscheduled sinks
  hold area brc_top: 4087 hold buffers of 318.6 um2 over 7269.9 um2 of 55957 logic cells = 4.38% against 10%
  slvt share brc_top: 545 of 55957 logic cells = 1.0% against 35%
  power groups: brc_top draws 209.639 mW on the workload, within its limit of 212 mW
  ir limit: VDD 1.514% (10.60 mV) within 2.5%, 130 feed points
  ir limit: VSS at the lanes' pins 0.901% (worst u_lane6) + the lane's own 0.193% = 1.094% within 3.0%

Flat setup's worst is ``cfg_in_data[20]`` (+0.8 ps), and flat hold's worst
is ``cfg_out_data[21]`` (+2.6 ps func, +0.1 ps shift), a configuration
output that already has its delay cell. On the sign-off's extraction the
channel outputs keep at least +3.8 ps (``out_data1``), +6.6 ps
(``out_data0``), +10.4 ps (``out_data3``) and +31.2 ps (``out_data2``) of
flat hold, and 78.5 ps or more of flat setup (a dump of every output's
slack from the same four sessions). The offsets built, in ps from the
balanced arrival at the slow and fast corners: skew buffers -90.2 to -80.6
and -38.1 to -31.0 (scheduled -84 and -40), coefficient RAMs -73.4 to -57.8
and -42.2 to -32.9 (-70, -44), correlation RAMs -77.5 to -62.9 and -38.9 to
-32.6 (-70, -44), trim-loop partial sums +40.6 to +56.7 and +18.0 to +24.4
(+40, +22), the lanes' NCO accumulators -46.1 to -28.4 and -22.0 to -14.4
(-30, -17): every one within 20 ps of its schedule.

The hold-area check counts the cells of the flow's hold repair. It does
not count the closing list's 82 delay cells, which are BUFx2 cells of
0.0729 um2; with them the top's share would be 4.46%.

``make GRADE=1g25 handoff-views`` rewrote the grade top's timing table:
the ``cfg_*`` and ``out_*`` outputs' rows moved by up to 10 ps of hold
(``out_*`` at the typical corner, 46.1 to 56.1 ps) and 0.5 ps of setup. The
pictures ``runs/brc_top_1g25.png`` and ``runs/brc_top_1g25_worst_paths.png``
are of this layout; the second shows the nets of the 15 flat paths under
15 ps, the configuration inputs and outputs at the north edge.

Flat margins stay thin: +0.1 ps of hold on ``cfg_out_data[21]`` in shift
mode and +0.8 ps of setup on ``cfg_in_data[20]``, both on the sign-off's
extraction.
