==========================
Sevillana-VDEC release 1.0
==========================

Release 1.0 is commit 9e55f80, tagged ``v1.0``. Its figures come from one run of ``make -j2
signoff THREADS=6`` from a clean clone of that commit with an empty build folder, from
19:50 to 22:04 UTC on 2026-12-21: synthesis, the layout of the partition ``vdec_stripe``
(R12) and of the top ``vdec`` (T25), the sign-off command on each level and the project's
own checks. The commits after 9e55f80 change only documents, run records and the pending
file; the RTL (frozen at c1a75f8), constraints, flow and sign-off configuration are those
of 9e55f80.

Verdicts
========

==================  ================================================================
Level or check      Verdict in the release run
==================  ================================================================
``vdec_stripe``     SIGNOFF PASS, 27 checks passed, 7 not applicable (lock, frozen,
                    rebuilt, levels, goals, faults, record)
``vdec``            SIGNOFF PASS, 29 checks passed, 5 not applicable (lock, frozen,
                    rebuilt, faults, record); the partitions read as macros whose own
                    run passed
project's checks    scan-shift-stripe, scan-shift-top, reset-x-stripe, reset-x-top,
                    flat-clocks, hold-area, hold-table, utilization and
                    current-density pass; **flat-timing fails** (-0.028 ns, one end)
==================  ================================================================

Main figures, slow corner unless named: partition setup +0.258 ns and hold +0.096 ns, top
setup +0.225 ns and hold +0.078 ns; ``core_clk`` insertion 3.635 ns with 0.576 ns of skew
over the block; static drop 0.048% in a partition and 0.456% at the top; 80.92 mW a
partition and 364.2 mW for the block on the bench's workload at the typical corner; hold
and delay cells 1.95% and 8.85% of each level's cell area. Excerpts of the reports are in
``runs/excerpts/R12_vdec_stripe_signoff.txt``, ``T25_vdec_signoff.txt`` and
``T25_project_checks.txt``.

The partition's final DEF of this run equals byte for byte that of the run of 51de99d, whose
top (T24) had missed setup by 0.492 ns at sign-off. T25 is T24 after the ECO on sign-off's
own parasitics that 9e55f80 added (*Design review*, CL-11).

Views
=====

``make views``, run in the clone of the release run on R12 and T25, wrote and checked every
view below into ``build/views/vdec/`` and ``build/views/vdec_stripe/``; both manifests name
commit 9e55f80. Sizes and what each view holds are in *Sevillana-VDEC integration notes*,
section "Views".

* Layout: ``vdec.gds``, with the four partitions and the FIFO SRAMs merged, and
  ``vdec_stripe.gds``, with its SRAMs; the stream compare tool found each equal to the GDS
  that sign-off's DRC and LVS read.
* Abstracts: ``vdec.lef`` and ``vdec_stripe.lef``, with the supply pins on TopMetal1.
* Timing: ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` and ``LEVEL_fast.lib`` of each level, each
  written in a session with only its corner loaded; the partition's equal the views that
  the top was built and signed off with.
* Netlists: ``LEVEL.v`` and, with supply connections, ``LEVEL.pg.v``.
* Parasitics: ``LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef``.
* Constraints: ``vdec_func.sdc``, ``vdec_shift.sdc``, ``vdec_func_flat.sdc``,
  ``vdec_stripe_func.sdc`` and ``vdec_stripe_shift.sdc``.
* Hold table: ``hold_table.rst`` and ``hold_table.txt`` of each level.

Pending items
=============

Every item that fails or is not met is a row of ``signoff/pending``:

* ``flat-timing``: -0.028 ns of setup on one end in ``shift`` at the slow corner,
  ``s_axis_tdata[1]`` into ``u_ingress/in_data[1]``. The top's last ECO added two delay
  cells there for ``func`` hold at the ingress inputs, and flat timing takes the tester's
  reference from the mean arrival of every register, the partitions' included, which is
  later than in the top's sign-off, where the path meets its budget. Every other item of
  flat timing, at every corner and in both modes, is met.
* ``cells``: the block is about 233,000 synthesized cells with 48 SRAMs, against the
  planned 84,000 and 20, because of three parsers, a store of six SRAM ports and a back
  end for every wavelet and depth (*Sevillana-VDEC implementation plan*, section "Levels
  and names"). The size check of each level passes.
* ``early/vdec:exceptions:paths``: in the early sign-off of the unstitched top, the
  ``func`` exceptions of the scan chains match nothing; they match once the chains are
  stitched, and the release run's exceptions check passes.

What was not run
================

* ``signoff run --release`` was not required, because the project's flat timing check does
  not pass, and was not run on the top. On the partition it ran once after the release run,
  in the same clone on R12 (``runs/excerpts/R12_vdec_stripe_release.txt``): 27 checks
  passed and ``record`` failed, because that clone's record file held the figures of the
  earlier run of 68cf1a5 (setup slack -1.368 ns against R12's +0.258 ns, wire length
  5.300 against 5.128 m). The record file in the repository now holds R12's figures; the
  release bars were not run against it.
* The sign-off command's lock check printed N/A in the release run, because the clone stood
  outside the project's tree, where the specification's locked limits are kept. Run in the
  project's tree, ``signoff lock`` passed on the limits files of 9e55f80 (no locked file
  missing or changed).
* The DRC decks ran without their extra rules (``[decks] extra_rules = false``, as a
  release of over 10,000 cells runs them) and on layouts without metal fill.
* No chip-level route over the top's abstract was tried, and the static drop was analysed
  with ideal sources on the block's TopMetal1 pins, with no chip grid above them.
* The nets that the top's last ECO rerouted (99) were extracted anew only by the sign-off
  run that judged the result; the flow timed them on the extraction before the ECO.
* Mutant 91 of the draw on the frozen RTL has no test that kills it (*Design review*,
  "Logic that mutants show to be redundant").

The README's figures are those of this run, and no figure of the README differs from it.
