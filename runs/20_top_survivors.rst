Run 20: the top's two survivors in the window order and the skew buffer
========================================================================

The top's mutant draw left two survivors in the main draw that no run
caught. Each was taken to the behaviour it changes at the ports. One
changes the correlator's window order and now fails the correlation run.
The other changes nothing that the ports can see, and a bound assertion
now checks the argument.

Tone order, ``brc_corr.sv:140``
-------------------------------

The mutant inverts ``4'(k) > tone`` for tone 4 of the unrolled search.
The inverted compare feeds both ``next_tone_found`` and ``next_tone``. From
a tone below 4 the search then passes over tone 4. From tone 4 or above it
returns tone 4 as the next one. So a set with tone 4 enabled and any tone
above it never completes, and with tone 4 as the highest tone its words are
never written. Every run enabled tones 0 and 1 alone, which the mutant
leaves as they are. The plan (section *Pilot correlator*) has the windows
run through the enabled tones of each channel in order, and a set complete
when every enabled window has been written.

The correlation run now ends with two tone masks that have gaps. The first
enables tones 2, 4, 6, 9, 11 and 15. The second enables the other ten tones.
The steps of tones 2 to 15 are written first, in 64ths of the sample rate
on the lanes' two output tones and their images, so every window has large
sums that the model can give exactly. For each mask the run waits for two
sets and reads lanes 0 to 5 of the complete bank, with the correlator
stopped so that no swap moves the bank. It then checks each enabled tone's
I and Q against the model. It also checks that each disabled tone's words
are as they were in that bank before the mask was written (section
*Correlation banks*). The first mask is checked again after a change of
the ADC amplitudes, so a word that is never rewritten cannot pass on an
old value. The run's watchdog is now 30,000 cycles.

The mutant, applied by hand to a copy of ``brc_corr.sv`` in the build
folder, fails the run with 79 failures. The first is ``the correlator
completed 0 sets in 4000 cycles, 2 expected``, and every enabled tone's
words then read 0 against the model. Copies that invert the compare
for tone 2, 14 or 15, or for every tone, fail too. With 14 and 15 the set
completes and the skipped tone's words read 0 against the model. The copy
for tone 4 is also a case of ``checks/selftest.sh``
(``tests/cases/checks/bench_corr_tone4_inverted.diff``).

Assembly register, ``brc_align.sv:70``
--------------------------------------

The mutant inverts bit 29 of ``u_align0.assembled[1]`` on its hold input
(Yosys's ``$mux``, pin B), that is in the cycles where ``write_phase`` is
1. It is not in the load from ``staged``. The register loads at every edge
where ``write_phase`` is 0, and the skew buffer writes ``{staged,
assembled}`` at every edge where it is 1. So the flipped bit is taken at
the write edge itself and is reloaded at the next edge before any write.
``assembled`` drives nothing but the macro's write data, and the macro
takes its data only where ``wen_in`` is 1 (the project's model of
``fakeregfile_64x64``). Every word that is written is therefore the same
as without the mutant, and no port can show it. The mutant is equivalent.
The sign-off's proof cuts the macro out, so the macro's write pins count
as outputs there. Its set-aside rule does not apply either, because the
macro's read port runs in the same cycles.

The argument is now checked in the simulator, as run 14 did for its
survivors. ``skew_word_holds_both_pairs`` in ``tb/brc_assertions.sv`` is
bound into every ``brc_align``. At each write edge it checks that
``assembled`` holds the pair staged in the cycle before. ``make
check-bench`` expects its four summaries in every run. A copy of the RTL
with exactly the drawn mutant on ``u_align0`` passed all nine runs with the
assertions. A copy that flips the same bit on the load fails the
assertion (workload, 2,852 errors on ``u_align0``). It is also
``tests/cases/checks/bench_align_word_flipped.diff`` in the self-test. No
patched RTL was committed.

Runs
----

``make check-bench``'s command passed its nine runs on the frozen RTL.
``signoff run signoff/brc_top.toml --only design,bench --out
build/so_bench20 -j 4`` passed 14 of 14 and 21 of 21 items. In Verilator
the correlation run now takes 1.4 s, against 0.3 s before, and the nine
runs together take 4.8 s.

``signoff run signoff/brc_top.toml --only bench,mutants --out
build/so_mut20 -j 4`` drew the same mutants. It caught 29 of 30 (96.7%,
93.3% before) and 19 of 20 control mutants (95%). The survivor at
``brc_corr.sv:140`` is now caught by the correlation run. The main draw's
one survivor is the equivalent mutant at ``brc_align.sv:70``.
