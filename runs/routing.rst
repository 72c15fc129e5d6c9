Partition routing
=================

The placed ``vdec_stripe`` was taken through scan stitching, the clock tree, global and
detailed routing, fill and GDS (``make gds``, stages in ``flow/stitch.tcl`` to
``flow/finish.tcl`` and ``flow/gds.py``). The runs were made on commit f41f8a8 and its
successors with the working-tree ``rtl/coef_store.sv`` of that hour, at four threads.
Figures are at the slow corner with the functional constraints unless stated.

.. image:: ../doc/images/vdec_stripe_routed.png
   :width: 160

Scan and clock tree
-------------------

The stitching stage cuts the placed flops into eight slabs of equal count from south to
north and walks each slab west to east in 25 um columns. The chains hold 977 or 978 flops
each, 7,818 in all. Each ends in a lockup latch (``scan_lockup_K``, ``sg13g2_dllrq_1``
with ``RESET_B`` tied high) that drives the old port buffer of ``scan_out[K]``. The
second stage of ``u_reset_sync`` follows its first stage in the chain, so the first stage
drives nothing else. The targets check and an early sign-off run on
``6_stitch.def`` pass without ``--unstitched``. A chain cut between its latch and the port
buffer fails the targets check (``scan/chains ... broken: ['2']``).

The tree has leaves of at most eight sinks and a skew bound of 0.25 ns. Three of the four
SRAM clock pins came about 0.08 ns early, so each got one ``sg13g2_buf_2`` in front, which
brought them to the registers' mean (run R6)::

    [INFO CTS-0901]  Latency 1843.3 - 2009.3 ps, skew 166.0 ps, largest slew at a register 179.1 ps
    registers mean 1.931
    u_coef0/u_macro/A_CLK 1.860 -> 1.965, 1 buffers
    u_coef2/u_macro/A_CLK 1.945 -> 1.945, 0 buffers

Hold was repaired with both corners loaded, a margin of 0.05 ns, ``scan_en`` free so that
the shift paths count, and 0.1 ns more at the SRAM clock pins. The hold cells take 4,086
um2, 0.44% of the 928,546 um2 of standard cells after the tree (delay cells 0.48%).

Global route
------------

With the layer adjustments of the trial route (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
the route ended with 12,737 tracks of overflow, at the mouth of the ``u_coef0`` and
``u_coef1`` channel and along the north edge of the south band. The same tree database was
routed again with lighter adjustments:

======================================  ==========================  =====================
Adjustments (Metal2, Metal3, above)     Overflow after the route    Verdict
======================================  ==========================  =====================
0.65, 0.5, 0.15                         12,737                      congested
0.5, 0.3, 0.1                           4,040                       congested
0.3, 0.2, 0.05                          1,912                       congested
0.2, 0.1, 0                             154                         congested
0.1, 0.05, 0, 150 rounds                29, all with free tracks    clean
======================================  ==========================  =====================

The flow now uses the last row. The tightest gcells are still at that channel mouth and
beside the SRAMs' west edge, at up to 142% of what detailed routing can fill.

Detailed route
--------------

The first detailed route stopped with 2,425 violations, nearly all Metal2 and Metal3 shorts
in the rows of SRAM pins::

    [WARNING DRT-9934] 1353 pins can be entered only through a routing blockage or too near one (first: u_hist/u_macro/A_DOUT[0])
    123 at ( 403.10 1800.22 ) - ( 420.56 1801.48 ): an obstruction takes the tracks

The floorplan lays routing blockages on Metal1 to Metal4 exactly over each SRAM, so they
also cover its pins. The SRAM's own obstructions already close those layers, so the global
route stage now drops the blockages that match an SRAM outline (16 of them). The route
then closed with no violation in seven rounds.

Sign-off on that layout (run R3, ``--only slack,electrical,clocks``) passed every slack
item and failed electrical: 53 pins over the slew limit and 37 over the load limit, nearly
all on the SRAM data wires (worst ``rebuffer3424/X`` 513.3 fF and
``u_store/rdata[2]$_DFF_P_/Q`` 490.9 fF against 300), and 75 ports that met logic without
a buffer. Extraction read those wires at up to 1.7 times the estimate.

Buffering every port and repairing with 30% of the slew limit and 45% of the load limit in
hand (R4) halved the electrical misses but strung the reset and SRAM nets with chains of
``load_slew`` buffers, and setup failed at sign-off by 0.614 ns. The margins are now 20% and
30%, global route repairs setup to 0.3 ns, and the route stage repairs timing and limits
once more on extracted wires after detailed routing, rerouting what it changes (R5, R6).
The repairs in R5 also removed six of the stitching stage's ``scan_in`` buffers, since
those paths are false in the functional mode, so these buffers are now marked
``dont_touch``.

==============================  ============  ===========  ===========  ===========
Figure                          R3            R4           R5           R6
==============================  ============  ===========  ===========  ===========
cells (without fill)                          57,833       55,888       56,018
setup slack, global route       +0.974 ns     +0.176 ns    +0.924 ns    +0.886 ns
setup slack, after routing                                 +0.553 ns    +0.317 ns
detailed route violations       0             0            0            0
sign-off setup, func slow       met           -0.614 ns    met          see below
pins over slew or load limits   53 and 37     22 and 17    0 and 6      see below
ports without a buffer          75            1            6            see below
==============================  ============  ===========  ===========  ===========

The slack after routing is the repair's own figure on extracted wires. R5 was built in a
scratch folder with the flow of commit 02f2764, R6 in ``build/vdec_stripe`` with commit
c31d0c9.

Sign-off
--------

The whole run on R6 (``signoff run signoff/vdec_stripe.toml -j 8 --record``) passed
every timing check and every layout check except DRC. Each passing check printed only the
pending row that is now removed::

    FAIL  electrical   19 of 20 items passed, 324 s
            fail pending/*: nothing fails under the pending row vdec_stripe:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 335 s

=========================================  ============================================
Check                                      Result on R6
=========================================  ============================================
slack                                      met, worst setup +0.055 ns (func, slow),
                                           worst hold +0.082 ns (fast)
electrical, clocks, sdc, constrained,      met
exceptions, corners, parasitics
placement, macros, grid, routing,          met
antenna, lvs, power, ir
size, equiv, gatesim, crossings            met
structure                                  fails: ``cfg_wavelet`` is read by no cell
rtl                                        cannot run: the reader was killed, and its
                                           fallback stops on ``rtl/slice_input.sv`` line 64
drc                                        fails: 3 markers of M1.e below ``u_hist``,
                                           four decks unfinished
=========================================  ============================================

DRC was still running when this record was written, after 30 minutes. The main deck
(``back``) ended with three markers, and the decks ``extra1``, ``extra2``, ``extra4`` and
``wells`` with none::

    'M1.e' ['edge-pair: (629.68,1800.2;734.96,1800.2)/(735.086,1800.38;629.554,1800.38)']
    'M1.e' ['edge-pair: (711.7,1800.2;734.96,1800.2)/(735.086,1800.38;711.7,1800.38)']
    'M1.e' ['edge-pair: (745.36,1800.2;793.236,1800.2)/(793.11,1800.38;745.234,1800.38)']

The router laid two long Metal1 wires at y 1800.12 um, 0.18 um below the bottom edge of
``u_hist``, which is the spacing that the technology LEF asks for lines of this width. The
kit's rule M1.e asks 0.22 um for any line wider than 0.15 um over a parallel run of 1 um,
so the router cannot see it. Keeping Metal1 off a narrow strip along each SRAM edge (a
routing blockage of about 0.3 um outside the outline) is the likely cure. It was not
tried. The decks ``extra0``, ``extra3``, ``extra5`` and ``front`` had not finished, so
their results are unknown. The setup slack of 0.055 ns at the slow corner
leaves little for later changes.

Open
----

The finish stage times the extracted layout with both corners in one session, and its
hold report mixes them (an SRAM hold time of the slow view against fast clock delays,
-0.74 ns). Sign-off times one corner a session and is the figure to use. The routed
partition's abstract and timing views are still written from the placed database.
