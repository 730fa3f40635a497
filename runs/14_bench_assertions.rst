Run 14: bench assertions, underflow timing and the two collisions
==================================================================

Run 8 left four survivors in ``brc_adc_fifo.sv`` that were argued and not
tested, and the interface named two same-cycle collisions (section *Where
requests meet*) that no run reached. This run closes them in the bench.

Unreachable states
------------------

Two of the survivors rest on states that cannot occur. The ports of
``brc_top`` cannot show these states, so we check them with assertions
bound into the RTL (``tb/brc_assertions.sv``). The sign-off command runs
the bench without them, since its gate-level runs have no such hierarchy,
and ``make check-bench`` runs every bench run with them in the simulator.

==============================  ================================================
assertion                       state it rules out
==============================  ================================================
``fifo_never_empty_mid_word``   the reader finds the FIFO empty while it holds
                                the first byte of a word (survivor at
                                ``brc_adc_fifo.sv:154``)
``valid_from_pair_48``          ``smp_valid`` on a pair before 48
``no_valid_pair_uses_x0``       a valid pair that uses ``x[0]``, that is pair 32
                                or earlier (survivor at ``brc_adc_fifo.sv:162``)
``host_value_kept``             the gain loop's update winning over a host write
                                of ``LN_CORR`` in the same cycle
==============================  ================================================

The two survivors stay survivors, because they change nothing that the
ports can see. What is now tested is the argument that they are harmless.

Underflow timing
----------------

The interface only said that ``sts_running`` falls within 8 cycles of an
underflow, so the survivor at ``brc_adc_fifo.sv:140``, which moves the flag
by eight cycles, met every rule. The frozen RTL was run first, and its
timing is now the rule (section *Lane ports*). With ``u`` the cycle in which
the read register holds the later sample of the last word, ``sts_running``
is 0 from ``u + 2`` and ``sts_underflow`` is 1 from ``u + 6``. The interface
also states that a read of ``LN_STATUS`` returns the lane's flags of the
cycle in which its header is accepted.

The ADC reset run stops lane 0's ADC clock before a rising edge four times.
The bench knows ``t0`` from ``LN_START`` and ``x[0]`` from its search, so it
knows ``u``, and it places one ``LN_STATUS`` read at ``u + 1``, ``u + 2``,
``u + 5`` and ``u + 6``. Each time it restarts and recalibrates the lane.

Collisions
----------

The cycle of the loader's RAM read follows the ``CH_SET`` write, so the
ports can steer a coefficient write onto it. The register run writes slice
7 of a new word 2 to 8 cycles after ``CH_SET``. It checks that exactly one
of these writes holds ``cfg_in_ready`` low for a cycle (the one at 3
cycles), that this load and the later ones have the old word, that the
earlier one has the new word, and that the RAM holds the new word each
time.

The gain loop's update cycle shows at the ports only to within a read of
``LN_CORR``. The loops run restarts the correlator and finds the update
between the reads 121 and 127 cycles after the restart. It then repeats the
restart with one write of ``LN_CORR`` at each cycle from 120 to 128. Writes
from 123 on are kept, and the earlier ones are overwritten. So the sweep
reaches both sides of the update, and ``host_value_kept`` sees the write at
123 meet it. The bound checker fails the loops run if no write meets an
update.

The outputs of channel 0 are not compared during this sweep, because the
gains change faster than the bench's polls can follow.

Each check seen to fail
-----------------------

Each check was run on a patched copy in the build folder, and no patched
RTL was committed. The first four rows are also cases of
``checks/selftest.sh``, with their diffs in ``tests/cases/checks``, so CI
sees them fail. The last three were single runs.

==================================  ===============================================================
change                              what failed
==================================  ===============================================================
read pointer steps on the low byte  ``fifo_never_empty_mid_word: the reader found the FIFO empty
                                    while it held the first byte of a word`` (regs)
``smp_valid`` from sample count 5   ``valid_from_pair_48: smp_valid on pair 9, before pair 48``
                                    and ``no_valid_pair_uses_x0`` (workload, 504 errors)
gain loop wins over ``LN_CORR``     ``host_value_kept: LN_CORR of lane 0 is 0x01fb after a host
                                    write of 0x084b met the gain loop's update`` (loops)
sweep stopped before the update     ``no host write of LN_CORR met a gain loop update in the loops
                                    run``, and the bench's own check that the sweep straddles it
``stop_count[3]`` inverted, by hand ``lane 0: LN_STATUS running 0, underflow 0 in cycle u + 6
                                    (u = 3521); expected 0, 1`` (adc_reset)
``sts_running`` a cycle late        ``LN_STATUS running 1, underflow 0 in cycle u + 2 ... expected
                                    0, 0`` (adc_reset)
no stall on the coefficient write   ``no coefficient RAM write met the loader's read of its RAM``,
                                    and a set that lost its new word (regs)
==================================  ===============================================================

The bench also passed in Verilator through ``signoff run
signoff/brc_lane.toml --only design,bench`` (13 of 13 items). The ADC reset
run now simulates 4 us instead of 2 and the loops run 11 us instead of 6.
The nine runs took 3.3 s of wall time in Verilator, against 2.6 s before on
the same machine, and 9 s in the simulator with the assertions. ``make
check-bench`` passed its nine runs, and ``make check-selftest`` ended with
83 passed, 0 failed.

``signoff run signoff/brc_lane.toml --only gatesim -j 4``, on the lane's
synthesized netlist and DEF of runs 8 to 11, passed 18 of 18 items, and the
new cases found the same cycles there as in the RTL.

Mutants
-------

``signoff run signoff/brc_lane.toml --only bench,mutants -j 4`` drew the
same mutants as run 8::

  PASS  bench        13 of 13 items passed
  PASS  mutants      2 of 2 items passed
        all: 90 % (at least 85), 27 of 30 caught
        control: 85 % (at least 70), 17 of 20 caught

===================================  ===========  ===========
figure                               run 8        run 14
===================================  ===========  ===========
mutants caught (bar 85%)             86.7%        90.0%
control mutants caught (bar 70%)     75%          85%
survivors in the main draw           4            3
===================================  ===========  ===========

The ADC reset run now catches the survivor at ``brc_adc_fifo.sv:140``. It
also catches two control mutants that run 8 left: one at line 154 starts
the stop counter at 2 and moves the flag two cycles early, and one at line
151 restarts the reader without waiting for the writer's cleared pointer.
The main draw's survivors are line 52, which is equivalent, and lines 154
and 162, whose states the assertions above rule out. The control draw keeps three survivors: the
writer's reset in the word write (line 91), tap 9's shadow enable in the
crossover FIR and the reset of the trim's load delay.

The top's draw ran as CI runs it, with ``make ci-top-bench CI_JOBS=4``
(lock, design, bench, coverage and mutants all passed). It caught 28 of 30
(93.3%, run 10 had 90.0%) and 19 of 20 control mutants, as before.

Open points
-----------

The first version of the underflow case read ``LN_STATUS`` in the cycle
after it wrote 1 to bit 1, and the flag still read 1. The interface says
that a register write takes effect in the cycle after its data word is
accepted, but it does not say when a cleared flag of a lane shows in
``LN_STATUS``. The bench waits 20 cycles after a clear, as the register run
already did. This should be settled in the interface.

This is now settled. A probe on the lane's pins in the regs run, with the
data word of the clear accepted in cycle a and reads of ``LN_STATUS`` placed
at a + 1 to a + 5, found ``ctl_clear`` at 1 in cycle a + 2, both flags 0 at
the lane's pins from a + 3, and the flags still set in reads accepted at
a + 1 and a + 2. The interface now states this (section *Register timing*).
The regs run now reads ``LN_STATUS`` at a + 2 after a clear of each flag and
at a + 3 after a second clear of the overflow, and the ADC reset run reads
it at a + 3 after each clear of the underflow, where it waited 20 cycles. A
copy of ``brc_cfg.sv`` in the build folder that delays ``lane_clear`` by a
cycle failed with ``lane 6: LN_STATUS underflow 0, overflow 1 in cycle a + 3
after the clear (a = 2765); expected 0, 0`` (regs) and four like failures on
lane 0 (adc_reset), and one that clears a cycle early failed both reads at
a + 2. ``make check-bench`` passed its nine runs,
and ``--only design,bench`` passed for both levels.
