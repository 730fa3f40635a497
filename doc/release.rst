Wetaskiwin-BRC release 1.0
==========================

Release 1.0 hands the chip team ``brc_top``, the band-interleave recombiner
as one hard macro, with its eight placed copies of the hardened lane
``brc_lane``. It was built from commit ``deac162`` in run 19: ``make
signoff`` from a clean clone with an empty ``build/``, then ``signoff run
--release`` at both levels on that build, then ``make handoff``. The tag
``v1.0`` marks the commit that adds this note. That commit and the ones
between it and ``deac162`` change documents, pictures, the run records and
a make target for the IR maps, and no input of any stage of the build.

Verdict
-------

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
-------------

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
-------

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
--------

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
-----------------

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
