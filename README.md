# Wetaskiwin-BRC

Wetaskiwin-BRC is the band-interleave recombiner of a four-channel
oscilloscope acquisition ASIC. The analog front end splits each channel into
a low and a high band with an 8-bit ADC each at 1.0625 GS/s. Eight band lanes,
one hardened partition placed eight times, bring the ADC samples into the
core clock, convert them to complex baseband, interpolate by two, move each
band to its place with a complex NCO and shape its edge with a crossover FIR.
The top aligns each lane pair in skew buffers and adds it into 12-bit channel
samples, two per core cycle (2.125 GS/s), and a pilot correlator with a
first-order loop keeps the bands' gain and phase trims in step. The kit is
ASAP7 and the core clock 1.0625 GHz.

![routed top](runs/brc_top.png)

**Status: release 1.4.** The sources mend six faults at the top's ports,
take in release 1.2's status clear and the lane FIFO's restart, and read
revision 0x03 in `ID` (*Wetaskiwin-BRC plan*, section *Die outline and RTL
freeze*). The lanes keep the layouts of run 38, and both grades' tops were
synthesized and laid out afresh in run 39. All four configurations,
`brc_lane`, `brc_top`, `brc_lane_1g25` and `brc_top_1g25`, passed their
whole sign-off with the record, and the project's checks passed on both
tops on the sign-off's extraction (run 39). Release 1.4 is built from
`5220301`: run 40 rebuilt it from a clean clone with `make signoff`, every
layout and sign-off figure as run 39 gave it, passed the sign-off's release
runs at all four configurations and wrote the hand-off (see
*Wetaskiwin-BRC release notes*, section *Release 1.4*, for what stays
open).

### Releases

A clone carries no tags, so each release is named by the commit that it
was built from and the commit that added its note. To build one, check out
its build commit and run `make signoff` in a clone with an empty `build/`.

| release | built from | note added in | what it is |
|---|---|---|---|
| 1.0 | `deac162` | `968dca1` | the first release (runs 18 and 19) |
| 1.1 | `063d8b4` | `38b7e12` | SRAM clock gates and a denser grid, 181.1 mW (runs 23 to 25) |
| 1.2 | `cb0a723` | `680375c` | the metal-only ECO of 1.1 (runs 27 and 28) |
| 1.3 | `b0dd6fe` | `2ac8921` | the 1.25 GHz grade beside the standard grade (runs 30 and 35), released from a clean clone in run 37 |
| 1.4 | `5220301` | `78fcc92` | six faults at the top's ports mended, `ID` at revision 0x03, both grades' tops laid out afresh (runs 38 and 39), released from a clean clone in run 40 |

The RTL was frozen at commit `29e70ac` and has changed since for releases
1.1 and 1.4 (see the plan, section *Die outline and RTL freeze*). The die
is an L of 71,510 um2 in a bounding box of 327.024 x 291.6 um.

## Targets

Figures name the run in `runs/` that gave them. Those of release 1.4 come
from the whole sign-off of each level in run 39 and from the project's
checks on both tops in run 39, on the sign-off's extraction, except where a
row names another run. The lanes' layouts are those of run 38, and their
sign-offs in run 39 gave the same figures.

| target | limit | standard grade | 1.25 GHz grade | run |
|---|---|---|---|---|
| setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV) | >= 0 | lane +17.0 ps, top +14.5 ps (func) | lane +18.5 ps, top +10.8 ps (func) | 39 |
| hold, both modes, fast and slow corners | >= 0 | lane +12.8 ps (shift, fast), top +8.9 ps (func and shift, fast) | lane +9.2 ps (func and shift, fast), top +2.4 ps (func, fast) and +1.9 ps (shift, fast) | 39 |
| flat timing across the hierarchy, both modes, both corners | >= 0 | setup +8.8 ps (func, slow), hold +9.7 ps (func and shift, fast) | setup +0.9 ps (func, slow), hold +8.3 ps (func and shift, fast) | 39 |
| clock period, the main mode's first clock (`period_ns`) | 0.94117 ns; 0.800 ns in the grade | 0.94117 ns | 0.8 ns | 39 |
| samples per cycle per channel | 2 | 2 | 2 | 39 (bench workload) |
| latency, FIFO read to channel output | 21 cycles | 18 | 18 | 39 (bench workload) |
| power on the workload, typical corner | top 190 mW from release 1.1, lane no higher than 1.0 (10.89 mW); in the grade top 212 mW, lane 13.5 mW | top 179.70 mW, lane 10.73 mW | top 208.75 mW, lane 13.35 mW | 39 |
| core_clk insertion from the top pin | 600 ps | 522.0 ps at the latest sink, a trim loop register with its late offset; memories 421.0 ps, lanes' registers 502.9 ps | 433.6 ps at the latest sink, a trim loop register; memories 337.1 ps | 39 |
| insertion inside a lane / adc_clk | 350 ps | 243.4 ps / 332.8 ps (adc_clk5) | 153.5 ps / 238.6 ps (adc_clk3) | 39 |
| skew in a lane / across the hierarchy | 80 / 100 ps | 10.9 / 56.3 ps (slow) | 12.1 / 60.8 ps (slow) | 39 |
| scheduled offsets against the schedule | 20 ps | every offset within 10.8 ps at both corners | every offset within 16.1 ps at both corners | 39 |
| hold buffers, share of cell area | lane 8%, top 10% | 3.56%, 4.83% | 3.56%, 4.35% | 39 |
| SLVT share | 35% | 0% at both levels (the flow's final reports) | lane 7.7% of cells, top 1.6% (921 of 56,096 cells) | 39 |
| utilization at start | lane 58%, top 52% | 58.0%, and the arm's free area at 51.5% | 58.0%, top 44.2% of the arm's placeable area as the floorplan check counts it | 39 |
| static IR drop, top | 2.5%, and 2.0% from release 1.1 | VDD 1.64%, VSS 1.23% | VDD 1.80%, VSS 1.47% | 39 |
| static IR drop, lane | 0.5% | VDD 0.18%, VSS 0.16% | VDD 0.19%, VSS 0.16% | 39 |
| IR drop at the lanes' pins with the lane's own drop, routed top's own IR run | 3% | VDD 0.80%, VSS 0.91% (top VDD 1.29%, VSS 1.08%) | VDD 0.96%, VSS 1.09% (top VDD 1.51%, VSS 1.26%), with the SRAMs at the grade's 5.88, 3.53 and 2.35 mW | 39 |
| DRC, LVS, router violations | 0 | 0 at both levels | 0 at both levels | 39 |
| coverage, lines and branches | 90% | lane 100% and 100%, top 99.8% and 99.4% | lane 100% and 100%, top 99.8% and 99.4% | 39 |
| mutants | 85% (control 70%) | lane 90.0% (85%), top 96.7% (100%) | lane 90.0% (85%), top 96.7% (100%) | 39 |
| die area | lane 4,587 um2, top 95,361 um2 | 4,586.1 and 95,360.2 um2 | 4,586.1 and 95,360.2 um2 | 39 |
| lane cells (estimate) | 27,000 | 17,077 synthesized, 19,214 placed | 17,077 synthesized, 19,772 placed | 39 |
| top's own cells (estimate) | 15,000 | 27,388 synthesized, 55,447 placed | 27,388 synthesized, 56,096 placed | 39 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and their wrappers |
| `macros/` | the project's behavioural models of the three kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and the skew schedules; those of the 1.25 GHz grade in `constraints/1g25/` |
| `grades/` | the 1.25 GHz grade's RTL patch of release 1.3, kept for that release's build commit; its change is in `rtl/` |
| `flow/` | each level's settings (`setup.tcl`, and `grade_1g25.tcl` for the 1.25 GHz grade) and its floorplan, grid, placement, clock, routing and ECO scripts; `flow/grades/` the stages of a faster grade |
| `eco/` | change lists of the ECO stage and the RTL patches that go with them |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | the plan (specification), interface, design review, integration guide and release note |
| `handoff/` | the hand-off's text views (lane LEF and Liberty, constraints, skew schedules, timing tables), generated by `make handoff-views`, and in `handoff/1g25/` those of the 1.25 GHz grade |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the sign-off command (`signoff`), OpenROAD, KLayout,
Verilator and the four tools named in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts. `build/` is where every result goes.

```
make ci          # the test command: the model's self-test, the bench with its internal assertions,
                 # the bench and mutants in sign-off, the lane's flow with its equivalence proof,
                 # early sign-off of both levels, and the checks with their self-test
make lane top    # both levels to GDS
make signoff     # both grades side by side from a clean build: each grade's levels to GDS, the
                 # hand-off's text views, the sign-off command on the lane and the top, the project's
                 # checks, and the routed top's own IR run
make handoff     # build/handoff for the chip: layouts, netlists, parasitics by corner, the lane's views,
                 # constraints and timing by mode and corner, offsets and supply, with checksums, and the
                 # same of the 1.25 GHz grade in build/handoff/1g25 from its own layouts and sign-offs
make handoff-views  # copies the hand-off's text views into handoff/ and handoff/1g25/
make handoff-references  # the registers that the hand-off's port budgets count from, taken afresh after a new layout
make handoff-selftest  # the hand-off's timing seen to stop on a reference register far from the mean
make check-routed   # the project's checks on the standard grade's routed lane and top
make GRADE=1g25 lane top         # the 1.25 GHz grade's levels to GDS
make GRADE=1g25 signoff-lane signoff-top  # the sign-off command on the 1.25 GHz grade's lane and top
make GRADE=1g25 check-routed     # the project's checks on the 1.25 GHz grade's routed lane and top
make check-bench-grade           # the bench's runs with assertions on the 1.25 GHz grade's sources at 800 ps
```

The chip team's guide is *Wetaskiwin-BRC integration guide*.

`make signoff` from a fresh clone with an empty `build/` ended with exit 0
in 85 minutes on this machine for release 1.2 (run 28), the ECO and its
sign-off included. With both grades side by side it ended with exit 0 in
164 minutes for release 1.3 (run 37), the 1.25 GHz grade's steps after
about 109, with the sign-off's release runs on the same 15 cores, and in
49 minutes for release 1.4 (run 40), with the same results as the
checkout's build of run 39. The tools and which one runs each
step are listed in `tools/README.rst`.
Where the project's scripts stand in for what the sign-off command does not
measure, `checks/` holds them: flat timing, clock figures, the scan shift and
reset-output simulations, hold-buffer share, utilization, SLVT share, the
floorplan and scan rules, each level's sign-off power by group with the
SRAM ports' access shares (`make check-power-groups`), the slack that each
scheduled clock offset buys (`make check-offsets`), the IR limit of the routed top's own IR run, the
reference model's self-test, the bench's runs with assertions on internal
states that the ports cannot show, each SRAM port's gated clock among them (`make check-bench`), and the proof that
the lane's crossing exceptions are false in shift mode, where both ends run
on the scan clock (each endpoint a scan flop whose SE follows `scan_en`).
For an ECO they give the worst paths that pass through a net that the
change touched (`make check-eco-paths ECO_NETS=...`) and a layer-by-layer
comparison of two GDS files (`make check-gds-layers GDS_LAYERS_BEFORE=...
GDS_LAYERS_AFTER=...`), which passes only when metal and via layers alone
differ.

The reset-output simulation runs the RTL and the routed gate netlists. A
write of 1 to `STATUS` must clear the two headers that the run drops, with
`ID` at 0x4252_4303. The netlist runs leave `scan_out` unjudged, since each
chain ends on a data register that no reset clears.

### Checks of the 1.25 GHz grade

`make GRADE=1g25 check-routed` runs the same checks on the grade's routed
lane and top (`build/brc_lane_1g25/final`, `build/brc_top_1g25/final`) with
the grade's constraints and skew schedules from `constraints/1g25/`. The
netlists and parasitics are those of the grade's sign-off runs
(`build/lane_signoff_1g25/full`, `build/top_signoff_1g25/full`) where they
are of the same layout and hold the extraction of both corners, and the
flow's final stage stands in until then.
The results go to `build/checks2/1g25/` and `build/checks/1g25/offsets/`.
The grade's call adds these checks:

| check | what it judges |
|---|---|
| `check-floorplan` | floorplan, scan and layer rules of both levels on the placed DEF, utilization on the start DEF |
| `check-slvt-share` | SLVT share of both routed levels, with its share of the cell area and the units that the cells went to |
| `check-power-groups` | each level's sign-off power on the workload by group, against the grade's limits |
| `check-ir-routed` | the routed top's own IR run, and its limits at the top and at the lanes' pins |

None of them changes a layout, and the IR run reads the routed top as it
stands. The offset tables also give what
each early SRAM offset costs in hold at the fast corner, in both modes
(`build/checks/1g25/offsets/brc_top.hold_cost.txt`), and they are written
even when an offset misses its schedule. The limits are those of the
standard grade but these:

| limit | standard grade | 1.25 GHz grade |
|---|---|---|
| power on the workload, typical corner | top 190 mW, lane no higher than release 1.0 | lane 13.5 mW, top 212 mW |
| SRAM figures of the IR runs (`fakeram7_64x256`, `fakeregfile_64x64`, `fakeram7_256x32`) | 5.0, 3.0 and 2.0 mW | 5.88, 3.53 and 2.35 mW |

The SRAM figures scale with the clock, by 1.25 / 1.0625. The grade's IR
runs take them through `flow/grades/ir.tcl`, which leaves the top's IR
script as it is, so the standard grade's IR runs keep their keys. The power
check judges the sign-off's own figure, whose SRAM loads are those of the
top's locked limits at the standard grade's clock. It therefore counts the
14 SRAMs 8.46 mW under the grade's figures, which the limit of 212 mW does
not allow for.

## Speed grades

The block comes in two grades of the same design: the standard grade at
1.0625 GHz and the 1.25 GHz grade, with `core_clk` at 800 ps and the ADC
clocks at 1600 ps. The grade has the sources, function and every port cycle
of the standard grade, its outline, floorplan, pin order, SRAMs,
bumps and supply grid, and its own constraints in `constraints/1g25/`, in
which every absolute budget keeps its value (*Wetaskiwin-BRC plan*, section
*Speed grade 1.25 GHz*). Make builds a grade with `GRADE=1g25`:

| item | standard grade | 1.25 GHz grade |
|---|---|---|
| build folders | `build/brc_lane`, `build/brc_top` | `build/brc_lane_1g25`, `build/brc_top_1g25` |
| sources | `rtl/`, `tb/` | the same |
| synthesis | own | the lane's with the standard grade's settings and constraints; the top's is the standard grade's |
| settings | `flow/*/setup.tcl` | the same, then `flow/*/grade_1g25.tcl` |
| extra stages | none | SLVT after placement and on the routed layout (`flow/grades/slvt.tcl`) |
| sign-off | `signoff/brc_lane.toml`, `signoff/brc_top.toml` | `signoff/brc_lane_1g25.toml`, `signoff/brc_top_1g25.toml` |
| hand-off views | `handoff/` | `handoff/1g25/` |

The SLVT stage swaps the cells on the paths below a
setup margin to their SLVT twins, which have the same footprint, and the
stock repair stays barred from SLVT. The grade's lane inserts 160 ps of
clock from its pins, the top's core multiplexer takes the scan clock from
the port's root buffer. Both grades' tops end with a closing list that puts
a delay cell on each configuration output and each channel output
(`eco/brc_top/closing.eco` and `eco/brc_top/closing_1g25.eco`, generated by
`eco/brc_top/port_hold.py`). The grade's list also moves any load that the
routing repairs hang on a configuration input's net behind the port's
buffer (none in run 39) and ends with a setup repair.

## Engineering changes

An ECO is made on a routed database and leaves the frozen RTL and the flow's
scripts as they are, so that make still rebuilds the released design. The
ECO stage of each level (`flow/brc_top/eco.tcl`, `flow/brc_lane/eco.tcl`)
applies a change list from `eco/` to the routed database, legalizes only the
cells that it adds or resizes, and routes only the nets whose pins changed.
An RTL change that goes with an ECO is a patch in `eco/`, which make applies
to a copy of the sources in `build/`. The top's list `eco/brc_top/closing.eco`
runs in `make top` between routing and the final layout, behind the changes
that the offsets stage (`flow/brc_top/offsets.tcl`) writes for it. That
stage times the routed top on extracted wires, finds each memory's clock
gates from the skew schedule's pins, and adds or removes delay stages in
front of them until each memory is within 12 ps of its schedule, or as near
as a stage allows. It counts a delay stage and the difference between its
own extraction and the sign-off's as the level's settings give them
(`flow/brc_top/setup.tcl`). The joined list is `build/brc_top/eco.list`. The
lane's released flow has no ECO stage.

The closing lists name the routed database's cells, so each new layout of
a top needs them written again from its `route.odb`. The lists of run 38's
layouts stay in `eco/brc_top/run38/`, outside the build, and run at commit
`c544fa6`, where they were `eco/brc_top/closing.eco` and
`eco/brc_top/closing_1g25.eco`.

Release 1.2 was an ECO of release 1.1's routed top in metal alone. Its RTL
and bench change, `eco/brc_top/status_clear.patch`, is part of `rtl/` and
`tb/` from release 1.4 on, and both levels of both grades are laid out
afresh from these sources, so the build and CI no longer run the ECO. Its
files stay in the tree and run at commit `b0dd6fe`, the build commit of
release 1.3, where `make top-eco` and `make signoff-top-eco` take them:
the change list `eco/brc_top/status_clear.eco`, the make include
`flow/brc_top_eco.mk`, the sign-off configurations
`signoff/brc_top_eco.toml` and `signoff/brc_top_eco.status_clear.toml`
(with its `[frozen]` table) and the design file `designs/brc_top_eco.json`.
The 1.25 GHz grade's patch `grades/1g25/fifo_restart.patch`, a lane FIFO
restart that is now in `rtl/brc_adc_fifo.sv`, likewise applies at
`b0dd6fe` alone.

A change list holds one statement a line, and `#` starts a comment. The
first statement gives the kind of change.

| statement | effect |
|---|---|
| `kind functional` | the list may add, remove and resize cells and repair timing |
| `kind metal` | the list only rewires, so new logic comes from spare cells |
| `expect INSTANCE PIN NET` | the stage stops unless the pin is on the net (`-` for none), so that a list written for another database changes nothing |
| `add INSTANCE MASTER near INSTANCE` | a new cell, placed where the named cell stands and then legalized |
| `remove INSTANCE` | the cell goes, and its nets lose its pins |
| `resize INSTANCE MASTER` | the cell takes a master with the same pins |
| `net NET` | a new net |
| `connect INSTANCE PIN NET` | the pin joins the net, and must be on no net before |
| `disconnect INSTANCE PIN` | the pin leaves its net |
| `repair hold MODE margin PS`, `repair setup MODE margin PS` | timing repair to PS of slack in the mode's sign-off constraints (`constraints/LEVEL.MODE.sdc`) |

Statements run in their order, so a pin is disconnected before it is
connected elsewhere. Every repair of one list is in the same mode. The stage
stops on an unknown or malformed statement and on a name that matches
nothing. A metal-only list is refused any statement but `expect`, `net`,
`connect` and `disconnect`. The stage lifts the `dont_touch` mark of a spare
cell and its tie net for the change that rewires them. Names are those of
the routed database, as the final netlist gives them, so a list holds only
for the database that it was written against.

After the stage, the cells of the database before and after are compared. A
metal-only change may add, remove, resize or move no cell, fill included.
Legalization holds every unchanged cell, but a repair places its own cells
and may shift a neighbour by a site or two, so a functional change reports
the cells moved and is not stopped by them. Both modes are then timed at the
slow and the fast corner on extracted wires, each in a session of its own,
since with both corners loaded a generated clock's latency mixes them. The
stage's `eco.summary.txt` holds the cells and nets touched, these
comparisons and the timing before and after.

A change list for the lane is named in `LANE_ECO_LISTS` in the Makefile, and
the RTL patch that it carries out in `LANE_ECO_PATCH`, which the lists of
one change share. Make takes each list through the final layout, the GDS and
the equivalence check with the patched sources in
`build/brc_lane_eco/NAME/`. Its sign-off is `signoff run
signoff/brc_lane_eco.toml -D list=NAME` with `--only`, and
`signoff/brc_lane_eco.NAME.toml` states what the change must leave as the
released lane has it.

The lane's demonstration (`make lane-eco-demo`) drives `sts_running` low
while the lane runs, once with a new cell (`eco/brc_lane/running_low.eco`)
and once with a spare inverter alone (`eco/brc_lane/running_low_metal.eco`),
both on a copy of the routed lane. The released design does not carry the
change. Run 16 shows the stage on both levels.
