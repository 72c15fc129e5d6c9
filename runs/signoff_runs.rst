Whole sign-off runs
===================

Each level had a whole run of the sign-off command on its last layout, with ``--record``:
the partition on R7 (``make signoff-stripe``, output in ``build/so/vdec_stripe``, started
at 23:15 UTC) and the top on T13 (``signoff run signoff/vdec.toml``, output in
``build/so/vdec``, started at 02:00 UTC). The top's earlier layout T12 had a whole run of
its own (00:21 UTC), kept below. The decks ran
as at a release, without the kit's extra rules (``[decks] extra_rules = false``), because
the extra rules had not ended after an hour on the partition alone. Density was not
checked, since the layouts carry no metal fill. The verdict lines of each run are kept in
``runs/excerpts/``.

Partition, R7
-------------

Every timing, layout and function check passes; ``mutants`` and ``rtl`` stay open with
rows in ``signoff/pending``. The three M1.e markers of R6 under ``u_hist`` are gone: the
router now keeps Metal1 0.1 um off every SRAM edge. The run took 41 minutes.

=====================================  ==========================================
Check                                  Result on R7
=====================================  ==========================================
slack, corners                         met, worst setup +0.444 ns (``func``,
                                       slow), worst hold +0.080 ns
electrical, clocks, sdc, constrained,  met
exceptions, parasitics
layout: placement, macros, grid,       met, drc clean in the main deck
routing, antenna, drc, lvs
power, ir                              met (58.3 mW)
bench, coverage, gatesim, equiv,       met
crossings, structure, size
rtl                                    open: 3,075 registers of unpacked arrays
                                       paired by no name (``tool:`` row)
mutants                                open: 25 of 30 against 26
=====================================  ==========================================

Top, T12
--------

The run took 45 minutes. Timing passes in both modes at every corner with the
partitions read through their timing views, and the layout checks pass with the
partitions as black boxes whose own drc and lvs passed on R7.

=====================================  ==========================================
Check                                  Result on T12
=====================================  ==========================================
slack, corners                         met, worst setup +0.619 ns, worst hold
                                       +0.119 ns
electrical, clocks, sdc, constrained,  met; the exceptions that lie inside one
exceptions, parasitics                 clock rest on the equivalence proofs and
                                       the scan shift bench (*Sevillana-VDEC
                                       constraints*, section "Exceptions")
crossings                              met (failed on T11, fixed by S1)
layout: macros, grid, routing,         met
antenna, drc, lvs
placement                              open: the legality run of the check stops
                                       without a verdict (``tool:`` row)
power, ir                              power met (260.9 mW); ir failed, VDD drop
                                       1.5043% against 1.5%, at the point where
                                       each partition's 58.32 mW is drawn
bench, coverage, gatesim, structure,   met; gatesim simulates the partitions by
size                                   their routed netlist
equiv, rtl                             stopped in this run on an ``[[inserted]]``
                                       pattern that named a partition pin, since
                                       removed; the rerun of the two with
                                       ``--only`` proves everything except the 8
                                       ``scan_in`` pins of ``u_stripe0`` that the
                                       stitching rewires (``tool:`` rows)
levels                                 failed: the partition's run is OPEN and
                                       predates the top's RTL change
mutants                                open: 22 of 30 against 26
=====================================  ==========================================

The whole run on the earlier layout T11 was stopped after 23 checks, when T12 was
ready. It had found the crossing fault S1, two exceptions that matched no path and the
scan inputs timed against the wrong clock in ``func``, and it had failed gatesim at the
top because the partitions ran as RTL from random start states, where an assertion of
``pixel_pack`` fires before reset has acted.

Top, T13
--------

T13 balances the ``shift`` trees after routing, widens the top's straps over the
partitions and repairs hold with smaller margins (``runs/top_routing.rst``). Against T12
the run fixes the static drop (0.33% on VDD and 0.31% on VSS, from 1.504%), with setup
+0.451 ns, hold +0.067 ns and 260.9 mW. It took 51 minutes and reported
``ir`` as failed only because the T12 row for that item was still in ``signoff/pending``
when it started, and the row has since been removed. Everything else is as on T12:
timing, layout, power and gate-level checks pass, ``equiv``, ``rtl`` and ``placement``
stay open on their ``tool:`` rows, and ``levels`` and ``mutants`` are open or failed for
the same reasons.

A clean checkout of b411375 ran ``make signoff`` from the RTL while T13 was signed off,
in 112 minutes. It rebuilt the partition with a DEF equal byte for byte to R7's and the
top with one equal to T12's. The partition's whole run gave R7's figures (25 checks pass,
``lock`` was not applicable in that checkout, ``mutants`` and ``rtl`` open), and the
top's T12's (23 pass; ``mutants``, ``equiv``, ``rtl``, ``placement``, ``ir`` and
``levels`` open on their rows of that commit). Of the project's checks, scan shift, the
four-state reset runs, the hold table, utilization and current density passed, and flat
timing, flat clocks and hold area failed as they did on T12, before the changes of T13.

Checks rerun on T13 after the scan-port limits changed
------------------------------------------------------

The specification's limits now time the scan ports in ``shift`` from the ``scan_clk`` pin.
With the shift constraints changed to match (commit 0f05f08), ``signoff run --only
lock,sdc,constrained,exceptions,slack,clocks`` on T13 passed every item: setup +0.451 ns,
hold +0.067 ns, 24,248 timed endpoints, 20 exceptions. Its ``exceptions`` note names the
three exceptions inside one clock (``vdec_func.sdc`` line 49, ``vdec_shift.sdc`` lines 33
and 34), whose proofs are in *Sevillana-VDEC constraints*, section "Exceptions". The
partition's ``slack`` on R7 with its new shift constraints passed all 39 items.

With the first partition's ``scan_in`` pins held at 0 under ``[[inserted]]`` (the setting
takes an instance pin as well as a port), ``equiv`` and ``rtl`` on T13 passed every item
(26 s and 48 s), and their two ``tool:`` rows were removed.

The placement check's legality run (OpenROAD's ``check_placement``) stops on T13 with
``vector::_M_range_check: __n (which is 705) >= this->size() (which is 170)``. Reduced
step by step in scratch copies of the sign-off database, it stops the same way with only
the north strip's cells (no partitions, FIFOs or south-strip cells), with only the
10,958 north-strip cells that are not fill, and with one cell alone,
``u_composer/_1392_`` in the first north-strip row (index 703), or ``hold12209`` in the
last (index 826). With only the macros, or only the south strip's cells, it passes. The
top's rows stand at 170 distinct heights in two strips, 11.3 to 151.2 um and 2,664.9 to
3,152.5 um, and the index is the row's place counted from the core's lower edge, so the
check fails on any cell above the row-less middle of the core. A small floorplan of 28
rows in two strips with one cell in the upper strip did not stop, so the smallest layout
that shows the fault is the top's own with that one cell. The flow's ``check_placement``
after fill, which passes, stands in.

Top, T14
--------

T14 takes T13's routed database through the ECO stage again with the top's own sinks
brought up to the partitions' (``runs/top_routing.rst``). The whole run, with the
partition's R7 run as its macro's report, passed 27 checks: timing (setup +0.665 ns, hold
+0.081 ns), electrical, clocks, layout, drc, lvs, ir, power (263.5 mW), gatesim, equiv
and rtl among them. ``record`` failed only on the setup slack that had moved by more than
2% of the period, and the figures were renewed with ``--record``. ``mutants`` (22 of 30),
``placement`` (the legality run's own fault) and ``levels`` (the partition's run is open)
stay open. It took 56 minutes at ``-j 6``.
