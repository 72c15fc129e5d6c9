=============================
Sevillana-VDEC physical plan
=============================

The physical design has two levels. Each of the four partitions ``u_stripe0`` to
``u_stripe3`` is one hardened ``vdec_stripe``, and the top ``vdec`` places the four
partitions as macros in a row with the four output FIFO SRAMs above them. This document
gives the floorplan, power grid and clock plan of both levels as the flow builds them, and
derives their sizes. The plan they follow is in *Sevillana-VDEC implementation plan*,
sections "Floorplan", "Clock trees" and "Power grid".

The partition holds eleven single-port SRAMs, six for the coefficient store (``u_coef0`` to
``u_coef5``) and five for the pass engine (``u_hist0`` to ``u_hist4``). The scripts find
them by query and lay out any count by the same rules. The partition figures below rest on
the synthesized netlist of the whole partition with these eleven SRAMs and three parsers,
made from the RTL at commit d44ce52 (65,547 cells), except the power-grid figures, which
rest on the seven-SRAM stand-in of the earlier runs and have not been repeated. Runs F6 to
F9 had ten SRAMs and two parsers, on a netlist of RTL edits that were not yet committed.
Their figures are kept where they explain a choice. The stand-in is the synthesized
partition of the frozen RTL (the netlist of R7) with ``u_hist`` renamed ``u_hist0`` and
``u_coef3``, ``u_hist1`` and ``u_hist2`` added with their inputs tied.

=====  ==========================================================  ==================
Run    Content                                                     Commit
=====  ==========================================================  ==================
F16    eleven SRAMs, three parsers: floorplan, scan swap, grid,    10decd7
       placement, trial global route, scan stitching, clock tree
       and global route (the chosen outline)
F15    as F16 with corridors of at least 110 um, which gave 46     8aefa6d
       pitches
F11    as F15 without the blockages over the pockets above the     7e2a7d9
       columns
F10    as F16 without the blockages over the pockets               7e2a7d9 with
                                                                   corridors of 40 um
F12    eleven SRAMs with the last two back to back at the north    copy, not kept
       end, through the trial global route, 46 pitches
F13    as F12 at 45 pitches                                        copy, not kept
F14    eleven SRAMs with the first two back to back at the south   copy, not kept
       end, floorplan only
F7     ten SRAMs, two parsers: floorplan, scan swap, grid,         922133a
       placement, trial global route, scan stitching and the
       clock tree
F8     top floorplan, grid and placement on the partition          922133a
       abstract written from F7's placement
F6     as F7 with the cells grown by 1.15, which gave a            922133a with
       1,625.4 um outline                                          growth 1.15
F9     as F7 through the trial global route, with the two end      922133a with the
       SRAMs turned in the middle of the centre                    end SRAMs turned
F5     single stack of ten SRAMs on a stand-in                     8d5a00e
F2     seven-SRAM stand-in through scan stitching and the clock    193008c
       tree, for the grid analysis
F3     as F2 with the fences left without lanes                    193008c
G1     R7's placement and sign-off powers under the partition      193008c
       grid, solved with the flow's grid analysis
=====  ==========================================================  ==================

.. image:: images/vdec_stripe_placed.png
   :width: 160

.. image:: images/vdec_placed.png
   :width: 480

The two pictures are the placed partition R14, with eleven SRAMs, and the placed top T32
of release 1.1, drawn by ``make images`` from the layouts of 9db1458 (T32's placement is
that of T30).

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
``make images``        the two pictures in ``doc/images/``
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

The outline follows from the synthesized area and from the height of the SRAM columns.
The floorplan takes the standard-cell area of the netlist, grows it by 1.28 for the scan
twins, repair, the clock tree and the hold buffers, and asks for 52% of the core less the
SRAMs and their 8 um halos. The growth was measured on F6, from 1,050,565 um2 synthesized
to 1,340,204 um2 after the tree, and F16 measured 1.282 with eleven SRAMs and three
parsers. Each SRAM with its halos blocks 800.48 x 352.46 um, less the outer halo of a
column SRAM, which lies beyond the side of the core. The die has a height of twice its
width, rounded up to whole rows (3.78 um), and its width is a whole number of TopMetal1
strap pitches (37.8 um), so that the top's straps land on the partition's own across a
channel of one pitch. The width grows by one pitch until the core holds the area, the
columns fit above a strip of at least 30 um, and each centre SRAM leaves a corridor of at
least 40 um on both sides.

=======================================  ==========================================
Quantity (F16)                           Value
=======================================  ==========================================
synthesized standard cells               1,067,034 um2 (65,547 cells)
grown by 1.28, at 52%                    2,626,545 um2
plus eleven SRAMs with halos             5,678,824 um2
columns (4 turned SRAMs, 3 gaps)         4 x 784.48 + 3 x 16 = 3,185.92 um
core height needed                       3,224.4 um (columns, halo, rail and a
                                         30 um strip)
core width needed                        1,569.4 um (two columns, a centre SRAM
                                         and two 40 um corridors)
die (45 x 37.8 um wide)                  1,701.0 x 3,402.0 um
core margins                             10.08 um (21 sites), 11.34 um (3 rows)
free core (SRAMs and halos taken off)    2,630,716 um2
utilization of the synthesized cells     40.6%
=======================================  ==========================================

Here the cell area sets the outline. At 44 pitches (1,663.2 x 3,326.4 um) the core holds
5,428,130 um2, short of the 5,678,824 um2 needed. One pitch wider (F15, 1,738.8 x 3,477.6
um) the global route has more room, but the cells then fill only 47.8% of the free core
after it.

SRAM layout
-----------

The SRAMs (784.48 x 336.46 um, all pins on one long edge) are taken in the order of their
groups, the store before the history, each group in name order. The first is placed
unturned at the south end of the centre with its pins up (MX), and the last at the north
end with its pins down (R0). The others stand turned by 90 degrees in tiers of two from
the south, one flush with each side of the core, with their pins to the centre (R90 on the
west side, R270 on the east side). The columns hold four tiers, and the SRAM that follows
the second tier in order stands unturned in the middle of the centre, pins up, centred on
the boundary between the second and third tiers. The pin edges of all eleven therefore
face the logic. No pin channel is needed.

===========  ==========  ===========  ===========  ===========  ==============================
Instance     Place       Orientation  x (F16)      y (F16)      Read by
===========  ==========  ===========  ===========  ===========  ==============================
``u_coef0``  south cap   MX           457.92 um    50.02 um     parsers (compressed ring)
``u_coef1``  west, 1     R90          10.08 um     50.02 um     parsers (compressed ring)
``u_coef2``  east, 1     R270         1,354.10 um  50.02 um     parsers (compressed ring)
``u_coef3``  west, 2     R90          10.08 um     850.50 um    parsers (compressed ring)
``u_coef4``  east, 2     R270         1,354.10 um  850.50 um    parsers, band reader (finest
                                                                even row)
``u_coef5``  middle      MX           457.92 um    1,471.30 um  parsers, band reader (finest
                                                                odd row)
``u_hist0``  west, 3     R90          10.08 um     1,650.98 um  pass engine
``u_hist1``  east, 3     R270         1,354.10 um  1,650.98 um  pass engine
``u_hist2``  west, 4     R90          10.08 um     2,451.46 um  DC prediction
``u_hist3``  east, 4     R270         1,354.10 um  2,451.46 um  line reader (parked lines),
                                                                pass engine (LL rows)
``u_hist4``  north cap   R0           457.92 um    3,051.34 um  line reader (parked lines),
                                                                pass engine
===========  ==========  ===========  ===========  ===========  ==============================

The order follows the data. The ring SRAMs sit at the south beside the parsers' band. The
two SRAMs that also hold the band rows follow, ``u_coef5`` in the middle of the centre
with its pins up, where the band reader feeds the pass engine. The pass engine's rings
come next, and the parked lines lie at the north beside the horizontal lifting and
``pixel_pack``. The columns start 8.44 um above the 30.24 um south strip, and the caps and
the middle SRAM lie 8.44 um above a row edge, because a rail exactly on the edge of the
rows cut below an SRAM lies under the halo of the SRAM's grid and gets no via up. The
centre between the columns is 991.9 um wide, so each centre SRAM leaves corridors of
95.7 um between its halo and the columns' halos. Each SRAM has a placement blockage over
it and its halo, and routing blockages on Metal1 to Metal4, so signals cross it on Metal5
only, which runs east to west. Vertical wires therefore use the centre and the corridors.

The columns end 147 um below the top of the core, so rows remain above each column beside
the north cap. Those two pockets are reached only through the corridors beside the cap,
and in F11 the global placer filled them with 705 cells (``u_dc`` and ``u_port2`` in
the west, the ports of ``u_hist3`` and ``u_hist4`` in the east). The floorplan therefore
puts a placement blockage over each pocket.

Clock to ``A_DOUT`` leaves less than 2 ns of the period, so placement fixes every flop that
an ``A_DOUT`` bit drives beside its pin before global placement. Beside a cap the flop goes
to the nearest row with room at the pin. Beside a turned SRAM it goes to the front of the
row level with its pin, or of a row up to six rows away, wherever it lands closest. In F16
all 704 read flops lie within 25 um of their pins.

Arrangements
------------

The eleven SRAMs with their halos cover 3.05 mm2 of the core, more than the 2.63 mm2 that
the cells need at 52%, so the arrangement decides whether the partition routes. Metal5 is
the only layer over an SRAM and runs east to west, so every SRAM that stands in the centre
narrows the way for vertical wires to its two corridors. The rules for ten SRAMs would put
nine turned SRAMs into columns five tiers tall (3,986.4 um), which need a 2,041.2 x 4,082.4
um outline, where the synthesized cells would fill 20.7% of the free core (derived, not
run). Eleven SRAMs were therefore tried as columns of four tiers with three unturned SRAMs
in the centre, all on the three-parser netlist.

==================================  =====================  ============================
Arrangement                         Outline                Result
==================================  =====================  ============================
first two back to back at the       1,814.4 x 3,628.8 um   floorplan only, 31.2% of the
south end, parsers' band in a                              free core synthesized: the
strip below the columns (F14)                              band needs a 353 um strip
last two back to back at the north  1,738.8 x 3,477.6 um   45.6% placed, trial route 95
end, output band in a strip above                          gcell edges short of tracks
the columns (F12)
as F12 at 45 pitches (F13)          1,701.0 x 3,402.0 um   50.1% placed, trial route 477
                                                           edges short of free tracks
one in the middle of the centre     1,701.0 x 3,402.0 um   49.9% placed, 52.9% after the
(F10)                                                      tree, global route failed
                                                           with 1,248 edges short
as F10 at 46 pitches (F11)          1,738.8 x 3,477.6 um   47.5% after the tree, global
                                                           route failed, 122 edges short
as F11 with the pockets above the   1,738.8 x 3,477.6 um   47.4% after the tree, 47.8%
columns blocked (F15)                                      after the global route, 4
                                                           edges over the adjusted
                                                           capacity, none short
as F10 with the pockets blocked     1,701.0 x 3,402.0 um   52.0% after the tree, 52.2%
(F16)                                                      after the global route, 82
                                                           edges over the adjusted
                                                           capacity, none short
==================================  =====================  ============================

F16 is the chosen arrangement and outline. A back-to-back pair at either end covers about
700 um of the pin edges of the tier beside it, so the pins of a whole tier and the logic
in the strip beyond the pair all feed through the two corridors. In F12 and F13 those
corridors held most of the congested gcells (94% in F12). The south pair was not
placed, because its strip must hold the parsers' band and then needs 48 pitches. The
middle SRAM instead covers the ends of two tiers by half its height each, as the caps do,
and its corridors carry only the wires between the store and the pass engine. Columns two
SRAMs deep with a pin channel between them were not run. At 45 pitches four columns take
1,378 of the 1,681 um core width and leave 303 um for two pin channels and the centre. F12
to F14 were run with a copy of the floorplan script that is not kept.

F10 and F11 placed about 700 cells in the pockets above the columns beside the north cap,
and their global routes ran out of tracks at the corners of ``u_hist4`` (202% of what
detailed routing can fill near 475 um, 3,125 um in F11), where the wires of those cells,
of the upper end of ``u_hist2`` and of the cap's own pins meet. With the pockets blocked
the global route passes at both widths. F15 has more room, but F16 comes within 0.2% of
the 52% target, so F16 is kept.

The ten-SRAM arrangements that led to the columns were judged on F5 to F9.

==================================  =====================  ============================
Arrangement                         Outline                Result
==================================  =====================  ============================
one stack flush west (F5)           2,003.4 x 4,006.8 um   14.5% with the stand-in's
                                                           cells, far from 52%
five rows of two unturned SRAMs     1,625.4 x 3,250.8 um   not run: the SRAMs take
                                                           1,585 of the 1,605 um core,
                                                           so 20 um carry every wire
                                                           across 1,966 um of rows
three tiers of turned pairs across  1,587.6 x 3,175.2 um   stand-in, 42.7% placed, 19%
the core width                                             of the die short of tracks
                                                           at the trial route
columns facing a centre, 43         1,625.4 x 3,250.8 um   real netlist, 53.1% placed,
pitches (F6)                                               55.4% after the tree, no
                                                           gcell edge short of tracks
columns facing a centre, 44         1,663.2 x 3,326.4 um   real netlist, 48.2% placed,
pitches (F7)                                               50.6% after the tree, 2,677
                                                           gcell edges over the
                                                           adjusted capacity, none
                                                           short of tracks
as F7 with the end SRAMs turned in  1,663.2 x 3,326.4 um   real netlist, 48.5% placed,
the middle of the centre (F9)                              6,137 gcell edges over the
                                                           adjusted capacity, none
                                                           short of tracks
==================================  =====================  ============================

In F9 the end SRAMs stood turned in the middle of the centre, ``u_coef0`` facing
``u_coef1`` and ``u_hist4`` facing ``u_hist3`` across corridors of about 293 um. Each of
these corridors took two pin edges and the vertical wires past them, and its congestion
more than doubled the edges over capacity.

Bands
-----

The two bands are fences across the centre. Their members must stay inside. The parsers'
band lies above the south cap and the output band below the north cap, and each is as
large as its members' synthesized area needs at 55%, grown by 1.28. At 65% the trimmed
RTL crowded the lower edge of the south band, next to ``u_coef0``, so that the ECO stage
could not reroute the nets that its repairs changed (52 violations on the release run,
*First layouts of the whole envelope*). Even at 55% the router took a few nets at
``u_coef0``'s pin edge up to 2 mm round the crowded gcells, and three of its data pins
missed their slew limit on R11. The ECO stage therefore repairs slew and load on the
routed wires in two rounds, and in the second puts an ``sg13g2_buf_8`` 10 um in front of
any SRAM input still over its limit, just outside the halo, so that the SRAM sees a short
wire and the detour lands on a standard cell's looser limit. The store's own logic,
``synth_ctrl``, the pass engine, the DC prediction and the line reader are not fenced and
fill the centre between the bands, on both sides of the middle SRAM, and the rows beside
the caps. The floorplan stops if a band would reach the halo of the middle SRAM.

=========  ============================================  =====================================
Band       Members                                       Extent (F16)
=========  ============================================  =====================================
south      ``u_store/u_input``, ``u_store/g_parser*``    y 396.9 to 1,020.6 um, full centre
                                                         width (290,210 um2 of cells)
north      ``u_lift_h``, ``u_pack``                      y 2,793.4 to 3,042.9 um, full centre
                                                         width (115,572 um2)
=========  ============================================  =====================================

One row in every 17 is left out of each fence, so that the tree builder's buffers can land
beside their sinks instead of in a line at the fence edge, where R7 put 580 of its 1,710
tree buffers in the five rows above its south band.

Pins
----

================================================  ============================================
Ports                                             Edge
================================================  ============================================
``core_clk``, ``core_rst_n``                      south, at the centre, 4 um apart
``cfg_*``, ``slc_*``, ``scan_mode``, ``scan_en``  south
``pix_*``                                         north
``scan_in[*]``, ``dc_in_*``                       west, beside the south strip
``scan_out[*]``, ``dc_out_*``                     east, beside the south strip
================================================  ============================================

Pins on the south and north edges are on Metal2, those on the sides on Metal3. The side
pins lie in the south strip below the columns, 3 um inside it at each end (14.3 to 38.6 um
in F16), because the columns cover both sides above it. Both side groups sit at the same
height, so a chain crosses each 37.8 um channel of the top in a straight line. Signals
route on Metal1 to Metal5.

Power grid
----------

=============  ===============================  ==========================================
Layer          Shape                            Role
=============  ===============================  ==========================================
Metal1         0.44 um rails on every row
Metal5         3.0 um straps, 20 um pitch       over each unturned SRAM, across its Metal4
                                                supply pins (``VDD!``, ``VDDARRAY!``,
                                                ``VSS!``)
TopMetal1      4.0 um straps, 37.8 um pitch     the partition's supply pins, joined to the
               for each net                     rails by 10-cut stacks, to the Metal5
                                                straps, and to the Metal4 supply pins of
                                                the turned SRAMs
=============  ===============================  ==========================================

``VDD!`` and ``VDDARRAY!`` of the SRAMs are connected to ``VDD`` and ``VSS!`` to ``VSS``.
The SRAM supply pins run along the SRAM's short sides on Metal4 (``VDD!`` only along the
first 38.8 um from the pin edge). On the two caps they run upright, so horizontal Metal5
straps every 20 um cross each of them at least once. On the turned SRAMs they run east to
west, across the upright TopMetal1 straps, which are joined to them directly. Each
``VDD!`` pin of a turned SRAM lies wholly under one VDD strap and touches the edge of
another. The grid generator warns about the second contact (256 PDN-0110 warnings in F16),
and the first carries the pin. The SRAM grid's halo is 7.56 um, a rail width less than the
rows' cut, so that the rails at the edge of a cut keep their vias.

The LEF limits a cut layer's DC current per um2 of cut area, 0.4 mA/um2 on Via1 to Via4
and 1.4 mA/um2 on TopVia1. A stack from a rail to a TopMetal1 strap has one row of
0.19 um cuts on the 0.44 um rail, so its capacity follows from the strap width.

=========  ========  ========  ============  =====================================
Grid       Strap     Pitch     Via1 to Via4  Capacity of a stack
=========  ========  ========  ============  =====================================
R7         2.2 um    75.6 um   5 cuts        0.072 mA
this flow  4.0 um    37.8 um   10 cuts       0.144 mA (TopVia1 4 cuts, 0.988 mA)
=========  ========  ========  ============  =====================================

The grid was judged on the seven-SRAM stand-in and on R7, not on the eleven-SRAM partition,
with the flow's own grid analysis at the solver's resistances for the kit and its via
rules. The solver splits each 4 um stack into two parallel nodes, so the current of a
stack below is the sum of its nodes. In F2 each cell takes the power that R7's sign-off
gave the cell of the same name, or the mean of R7's cells of its master, and the three
tied SRAMs take R7's power of their kind.

=====================================  =========  ===========  =============================
Layout and power                       Power      Static drop  Worst stack (of its limit)
=====================================  =========  ===========  =============================
R7 as signed off, R7 grid              58.3 mW    0.54%        0.284 mA (393%)
R7 placement and power, new grid (G1)  58.3 mW    0.64%        0.158 mA (109%)
stand-in tree, estimated power (F2)    68.5 mW    0.25%        0.093 mA (64%)
stand-in tree without lanes (F3)       67.4 mW    0.36%        0.125 mA (87%)
=====================================  =========  ===========  =============================

In R7 the worst stacks stood on the rails just above the south band, where the tree
buffers gathered, so the grid was widened and doubled and the fences got lanes. On the
stand-in the lanes took the worst stack from 0.125 to 0.093 mA. With eleven SRAMs the
partition's power is not estimated yet, and the current through the direct joins of the
turned SRAMs has not been analyzed. ``checks/current_density.py`` reads macros in all
eight orientations and judges a wide via on the sum of the solver's parallel nodes in it,
but it has not yet run on a routed partition with the new grid.

The implementation plan also puts Metal5 straps across the rows. They are left out: with
them, the grid generator could not join the rails beside the SRAMs to the TopMetal1
straps (it reports unrepaired channels on Metal1 there, with straps aligned to same-net
rails too), and the rows are fed from TopMetal1 directly. The stacks take 21% of the
Metal2 and Metal4 tracks, against 5.8% in R7.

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
are stitched by location after the first global placement. All 11,889 flops of the
partition (F16) and 4,292 of the top (F8) are scan flops. Placement buffers ``scan_en``.

Top
===

Outline
-------

The height is the two strips and the partition row. The width is twice the height, and at
least the 5.4 mm of the implementation plan.

=============================  ====================================
Quantity (F8)                  Value
=============================  ====================================
partition                      1,663.2 x 3,326.4 um
south strip                    151.2 um (40 rows)
partition row                  3,326.4 um
north strip                    499.0 um
core margins                   10.08 um (x), 11.34 um (y)
die height                     3,999.24 um
die width (2:1)                7,998.72 um
partition row width            4 x 1,663.2 + 3 x 37.8 = 6,766.2 um
=============================  ====================================

Partition row
-------------

The partitions stand unturned in a row at the centre, 37.8 um apart, from x = 616.32 um
at a pitch of 1,701.0 um (45 strap pitches). The rows of the whole band that the
partitions span are removed, from edge to edge of the core, so no cell is placed beside or
between the partitions. The sides, about 606 um each, carry only the power grid and the
scan wiring.

The partitions pass the ``dc_`` chain from the east edge of one to the west edge of the
next, straight across the channel. A partition's ``dc_out_`` port is too weak to drive its
neighbour's ``dc_in_`` pin alone, and a buffer that repair puts in a channel has no row to
land on. The floorplan therefore inserts one ``sg13g2_buf_4`` on each of these 54 nets,
fixed in the top full row of the south strip (y = 147.42 um in F8) below its channel, and marks
the buffers and their nets so that no later step changes them.

Output FIFOs and strips
-----------------------

Each FIFO (685.49 x 385.37 um) is centred over its partition, flush with the north edge
of the core and unturned, so its pins face down into the 113.6 um between it and the
partition, where ``ofifo_ctrl`` and the capture flops sit. The FIFOs stand 1,474.2 um
apart, as the partitions do, and the video fence between ``u_ofifo1`` and ``u_ofifo2`` is
999.6 um wide in F8.

The strips hold two fences during placement. Their members must stay inside, and no other
cell may enter. The video fence is released at the start of the tree stage, because the
legalizer kept every later cell outside it: the tree's leaf buffers for the video FIFO's
registers stood up to 670 um from them (204 ps of clock slew at the typical corner, T16),
and the repair buffers of ``vid_rst_n`` wandered through the north strip. The front fence
stays, and its tree and repair buffers go into the free rows above it.

=====  =========================================================  ==============================
Fence  Members                                                    Box
=====  =========================================================  ==============================
front  ``u_ingress``, ``u_header_parser``, ``u_config_regs``,     full core width,
       ``u_slice_dealer``, the ``core_clk`` and ``rx_clk`` reset  y 11.34 to 126.3 um
       synchronizers and clock muxes
video  ``u_composer``, ``u_video_out``, the ``vid_clk`` reset     x 3,499.57 to 4,499.20 um,
       synchronizer and clock mux                                 y 3,494.94 um to the core edge
=====  =========================================================  ==============================

The front fence stops 8 rows below the top of the south strip. Those rows take the port
buffers and the buffers that repair adds outside any unit. Without the front fence, the
global placer leaves part of the header parser over the partition row, and legalization
splits it between the strips (``runs/top_placement.rst``). The ``ofifo_ctrl`` units are not
fenced and stay beside their FIFOs by their wires.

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

The top has Metal1 rails in both strips and TopMetal1 straps of 4.0 um at 37.8 um for
each net, with Metal5 straps across each FIFO's supply pins as in the partition. The
TopMetal1 straps take their offset, their order of nets and their spacing from the first
partition's own TopMetal1 pins, so their width and pitch must be the partition's. The grid
generator stops its straps at the partitions, so the grid script then lays a strap on
each partition strap, of the same net and centred on it, for the full core height. That
strap joins the partition's pin to the grid's straps in both strips, and the script stops
if any partition strap does not land on a strap of the top's pitch (none did in F8). The
straps over the partitions are 5 um wide, because they carry each partition's current from
the strips to the middle of the row. At 2.2 um every 75.6 um they dropped 18 mV at 58 mW
a partition, and 10 um every 75.6 um cured that in T13, so 5 um every 37.8 um keeps the
same copper a micron of row. The partition abstract has no TopMetal1 obstruction, since
that layer holds only the partition's straps, which are pins. Metal5 straps in the strips
are left out, as in the partition: with them the grid generator left the rails beside the
FIFOs unjoined in the same way.

In F8 every shape of ``VDD`` and ``VSS`` is connected after placement. The top's static
drop was not analyzed, because the partitions' abstracts carry no power.

Clock plan
==========

Placement runs with ideal clocks. The clock tree stage builds the trees against the
budgets of the implementation plan: ``core_clk`` 5.1 ns from port to any sink, 2.7 ns
inside a partition, 0.5 ns of skew inside a partition and 0.7 ns over the block. The run
records *Partition routing*, *Top routing* and *First layouts of the whole envelope* give
the results.

At the top, the partitions' ``core_clk`` pins are taken off the tree builder's sinks.
Balanced with the insertion in their timing views, the builder reached them through 20
levels at 3.3 ns and the top's own registers at 5.5 ns (T23 in *First layouts of the
whole envelope*), against the plan's 2.4 ns to a partition pin and 5.1 ns in all. Once
the tree stands, each pin gets a branch of its own: a line of ``sg13g2_buf_16`` buffers at
most 600 um apart from the root, along the pin's row and then the root's column, behind
one root buffer for all four, and then ``sg13g2_dlygate4sd1_1`` cells at the pin until the
partition's registers, at the mean that its timing view session measured behind the pin,
come within 0.12 ns of the mean of the top's own registers. The branch cells and nets are
kept from later repairs.

The top's two clock gates (``u_config_regs`` and ``u_composer``) are placed in the middle of
their registers before the tree is built, because the loaded set of the configuration
registers spans 4.7 mm of the south strip. The builder ignores the time behind the gates
and hangs each gate where a register would hang. Each gate then takes its clock from a
net of the tree that arrives earlier by the depth of its own subtree (1.6 ns for the
configuration registers) and whose driver stands within 600 um of the gate, through an
``sg13g2_buf_16`` at the gate. ``sg13g2_dlygate4sd1_1`` cells in front of the gate then
bring its registers within 0.12 ns of the mean of the other registers, and these cells
are kept from later repairs like the partitions' branches. A tap chosen by its arrival
alone can lie anywhere on the tree: the tree's path to the south strip runs up to the
north strip and back, and a gate wired to a net driven 3.4 mm away loads that half of
the tree and comes late. Balanced through the gate instead, the builder had delayed
every other branch to the gate's far registers (a mean of 4.41 ns for the top's registers
at the tree stage).

After routing, the ECO stage measures the partitions'
registers as the top sees them: the arrival at each partition's clock pin plus the
earliest, mean and latest register arrival behind that pin, which the partition's timing
view session writes beside each view (``abstract/vdec_stripe_CORNER_clock.txt``). A leaf
net of the top whose earliest sink comes more than 0.5 ns before the partitions' latest
register gets ``sg13g2_buf_8`` buffers in front of its sinks, and a buffer that would take
a sink more than 0.5 ns past their earliest register is taken out again. The 0.2 ns left
of the 0.7 ns block skew covers the difference between the flow's extraction and the
sign-off's.

In ``shift`` the stage delays the ``scan_clk`` input of each clock mux until the three
trees arrive together, the ``rx_clk`` tree 0.35 ns after the latest: the tester's
functional inputs are timed from the mean register arrival, and the hold cells that
``func`` needs at ``s_axis_tdata`` took most of the half period in ``shift`` (T23 missed
setup there by 0.274 ns). The gap to each tree's aim is turned into a count of
``sg13g2_dlygate4sd1_1`` cells at 0.236 ns each, the cell's delay in a chain at the slow
corner. The cells are not measured while they go in, because the timer reads a new cell
on unrouted wires at a small part of its delay (T17 in *First layouts of the whole
envelope* put 77 cells on one mux that way). Copies of a clock mux that the tree builder
makes take their ``scan_clk`` through the same cells. The ECO stage measures the trees
again on extracted wires and adds cells where the tree stage's estimate was short.

Every clock port keeps a buffer between it and logic. Where the repairs after the tree took
the root buffer out (``vid_clk`` on T19 and T21), the ECO stage puts one at the port and
keeps it. At the top, the reset ports and the outputs of the reset
synchronizers, and ``scan_en``, are buffered once at the tree stage and kept from all
later repairs, which had strung them into chains of up to 80 small buffers. The partition
does the same for the reset tree behind ``u_reset_sync``, whose output reaches the
registers through the ``scan_mode`` bypass, which synthesis builds as a NOR gate and an
inverter; its ``scan_en`` is left to the repairs. With the bands packed at 65% this rebuild
crowded the south band's lower edge past what global routing could carry; at 55% it routes.
Where a kept net breaks a slew or load limit on the routed wires, the ECO stage releases it
and its driver to the repair.

The top closes on sign-off's own parasitics. Its finish stage writes the filled layout as
``10_fill``, the sign-off command extracts that layout alone (``signoff run --only
parasitics`` with the layout's folder as ``top``), and a last ECO stage
(``flow/eco_signoff.tcl``) reads the slow and fast SPEF files, repairs setup with 0.1 ns
and hold with 0.05 ns in hand, lets only the changed cells move, reroutes their nets and
fills again. The flow's own extraction read the top's long south-strip nets about 1 ns
faster than sign-off does (T24 in *First layouts of the whole envelope*).

The ``core_clk`` pin of each level is at the south centre, beside ``core_rst_n``. Inside the
partition the tree has roots below the port for the free clock, the gate in front of the
vertical lifting (``u_gate_v``), the gate in front of the horizontal lifting (``u_gate_h``)
and the parsers' gate (``u_store/u_parser_gate``). Liberty's fanout limit of 8 binds the
leaves of all of them. The SRAM clock pins are given by pattern (``u_coef*`` and
``u_hist*``), expanded to the pins before the tree stage walks them. In F16 ten of the
eleven arrived 0.095 to 0.135 ns before the registers' mean of 2.367 ns and got one delay
buffer each, and ``u_coef5`` arrived 0.047 ns early and got none.
At the top, the tree runs along the south strip to the four partition pins, 1,701.0 um
apart, and up through one of the 37.8 um channels to the north strip.

Results at placement
====================

Slow corner, 5% derates, 0.292 ns setup uncertainty, functional constraints, ideal clocks
up to placement and the built tree after it.

=====================================  ======================  ======================  ==================
Figure                                 ``vdec_stripe`` (F16)   ``vdec_stripe`` (F15)   ``vdec`` (F8)
=====================================  ======================  ======================  ==================
standard cells, placed                 75,501                  75,572                  24,392
standard-cell area, placed             1,309,431 um2           1,309,255 um2           450,236 um2
utilization of the free core, placed   49.8%                   45.3%
worst setup slack, placed              -0.210 ns               +0.190 ns               +0.100 ns
worst hold slack, placed (not          -0.652 ns               -0.643 ns               -0.643 ns
repaired)
slew over the limit, placed            none                    none                    80 pins
gcell edges over the adjusted          2,541 (none short of    585 (none short of
capacity, trial route                  free tracks)            free tracks)
clock buffers                          2,358                   2,362
standard-cell area after the tree      1,367,645 um2           1,367,863 um2
utilization after the tree             52.0%                   47.4%
hold buffers                           1.09%                   1.15%
worst setup slack after the tree       -0.318 ns               -0.528 ns
worst hold slack after the tree        +0.051 ns               +0.047 ns
gcell edges over the adjusted          82 (none short of       4 (none short of free
capacity, global route                 free tracks)            tracks)
utilization after the global route     52.2%                   47.8%
worst setup slack after the global     -0.250 ns               +0.506 ns
route
worst hold slack after the global      +0.016 ns               +0.056 ns
route
=====================================  ======================  ======================  ==================

The partition's worst path at placement runs from the queue count of parser 0 to the tag
registers of parser 2, and after the tree and after the global route from the index mode
of parser 0 to the store's region write data (``u_store/region_wdata``). The repair after
the global route takes the setup slack from -0.318 to -0.250 ns (TNS -2.0 ns) and leaves
it to the repair after detailed routing. The SRAM read paths do not appear among the
worst, since every read flop sits at its pin. The top's column rests on F7's ten-SRAM
abstract. Its worst path is its reset into ``u_ofifo_ctrl0``, and its 80 slew faults are
on long nets between the strips, which are left to the repair after the tree.

The trial global route (``make congestion-vdec_stripe``, adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above) of F16 finds 2,541 gcell edges over the adjusted capacity
by 4,835 tracks and none short of free tracks. F7 had 2,677 edges by 5,520 tracks, and
R7's placement, routed the same way, had 3,012 edges and then routed without a fault. The
report lists 1,657 congested gcells in F16, 1,612 of them on vertical layers:

* the corridors beside ``u_coef5`` (1,167 gcells),
* the corridors beside ``u_coef0`` (265 gcells),
* a line along the top of the south band, where the store's unfenced logic meets the
  parsers (164 gcells, mostly ``u_store`` nets),
* the corridors beside ``u_hist4`` (61 gcells).

The flow's own global route after the tree (``make grt``, with the adjustments of the
route settings) ends with 82 gcell edges over the adjusted capacity by 100 tracks, all of
them with free tracks, and the tightest area is the corridor east of ``u_coef0`` at 123%
of what detailed routing can fill. 0.5% of the die lies above 100%.

Not yet checked at this stage: detailed routing, the routed utilization, antennas,
sign-off timing, the partition's power and current density with eleven SRAMs, the top on
the eleven-SRAM partition, and every other sign-off figure. The partition's setup after
the global route misses by 0.250 ns on the parser paths above, and one slew at
``u_coef2/A_ADDR[1]`` exceeds its limit by 0.01 ns, which the repair after detailed routing
must close.
