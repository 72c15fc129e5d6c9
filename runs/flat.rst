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

Top with its partitions
-----------------------

The top was timed at 00:29 UTC with the check scripts of commit 26feba0 (those of commit
1534316 give the same figures) on the default inputs: ``build/vdec/final.v`` of 00:19
(sha256 81942a2fb887), the partition's ``build/vdec_stripe/final.v`` (1ebf575d22f3), the
top's sign-off SPEF of 00:21 (77d6b3c0a92c), the partition's of 23:18 (9dba5c35d7d7) and
the constraints of commit b7b4168. Every loaded net was annotated at every corner, so the
partition's SPEF joined the top's at each of the four instances. The 135 drivers without
parasitics drive nothing (all but six are unused ``A_DOUT`` pins of ``u_ofifo0`` and
``u_ofifo1``). The six sessions took 134 s in all.

=================  =============  ================  =============  ================
Mode and corner    Worst setup    Setup TNS, ends   Worst hold     Hold TNS, ends
=================  =============  ================  =============  ================
func, slow         -1.419 ns      -3.707 ns, 4      +0.108 ns      0, 0
func, typical      +0.921 ns      0, 0              +0.139 ns      0, 0
func, fast         +2.262 ns      0, 0              +0.059 ns      0, 0
shift, slow        +0.625 ns      0, 0              +0.267 ns      0, 0
shift, typical     +1.371 ns      0, 0              +0.093 ns      0, 0
shift, fast        +1.911 ns      0, 0              -0.074 ns      -0.074 ns, 1
=================  =============  ================  =============  ================

The four failing setup endpoints are scan hand-overs into ``u_stripe0``, timed in
``func``::

    setup func slow   -1.419  scan_lockup_core_clk_2/Q -> u_stripe0/hist_q[0]$_DFF_P_/SCD
    setup func slow   -1.301  scan_lockup_core_clk_5/Q -> u_stripe0/u_store/g_parser[0].u_parser/queue[2][50]$_DFFE_PP0P_/SCD
    setup func slow   -0.690  scan_lockup_core_clk_6/Q -> u_stripe0/u_store/g_parser[0].u_parser/ahead[1][37]$_DFFE_PP0P_/SCD
    setup func slow   -0.297  scan_lockup_core_clk_7/Q -> u_stripe0/u_store/g_parser[0].u_dequant/s2_high[15]$_DFF_P_/SCD
    setup func slow   +0.104  scan_lockup_core_clk_0/Q -> u_stripe0/u_lift_h/odd_last[1][13]$_DFFE_PP_/SCD
    setup func slow   +0.165  u_stripe0/u_store/g_parser[0].u_parser/level[0]$_DFFE_PP0P_/Q -> u_stripe0/u_store/sram_write[1]$_DFF_PP0_/D
    hold  shift fast  -0.074  u_video_out/vid_data[33]$_DFFE_PP_/Q -> vid_data[33]

Each starts at a lockup latch of the top, which opens on the falling edge, so the path
has half a period. With ``scan_en`` held at 0 these paths carry no data. The functional
constraints of commit 7148188 cut them with ``set_false_path -through [get_pins
{u_stripe*/scan_in[*]}]``. Commit 58565d9 turned that into ``-to`` and commit b7b4168
dropped it, because the partition's timing view that sign-off reads has no arc at
``scan_in``, so the exception matched nothing there. Flat, the arc exists. The exception
is therefore needed for the flat run and refused by sign-off, and the two have to be
reconciled in the constraints. Without
these four paths the worst setup path lies inside the partitions (+0.165 ns, as when the
partition is timed alone). The one hold failure is the top's video output in ``shift`` at
the fast corner.

The other paths through the partitions' pins all meet. The tightest hold is ``pix_ready``
into ``u_stripe0`` (+0.567 ns slow, +0.178 ns fast). In ``shift`` the scan hand-overs have
at least 12.672 ns of setup (``scan top to u_stripe0``) and 20.207 ns of hold.

Two clock limits are missed at the slow corner:

============================================  ===============  ========  ============
Item (slow)                                   Figure           Limit     Verdict
============================================  ===============  ========  ============
``core_clk`` port to partition pins           0.937-1.020 ns   2.4 ns    met
partition pin to its sinks                    2.074-2.075 ns   2.7 ns    met
skew inside each partition                    0.333 ns         0.5 ns    met
``core_clk`` port to any sink                 3.095 ns         5.1 ns    met
``core_clk`` skew over the block              0.999 ns         0.7 ns    missed
``rx_clk`` insertion, skew                    1.112, 0.091 ns  2.7, 0.5  met
``vid_clk`` insertion, skew                   1.349, 0.206 ns  2.7, 0.5  met
``scan_clk`` tree means apart in ``shift``    1.202 ns         0.5 ns    missed
============================================  ===============  ========  ============

The partitions' sinks arrive at 2.678 to 3.095 ns and the top's own 3,632 sinks at 2.097
(``u_ofifo_ctrl0/in_data[17]``) to 2.930 ns, so the top's tree is about 0.4 ns short of
the partitions' mean. In ``shift`` the means of the three trees are 4.402 ns
(``core_clk`` sinks), 4.342 ns (``rx_clk``) and 3.200 ns (``vid_clk``), so the
``vid_clk`` branch is about 1.2 ns short. At the typical and fast corners the block skew
is 0.605 and 0.381 ns and the tree means are 0.860 and 0.663 ns apart. The output FIFO
SRAMs are clocked within 0.021 ns of the mean of the registers that exchange data with
them, and the partitions' SRAMs within 0.013 ns.

The top routed at 23:49, timed at 00:01 with the constraints of commit 7148188 (which
still cut the scan hand-overs), gave these figures:

=====================================  ===============  ===============
Item                                   23:49 layout     00:19 layout
=====================================  ===============  ===============
func slow setup, failing ends          -0.043 ns, 1     -1.419 ns, 4
shift fast hold                        +0.059 ns        -0.074 ns
``core_clk`` to partition pins         1.314-1.880 ns   0.937-1.020 ns
``core_clk`` skew over the block       1.181 ns         0.999 ns
``scan_clk`` tree means apart          1.100 ns         1.202 ns
=====================================  ===============  ===============

``make flat-bad`` on the top failed both cases as planted: the top's SPEF without
``_0001_`` (driver ``u_composer/pixel_word[0]$_DFFE_PP_/Q``, 6 loads), and four delay
cells in front of ``u_stripe1/core_clk``, which put that pin at 3.561 ns and the block
skew at 3.703 ns.

Partition alone
---------------

The figures below are from the check scripts of commit d618d84 (those of commit 1534316
give the same figures) with the default inputs: the routed partition's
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

Liberty revisions
-----------------

The earlier partition route R6 failed flat at the slow corner (-0.136 ns, three endpoints
in the store's SRAM write registers) while sign-off passed it at +0.055 ns. The difference
is the standard-cell Liberty. The kit in ``$PDK_ROOT/ihp-sg13g2`` holds revision 0.1.4,
which these sessions read, while sign-off reads revision 0.1.3 from the flow scripts' IHP
platform. With 0.1.3 loaded, the same session gave +0.054 ns on the same path, and
OpenROAD's own timer with 0.1.4 gave -0.135 ns, so the timer is not the cause.

Cross-checks
------------

OpenSTA 3.1.0 (``sta``) was run by hand at the slow corner in ``func`` on the same
netlists, SPEF and constraints, with the same Liberty:

=====================  ==========================  ==========================
Level                  This check (ns)             OpenSTA (ns)
=====================  ==========================  ==========================
partition alone        setup +0.165, hold +0.267   setup +0.168, hold +0.268
top, 00:19 layout      setup -1.419, TNS -3.707,   setup -1.400, TNS -3.636,
                       hold +0.108                 hold +0.106
=====================  ==========================  ==========================

OpenSTA reports the same four failing endpoints at the top. It took about four minutes and
2.4 GB for the top, against about 22 s a session here. When OpenSTA reads a SPEF with
``-path`` a second time it adds it to the first: the capacitances inside the partitions
doubled and one path inside them fell to -4.752 ns. The sessions therefore read each file
once. OpenROAD's own hierarchical link could not run the session (a pin property that the
session reads is missing there), and its timing showed the same doubling.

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

Definitions and open points
---------------------------

A partition's clock pin is timed at the buffer that it drives inside the partition
(``clkbuf_0_core_clk/A``), so the pin figure includes that short wire. Insertion is
counted from the clock port, whose driving cell is part of it. SRAM clock pins count as
sinks in every skew figure, and their offset from the registers that exchange data with
them has no limit of its own. The ten worst paths are those of each path group, one for
each endpoint. A driver without parasitics fails the run unless its net has no load.

Open at the end of this run:

- the four ``func`` scan hand-overs into ``u_stripe0`` (-1.419 ns) and the constraint
  that would cut them flat but matches nothing at sign-off,
- the ``core_clk`` skew over the block (0.999 ns against 0.7 ns), with the top's sinks
  about 0.4 ns early,
- the ``scan_clk`` trees in ``shift`` (1.202 ns apart against 0.5 ns), with the
  ``vid_clk`` branch short,
- hold at ``vid_data[33]`` in ``shift`` at the fast corner (-0.074 ns).

Not checked: the bad cases and the OpenSTA comparison ran at the slow corner in ``func``
only, and the six sessions of each level were run on one layout each, so a change of
netlist between the flow and sign-off is caught only by the annotation count.

With the flat-only exception
----------------------------

The func paths from the top's lockup latches into ``u_stripe0``'s first scan flops exist
only in the flat view, since the partition's functional timing view has no arc at its
``scan_in``. They end at scan inputs that ``scan_en`` = 0 closes, so the flat sessions
now also read ``constraints/vdec_func_flat.sdc``, which cuts them. On T12 with commit
4dc4959 (``make flat-timing flat-clocks``, 55 s):

=================  =============  =============
Mode and corner    Worst setup    Worst hold
=================  =============  =============
func, slow         +0.165 ns      +0.108 ns
func, typical      +3.310 ns      +0.139 ns
func, fast         +3.916 ns      +0.059 ns
shift, slow        +0.625 ns      +0.267 ns
shift, typical     +1.371 ns      +0.093 ns
shift, fast        +1.911 ns      -0.074 ns
=================  =============  =============

The one miss is the ``vid_data[33]`` output in ``shift`` at the fast corner. The clock
figures are unchanged: ``core_clk`` skew over the block 0.999 ns against 0.7 ns, and the
``shift`` tree means 1.202 ns apart against 0.5 ns. The tree stage had balanced the three
trees to within 0.12 ns by its own estimate (``runs/top_routing.rst``). The likely cause,
not yet traced, is that the ``scan_clk`` buffers in front of the muxes carry no clock in
``func``, so the later repairs are free to rebuild them; the delay cells themselves are
kept.

Layout T13
----------

T13 balances the ``shift`` trees again after routing (``runs/top_routing.rst``). Its
checks ran at commit 19bfacd on T13's netlist, built in a scratch folder and then moved
unchanged to ``build/vdec``, with the SPEF of a sign-off run with ``--only`` on the same
layout (``make flat-timing flat-clocks`` with ``SIGNOFF_DIR`` pointing at that run).

=================  =============  =============
Mode and corner    Worst setup    Worst hold
=================  =============  =============
func, slow         +0.165 ns      +0.267 ns
func, typical      +3.393 ns      +0.139 ns
func, fast         +3.922 ns      +0.055 ns
shift, slow        +0.481 ns      +0.267 ns
shift, typical     +1.213 ns      +0.139 ns
shift, fast        +1.693 ns      +0.037 ns
=================  =============  =============

Every timing item passes. Of the clock items one is missed: the ``core_clk`` skew over
the block is 1.031 ns against 0.7 ns. The top's own 3,632 sinks span 0.875 ns (2.108 ns
at ``u_ofifo_ctrl0/guard[1]`` to 2.983 ns at ``u_composer/pixel_word[20]``), and the
partitions' sinks reach 3.139 ns. In ``shift`` the tree means are 4.609 ns (``core_clk``),
4.327 ns (``rx_clk``) and 4.446 ns (``vid_clk``), 0.282 ns apart against 0.5 ns.

T14
---

The checks ran at commit 723fc56 on T14's netlist (``build/s3``, later moved unchanged to
``build/vdec``), with the SPEF of a sign-off run with ``--only`` on the same layout
(``make flat-timing flat-clocks BUILD=build/s3 SIGNOFF_DIR=build/so-s3``). Flat timing
passes all 216 items, and flat clocks all 19.

============================================  ===============  ========  ============
Item (slow)                                   Figure           Limit     Verdict
============================================  ===============  ========  ============
``core_clk`` port to partition pins           0.945-1.063 ns   2.4 ns    met
skew inside each partition                    0.333 ns         0.5 ns    met
``core_clk`` port to any sink                 3.139 ns         5.1 ns    met
``core_clk`` skew over the block              0.454 ns         0.7 ns    met
top's own 3,632 sinks                         2.704-2.980 ns
``rx_clk`` insertion, skew                    1.116, 0.086 ns  2.7, 0.5  met
``vid_clk`` insertion, skew                   1.323, 0.205 ns  2.7, 0.5  met
``scan_clk`` tree means apart in ``shift``    0.296 ns         0.5 ns    met
============================================  ===============  ========  ============

At the typical corner the block skew is 0.336 ns (0.469 ns on the first trial with the
output FIFOs left out), and the earliest sinks are now the partitions' own registers
(``runs/top_routing.rst``, section "T14").
