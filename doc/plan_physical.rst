=============================
Sevillana-VDEC physical plan
=============================

The physical design has two levels. Each of the four partitions ``u_stripe0`` to
``u_stripe3`` is one hardened ``vdec_stripe`` with four single-port SRAMs, and the top
``vdec`` places the four partitions as macros in a row with the four output FIFO SRAMs
above them. This document gives the floorplan, power grid and clock plan of both levels as
the flow builds them, and derives their sizes. The plan they follow is in
*Sevillana-VDEC implementation plan*, sections "Floorplan", "Clock trees" and "Power grid".
The partition's figures below come from the clean run of commit 5a2bc92 (``runs/runs.csv``,
run S5), with the RTL default of two parsers, and the top's from run T10 of commit 9385e5a.

.. image:: images/vdec_stripe_placed.png
   :width: 160

.. image:: images/vdec_placed.png
   :width: 480

The routed partition (R7) and the routed top (T13):

.. image:: images/vdec_stripe_routed.png
   :width: 160

.. image:: images/vdec_routed.png
   :width: 480

Flow
====

``make`` runs one Tcl script a stage. Each stage reads the checkpoint of the one before and
writes its own as a database and a DEF under ``build/vdec_stripe/`` or ``build/vdec/``.

======================  ==============================================  =================================
Stage                   Script                                          Checkpoint
======================  ==============================================  =================================
synthesis               ``tools/synth.tcl``                             ``1_synth.v``
floorplan               ``flow/floorplan_stripe.tcl``,                  ``2_floorplan.odb``, ``.def``
                        ``flow/floorplan_top.tcl``
scan swap               ``flow/scan.tcl``                               ``3_scan.odb``, ``.def``
power grid              ``flow/pdn_stripe.tcl``, ``flow/pdn_top.tcl``   ``4_pdn.odb``, ``.def``
placement               ``flow/place.tcl``, ``flow/place_top.tcl``      ``5_place.odb``, ``.def``
partition abstract      ``flow/abstract.tcl``,                          ``abstract/vdec_stripe.lef``,
                        ``flow/timing_view.tcl``                        ``vdec_stripe_{slow,fast,typ}.lib``
======================  ==============================================  =================================

Settings are in ``flow/vdec_stripe.tcl`` and ``flow/vdec.tcl``, grouped by stage. A stage
is redone when the content of one of its inputs changes, not its date: each stage depends
on a stamp file that ``flow/stamp.py`` rewrites only when the hash of the inputs differs.

=====================  ===============================================================
Target                 Result
=====================  ===============================================================
``make place``         the partition through detailed placement (also ``place-stripe``)
``make abstract``      the partition's LEF and its three timing views
``make top-place``     the top through detailed placement, with the partition as a macro
``make images``        the pictures in ``doc/images/``, the README's from the top's GDS
``make parsers``       one synthesis of the partition for each parser count
``make congestion-L``  a trial global route of level L, outside the flow's checks
=====================  ===============================================================

The placement stage stops with a non-zero exit on a constraint that matches nothing, an
unconstrained endpoint, a combinational loop, an unclocked register, a macro that is
unplaced, outside the core, off the manufacturing grid or overlapping another, and a
supply pin left unconnected after the last global connection.

Partition
=========

Outline
-------

The outline follows from the synthesized area. The floorplan takes the standard-cell area
of the netlist, grows it by 1.15 for the clock tree and repair, and asks for 52% of the
core less the SRAMs and their 8 um halos. Each SRAM with its halo blocks 792.5 x 352.5 um,
1.117 mm2 for all four. The die has a height of twice its width, rounded up to whole rows
(3.78 um). Its width is an odd multiple of 37.8 um, so that the partition plus a 37.8 um
channel is a whole number of the top's 75.6 um strap pitch.

=====================================  ====================
Quantity                               Value
=====================================  ====================
synthesized standard cells             648,423 um2
grown by 1.15, at 52%                  1,434,000 um2
plus four SRAMs with halos             2,551,000 um2
least core that holds it, 1:2          1151.5 x 2320.9 um
die (31 x 37.8 um wide)                1171.8 x 2343.6 um
core margins                           10.08 um (21 sites), 11.34 um (3 rows)
=====================================  ====================

The outline is 15% wider than the 1.02 x 2.04 mm of the implementation plan, because the
partition has 2.4 times the planned 18,000 cells. It will move with the RTL until the RTL
is frozen, and then be written into the settings.

SRAM stack
----------

The four SRAMs (784.48 x 336.46 um, pins on the long south edge) stand flush with the
west edge of the core. Two pairs face each other across 100 um channels, and the backs of
the pairs are 16 um apart, which the two halos fill.

============  ===========  ====================  =====================
Instance      Orientation  South edge            Pins
============  ===========  ====================  =====================
``u_coef0``   MX           457.82 um             up, into channel 1
``u_coef1``   R0           894.28 um             down, into channel 1
``u_coef2``   MX           1,246.74 um           up, into channel 2
``u_hist``    R0           1,683.20 um           down, into channel 2
============  ===========  ====================  =====================

The stack is 4 x 336.46 + 2 x 100 + 16 = 1,561.8 um tall. Each SRAM has a placement
blockage over it and its halo, and routing blockages on Metal1 to Metal4, so signals cross
it on Metal5 only. The east mouth of each channel, from 60 um inside the channel to 60 um
beyond the halo, has a soft placement blockage, because every wire between those SRAMs
and the logic beside them turns there (``runs/congestion.rst``). The east column beside the stack is 1161.6 - 802.6 = 359 um wide.

Bands
-----

The two bands are fences. Their members must stay inside, and no other cell may enter.

=========  ============================================  ========================
Band       Members                                       Height
=========  ============================================  ========================
south      ``u_store/u_input``, ``u_store/g_parser*``    366.7 um (236,739 um2)
north      ``u_lift_h``, ``u_pack``                      230.6 um (148,229 um2)
=========  ============================================  ========================

Each band is as tall as its members' synthesized area needs at 65%, grown by 1.15, over
the full core width. The bands are packed tighter than the 52% of the whole, because the
stack leaves only 743 um of core height beside it, and at 52% the bands alone would take
nearly all of it (740 um in this run, 760 um in an earlier one). The rows left over
(145.8 um) go half above and half below the stack. The store's own logic,
``synth_ctrl`` and ``lift_vertical`` are not fenced. They fill those rows, the two channels
and the east column.

Pins
----

================================================  ============================================
Ports                                             Edge
================================================  ============================================
``core_clk``, ``core_rst_n``                      south, at the centre, 4 um apart
``cfg_*``, ``slc_*``, ``scan_mode``, ``scan_en``  south
``pix_*``                                         north
``scan_in[*]``                                    west, beside the south band
``scan_out[*]``                                   east, beside the south band
================================================  ============================================

Pins on the south and north edges are on Metal2, those on the sides on Metal3. Both scan
groups sit at the same height, so a chain crosses each 37.8 um channel of the top in a
straight line. Signals route on Metal1 to Metal5.

Power grid
----------

=============  ===============================  ==========================================
Layer          Shape                            Role
=============  ===============================  ==========================================
Metal1         0.44 um rails on every row
Metal5         3.0 um straps, 20 um pitch       over each SRAM, across its Metal4 supply
                                                pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
TopMetal1      2.2 um straps, 75.6 um pitch     the partition's supply pins, joined to the
                                                rails and to the SRAM straps by via stacks
=============  ===============================  ==========================================

``VDD!`` and ``VDDARRAY!`` of the SRAMs are connected to ``VDD`` and ``VSS!`` to ``VSS``.
The SRAM supply pins run upright on Metal4 (``VDD!`` only along the first 38.8 um of the
pin edge), so horizontal Metal5 straps every 20 um cross each of them at least once.

The implementation plan also puts Metal5 straps across the rows. They are left out: with
them, the grid generator could not join the rails of the east column to the TopMetal1
straps (it reports unrepaired channels on Metal1 there, with straps aligned to same-net
rails too), and the rows are fed from TopMetal1 directly. The rails beside one SRAM edge
are fed only two strap pitches apart, which the grid generator reports as a warning.

Scan
----

The scan stage swaps every flop for its scan twin before the power grid exists, because the
stock scan command fails on this kit once the grid is built. The netlist is flat in the
database, so each flop is rebuilt under its own name and band on the twin master.

==========================  ==========================
Flop                        Scan twin
==========================  ==========================
``sg13g2_dfrbp_1``          ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``          ``sg13g2_sdfrbp_2``
``sg13g2_dfrbpq_1``         ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``         ``sg13g2_sdfrbpq_2``
==========================  ==========================

Every ``SCE`` is on ``scan_en``, and every ``SCD`` on the flop's own ``Q`` until the chains
are stitched by location after the first global placement. All 6,673 flops of the
partition and 4,203 of the top are scan flops. Placement buffers ``scan_en``.

Top
===

Outline
-------

The height is the two strips and the partition row. The width is twice the height, and at
least the 5.4 mm of the implementation plan.

=============================  ====================================
Quantity                       Value
=============================  ====================================
partition                      1,247.4 x 2,494.8 um
south strip                    151.2 um (40 rows)
partition row                  2,494.8 um
north strip                    499.0 um
core margins                   10.08 um (x), 11.34 um (y)
die height                     3,167.64 um
die width (2:1)                6,335.52 um
partition row width            4 x 1,247.4 + 3 x 37.8 = 5,103.0 um
=============================  ====================================

Partition row
-------------

The partitions stand unturned in a row at the centre, 37.8 um apart, from x = 616.32 um
at a pitch of 1,285.2 um (17 strap pitches). The rows of the whole band that the
partitions span are removed, from edge to edge of the core, so no cell is placed beside or
between the partitions. The sides, about 606 um each, carry only the power grid and the scan
wiring.

The partitions pass the ``dc_`` chain from the east edge of one to the west edge of the
next, straight across the channel. A partition's ``dc_out_`` port is too weak to drive its
neighbour's ``dc_in_`` pin alone, and a buffer that repair puts in a channel has no row to
land on. The floorplan therefore inserts one ``sg13g2_buf_4`` on each of these 54 nets,
fixed in the top full row of the south strip (y = 147.42 um) below its channel, and marks
the buffers and their nets so that no later step changes them.

Output FIFOs and strips
-----------------------

Each FIFO (685.49 x 385.37 um) is centred over its partition, flush with the north edge
of the core and unturned, so its pins face down into the 113.6 um between it and the
partition, where ``ofifo_ctrl`` and the capture flops sit.

The strips hold two fences. Their members must stay inside, and no other cell may enter.

=====  =========================================================  ==============================
Fence  Members                                                    Box
=====  =========================================================  ==============================
front  ``u_ingress``, ``u_header_parser``, ``u_config_regs``,     full core width,
       ``u_slice_dealer``, the ``core_clk`` and ``rx_clk`` reset  y 11.34 to 126.3 um
       synchronizers and clock muxes
video  ``u_composer``, ``u_video_out``, the ``vid_clk`` reset     x 2,876.05 to 3,459.52 um,
       synchronizer and clock mux                                 y 2,663.34 um to the core edge
=====  =========================================================  ==============================

The front fence stops 8 rows below the top of the south strip. Those rows take the port
buffers and the buffers that repair adds outside any unit. Without the front fence, the
global placer leaves part of the header parser over the partition row, and legalization
splits it between the strips (``runs/top_placement.rst``). The ``ofifo_ctrl`` units are not
fenced and stay beside their FIFOs by their wires. The front members fill 36% of their
fence, and the video members 31% of theirs.

The top's placement script differs from the partition's in one step. After the first
legalization it repairs slew and load once more and legalizes again, because the buffers
that the first repair put on nets between the strips were moved from over the partition
row to the strips' edges.

Pins
----

The ingress, scan, clock and reset pins (``s_axis_*``, ``scan_*``, ``core_clk``,
``core_rst_n``, ``rx_clk``, ``rx_rst_n``) lie on the south edge within 300 um of the
centre. The video pins (``vid_*``) lie on the north edge inside the composer's gap. Signals
route on Metal1 to TopMetal1. TopMetal2 is left to the chip.

Power grid
----------

The top has Metal1 rails in both strips and TopMetal1 straps of 2.2 um at 75.6 um, with
Metal5 straps across each FIFO's supply pins as in the partition. The TopMetal1 straps take
their offset, their order of nets and their spacing from the first partition's own
TopMetal1 pins. The grid generator stops its straps at the partitions, so the grid script
then lays a strap exactly on each partition strap, of the same net, for the full core
height. That strap joins the partition's pin to the grid's straps in both strips, and the
script stops if any partition strap does not land on a strap of the top's pitch. The
partition abstract has no TopMetal1 obstruction for this reason, since that layer holds
only the partition's straps, which are pins. Metal5 straps in the strips are left out, as
in the partition: with them the grid generator left the rails beside the FIFOs unjoined in
the same way.

Clock plan
==========

Placement runs with ideal clocks. The clock tree stage builds the trees against the
budgets of the implementation plan: ``core_clk`` 5.1 ns from port to any sink, 2.7 ns
inside a partition, 0.5 ns of skew inside a partition and 0.7 ns over the block. The top
reads the partition's insertion from its timing views and delays its own sinks to meet
the partitions' flops. In ``shift`` the stage delays the ``scan_clk`` input of each clock
mux until the three trees arrive together. The run records *Partition routing* and *Top
routing* give the results.

The ``core_clk`` pin of each level is at the south centre, beside ``core_rst_n``. Inside the
partition the tree has three roots below the port: the free clock (2,926 pins on the net,
SRAM clock pins included), ``u_gate_h`` in front of the horizontal lifting (1,069 pins) and
the parsers' gate ``u_store/u_parser_gate`` (1,917 pins). Liberty's fanout limit of 8 binds
the leaves of all three. At the top, the tree runs along the south strip to the four
partition pins, 1,285.2 um apart, and up through one of the 37.8 um channels to the north
strip.

Results at placement
====================

Slow corner, 5% derates, 0.292 ns setup uncertainty, functional constraints, ideal clocks.

=====================================  ==================  ==================
Figure                                 ``vdec_stripe``     ``vdec``
=====================================  ==================  ==================
standard cells, placed                 47,173              24,633
standard-cell area                     777,242 um2         448,834 um2
utilization over the rows              50.2%               15.7%
worst setup slack                      +0.805 ns           +1.180 ns
worst setup slack, ``core_clk``        +0.805 ns           +1.180 ns
worst hold slack (not repaired)        -0.645 ns           -0.632 ns
trial global route, tracks lacking     16,665              10
=====================================  ==================  ==================

The top's worst path is the read of ``u_ofifo3`` into ``u_ofifo_ctrl3``. The top has no
slew or capacitance violation, and its 10 tracks of congestion are over the adjusted
capacity only, with free tracks left.
The partition's congestion, and what one parser does to it, is in ``runs/congestion.rst``.
Not yet checked at this stage: the clock trees, hold, routing, antennas, IR drop and every
sign-off figure.
