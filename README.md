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

**Status: release 1.1, both levels signed off.** Both levels are routed to
GDS and each level's whole sign-off run is SIGNOFF PASS in both modes at the
slow, typical and fast corners, with nothing pending in `signoff/pending`.
The project's own checks pass on the same layout. Release 1.1 (tag `v1.1`,
described in *Wetaskiwin-BRC release notes*, section *Release 1.1*) clocks
each SRAM port only when it is enabled, which takes the top from 220.5 to
181.1 mW on the workload, and has a denser grid between the skew buffers.
Its layout was built in run 23 and signed off with the record in run 24, and
run 25 rebuilt it from a clean clone and passed `make signoff` and the
sign-off's release run at both levels. The figures below are of runs 23 and
24, which built commits `a5f1c0a` and `eeef854` into the same layout.

Release 1.0 (tag `v1.0`, *Wetaskiwin-BRC release notes*, section *Release
1.0*) stays buildable from its tag, and its figures (runs 18 and 19) stand
beside 1.1's in the release notes.

The RTL was frozen at commit `29e70ac` and has changed once since, for
release 1.1 (see the plan, section *Die outline and RTL freeze*). The die
is an L of 71,510 um2 in a bounding box of 327.024 x 291.6 um.

## Targets

Figures name the run in `runs/` that gave them. Sign-off figures are of the
whole `signoff run` of the top in run 24 and of the lane in run 23, which
gave the lane's figures of release 1.0 again on its unchanged layout. The
project's own checks are of run 23, on the same layout.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV) | >= 0 | lane +40.2 ps, top +35.8 ps (func) | 23, 24 |
| hold, both modes, fast and slow corners | >= 0 | lane +6.2 ps (shift, fast), top +10.7 ps (func and shift, fast) | 23, 24 |
| flat timing across the hierarchy, both modes, both corners | >= 0 | setup +36.8 ps (func, slow), hold +4.6 ps (func, fast) and +10.7 ps (shift, fast) | 23 |
| samples per cycle per channel | 2 | 2 | 24 (bench workload) |
| latency, FIFO read to channel output | 21 cycles | 18 | 24 (bench workload) |
| power on the workload, typical corner | top 190 mW for release 1.1, lane no higher than 1.0 | top 181.1 mW (220.5 mW in 1.0), lane 10.89 mW | 24, 23 |
| core_clk insertion from the top pin | 600 ps | 546.8 ps at the latest sink, a trim loop register with its late offset; memories 448.0 ps, lanes' registers 529.8 ps | 23 |
| insertion inside a lane / adc_clk | 350 ps | 270.9 ps / 328.6 ps | 23 |
| skew in a lane / across the hierarchy | 80 / 100 ps | 23.3 / 57.5 ps | 23 |
| scheduled offsets against the schedule | 20 ps | every offset within 15.3 ps at both corners, set by the flow, with the slack each buys in the schedule files | 23 |
| hold buffers, share of cell area | lane 8%, top 10% | 3.73%, 5.56% | 23 |
| SLVT share | 35% | 0% at both levels | 23 |
| utilization at start | lane 58%, top 52% | 58.1%, 52.2% | 18 (outline frozen) |
| static IR drop, top | 2.5%, and 2.0% for release 1.1 | VDD 1.65%, VSS 1.27% | 24 |
| static IR drop, lane | 0.5% | VDD 0.17%, VSS 0.17% | 23 |
| IR drop at the lanes' pins with the lane's own drop | 3% | VDD 1.35%, VSS 1.37% (1.18% and 1.20% at the pins, with the lane's 0.17%) | 24 |
| DRC, LVS, router violations | 0 | 0 at both levels | 23, 24 |
| coverage, lines and branches | 90% | lane 100% and 100%, top 99.9% and 99.5% | 23, 24 |
| mutants | 85% (control 70%) | lane 90.0% (85%), top 96.7% (95%) | 23, 24 |
| die area | lane 4,587 um2, top 95,361 um2 | 4,586.1 and 95,360.2 um2 | 23, 24 |
| lane cells (estimate) | 27,000 | 17,139 synthesized, 19,574 placed | 1, 23 |
| top's own cells (estimate) | 15,000 | 27,518 synthesized, 55,273 placed | 24 |

The cell estimates could not be reached at any accepted crossover length;
the plan's *Size* section explains the figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and their wrappers |
| `macros/` | the project's behavioural models of the three kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and the skew schedules |
| `flow/` | each level's settings (`setup.tcl`) and its floorplan, grid, placement, clock, routing and ECO scripts |
| `eco/` | change lists of the ECO stage and the RTL patches that go with them |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | the plan (specification), interface, design review, integration guide and release note |
| `handoff/` | the hand-off's text views (lane LEF and Liberty, constraints, skew schedules, timing tables), generated by `make handoff-views` |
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
make signoff     # both levels from a clean build to GDS, the hand-off's text views, the sign-off command,
                 # the project's checks and the routed top's IR run with the sign-off's macro loads
make handoff     # build/handoff for the chip: layouts, netlists, parasitics by corner, the lane's views,
                 # constraints and timing by mode and corner, offsets and supply, with checksums
make handoff-views  # copies the hand-off's text views into handoff/
make lane-eco-demo  # the ECO stage on a copy of the routed lane, and the failures it must show
```

The chip team's guide is *Wetaskiwin-BRC integration guide*.

`make signoff` from a fresh clone with an empty `build/` ended with exit 0
in 50 minutes on this machine (run 25). The tools and which one runs each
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
front of them until each memory is within 8 ps of its schedule, or as near as
a stage allows. The joined list is `build/brc_top/eco.list`. The lane's
released flow has no ECO stage.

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
