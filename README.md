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

**Status: the lane is signed off; the top is open on one item.** Both
levels are routed to GDS. The lane's whole sign-off run is SIGNOFF PASS
(run 8). The top's passes every check but static IR drop (run 10): the
sign-off adds the locked macro powers to each SRAM's own Liberty power, so a
skew buffer draws 8.87 mW where the requirements take 3 mW, and the drop at
the skew buffers reads 3.91% on VDD and 4.02% on VSS against 2.5%. The
project's own IR run on the routed top with the requirements' macro powers
(`make top-ir-routed`) reads 1.51% and 1.33%. `signoff/pending` lists the
item with its figures.

The RTL is frozen at commit `29e70ac` (see the plan, section *Die outline
and RTL freeze*). The die is an L of 71,510 um2 in a bounding box of
327.024 x 291.6 um.

## Targets

Figures name the run in `runs/` that gave them. Sign-off runs are the whole
`signoff run` of each level: run 8 for the lane, runs 9 and 10 for the top
(the same layout; run 10 only moved the IR feed points).

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV) | >= 0 | lane +24.3 ps, top +53.3 ps | 8, 10 |
| hold, both modes, fast and slow corners | >= 0 | lane +11.7 ps, top +10.7 ps (shift, fast) | 8, 10 |
| flat timing across the hierarchy | >= 0 | setup +22.3 ps, hold +9.8 ps (shift, fast) | 9 |
| samples per cycle per channel | 2 | 2 | 8, 10 (bench workload) |
| latency, FIFO read to channel output | 21 cycles | 18 | 8, 10 (bench workload) |
| core_clk insertion from the top pin | 600 ps | 522.9 ps at the latest register | 9 |
| insertion inside a lane | 350 ps | 246.1 ps | 9 |
| adc_clk insertion | 350 ps | 307 to 329 ps | 9 |
| skew in a lane / across the hierarchy | 80 / 100 ps | 15.5 / 50.0 ps | 9 |
| scheduled offsets against the schedule | 20 ps | within 20 ps at both corners | 9 |
| hold buffers, share of cell area | lane 8%, top 10% | 3.58%, 4.94% | 9 |
| SLVT share | 35% | 0% at both levels | 8, 10 |
| utilization at start | lane 58%, top 52% | 58.1%, 51.8% | 2, 3 |
| channels between lanes | 12 um | 11.772 and 10.530 um | 3 |
| static IR drop | lane 0.5%, top 2.5% | lane 0.17%; top 3.91% in sign-off (open), 1.51% with the requirements' macro powers | 8, 10 |
| DRC, LVS, router violations | 0 | 0 at both levels | 8, 10 |
| coverage, lines and branches | 90% | lane 100% and 100%, top 99.9% and 99.5% | 8, 10 |
| mutants | 85% (control 70%) | lane 86.7% (75%), top 90.0% (95%) | 8, 10 |
| lane cells (estimate) | 27,000 | 17,139 synthesized, 19,064 routed | 1, 8 |
| top's own cells (estimate) | 15,000 | 28,164 synthesized, 52,318 routed | 9, 10 |

The cell estimates could not be reached at any accepted crossover length;
the plan's *Size* section explains the figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and their wrappers |
| `macros/` | the project's behavioural models of the three kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and the skew schedules |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts by level |
| `eco/` | change lists of the ECO stage and the RTL patches that go with them |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | the plan (specification), interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the sign-off command (`signoff`), OpenROAD, KLayout,
Verilator and the four tools named in `tools/README.rst`, with the ASAP7
platform of OpenROAD-flow-scripts. `build/` is where every result goes.

```
make ci          # the test command: the model's self-test, bench and mutants, the lane's flow with
                 # its equivalence proof, early sign-off of both levels, and the checks with their self-test
make lane top    # both levels to GDS
make signoff     # both levels from a clean build to GDS, the sign-off command, the project's checks
                 # and the routed top's IR run with the requirements' macro powers
make handoff     # GDS, LEF, Liberty, netlists, parasitics and constraints by mode
make lane-eco-demo  # the ECO stage on a copy of the routed lane, and the failures it must show
```

`make signoff` from a fresh clone with an empty `build/` ended with exit 0
in 55 minutes on this machine (run 11). The tools and which one runs each
step are listed in `tools/README.rst`.
Where the project's scripts stand in for what the sign-off command does not
measure, `checks/` holds them: flat timing, clock figures, the scan shift and
reset-output simulations, hold-buffer share, utilization, SLVT share, the
floorplan and scan rules, the IR limit of the routed top's own IR run, the
reference model's self-test, and the proof that the lane's crossing
exceptions are false in shift mode, where both ends run on the scan clock
(each endpoint a scan flop whose SE follows `scan_en`).

## Engineering changes

An ECO is made on a routed database and leaves the frozen RTL and the flow's
scripts as they are, so that make still rebuilds the released design. The
ECO stage of each level (`flow/brc_top/eco.tcl`, `flow/brc_lane/eco.tcl`)
applies a change list from `eco/` to the routed database, legalizes only the
cells that it adds or resizes, and routes only the nets whose pins changed.
An RTL change that goes with an ECO is a patch in `eco/`, which make applies
to a copy of the sources in `build/`. The top's list `eco/brc_top/hold.eco`
runs in `make top` between routing and the final layout. The lane's released
flow has no ECO stage.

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
