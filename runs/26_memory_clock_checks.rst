Run 26: the SRAM ports' gated clocks in the bench
==================================================

Release 1.1 clocks each SRAM port through a clock gate of its own, enabled
by the port's enable (run 23). No run showed that a gated clock stops. Each
SRAM model holds its read word while its enable is 0, so a gate whose
enable is stuck at 1 changes nothing at the ports of ``brc_top``, and the
sign-off's mutant check sets such mutants aside as RAM pins that move while
idle. No run held ``scan_en`` at 1 either, so nothing showed that every gate
opens in shift.

Checkers
--------

``tb/brc_memory_clocks.sv`` holds a checker that is bound into the three
SRAM models, once for each port: the write and the read port of each skew
buffer, and the one port of each coefficient memory and correlation bank,
22 in all. It reads the port's clock and enable pins and takes
``core_clk``, ``scan_en``, ``scan_mode`` and ``core_rst_n`` from the bench.

- A port is enabled when its enable pin is 1 at the rising edge of its
  clock, where the model samples it.
- A cycle runs from one falling edge of ``core_clk`` to the next. The bench
  changes ``scan_en`` on falling edges only, so a cycle is a functional one
  when ``scan_en`` is 0 at its rising edge.
- In a functional cycle the port's clock may rise only where the port is
  enabled (``gated_clock_follows_enable``). In a cycle with ``scan_en`` at 1
  it must rise (``gated_clock_open_in_scan``). It never rises twice in one
  cycle (``one_edge_a_cycle``).

Nothing is judged before the first release of ``core_rst_n``, since the
enables are unknown until the reset has acted. The checker fails a run in
which ``scan_mode`` is 1, because its cycles are those of ``core_clk``. At
the end of each run it prints a summary, and in the run ``scan_gates`` it
fails a port that was never clocked by ``scan_en`` alone.

The new bench run ``+test=scan_gates`` holds ``scan_en`` at 1 for 64 cycles
with ``core_clk`` running, ``scan_mode`` at 0 and the design out of reset,
so that the skew buffers' enables keep toggling. It then resets the core
domain, checks that the outputs are quiet in reset, and reads ``ID`` and
``STATUS``. The run is in ``design.json`` and in the top ECO's design file.

Where the checkers run
----------------------

The first try bound the checkers from a file in the sign-off's bench. The
sign-off command refused it:

::

  FAIL  design       13 of 14 items passed, 5 s
          fail bench/inside: 4 places where the bench reaches inside the design: tb/brc_memory_clocks.sv:66 bind fakeregfile_64x64, ...

So the checkers join the assertions of ``tb/brc_assertions.sv`` in the
simulator's runs (``make check-bench``), which now binds both files and
expects 22 more summaries in every run. The sign-off's bench, its mutant
runs and its gate-level runs carry the run ``scan_gates`` but not the
checkers. The fault in ``signoff/brc_top.toml``
(``tests/faults/skew_read_gate_open.patch``) holds every skew buffer's read
gate open. The sign-off's bench cannot see it, so the fault names ``make
check-bench`` and the line that the checkers print.

Runs
----

``make check-bench``'s command passed its ten runs on the frozen RTL in
7 s. Some of the summaries:

::

  workload    u_coef_ram0 ...: 8 edges in functional cycles, 0 of them with the enable at 0, 6115 idle cycles
  workload    u_align0.u_skew_ram_low ... u_read_clock_assertions: 3063 edges in functional cycles, 0 of them with the enable at 0, 3060 idle cycles
  corr        u_corr.u_corr_ram0 ...: 1288 edges in functional cycles, 0 of them with the enable at 0, 13845 idle cycles
  scan_gates  u_coef_ram0 ...: 64 cycles with scan_en at 1, 64 of them with the enable at 0
  scan_gates  u_align0.u_skew_ram_low ... u_read_clock_assertions: 64 cycles with scan_en at 1, 32 of them with the enable at 0

With the skew buffers' read gates held open, every one of the ten runs
failed:

::

  ERROR: .../tb/brc_memory_clocks.sv:40: brc_tb.dut.u_align0.u_skew_ram_low.u_macro.u_read_clock_assertions.gated_clock_follows_enable: the SRAM clock rose in a functional cycle with the port's enable at 0
  bench assertions: FAIL, 10 of 10 runs failed

With the coefficient memories' gates given a test input tied to 0, the run
``scan_gates`` failed with 260 errors: ``gated_clock_open_in_scan`` in each
of the 64 cycles on the four memories, and one error each at the end of the
run for a port never clocked by ``scan_en`` alone. Both copies are cases of
``checks/selftest.sh``, which passed 115 of 115.

``signoff run signoff/brc_top.toml --only lock,bench,faults -j 4`` passed:

::

  PASS  bench        22 of 22 items passed, 75 s
  PASS  faults       1 of 1 items passed, 20 s
  skew_read_gate_open: the command exited with 2 and printed 'gated_clock_follows_enable: the SRAM clock rose in a functional cycle'

``--only bench,coverage,mutants`` drew the same mutants as the top's
sign-off of run 24, with the same verdicts. The gate mutants in the draw
were caught by other runs already, and the checkers are not in the
sign-off's runs, so the score stays. ``--only gatesim``, on the synthesized
and the final netlist of run 23, passed the run ``scan_gates`` from all
four starts on both, where ``scan_en`` also shifts the top's scan chains.

The checkers were also compiled once in Verilator with the sign-off's
flattened final netlist, outside the sign-off command. The runs
``scan_gates``, ``workload`` and ``regs`` passed with all 22 summaries, and
the same netlist with the latch of ``u_align0.u_skew_ram_high``'s read gate
held open failed ``regs`` and ``scan_gates`` a few cycles after the reset's
release. Verilator stops at the first failed assertion:

::

  [26000] %Error: brc_memory_clocks.sv:40: Assertion failed in brc_tb.dut.u_u_align0.u_skew_ram_high.u_macro.u_read_clock_assertions.gated_clock_follows_enable: ...

=====================================================  ==================  =============================
figure                                                 before              run 26
=====================================================  ==================  =============================
bench runs                                             9                   10
runs with ``scan_en`` at 1                             none                ``scan_gates``
SRAM ports checked at their pins                       none                22, in ``make check-bench``
skew buffers' read gates held open                     every run passes    10 of 10 runs fail
sign-off faults                                        none (n/a)          1, caught
mutants, all / control                                 96.7% / 95%         96.7% / 95%
coverage, lines / branches                             99.9% / 99.5%       99.9% / 99.5%
gate-level items (sign-off, both netlists)             18 of 18 pass       20 of 20 pass
=====================================================  ==================  =============================

What was not run
----------------

The checkers measure cycles against ``core_clk`` with ``scan_mode`` at 0.
A shift on ``scan_clk`` with ``scan_mode`` at 1, as the tester runs it, is
not checked at the SRAM pins, and the scan shift check of the netlists
(``checks/scan_shift.py``) does not look at them either. Apart from the one
Verilator run above, the checkers run on the RTL only. On the top ECO's
sources (``make top-eco-source``) the sign-off's bench passed ``scan_gates``
and failed ``regs`` (``ID`` reads 0x42524302) and ``status_clear`` (no such
run yet), as it did before this change, since the bench's part of that ECO
is not in its patch yet. No layout was rebuilt, since the RTL did not
change.
