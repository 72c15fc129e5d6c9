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

The targets time the top once ``build/vdec/final.v`` exists. Before that, or with
``FLAT_DESIGN=vdec_stripe``, they time the partition alone with its own SPEF and
constraints.

Partition alone
---------------

The figures below are from commit ff0ffb2 with the default inputs: the routed partition's
``build/vdec_stripe/final.v`` (sha256 1ebf575d22f3) and the SPEF that sign-off extracted
from the same layout at 23:15 UTC (``build/so/vdec_stripe/parasitics/``). Each session
took 4 to 5 s.

=================  =============  ================  =============  ================
Mode and corner    Worst setup    Setup TNS, ends   Worst hold     Hold TNS, ends
=================  =============  ================  =============  ================
func, slow         +0.165 ns      0, 0              +0.267 ns      0, 0
func, typical      +3.163 ns      0, 0              +0.139 ns      0, 0
func, fast         +3.657 ns      0, 0              +0.059 ns      0, 0
shift, slow        +0.959 ns      0, 0              +0.267 ns      0, 0
shift, typical     +1.718 ns      0, 0              +0.139 ns      0, 0
shift, fast        +2.137 ns      0, 0              +0.059 ns      0, 0
=================  =============  ================  =============  ================

Every loaded net is annotated. The only driver without parasitics is the unread input
``cfg_wavelet``, which has no load. The worst paths are::

    setup func slow  +0.165  u_store/g_parser[0].u_parser/level[0]$_DFFE_PP0P_/Q -> u_store/sram_write[1]$_DFF_PP0_/D
    hold  func fast  +0.059  u_store/u_input/depth[1]$_DFFE_PP0P_/Q -> u_store/g_parser[1].u_parser/slice_offset[0]$_DFFE_PP0P_/SCD

The tree from ``core_clk`` is measured at the midpoint of early and late arrival, which
removes the 5% derates:

===========  ===================  =========  =========================
Corner       Longest insertion    Skew       Limit at slow
===========  ===================  =========  =========================
slow         2.240 ns             0.333 ns   2.7 ns, 0.5 ns: met
typical      1.433 ns             0.231 ns
fast         0.964 ns             0.167 ns
===========  ===================  =========  =========================

The tree reaches 7,819 flops, the 8 lockup latches and the 4 SRAM clock pins. Each SRAM
clock pin lies within 0.013 ns of the mean of the 140 registers that exchange data with
it, at every corner:

===========  =============  =============  =============
SRAM         Slow           Typical        Fast
===========  =============  =============  =============
u_coef0      -0.007 ns      +0.004 ns      +0.013 ns
u_coef1      -0.002 ns      +0.005 ns      +0.013 ns
u_coef2      -0.012 ns      -0.010 ns      -0.011 ns
u_hist       -0.001 ns      -0.007 ns      -0.005 ns
===========  =============  =============  =============

In ``shift`` the same tree carries ``scan_clk`` with the same figures.

The earlier route R6 failed here at the slow corner (-0.136 ns, three endpoints in the
store's SRAM write registers) while sign-off passed it at +0.055 ns. The difference is the
standard-cell Liberty. The kit in ``$PDK_ROOT/ihp-sg13g2`` holds revision 0.1.4, which
these sessions read, while sign-off reads revision 0.1.3 from the flow scripts' IHP
platform. With 0.1.3 loaded, the same session gave +0.054 ns on the same path, and
OpenROAD's own timer with 0.1.4 gave -0.135 ns, so the timer is not the cause.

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
four ``sg13g2_dlygate4sd3_1`` in front   insertion 4.238 ns and skew 2.331 ns at
of ``abort_q$_DFF_PP0_/CLK``             ``abort_q$_DFF_PP0_/CLK``, both failed
=======================================  ==================================================

At the top the clock fault goes in front of ``u_stripe1/core_clk`` instead. A constraint
that matches nothing stops the session before any timing (``error: 2 faults in
unmatched.sdc``), which was seen once by hand.

Inputs that do not match
------------------------

The netlist and the SPEF must come from the same route. With the 21:47 netlist and the R6
SPEF, every session failed, as it must: 1,183 nets had no parasitics and 3,371 had them
only in part, and slow ``func`` setup fell to -1.687 ns. ``FLAT_TOP_NETLIST`` and
``FLAT_STRIPE_NETLIST`` name other netlists, such as the one that sign-off exports beside
its SPEF.
