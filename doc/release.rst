==========================
Sevillana-VDEC release 1.1
==========================

Release 1.1 carries the RTL of release 1.0 (commit 9e55f80) with the six faults mended that
were found after it (*Design review*, "Faults found after release 1.0"), into new layouts of
both levels. Its figures come from one run of ``make -j2 signoff THREADS=8`` on commit
9db1458 in a clean clone with an empty build folder, from 21:39 to 22:48 UTC on
2026-12-22: the layout of the partition ``vdec_stripe`` (R14) and of the top ``vdec``
(T32), the sign-off command on each level and the project's own checks. The commits after
9db1458 change only documents, run records and the pending file. The RTL was last changed
in 216fdad.

Verdicts
========

==================  ================================================================
Level or check      Verdict in the run of 9db1458
==================  ================================================================
``vdec_stripe``     SIGNOFF PASS, 27 checks passed, 7 not applicable (lock, frozen,
                    rebuilt, levels, goals, faults, record)
``vdec``            SIGNOFF PASS, 29 checks passed, 5 not applicable (lock, frozen,
                    rebuilt, faults, record); the partitions read as macros whose own
                    run passed
lock                not applicable in the clean clone, which had no copy of the
                    specification's locked limits beside it; ``signoff run --only lock``
                    in the working tree on 9db1458 passed at both levels
project's checks    scan-shift-stripe, scan-shift-top, reset-x-stripe, reset-x-top,
                    flat-timing, flat-clocks, hold-area, hold-table, utilization and
                    current-density pass
==================  ================================================================

Main figures, slow corner unless named: partition setup +0.362 ns and hold +0.070 ns, top
setup +0.482 ns and hold +0.087 ns; flat timing ``func`` setup +0.210 ns and ``shift``
setup +0.146 ns; ``core_clk`` insertion 4.366 ns with 0.665 ns of skew over the block;
static drop 0.072% in a partition and 0.456% at the top; 80.99 mW a partition and
363.8 mW for the block on the bench's workload at the typical corner; hold and delay cells
2.20% and 6.31% of each level's cell area. Excerpts of the reports are in
``runs/excerpts/R14_9db1458_vdec_stripe_signoff.txt``, ``T32_vdec_signoff.txt`` and
``T32_project_checks.txt``.

Changes from release 1.0
========================

* The header parser clears an abandoned unit's exp-Golomb code, ends every unit at its
  ``next_parse_offset`` as at ``s_axis_tlast``, and drops a picture whose slice byte ratio
  saturates.
* The ingress holds ``s_axis_tready`` low after a core reset until the FIFO's write side has
  closed.
* The partition lowers ``dc_in_ready`` once 12 values are queued.
* ``video_out`` compares the error toggle a stage later and only once its FIFO has been
  open two cycles.
* Both levels close on sign-off's own parasitics. The partition gained that last ECO, and
  the top's repairs limits, balances the top's registers against the partitions' again,
  and repairs shift setup at the tester's inputs (*Design review*, CL-14 to CL-17).
* Each clock gate of the top takes its clock from a net of the tree whose driver stands
  near it, and delay cells bring its registers to the others' mean (*Design review*,
  CL-18).
* The stream syntax, interface and top-level documents state the points that release 1.0
  left open.

R14 and T32 were laid out anew from synthesis. No ECO or metal change was made on the
layouts of release 1.0.

Views
=====

``make views``, run on R14 and T32 after the run, wrote and checked every view below into
``build/views/vdec/`` and ``build/views/vdec_stripe/``. Sizes and what each view holds are in
*Sevillana-VDEC integration notes*, section "Views".

* Layout: ``vdec.gds``, with the four partitions and the FIFO SRAMs merged, and
  ``vdec_stripe.gds``, with its SRAMs.
* Abstracts: ``vdec.lef`` and ``vdec_stripe.lef``, with the supply pins on TopMetal1.
* Timing: ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` and ``LEVEL_fast.lib`` of each level, each
  written in a session with only its corner loaded.
* Netlists: ``LEVEL.v`` and, with supply connections, ``LEVEL.pg.v``.
* Parasitics: ``LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef``.
* Constraints: ``vdec_func.sdc``, ``vdec_shift.sdc``, ``vdec_func_flat.sdc``,
  ``vdec_stripe_func.sdc`` and ``vdec_stripe_shift.sdc``.
* Hold table: ``hold_table.rst`` and ``hold_table.txt`` of each level.

Pending items
=============

Every item that fails or is not met is a row of ``signoff/pending``:

* ``cells``: the block is about 233,000 synthesized cells with 48 SRAMs, against the
  planned 84,000 and 20, because of three parsers, a store of six SRAM ports and a back
  end for every wavelet and depth (*Sevillana-VDEC implementation plan*, section "Levels
  and names"). The size check of each level passes.
* ``early/vdec:exceptions:paths``: in the early sign-off of the unstitched top, the
  ``func`` exceptions of the scan chains match nothing; they match once the chains are
  stitched, and the run's exceptions check passes.

Thin margins
============

* The flat ``core_clk`` skew is 0.665 ns against 0.7 ns: the one delay cell at
  ``u_stripe0``'s clock pin (0.29 ns) takes it 0.25 ns past the other three pins.
* The top's tree is deeper than release 1.0's (flat insertion 4.366 ns against 3.635 ns
  at the 5.1 ns limit), from the tree builder's own trunk on the new placement.

What was not run
================

* ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
* The DRC decks ran without their extra rules (``[decks] extra_rules = false``, as a
  design of over 10,000 cells runs them) and on layouts without metal fill.
* No chip-level route over the top's abstract was tried, and the static drop was analysed
  with ideal sources on the block's TopMetal1 pins, with no chip grid above them.
* The nets that the last ECO of each level rerouted were extracted anew only by the
  sign-off run that judged the result; the ECO estimated them.
* Mutant 91 of the partition's draw has no test that kills it (*Sevillana-VDEC
  verification*, "Mutants").

The README's figures are those of this run, and no figure of the README differs from it.
