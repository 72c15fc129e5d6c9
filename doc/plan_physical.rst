=============================
Sevillana-VDEC physical plan
=============================

The physical design has two levels. Each of the four partitions ``u_stripe0`` to
``u_stripe3`` is one hardened ``vdec_stripe``, and the top ``vdec`` places the four
partitions as macros in a row with the four output FIFO SRAMs above them. This document
gives the floorplan, power grid and clock plan of both levels as the flow builds them, and
derives their sizes. The plan they follow is in *Sevillana-VDEC implementation plan*,
sections "Floorplan", "Clock trees" and "Power grid".

The partition is laid out for the larger memory plan of seven single-port SRAMs, four for
the coefficient store (``u_coef0`` to ``u_coef3``) and three for the lifting history
(``u_hist0`` to ``u_hist2``). The scripts find the SRAMs by name pattern and run for any
count, but the single stack that they build holds 1:2 at 52% only up to about seven SRAMs
(see "Ten SRAMs"). No netlist with these instances had been synthesized when the runs
below were made, so every partition figure below rests on a stand-in netlist. The stand-in is
the synthesized partition of the frozen RTL (the netlist of R7), with ``u_hist`` renamed
``u_hist0`` and ``u_coef3``, ``u_hist1`` and ``u_hist2`` added with their inputs tied. The stand-in has
today's standard cells and none of the logic of the new back end, so its timing and power
are only indicative. The figures come from these trial runs:

=====  ==========================================================  ================
Run    Content                                                     Commit
=====  ==========================================================  ================
F1     stand-in through floorplan, scan swap, grid, placement and  193008c (8d5a00e
       a trial global route                                        places the same)
F2     F1 through scan stitching and the clock tree                193008c, with the
                                                                   seven SRAM clock
                                                                   pins listed
F3     as F2 with the fences left without lanes                    193008c, as F2
F4     top floorplan, grid and placement on the partition          231793e
       abstract written from F1
G1     R7's placement and sign-off powers under the new partition  193008c
       grid, solved with the flow's grid analysis
F5     floorplan of a stand-in with ten SRAMs (``u_coef0`` to      8d5a00e
       ``u_coef4``, ``u_hist0`` to ``u_hist4``)
=====  ==========================================================  ================

.. image:: images/vdec_stripe_placed.png
   :width: 160

.. image:: images/vdec_placed.png
   :width: 480

The two pictures are the placed stand-in (F1) and the placed top (F4), drawn by ``make
images`` from those runs. The stand-in's tied inputs became two constant nets, which the
abstract writer gave as supply pins (``zero_``, ``one_``). They were taken out of F4's copy
of the abstract, because the top's placement stops on an unconnected supply pin.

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

The outline follows from the synthesized area and from the height of the SRAM stack. The
floorplan takes the standard-cell area of the netlist, grows it by 1.15 for the clock tree
and repair, and asks for 52% of the core less the SRAMs and their 8 um halos. Each SRAM
with its halo blocks 792.48 x 352.46 um. The die has a height of twice its width, rounded
up to whole rows (3.78 um), and its width is a whole number of TopMetal1 strap pitches
(37.8 um), so that the top's straps land on the partition's own across a channel of one
pitch. The width grows by one pitch until the core holds the area and the stack fits
between two strips of at least 45 um.

=======================================  ==========================================
Quantity (F1)                            Value
=======================================  ==========================================
synthesized standard cells               741,464 um2
grown by 1.15, at 52%                    1,639,777 um2
plus seven SRAMs with halos              3,594,998 um2, which 36 x 37.8 um would hold
stack (7 SRAMs, 4 channels, 3 gaps)      2,739.22 um
core height needed                       2,845.66 um (stack, halos, half a rail
                                         width and two 45 um strips)
die (38 x 37.8 um wide)                  1,436.4 x 2,872.8 um
core margins                             10.08 um (21 sites), 11.34 um (3 rows)
free core (SRAMs and halos taken off)    2,080,547 um2
utilization of the synthesized cells     35.6%
=======================================  ==========================================

With seven SRAMs the stack sets the outline, not the cell area. The 1,436.4 um outline
holds 52% up to about 941,000 um2 of synthesized cells, which is 27% above the stand-in.
A netlist with 20 to 40% more cells, as the new back end is expected to give, lands at
52% in this outline or one or two pitches wider. The outline will move with the RTL until
the RTL is frozen again, and then be written into the settings.

A single stack is the only arrangement that keeps the SRAMs unturned at 1:2 and 52%. Two
SRAMs side by side need a core of 1,585 um or more, whose 1:2 outline would leave the
stand-in's cells at about 30%.

Ten SRAMs
---------

The memory maps as proven need five store SRAMs and five history SRAMs a partition
(*Sevillana-VDEC coefficient store* and *Sevillana-VDEC partition synthesis*). In one stack
they are 10 x 336.46 + 5 x 84 + 4 x 16 = 3,848.6 um tall, and F5 gets a 2,003.4 x
4,006.8 um outline in which today's cells fill 14.5% of the free core. At 1:2 and 52% the
ten SRAMs (2.79 mm2 with halos) and about 1,000,000 um2 of synthesized cells need a core of
about 1,580 x 3,160 um. Two unturned columns of SRAMs are 1,585 um wide, so they leave no
room between them for the wires of their pin channels, and a column of logic between them
would bring the cells below 30%. SRAMs turned by 90 degrees (336.46 um wide, pins on a long
side) fit two face-to-face pairs in about 1,530 um, and three such tiers in about 2,400 um of
height. A trial of that arrangement with a scratch copy of the floorplan script (not in
the repository) gave a 1,587.6 x 3,175.2 um outline with 42.7% of the rows filled after
placement, and its SRAMs were joined to the TopMetal1 straps directly from their Metal4
pins. Its trial route had 19% of the die short of tracks, because tiers across the whole
width leave only the pin channels for vertical wires, so tiers need vertical corridors
between the pairs, which widen the outline again. The arrangement changes the floorplan
of the implementation plan and is not built. The sign-off current-density check does not read turned macros yet, and the pin
rule of ``flow/check_targets.py`` reads only unturned and mirrored ones.

SRAM stack
----------

The SRAMs (784.48 x 336.46 um, pins on the long south edge) stand flush with the west
edge of the core in one stack, the store group below the history group, each group in
name order. In that order the SRAMs pair up face to face across a pin channel of 84 um
(the first of a pair mirrored with its pins up, the second unturned with its pins down).
The backs of two pairs are 16 um apart, which the two halos fill. An odd SRAM left over at
the top faces up into a channel of its own, so that no SRAM faces the back of another.
With the four SRAMs of the frozen RTL the same rules give R7's stack.

============  ===========  ====================  ===============================
Instance      Orientation  South edge (F1)       Pins
============  ===========  ====================  ===============================
``u_coef0``   MX           65.14 um              up, into channel 1
``u_coef1``   R0           485.60 um             down, into channel 1
``u_coef2``   MX           838.06 um             up, into channel 2
``u_coef3``   R0           1,258.52 um           down, into channel 2
``u_hist0``   MX           1,610.98 um           up, into channel 3
``u_hist1``   R0           2,031.44 um           down, into channel 3
``u_hist2``   MX           2,383.90 um           up, into channel 4 below the
                                                 north strip
============  ===========  ====================  ===============================

The stack is 7 x 336.46 + 4 x 84 + 3 x 16 = 2,739.22 um tall. It starts 0.44 um above a
row edge, because a rail exactly on the edge of the rows cut below an SRAM lies under the
halo of the SRAM's grid and gets no via up. Each SRAM has a placement blockage over it and
its halo, and routing blockages on Metal1 to Metal4, so signals cross it on Metal5 only.
The east mouth of each pin channel, from 60 um inside the channel to 60 um beyond the
halo, has a soft placement blockage, because every wire between those SRAMs and the logic
beside them turns there (``runs/congestion.rst``). The east column beside the stack is
623.5 um wide.

Clock to ``A_DOUT`` leaves less than 2 ns of the period, so placement fixes every flop
that an ``A_DOUT`` bit drives in the channel row next to its pin before global
placement. Each flop sits at its pin where the row has room, and otherwise in the nearest
row where it lands closest. In F1 all 256 read flops of the four connected SRAMs lie
within 25 um of their pins.

The pin channels were 100 um in the four-SRAM plan, which would make the outline two
pitches wider. At 66 um the trial route of the stand-in was short of tracks on 3% of the
die, worst at the east mouth of channel 1, and before the read flops were fixed the
placer put those of ``u_coef1`` in channel 2, 700 um from their pins (0.23 ns short). At
84 um the outline is the same as at 66 um, and 2% of the die is short of tracks (see
"Results at placement").

Bands
-----

The two bands are fences. Their members must stay inside, and no other cell may enter.
Each fence is as large as its members' synthesized area needs at 65%, grown by 1.15,
first in its full-width strip and then in the east column beside the stack. With seven
SRAMs the strips are short, so the south band reaches up beside the store SRAMs and the
north band down beside the history SRAMs, and the parsers sit by the store and the
horizontal lifting by the last history SRAMs. The store's own
logic, ``synth_ctrl`` and ``lift_vertical`` are not fenced and fill the channels and the
east column between the bands.

=========  ============================================  =====================================
Band       Members                                       Extent (F1)
=========  ============================================  =====================================
south      ``u_store/u_input``, ``u_store/g_parser*``    strip of 45.4 um, east column up to
                                                         782.5 um (276,326 um2 of cells)
north      ``u_lift_h``, ``u_pack``                      strip of 49.1 um, east column down
                                                         to 2,544.0 um (128,057 um2)
=========  ============================================  =====================================

One row in every 17 is left out of each fence. The tree builder puts its buffers at the
centre of their sinks, and the legalizer moves each buffer that lands inside a fence to
the nearest row it may use. In R7 that was the first row outside the full-width bands:
580 of the 1,710 tree buffers stood in the five rows above the south band and 284 in the
two rows below the north band, which concentrated the partition's current in a few rails
(see "Power grid"). The free rows take these buffers beside their sinks.

=====================================  ==================  ==================
Tree buffers (clock tree stage)        with lanes (F2)     without (F3)
=====================================  ==================  ==================
buffers                                1,624               1,520
most in one row                        84                  103
=====================================  ==================  ==================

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
pins lie 10 um inside the south strip at each end (21.3 to 46.7 um in F1), because the
stack covers the west edge above it. Both side groups sit at the same height, so a chain
crosses each 37.8 um channel of the top in a straight line. Signals route on Metal1 to
Metal5.

Power grid
----------

=============  ===============================  ==========================================
Layer          Shape                            Role
=============  ===============================  ==========================================
Metal1         0.44 um rails on every row
Metal5         3.0 um straps, 20 um pitch       over each SRAM, across its Metal4 supply
                                                pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
TopMetal1      4.0 um straps, 37.8 um pitch     the partition's supply pins, joined to the
               for each net                     rails by 10-cut stacks and to the SRAM
                                                straps
=============  ===============================  ==========================================

``VDD!`` and ``VDDARRAY!`` of the SRAMs are connected to ``VDD`` and ``VSS!`` to ``VSS``.
The SRAM supply pins run upright on Metal4 (``VDD!`` only along the first 38.8 um of the
pin edge), so horizontal Metal5 straps every 20 um cross each of them at least once. The
SRAM grid's halo is 7.56 um, a rail width less than the rows' cut, so that the rails at the
edge of a cut keep their vias.

The LEF limits a cut layer's DC current per um2 of cut area, 0.4 mA/um2 on Via1 to Via4
and 1.4 mA/um2 on TopVia1. A stack from a rail to a TopMetal1 strap has one row of
0.19 um cuts on the 0.44 um rail, so its capacity follows from the strap width.

=========  ========  ========  ============  =====================================
Grid       Strap     Pitch     Via1 to Via4  Capacity of a stack
=========  ========  ========  ============  =====================================
R7         2.2 um    75.6 um   5 cuts        0.072 mA
this flow  4.0 um    37.8 um   10 cuts       0.144 mA (TopVia1 4 cuts, 0.988 mA)
=========  ========  ========  ============  =====================================

In R7 every VDD rail has a stack under every strap. The worst stacks (0.284 mA, 393% of
the per-area limit) all stand on the rail at y = 423.36 um and its neighbours, whose cells
draw only 0.03 mW. The current comes from the 580 tree buffers that the legalizer placed
in the five rows just above the south band, up to 196 in one row, so those three rails
carry 4.9 mA against a median of 0.064 mA a rail. The rows just below the north band
carry the same load (1.9 mA on the rail at y = 2,298.24 um). The grid is therefore
widened and doubled, and the fences get lanes so that the buffers spread out.

The grid was judged with the flow's own grid analysis, at the solver's resistances for the
kit and its via rules. The solver splits each 4 um stack into two parallel nodes, so the
current of a stack below is the sum of its nodes. The stand-in figures rest on estimated
power. In F2 each cell takes the power that R7's sign-off gave the cell of the same name,
or the mean of R7's cells of its master, and the three tied SRAMs take R7's power of
their kind.

=====================================  =========  ===========  =============================
Layout and power                       Power      Static drop  Worst stack (of its limit)
=====================================  =========  ===========  =============================
R7 as signed off, R7 grid              58.3 mW    0.54%        0.284 mA (393%)
R7 placement and power, new grid (G1)  58.3 mW    0.64%        0.158 mA (109%)
stand-in tree, estimated power (F2)    68.5 mW    0.25%        0.093 mA (64%)
stand-in tree without lanes (F3)       67.4 mW    0.36%        0.125 mA (87%)
=====================================  =========  ===========  =============================

G1 keeps R7's line of tree buffers, so the grid alone leaves its worst stack 9% over. On
the stand-in the tree buffers gather less, because the fences now stand in the east
column, and the lanes take the worst stack from 0.125 to 0.093 mA and the most loaded
rail from 1.17 to 1.04 mA. That rail is the row below the north band, outside its
fence. The static drop stays well inside the partition's share of 1.5%. The
vectorless estimate of the timer (131 mW at an input activity of 0.2) puts 0.40 mA on one
stack at placement and 0.69 mA after the tree, at a cluster of ``lift_vertical`` adders that
it gives up to 96 uW each. It is not used to judge the grid, because it gives over twice
the power of R7's workload. None of these figures comes from a routed layout or from
sign-off, and ``checks/current_density.py`` has not been run on a routed stand-in.

The implementation plan also puts Metal5 straps across the rows. They are left out: with
them, the grid generator could not join the rails of the east column to the TopMetal1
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
are stitched by location after the first global placement. All 6,673 flops of the
partition and 4,203 of the top are scan flops. Placement buffers ``scan_en``.

Top
===

Outline
-------

The height is the two strips and the partition row. The width is twice the height, and at
least the 5.4 mm of the implementation plan.

=============================  ====================================
Quantity (F4)                  Value
=============================  ====================================
partition                      1,436.4 x 2,872.8 um
south strip                    151.2 um (40 rows)
partition row                  2,872.8 um
north strip                    499.0 um
core margins                   10.08 um (x), 11.34 um (y)
die height                     3,545.64 um
die width (2:1)                7,091.52 um
partition row width            4 x 1,436.4 + 3 x 37.8 = 5,858.4 um
=============================  ====================================

Partition row
-------------

The partitions stand unturned in a row at the centre, 37.8 um apart, from x = 616.32 um
at a pitch of 1,474.2 um (39 strap pitches). The rows of the whole band that the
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
partition, where ``ofifo_ctrl`` and the capture flops sit. The FIFOs stand 1,474.2 um
apart, as the partitions do, and the video fence between ``u_ofifo1`` and ``u_ofifo2`` is
773 um wide in F4.

The strips hold two fences. Their members must stay inside, and no other cell may enter.

=====  =========================================================  ==============================
Fence  Members                                                    Box
=====  =========================================================  ==============================
front  ``u_ingress``, ``u_header_parser``, ``u_config_regs``,     full core width,
       ``u_slice_dealer``, the ``core_clk`` and ``rx_clk`` reset  y 11.34 to 126.3 um
       synchronizers and clock muxes
video  ``u_composer``, ``u_video_out``, the ``vid_clk`` reset     x 3,159.25 to 3,932.32 um,
       synchronizer and clock mux                                 y 3,041.34 um to the core edge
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
if any partition strap does not land on a strap of the top's pitch (none did in F4). The
straps over the partitions are 5 um wide, because they carry each partition's current from
the strips to the middle of the row. At 2.2 um every 75.6 um they dropped 18 mV at 58 mW
a partition, and 10 um every 75.6 um cured that in T13, so 5 um every 37.8 um keeps the
same copper a micron of row. The partition abstract has no TopMetal1 obstruction, since
that layer holds only the partition's straps, which are pins. Metal5 straps in the strips
are left out, as in the partition: with them the grid generator left the rails beside the
FIFOs unjoined in the same way.

In F4 every shape of ``VDD`` and ``VSS`` is connected after placement. The top's static
drop was not analyzed, because the partitions' abstracts carry no power.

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
the leaves of all three. The SRAM clock pins are listed by pattern (``u_coef*`` and
``u_hist*``). At the top, the tree runs along the south strip to the four partition pins,
1,474.2 um apart, and up through one of the 37.8 um channels to the north strip.

Results at placement
====================

Slow corner, 5% derates, 0.292 ns setup uncertainty, functional constraints, ideal clocks.
The partition column is the stand-in, whose logic is today's, so its timing is only
indicative.

=====================================  ======================  ==================
Figure                                 ``vdec_stripe`` (F1)    ``vdec`` (F4)
=====================================  ======================  ==================
standard cells, placed                 52,620                  24,639
standard-cell area                     886,868 um2             449,403 um2
utilization over the rows              42.8%                   13.5%
utilization of the free core           42.6%
worst setup slack                      -0.081 ns               +0.550 ns
worst setup slack, ``core_clk``        -0.081 ns               +0.840 ns
worst hold slack (not repaired)        -0.639 ns               -0.627 ns
slew over the limit                    4 ``A_DIN`` pins, 1      3 buffer inputs
                                       buffer
=====================================  ======================  ==================

The partition's worst path runs from ``u_store/u_input/held`` through a chain of
placement buffers to ``u_store/sram_wdata[165]``, the write data of ``u_coef2`` in
channel 2, about 730 um away. After the tree (F2) the repair gives +1.021 ns of setup
and +0.050 ns of hold. The SRAM read paths no longer appear among the worst, since every
read flop sits at its pin. The top's worst setup path is its reset into
``u_ofifo_ctrl0``, and its three slew faults are on nets between the strips, which now
cross a partition row 378 um taller than before.

The trial global route (``make congestion-vdec_stripe``, adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above) of F1 finds 2% of the die short of tracks, with 3,525
tracks over 115% of the adjusted capacity and 1,165 gcell edges short of free tracks. R7's
placement, routed the same way, has 3,012 gcells over the adjusted capacity and none short
of free tracks, and R7 then routed without a fault. The stand-in's shortage lies mostly on
the vertical layers of the east column at 500 to 800 um, where the south band ends beside
``u_coef1`` and ``u_coef2``, and on the horizontal layers at the east end of channel 1.
The column is narrower than R7's full-width band, and the 10-cut stacks take 21% of the
Metal2 and Metal4 tracks. Band utilizations of 52% and 75% gave 2,673 and 1,874 short
edges, and 3.0 um straps with 7-cut stacks gave 1,025. This must be settled on the real
netlist before the partition is routed.

The frozen RTL's own netlist (four SRAMs) was placed with commit 8d5a00e as well. It gets
R7's stack, but the width rule now allows any multiple of 37.8 um, so its outline is
1,209.6 x 2,419.2 um at 51.9% of the rows instead of R7's 1,247.4 um at 49.0%. Its trial
route has 10% of the die short of tracks (8,686 gcell edges), mostly on the vertical
layers of the east column just above the south band, and its worst setup slack at
placement is -1.687 ns. This flow therefore does not rebuild R7, and its figures for the
four-SRAM netlist are no guide to routability.

Not yet checked at this stage: routing, antennas, sign-off timing, the routed current
density and every other sign-off figure.
