Surviving mutants and bench coverage
====================================

The mutant check left 8 survivors of the 30-mutant draw at the top level and 5 at the
partition, against a bar of 26 caught. Each survivor was traced in the RTL, and the
conditions under which it changes a signal were counted with a monitor bound into a copy
of the bench (not kept in the repository). Only one survivor, a control mutant of the top
level, changes behaviour that a run can be made to show. The busy of the dequantizer of
parser 1 in ``u_stripe0`` inverted closes the parser clock gate when the dequantizer holds
a code whose output stage is empty. The monitor found this once in the twelve runs, in
``reset_core`` at 543.2 us, in a picture that the core reset 3.6 us later cut.

A code longer than the parser's 64-bit window is taken in two steps, so the code after it
comes out after a cycle without a code. The ``corrupt`` case therefore now ends with a
96 x 32 picture whose last value in each slice part is coded in 82 bits (plus and minus
2^40, which saturate). The mutant then holds the last code of every job, and the
``corrupt`` and ``vid_slow`` runs fail on the last lines of that picture, with seeds 1 to
4::

    BENCH FAIL at 428154.494 ns: picture 1 line 29 word 1438 (video word 16798): got 0de800dcab1, expected 0ffc00dcab1 Y1 890/1023

That line is from the sign-off build of the mutant, run by hand on the new case with
``+test=corrupt +signoff_mutant=108``. The unmutated design passes with the same seeds, so
the long codes found no design fault. The other survivors are classed in
*Sevillana-VDEC verification*, section Mutants. None of them can be caught by a test, so
neither level reaches the bar.

Bench coverage is now a CI step. ``make coverage`` runs the sign-off coverage check at
both levels, and ``make coverage-bad`` runs it again with ``COVERAGE_RUNS=+test=vid_slow``,
which writes a copy of each configuration whose design file keeps that run alone
(``tb/bench_subset.py``), and passes only when the check fails on a figure below 90%::

    FAIL  coverage     1 of 3 items passed, 56 s
            fail lines: 86.654 % (at least 90), 2214 of 2555 covered; ...
            fail branches: 86.054 % (at least 90), 1049 of 1219 covered; ...

The sequence headers of the cases gave the optional fields only in the one form that
base format 0 uses, and never gave a color specification. The headers of
``config_change`` now give each field as a preset, as a custom value and not at all. This
covers the header parser's steps for them, which were the largest group of uncovered
branches outside the store.

Results
-------

Each figure comes from ``signoff run CONFIG -j 6 --only ...,bench,mutants`` (coverage
from ``--only coverage`` before, and from the same final run after). Before is the top
level on commit c565a90 (``build/ver/mut_top``, cases of f04f098) and the partition's last
run of the previous revision on the same RTL, bench and cases. After is a clean clone of
commit e7f11dc (``build/ver/final_top`` and ``build/ver/final_stripe``), which also holds
the dequantizer tables built at elaboration (b4c76d6). That change moved the coverage
totals.

=================================  ===============  ===============  ======
Figure                             Before           After            Bar
=================================  ===============  ===============  ======
vdec mutants, all                  22 of 30         22 of 30         26
vdec mutants, control              17 of 20         18 of 20         14
vdec_stripe mutants, all           25 of 30         25 of 30         26
vdec_stripe mutants, control       17 of 20         17 of 20         14
vdec lines                         2,523 of 2,574   2,509 of 2,555   90%
vdec branches                      1,167 of 1,226   1,176 of 1,219   90%
vdec_stripe lines                  1,756 of 1,778   1,737 of 1,759   90%
vdec_stripe branches               733 of 748       726 of 741       90%
corrupt and vid_slow, simulated    399.6 us         442.6 us
twelve runs, simulated             10,473 us        10,554 us
twelve runs, Verilator wall time   36.5 s           39.6 s
=================================  ===============  ===============  ======

As shares, the top level went from 98.0% to 98.2% of its lines and from 95.2% to 96.5%
of its branches, and the partition stayed at 98.7 to 98.8% and 98.0%. The wall times are
the sums over the bench checks of the two top-level runs, six runs at a time with a load
average of about 11. The partition's final bench check took 39.4 s.

Open
----

* Both levels stay below the mutant bar, at 22 and 25 of 30. At the top level, the proof
  that would replace an unobservable mutant did not finish for the two parser clock-gate
  mutants, the core clock mux, the SRAM read enable and the ``bursts_ahead`` clear.
* The write enable of one bit of tag slot 0 of parser 1 (a control survivor of the
  partition) is not explained. No run or trial picture shows it.
* The monitor counts are from the twelve runs with the cases of f04f098 and from trial
  pictures, and the monitor is not kept.
* The tables of runs and run times in *Sevillana-VDEC verification* still give the
  ``corrupt`` and ``vid_slow`` runs as 400 us, and ``signoff/pending`` still gives the
  previous reasons for the shortfall.
* CI's two new steps were run by hand with ``CI_JOBS=2`` and ``3``, not in a CI run.
* The long codes and the new headers were run through the front-end unit bench of the
  simulator only for the ``corrupt`` and ``config_change`` cases.
