Flat timing and clock trees
===========================

The routed levels are timed flat, one timer session for each mode (``func``, ``shift``)
and corner (slow, typical, fast), with only that corner's standard-cell and SRAM Liberty
loaded. A session reads the routed netlists, links ``vdec`` with its hierarchy, reads the
top's SPEF and the partition's SPEF once for each of ``u_stripe0`` to ``u_stripe3``
(``read_spef -path``), reads the level's constraints and propagates the clocks. It writes
the worst setup and hold slack, the TNS, the failing endpoints, the ten worst paths of
each path group, the paths through each partition's pins and between neighbours (in
``shift`` also the scan hand-overs), every driver without parasitics, and the arrival of
every clock at every flop, latch and SRAM clock pin. ``make flat-timing`` and
``make flat-clocks`` judge these, and ``make flat-bad`` runs both checks on planted
faults. Sessions and verdicts are kept under ``build/checks/flat/``.

Until ``build/vdec/final.v`` exists, the targets time the partition alone, with its own
SPEF and constraints.

Partition alone
---------------

The figures below are from commit d618d84 on the routed partition of run R6 as sign-off
exported it (``build/so/vdec_stripe/layout/final.v``, SPEF extracted at 20:06). The
flow's own ``build/vdec_stripe/final.v`` was rewritten at 21:47 by a new route, while the
sign-off SPEF still describes R6, so the default inputs were not used for these figures
(see `Inputs that do not match`_).

=================  =============  ================  =============  ================
Mode and corner    Worst setup    Setup TNS, ends   Worst hold     Hold TNS, ends
=================  =============  ================  =============  ================
func, slow         -0.136 ns      -0.224 ns, 3      +0.302 ns      0, 0
func, typical      +3.179 ns      0, 0              +0.151 ns      0, 0
func, fast         +3.692 ns      0, 0              +0.062 ns      0, 0
shift, slow        +0.788 ns      0, 0              +0.302 ns      0, 0
shift, typical     +1.589 ns      0, 0              +0.151 ns      0, 0
shift, fast        +2.055 ns      0, 0              +0.062 ns      0, 0
=================  =============  ================  =============  ================

Every loaded net is annotated. The only driver without parasitics is the unread input
``cfg_wavelet``, which has no load. The three failing endpoints are in the store's SRAM
write registers, all from the parser's ``orient`` state::

    u_store/g_parser[0].u_parser/orient[0]$_DFFE_PP0P_/Q -> u_store/sram_wdata[76]$_DFFE_PP0P_/D   -0.136
    u_store/g_parser[0].u_parser/orient[1]$_DFFE_PP0P_/Q -> u_store/sram_enable[2]$_DFF_PP0_/D     -0.063
    u_store/g_parser[0].u_parser/orient[0]$_DFFE_PP0P_/Q -> u_store/sram_enable[1]$_DFF_PP0_/D     -0.025

Sign-off passed the same layout at +0.055 ns. The difference is the standard-cell
Liberty. The kit in ``$PDK_ROOT/ihp-sg13g2`` holds revision 0.1.4, which these sessions
read, while sign-off reads revision 0.1.3 from the flow scripts' IHP platform. With 0.1.3
loaded, the same session gives +0.054 ns on the same path, and OpenROAD's own timer with
0.1.4 gives -0.135 ns, so the timer is not the cause.

The tree from ``core_clk`` (midpoint of early and late arrival, which removes the 5%
derates):

===========  ==============================  =========  =========================
Corner       Longest insertion               Skew       Limit at slow
===========  ==============================  =========  =========================
slow         2.112 ns                        0.265 ns   2.7 ns, 0.5 ns: met
typical      1.347 ns                        0.164 ns
fast         0.903 ns                        0.101 ns
===========  ==============================  =========  =========================

The tree reaches 7,819 flops, the 8 lockup latches and the 4 SRAM clock pins. Each SRAM
clock pin lies within 0.03 ns of the mean of the 140 registers that exchange data with
it, at every corner (slow: ``u_coef0`` +0.011, ``u_coef1`` +0.007, ``u_coef2`` -0.028,
``u_hist`` -0.014 ns). In ``shift`` the same tree carries ``scan_clk`` with the same
figures.

Bad inputs
----------

``make flat-bad`` plants one fault for each check with ``checks/flat_bad.py`` and passes
only when the check fails on a line that names the fault:

=======================================  ==================================================
Planted fault                            Result (partition, func, slow)
=======================================  ==================================================
SPEF without net ``_0001_``              ``FAIL parasitics/func/slow net _0001_ (driver
                                         u_pack/queue[0][0]$_DFFE_PP_/Q, 3 loads) is
                                         unannotated``
four ``sg13g2_dlygate4sd3_1`` in front   insertion 4.182 ns and skew 2.334 ns at
of ``abort_q$_DFF_PP0_/CLK``             ``abort_q$_DFF_PP0_/CLK``, both failed
=======================================  ==================================================

At the top the clock fault goes in front of ``u_stripe1/core_clk`` instead. A constraint
that matches nothing stops the session before any timing (``error: 2 faults in
unmatched.sdc``), which was seen once by hand.

Inputs that do not match
------------------------

With the default inputs (the 21:47 netlist and the R6 SPEF) every session fails, as it
must: 1,183 nets have no parasitics and 3,371 have them only in part, and slow ``func``
setup falls to -1.687 ns.
