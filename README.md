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

**Status: not signed off.** Both levels are routed to GDS. The lane's whole
sign-off run is SIGNOFF OPEN with 25 checks passed, and the top's with 27.
Open: the lane's mutant score (83%, bar 85%), the top's IR drop against a
limit that adds the locked macro powers to the SRAMs' own (see below), the
top's levels check that waits on the lane, and one flat-timing hold miss of
1.2 ps. `signoff/pending` lists each with its figure.

The RTL is frozen at commit `29e70ac` (see the plan, section *Die outline
and RTL freeze*). The die is an L of 71,510 um2 in a bounding box of
327.024 x 291.6 um.

## Targets

Figures name the run in `runs/` that gave them. Sign-off runs are the whole
`signoff run` of each level (runs 5 and 6).

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV) | >= 0 | lane +24.3 ps, top +59.7 ps | 5, 6 |
| hold, both modes, fast and slow corners | >= 0 | lane +11.7 ps, top +4.4 ps (shift, fast) | 5, 6 |
| flat timing across the hierarchy | >= 0 | setup +22.3 ps; hold -1.2 ps on one input in shift at the fast corner (open) | 7 |
| samples per cycle per channel | 2 | 2 | 5, 6 (bench workload) |
| latency, FIFO read to channel output | 21 cycles | 18 | 5, 6 (bench workload) |
| core_clk insertion from the top pin | 600 ps | 522.9 ps at the latest register | 7 |
| insertion inside a lane | 350 ps | 248 ps | 5 |
| adc_clk insertion | 350 ps | 307 to 329 ps | 7 |
| skew in a lane / across the hierarchy | 80 / 100 ps | 15.5 / 50.0 ps | 7 |
| scheduled offsets against the schedule | 20 ps | within 18.2 ps at both corners | 6, 7 |
| hold buffers, share of cell area | lane 8%, top 10% | 3.6%, 4.9% | 5, 6 |
| SLVT share | 35% | 0% at both levels | 5, 6 |
| utilization at start | lane 58%, top 52% | 58.1%, 51.8% | 2, 3 |
| channels between lanes | 12 um | 11.772 and 10.530 um | 3 |
| static IR drop | lane 0.5%, top 2.5% | lane 0.17%, top 5.43% (2.33% with the requirements' macro powers) | 5, 6 |
| DRC, LVS, router violations | 0 | 0 at both levels | 5, 6 |
| coverage, lines and branches | 90% | top 99.9% and 99.4% | 6 |
| mutants | 85% | lane 83.3% (open), top 86.7% | 5, 6 |
| lane cells (estimate) | 27,000 | 17,139 synthesized, 19,064 placed | 1, 5 |
| top's own cells (estimate) | 15,000 | 28,164 synthesized, 52,297 placed | 4, 6 |

The cell estimates could not be reached at any accepted crossover length;
the plan's *Size* section explains the figures. The IR limit at the top is
judged by the sign-off command with the locked macro powers added to each
SRAM's own Liberty power, so a skew buffer draws 8.87 mW instead of the 3 mW
that the requirements take. The same analysis with the requirements' figures
drops 2.33%.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and their wrappers |
| `macros/` | the project's behavioural models of the three kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and the skew schedules |
| `flow/` | floorplan, grid, placement, clock, routing and ECO scripts by level |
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
make ci          # the test command: bench and mutants, the lane's flow with its equivalence proof,
                 # early sign-off of both levels, and the checks with their self-test
make lane top    # both levels to GDS
make signoff     # both levels from a clean build to GDS, the sign-off command and the project's checks
make handoff     # GDS, LEF, Liberty, netlists, parasitics and constraints by mode
```

The tools and which one runs each step are listed in `tools/README.rst`.
Where the project's scripts stand in for what the sign-off command does not
measure, `checks/` holds them: flat timing, clock figures, the scan shift and
reset-output simulations, hold-buffer share, utilization, SLVT share and the
floorplan and scan rules.
