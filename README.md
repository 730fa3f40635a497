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
| `flow/` | each level's settings (`setup.tcl`) and its floorplan, grid, placement, clock, routing and ECO scripts |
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
