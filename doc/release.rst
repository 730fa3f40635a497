Wetaskiwin-BRC release notes
============================

Release 1.1
-----------

Release 1.1 is the block's first power recovery, on the outline, clocks and
targets of release 1.0. Each SRAM port is now clocked only in the cycles in
which it is enabled, which takes the top from 220.5 to 181.1 mW on the
workload, and the grid between the skew buffers is denser, which takes the
top's worst static drop from 2.46% to 1.65%. It was built from commit
``063d8b4`` in run 25: ``make signoff`` from a clean clone with an
empty ``build/``, then ``signoff run --release`` at both levels on that
build, then ``make handoff``. This section was added in commit
``38b7e12``. Release 1.0 stays buildable from its commit ``deac162``.

What changed
~~~~~~~~~~~~

- **SRAM clock gates (RTL).** The kit's SRAM views charge their clock pins'
  power on every edge whatever the enables do, 62.8 mW of the top's
  220.5 mW in release 1.0 (run 21). Each SRAM port now has a clock gate
  (``brc_clock_gate``) enabled by the port's enable. ``scan_en`` holds every
  gate open, so in scan shift each SRAM is clocked on every edge as before
  (*Wetaskiwin-BRC interface*, section *SRAMs in scan test*). This is the
  RTL's only change since the freeze, and the lane's RTL did not change.
- **Memory clocking in the flow.** Each gate is swapped for the kit's
  strongest gate and placed beside its pin, and the offset is measured at
  the pin. The skew buffers' gates hang on a branch of their own, fed ahead
  of the register tree's root, since no level below the root reaches them
  early enough (run 23).
- **Offsets set on the routed wires.** A stage after routing times the
  routed top on extracted wires, finds each memory's gates from the skew
  schedule's pins and writes the delay-stage changes that bring it to its
  schedule, ahead of the closing change list. The closing list of 1.0 named
  three clock-tap instances of that layout. It now holds no statement: the
  offsets come from the stage, and the routing stage's hold repair, which
  sees both modes, leaves no shift-mode miss to repair (run 23).
- **Grid.** The rows between the two skew-buffer columns take two more
  pairs of M5 and M7 straps (run 22).
- **Power report.** ``make check-power-groups`` splits each level's
  sign-off power by group, with each SRAM port's access share (run 21).

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (run 25)
     - ``signoff run --release`` (run 25)
     - pending
   * - ``brc_lane``
     - SIGNOFF PASS, 28 checks, record equal to run 23
     - SIGNOFF PASS, 28 checks
     - none
   * - ``brc_top``
     - SIGNOFF PASS, 30 checks, record equal to run 24
     - SIGNOFF PASS, 30 checks
     - none

``make signoff`` ended with exit 0 in 50 minutes, with the project's seven
checks of the routed design passing and the routed top's own IR run within
its limits. Both layouts equal runs 23 and 24 (the same final DEF at both
levels). ``signoff/pending`` is empty. The commits after ``063d8b4`` up to
``38b7e12`` change documents and run records only.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are of run 19, equal to run 18. Release 1.1's are of
run 24, the recorded sign-off of the layout of run 23, and run 25 gave the
same. The lane did not change, and its figures are those of 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - top power on the workload (``func``, typical)
     - 190 mW for 1.1
     - 220.5 mW
     - 181.1 mW
   * - lane power on the workload
     - no higher than 1.0
     - 10.89 mW
     - 10.89 mW
   * - SRAM models' power (8 skew buffers, 4 coefficient, 2 correlation)
     - none set
     - 47.0, 11.9, 6.0 mW
     - 24.1, 0.53, 0.49 mW
   * - static IR drop, top (VDD, VSS)
     - 2.5%, and 2.0% for 1.1
     - 2.46%, 1.79%
     - 1.65%, 1.27%
   * - IR drop at the lanes' pins with the lane's own
     - 3%
     - 1.35%, 1.37%
     - 1.35%, 1.37%
   * - setup, slow corner, ``func`` / ``shift``
     - >= 0
     - top +17.3 / +291.9 ps
     - top +35.8 / +266.9 ps
   * - hold, fast corner, ``func`` / ``shift``
     - >= 0
     - top +12.0 / +12.0 ps
     - top +10.7 / +10.7 ps
   * - flat timing: setup, hold ``func``, hold ``shift``
     - >= 0
     - +25.0, +11.1, +13.8 ps
     - +36.8, +4.6, +10.7 ps
   * - ``core_clk`` insertion from the top pin / inside a lane / ``adc_clk``
     - 600 / 350 / 350 ps
     - 554.2 / 270.4 / 327.4 ps
     - 546.8 / 270.9 / 328.6 ps
   * - skew in a lane / across the hierarchy
     - 80 / 100 ps
     - 23.3 / 59.9 ps
     - 23.3 / 57.5 ps
   * - scheduled offsets against the schedule, both corners
     - 20 ps
     - 14.7 ps at the farthest, three taps set by hand
     - 15.3 ps at the farthest, every tap set by the flow
   * - hold buffers, share of cell area (lane, top)
     - 8%, 10%
     - 3.73%, 4.83%
     - 3.73%, 5.56%
   * - SLVT share
     - 35%
     - 0% at both levels
     - 0% at both levels
   * - mutants (control), top
     - 85% (70%)
     - 93.3% (95%), 96.7% after run 20
     - 96.7% (95%), three of the 30 on the new gates, all caught
   * - latency, samples per cycle
     - 21 cycles, 2
     - 18, 2
     - 18, 2
   * - die area (lane, top)
     - 4,587, 95,361 um2
     - 4,586.1, 95,360.2 um2
     - 4,586.1, 95,360.2 um2

The scheduled offsets of the top and what each buys are tabled in
``constraints/brc_top.skew.tcl`` (run 23). The skew buffers' fast offsets
come out at -30 ps against -44 ps scheduled, 14 to 15 ps later, because
their branch is mostly wire and hardly shortens at the fast corner. Their
inputs keep 11 to 12 ps of hold at the fast corner as built, write and
shift included.

Hand-off
~~~~~~~~

``make handoff`` in run 25 wrote ``build/handoff`` with its manifest of
sha256 checksums (42 files). The committed text views in ``handoff/`` equal
the ones that run 25 built. The lane's files have the checksums of release
1.0 but for its offset table, whose flat paths out through the top moved by
up to 5 ps. The top's GDS is now written without time stamps, so a rebuild
gives the same file. The top's files in run 25:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``odb/brc_top.odb``
     - ``b9c70f5dae1d60a4d6ed16518fa3d58997479537a529df980f2a10b34624e699``
   * - ``def/brc_top.def``
     - ``6680597e977e8f28f3cdc68cc5b6b23a79bb46d81b5e8a3fc71cf17535757f21``
   * - ``gds/brc_top.gds``
     - ``0bdaa4f42d0f2937c0b8616e25af2d000efef653bba448a2784e37684aeba29c``
   * - ``netlist/brc_top.v``
     - ``9c02cfe46af8c3a1567f57932902e5bfeaf2e0e2b4e9328453f2f1c60186d3bf``
   * - ``netlist/brc_top.pg.v``
     - ``3489f785b1a93f9203802c4a7398881881944a137981db28f30b6b8c0705e3ca``
   * - ``spef/brc_top.slow.spef``
     - ``dbc4c6ca28d5cb7dc8d2411771e0c75c6c90dfcc42ec0f058ebc702e01141ef8``
   * - ``spef/brc_top.typical.spef``
     - ``f8d69ebf82a11d069c9213ddbcfe934040143d8c149fe104920a28f0347ce745``
   * - ``spef/brc_top.fast.spef``
     - ``f8923d7b1cd9b0bd3908986c4e8496957f0c9a24bfa0c89220fe114a996cd306``
   * - ``offsets/brc_top.offsets.txt``
     - ``76202a76d6d2f2a427f10f4459c1e03bff1e43fbf2539b6fd2a2fe951da7d264``
   * - ``offsets/brc_lane.offsets.txt``
     - ``be5767b41bacced8fa854dcff707becf4aa95af8fef957b6771274d00f671651``
   * - ``power/brc_top.power.txt``
     - ``633f936da3d241278ec5191f9fbbd92da3ae76ff6e526d4c79f8c70a2bbb2d89``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - tests of the gates
     - none added
     - The bench is locked for this release. A gate enable held high is
       invisible at the ports, since the SRAM's own enable still holds its
       word, and no run or assertion checks that the SRAM clock stops. A
       bench assertion on the gated clocks should come after the release.
   * - flat timing hold at the fast corner
     - +4.6 ps
     - The top's own worst hold in flat timing is 6 ps under the top's
       sign-off alone (+10.7 ps), within the 4 to 6 ps that the lanes'
       flat clocks are known to take.
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are signed off. In a capture
       cycle the SRAM gates follow the ports' enables.
   * - SRAM timing, power and layout
     - estimates, empty cells
     - The kit's SRAMs have a typical timing view only and no layout. Their
       power is their Liberty model's on the workload plus the
       specification's figure, 48 mW of the top's 181.1 mW.
   * - surviving mutant
     - top 1 of 30
     - The inverted bit of channel 0's skew-buffer word
       (``brc_align.sv:71``) cannot reach a port. The bench assertion of
       run 20 covers it in the bench's own runs, not in the mutant run.

Nothing is pending in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 hands the chip team ``brc_top``, the band-interleave recombiner
as one hard macro, with its eight placed copies of the hardened lane
``brc_lane``. It was built from commit ``deac162`` in run 19: ``make
signoff`` from a clean clone with an empty ``build/``, then ``signoff run
--release`` at both levels on that build, then ``make handoff``. This note
was added in commit ``968dca1``. That commit and the ones
between it and ``deac162`` change documents, pictures, the run records and
a make target for the IR maps, and no input of any stage of the build.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (run 19)
     - ``signoff run --release`` (run 19)
     - pending
   * - ``brc_lane``
     - SIGNOFF PASS, 28 checks, record equal to run 18
     - SIGNOFF PASS, 28 checks
     - none
   * - ``brc_top``
     - SIGNOFF PASS, 30 checks, record equal to run 18
     - SIGNOFF PASS, 30 checks
     - none

``make signoff`` ended with exit 0 in 53 minutes, with the project's seven
checks of the routed design passing and the routed top's own IR run within
its limits. ``signoff/pending`` is empty.

Exit criteria
~~~~~~~~~~~~~

1. Sign-off in both modes at every level. Both levels pass their whole
   sign-off and the release run, in the ``func`` and ``shift`` modes at the
   slow, typical and fast corners (run 19).
2. Every scheduled offset within 20 ps of its schedule, and hold-buffer
   area within budget, at both corners. The farthest offset is 14.7 ps from
   its schedule (a correlation RAM at the slow corner, ``make
   check-offsets``). Hold buffers take 3.73% of the lane's cell area against
   8% and 4.83% of the top's against 10%, the same cells at both corners
   (run 19).
3. Two samples per cycle per channel and the latency bound on the sustained
   workload. The bench's workload run gives 2 samples per cycle on every
   channel and 18 cycles from the FIFO read to the channel output against
   21, in RTL and at gate level (the sign-off's ``bench``, ``gatesim`` and
   ``goals`` checks, run 19).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - run
   * - setup, both modes, slow corner (SS, 0.63 V, 100 C, 5% OCV)
     - >= 0
     - lane +40.2 ps, top +17.3 ps
     - 19
   * - hold, both modes, every corner
     - >= 0
     - lane +6.2 ps, top +12.0 ps
     - 19
   * - flat timing across the hierarchy
     - >= 0
     - setup +25.0 ps, hold +11.1 ps (``func``), +13.8 ps (``shift``)
     - 19
   * - samples per cycle per channel, latency
     - 2, 21 cycles
     - 2, 18 cycles
     - 19
   * - ``core_clk`` insertion from the top pin / inside a lane / ``adc_clk``
     - 600 / 350 / 350 ps
     - 554.2 / 270.4 / 327.4 ps
     - 19
   * - skew in a lane / across the hierarchy
     - 80 / 100 ps
     - 23.3 / 59.9 ps
     - 19
   * - scheduled offsets against the schedule
     - 20 ps
     - 14.7 ps at the farthest
     - 19
   * - hold buffers, share of cell area
     - lane 8%, top 10%
     - 3.73%, 4.83%
     - 19
   * - SLVT share
     - 35%
     - 0% at both levels
     - 19
   * - static IR drop, top (VDD, VSS)
     - 2.5%
     - 2.46%, 1.79%
     - 19
   * - static IR drop, lane (VDD, VSS)
     - 0.5%
     - 0.17%, 0.17%
     - 19
   * - IR drop at the lanes' pins with the lane's own
     - 3%
     - 1.35%, 1.37%
     - 18
   * - DRC, LVS, router violations
     - 0
     - 0 at both levels
     - 19
   * - coverage, lines and branches
     - 90%
     - lane 100% and 100%, top 99.9% and 99.5%
     - 19
   * - mutants (control)
     - 85% (70%)
     - lane 90.0% (85%), top 93.3% (95%)
     - 19
   * - die area
     - lane 4,587 um2, top 95,361 um2
     - 4,586.1 and 95,360.2 um2
     - 19
   * - power on the workload, typical corner
     - none set
     - lane 10.89 mW, top 220.5 mW with the lanes
     - 19

The cell estimates of the requirements (27,000 a lane and 15,000 of the
top's own) stand corrected in the plan's *Size* section: 19,574 routed cells
a lane and 55,384 of the top's own, spare cells included.

Hand-off
~~~~~~~~

``make handoff`` wrote ``build/handoff`` with its manifest of sha256
checksums (``MANIFEST.sha256``, 42 files). The text views, which the
sign-off holds to the build under ``[[rebuilt]]``, are committed in
``handoff/``: the lane's LEF and its Liberty at the slow, typical and fast
corners, the constraints of each level by mode and corner, the skew
schedules, the timing tables by mode and corner, and the spare cells. Each
committed view equals the one that run 19 built. The databases, GDS,
netlists and parasitics are not committed. Their checksums in run 19:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``odb/brc_lane.odb``
     - ``8b087f5e5edc9f9a8399db2268ae36fc624dec507672365900d89835baea70a7``
   * - ``def/brc_lane.def``
     - ``e0f8dadd00936a8fa43cf23c4ff717c7dd743c264239431caeadd1a473f8716d``
   * - ``gds/brc_lane.gds``
     - ``ff0aeb0fcd0a5875b7fac948468c719ebf6c62eb82e8e1e696d5d4b17e3608ed``
   * - ``netlist/brc_lane.v``
     - ``ec46ae3b4c62ef99b2b6004ddfa4fbe1c0687877cd1b24745594fe2597233b73``
   * - ``netlist/brc_lane.pg.v``
     - ``52d7f20d839aa885ff8fd3f2a0b6a67e96c1dda83d30f9ef1b9592437cc8b8c0``
   * - ``spef/brc_lane.slow.spef``
     - ``2b4ea115d51fbe3c4ec68a0c7326bd65ef85124d6c5b45957fcb8be3c7da5732``
   * - ``spef/brc_lane.typical.spef``
     - ``633945bc5ab82c79264e8200bf3b74417e341ce222b51ebab18437610420f063``
   * - ``spef/brc_lane.fast.spef``
     - ``48205b76544235569cc4940a7059d6e64e719b08b91c3e1d4220a83b8bdd1625``
   * - ``offsets/brc_lane.offsets.txt``
     - ``1eabacfba1b393175a4561b8764a52dee0208a13c2c5a719114b4572540196e1``
   * - ``odb/brc_top.odb``
     - ``9c5c5b5005045ac62a3a54fab557a81c93797bfd37893a201af0e36938aea22e``
   * - ``def/brc_top.def``
     - ``919a6b91ae3adb8b7cf3c5a32225612c2957918ccf47b1b6c4f5fb6dd6d5f88d``
   * - ``gds/brc_top.gds``
     - ``d2ccbedd0ee14940c0a2aef033a5f95c0d53ab32a5df6c207875cfda1f962404``
   * - ``netlist/brc_top.v``
     - ``bc00f8827976b4ddb5faae1226cccb9672bb1f45c9ad9fcb322d1c4057f847ce``
   * - ``netlist/brc_top.pg.v``
     - ``69278225d46317b6e7287e5e7c26bea8d06eb59d5d9d40c3fada2eea124817c6``
   * - ``spef/brc_top.slow.spef``
     - ``b00f5011072abd2977987944c065cc5c97f6ea53055b78915331a337818f2626``
   * - ``spef/brc_top.typical.spef``
     - ``81016670c5bb194a320c74af8036fd35f01b2c368299bf6372a279a17bd01931``
   * - ``spef/brc_top.fast.spef``
     - ``85c6d98c38a2db70396590d2179a9a95d42399de8863faff4c89bbc721f68ea3``
   * - ``offsets/brc_top.offsets.txt``
     - ``acd189c5dc8eddade505e5570ba4f6e07262127931280d327b592f924f580edc``
   * - ``power/brc_top.power.txt``
     - ``fb796789c6fa208fc7625a3ed7b1fbb248688af702a09d5d2ad15668c10b811e``
   * - ``power/bumps.toml``
     - ``1db351ca407b40dc0d9cd52aae9cbe6e864a4da68b6bd47d9f0d3f4899d614d3``

The chip team's guide to placing and clocking the block, its pins, supply,
scan and spare cells is *Wetaskiwin-BRC integration guide*.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - static IR drop on VDD at the top
     - 2.46% against 2.5%
     - The margin is 0.04 points, at a clock buffer between the north skew
       buffers. The SRAMs load the grid with their Liberty power and the
       specification's figure added, so an SRAM that draws more would take
       it.
   * - capture cycles of scan
     - not signed off
     - Only the ``func`` and ``shift`` modes are signed off.
   * - SRAM timing and layout
     - estimates, empty cells
     - The kit's SRAMs have a typical timing view only and no layout, so
       every path through them is an estimate and the chip's DRC and LVS
       must merge their GDS.
   * - top GDS checksum
     - differs between builds
     - The top's GDS records carry the time they were written, so a rebuild
       gives the same layout under another checksum. The lane's GDS does
       not.
   * - surviving mutants
     - lane 3 of 30, top 2 of 30
     - The lane's three FIFO survivors change nothing the ports can show,
       which the bench's bound assertions check (run 14). The top's two,
       an inverted bit of channel 0's skew-buffer word
       (``brc_align.sv:70``) and an inverted tone compare in the
       correlator (``brc_corr.sv:140``), have no test that catches them
       yet. They stand as misses of the bench.

Nothing is pending in ``signoff/pending``.
