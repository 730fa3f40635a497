Run 8: lane bench, mutants and a passing sign-off
=================================================

This run started from an empty build folder on a new machine. ``make lane``
rebuilt the lane to GDS, and every figure of run 5 came back to the last
digit (setup +24.3 ps, hold +11.7 ps, 19,064 placed cells), since the stages
are keyed by content at a fixed thread count.

Mutants
-------

Run 5 left five survivors in the lane's draw of 30. Reading them against the
bench showed a gap in the bench, not in the design. The reference model
still had 8 crossover taps while the build has 10, so taps 8 and 9 were zero
in every coefficient set and no run exercised them. The survivor in
``brc_xover_fir.sv:104`` is bit 8 of tap 9's product. With 10 taps in the
model every run still passes, and that mutant is caught.

The four FIFO survivors were worked through by hand:

==========================  ==================================================
survivor                    reason no test reaches it
==========================  ==================================================
``brc_adc_fifo.sv:52``      changes only bit 0 of ``write_count_seen``, which
                            the start test (``>= 2``) never reads, so it is
                            equivalent; the prover did not decide it in time
``brc_adc_fifo.sv:154``     the reader cannot find the FIFO empty while it
                            holds the first byte of a word, so the stop test
                            is the same either way
``brc_adc_fifo.sv:162``     makes ``x[0]`` the high byte of the first word;
                            the lane raises ``smp_valid`` only from pair 48,
                            and no valid pair uses ``x[0]``
``brc_adc_fifo.sv:140``     the inverted top bit of the stop counter still
                            counts 15 steps to a restart, and only moves the
                            underflow flag by eight cycles, which the
                            interface leaves open
==========================  ==================================================

The interface now states when ``x[0]`` reaches the read register after the
word holding ``x[2]`` is written (section *Reset behaviour*), and the bench
checks every start whose first word it finds uniquely: 5 to 7 cycles after
that word is driven. It does not catch the first survivor, which is
equivalent, but it was seen to fail: with the start threshold changed from
two words to three, six runs failed at 8 cycles.

The model's own self-test (``tb/brc_model_test.sv``) was not run by
anything. It now runs as ``make check-model`` in CI and fails, as it should,
on a model whose rounding truncates.

Gate-level failure and its fix
------------------------------

The first whole sign-off with the 10-tap model failed gate-level ``loops``
from every start, with ``the phase loop never stepped the set``. In the gate
runs the lanes start one ADC word later than in the RTL run, and the phase
term, which depends on the start word, read 0, +11 and -46: the loop stepped
from set 20 to 21 and back, exactly as its law says, and the run's last set
equalled its first. The run now counts the steps and fails only if no update
stepped. Every update's step is still compared with the law.

Sign-off
--------

``signoff run signoff/brc_lane.toml --record``::

  PASS  bench        13 of 13 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS brc_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

=====================================  ============  ============
figure                                 run 5         run 8
=====================================  ============  ============
mutants caught (bar 85%)               83.3%         86.7%
control mutants (bar 70%)              75%           75%
setup, func, slow                      +24.3 ps      +24.3 ps
hold, shift, fast                      +11.7 ps      +11.7 ps
power on the workload                  10.41 mW      10.87 mW
IR drop (limit 0.5%)                   0.17%         0.17%
coverage, lines and branches           100%, 100%    100%, 100%
=====================================  ============  ============

The workload's power rose because taps 8 and 9 now switch. The lane's
remaining survivors are the four above, the list of the control draw
(five survivors, 75% against 70%) is unchanged.
