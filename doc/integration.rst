Sevillana-VDEC integration notes
================================

Sevillana-VDEC is delivered as one hard macro, ``vdec``, with one 1.2 V supply, four clock
inputs and all of its signal pins on the north and south edges. It contains four placed
instances of the hardened partition ``vdec_stripe`` (``u_stripe0`` to ``u_stripe3``, west to
east) and the four two-port SRAMs of the output FIFOs, and each partition contains eleven
single-port SRAMs, 48 in the block. The ports and their behaviour are specified in
*Sevillana-VDEC interface* and the design in *Sevillana-VDEC implementation plan*.

Every figure below names the layout it comes from. R14 and T32 are the partition and the
top of release 1.1, made by ``make -j2 signoff THREADS=8`` on commit 9db1458 with the RTL
and flow of that commit. The sign-off command gave SIGNOFF PASS on both, and every one of
the project's own checks passed. The views in ``build/views/`` are written from R14 and
T32 (section "Views"). R12 and T25, the layouts
of release 1.0 (9e55f80), are named only where a figure was not measured again. The items
still open are listed in the README and in *Sevillana-VDEC release 1.1*.

Outline and pins
----------------

===============  ========================  ========================  ==============================
Level            Outline                   Core inset (x, y)         Signal pins
===============  ========================  ========================  ==============================
``vdec``         7,998.72 x 3,999.24 um    10.08 um, 11.34 um        Metal2, north and south edges
``vdec_stripe``  1,663.2 x 3,326.4 um      10.08 um, 11.34 um        Metal2 north and south, Metal3
                                                                     west and east
===============  ========================  ========================  ==============================

Every signal pin is a 0.2 x 0.72 um shape on the outline. The pins of ``vdec`` lie in two
groups near the middle of the long edges (T32):

=====  =============================================================  ==================
Edge   Ports                                                          x range (um)
=====  =============================================================  ==================
south  ``s_axis_*``, ``scan_*``, ``core_clk``, ``core_rst_n``,        3,699.8 to 4,034.9
       ``rx_clk``, ``rx_rst_n``
north  ``vid_*``, ``vid_clk``, ``vid_rst_n``                          3,865.9 to 4,043.5
=====  =============================================================  ==================

The abstract closes Metal1 to Metal5 over the whole outline. On TopMetal1 it holds the
supply straps as pins and, at the top, 354 obstruction shapes of the signal wires that the
top routes on TopMetal1 (T32). TopVia2 and TopMetal2 are free, and the chip routes over the
block on TopMetal2 only. The block needs no halo of its own beyond the spacing rules to
its outline.

Inside the block the partitions stand in a row with 37.8 um channels and 6 um halos, 606.2
um from the west and east core edges and 151.2 um above the south core edge. The FIFO
SRAMs in the north strip and the SRAMs inside each partition have 8 um halos.

Supply
------

=======  =====  ============================================================
Net      Value  Connection
=======  =====  ============================================================
``VDD``  1.2 V  TopMetal1 straps, also the SRAMs' ``VDD!`` and ``VDDARRAY!``
``VSS``  0 V    TopMetal1 straps
=======  =====  ============================================================

The straps run north to south over the whole block, with ``VDD`` and ``VSS`` alternating
and each net's straps 37.8 um apart. They are 4 um wide, and 5 um wide where they cross
the partitions, whose own 4 um straps lie exactly beneath them. The chip's TopMetal2 grid
crosses the block and joins every strap with TopVia2. The abstract gives each whole strap
as a supply pin (T32: 556 ``VDD`` and 564 ``VSS`` shapes), so TopVia2 can land anywhere
along it.

The requirements allow 3% of static drop in the block, shared as 1.5% to the top and 1.5%
to the partition because the drops of the two levels add. Sign-off measured 0.456%
(5.47 mV) at the top (T32) and 0.072% (0.86 mV) in a partition (R14), 0.53% together.
Those figures hold the supply ideal at the block's TopMetal1 straps, which sign-off takes
as its sources when none are named. The drop of the chip's TopMetal2 grid, bumps and
package above the block adds to them. Where the chip counts it against the same 3% of the
rail, 2.47% (29.7 mV at 1.2 V) is left for it between the supply and the block's straps.
Sign-off's power analysis gives 363.8 mW for the whole block on the bench's workload at
the typical corner (T32, partitions included), about 303 mA, and 80.99 mW for one
partition (R14).

Clocks
------

============  ================  ===================  ==================================
Clock         Source            Frequency            Relation
============  ================  ===================  ==================================
``core_clk``  chip clock pad    103 MHz              reference of the decoder
``rx_clk``    stream receiver   62.5 MHz             asynchronous
``vid_clk``   studio reference  74.25 or 74.176 MHz  asynchronous, shared with the SDI
                                                     formatter
``scan_clk``  tester            25 MHz               ``shift`` only, through a mux at
                                                     the root of each tree
============  ================  ===================  ==================================

The block builds its own trees from its clock pins, so the chip's tree ends at those pins.
The table gives the insertion from each pin to the latest sink and the skew over all sinks,
both midway between early and late arrival, from the flat timing of T32 with its
partitions (``make flat-clocks`` in the run of 9db1458, on sign-off's parasitics). The
ingress and video budgets count from the clock pins, so the chip must deliver ``rx_clk``
and ``vid_clk`` there with the timing that the stream receiver and the SDI formatter see.

======================================  =========  =========  =========  =============
Item (T32)                              Slow       Typical    Fast       Limit at slow
======================================  =========  =========  =========  =============
``core_clk`` pin to partition pins      1.721 to   1.088 to   0.716 to   2.4 ns
                                        2.013 ns   1.273 ns   0.855 ns
partition pin to its sinks              2.276 to   1.463 to   1.004 to   2.7 ns
                                        2.354 ns   1.509 ns   1.028 ns
skew inside a partition                 0.295 ns   0.187 ns   0.128 ns   0.5 ns
``core_clk`` insertion                  4.366 ns   2.782 ns   1.883 ns   5.1 ns
``core_clk`` skew over the block        0.665 ns   0.473 ns   0.357 ns   0.7 ns
``rx_clk`` insertion, skew              1.686,     1.041,     0.680,     2.7, 0.5 ns
                                        0.089 ns   0.058 ns   0.044 ns
``vid_clk`` insertion, skew             1.111,     0.698,     0.463,     2.7, 0.5 ns
                                        0.015 ns   0.013 ns   0.011 ns
``scan_clk`` insertion, skew            4.504,     2.857,     1.923,
                                        0.818 ns   0.608 ns   0.470 ns
``shift`` tree means apart              0.448 ns   0.347 ns   0.285 ns   0.5 ns
======================================  =========  =========  =========  =============

Every item meets its limit, the ``core_clk`` skew over the block by 35 ps at the slow
corner, where the one delay cell at ``u_stripe0``'s pin takes it 0.25 ns past the other
three. The partitions' pins are fed by a branch of their own from the root of ``core_clk``, delayed
until their registers meet the top's own on the mean (*Sevillana-VDEC physical plan*,
"Clock plan"). Insertion is counted from the port with
the ``sg13g2_buf_4`` that the constraints put in front of it. The Liberty views, which are
written without that driver, give the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, with the 5% derates. The slow view of T32
gives, at zero input slew over rise and fall, ``core_clk`` 3.19 to 3.32 ns on the min arc
and 4.01 to 4.02 ns on the max arc, ``rx_clk`` 1.40 to 1.42 and 1.49 to 1.50 ns, and
``vid_clk`` 0.94 to 0.97 and 0.99 to 1.00 ns.

Port budgets
------------

The budgets below are those of ``constraints/vdec_func.sdc`` and
``constraints/vdec_shift.sdc`` as of commit 0f05f08, unchanged in 9db1458. Every input is
driven by an ``sg13g2_buf_4`` and every output loaded with 25 fF, so a weaker driver or a
heavier load at the chip level must be buffered. The partitions' own budgets are in
*Sevillana-VDEC timing constraints*, section "Partition port budgets".

============================================  ======  ============  ========  ========  ============================
Ports                                         Mode    Clock         Min (ns)  Max (ns)  Reference
============================================  ======  ============  ========  ========  ============================
``s_axis_tdata``, ``_tvalid``, ``_tlast``     func    ``rx_clk``    0.8       10.4      clock pin, rising edge
``s_axis_tready``                             func    ``rx_clk``    0.0       10.4      clock pin, rising edge
``vid_*``                                     func    ``vid_clk``   -1.0      6.1       clock pin, rising edge
``scan_in``, ``scan_en``                      shift   ``scan_clk``  1.0       16.0      clock pin, falling edge
``scan_out``                                  shift   ``scan_clk``  0.0       16.0      clock pin, rising edge
``s_axis_tdata``, ``_tvalid``, ``_tlast``     shift   ``scan_clk``  1.0       16.0      mean register arrival,
                                                                                        falling edge
``s_axis_tready``, ``vid_*``                  shift   ``scan_clk``  0.0       16.0      mean register arrival
``core_rst_n``, ``rx_rst_n``, ``vid_rst_n``   both    none                    9.7       maximum delay to the
                                                                                        synchronizers
============================================  ======  ============  ========  ========  ============================

Input budgets are input delays and output budgets are output delays. The -1.0 ns on
``vid_*`` is the SDI formatter's hold of 1.0 ns. The paths from ``scan_en`` have two
``scan_clk`` periods for setup. In ``func`` the scan ports carry the ``shift`` budgets only
to have a clock, and false paths cut them.

Resets
------

``core_rst_n``, ``rx_rst_n`` and ``vid_rst_n`` are active low and may be asserted at any
time, in any order, with no clock running. Each is released into its own domain through a
two-stage synchronizer, and the partitions retime the core reset once more, so a domain
leaves reset a few cycles of its own clock after the release, and only while that clock
runs. The resets need no order between them. A reset of one domain alone leaves the other
two running, with the outcomes given in *Sevillana-VDEC interface*, section "Resets".
``s_axis_tready`` is low while ``rx_rst_n`` or ``core_rst_n`` is asserted, and decoding
restarts at the next sequence header after either.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, both on the south edge. Each
chain passes the top's ``rx_clk``, ``vid_clk`` and ``core_clk`` segments in that order,
then ``u_stripe0`` to ``u_stripe3`` from west to east, and ends on a ``core_clk`` flop of
the top. A lockup latch (``sg13g2_dllrq_1``, open while the clock is low) ends each of the
top's three segments and each partition's segment, so a chain passes seven. None of them
adds a shift cycle.

=======  =========================  ==========================  ===========
Chain    Flops at the top (T32)     Flops in each partition     Length
                                    (R14)
=======  =========================  ==========================  ===========
0        541                        1,258                       5,573
1        536                        1,258                       5,568
2        542                        1,257                       5,570
3        533                        1,258                       5,565
4        532                        1,258                       5,564
5        533                        1,257                       5,561
6        532                        1,258                       5,564
7        543                        1,257                       5,571
=======  =========================  ==========================  ===========

The counts are those of each level's stitch report, and the scan shift simulation of the
routed netlists saw the same lengths with no mismatch. In ``shift`` mode ``scan_mode`` is
held at 1 for the whole test and the reset pins are held high. The tester launches
``scan_in`` and ``scan_en`` on the falling edge of ``scan_clk`` and samples ``scan_out``
before the next rising edge. ``scan_en`` changes only between the shift and capture
phases, and the tester leaves one idle ``scan_clk`` period after each change. In
functional operation ``scan_mode`` and ``scan_en`` must be tied low.

Hold table
----------

The hold table times each level on the layout and the extracted parasitics of its
sign-off run, one timer session for each corner and mode with only that corner loaded
(``make views``, which runs ``checks/hold_table.py``), here the layouts that sign-off
exported from R14 and T32 in the run of 9db1458, which were not compared line by line with
the flow's own DEFs. Each hold buffer and
delay cell is followed through the buffers and hold cells it drives to the pins it serves,
and counted once, in the first of the classes SRAM pin, port, domain crossing and scan
shift that one of those pins belongs to. The delay cells on the ``scan_clk`` branches of
the top's clock muxes count as domain crossing, because they balance the three trees in
``shift``. The share is of each level's standard-cell area, fill excluded, against a limit
of 10%.

Hold buffers and delay cells, partition (R14, the run of 9db1458):

==========  ==================  =================  =====  ==================
Class       Hold buffers (um2)  Delay cells (um2)  Cells  Share of cell area
==========  ==================  =================  =====  ==================
SRAM pin    3284                17166              1515   1.75%
port        1876                1176               339    0.26%
scan shift  1103                15                 153    0.10%
other       283                 766                87     0.09%
all         6546                19122              2094   2.20%
==========  ==================  =================  =====  ==================

Hold buffers and delay cells, top (T32, the same run):

===============  ==================  =================  =====  ==================
Class            Hold buffers (um2)  Delay cells (um2)  Cells  Share of cell area
===============  ==================  =================  =====  ==================
SRAM pin         573                 6848               503    1.37%
port             356                 4211               311    0.84%
domain crossing  301                 2627               201    0.54%
scan shift       2622                2664               528    0.97%
other            4621                9406               1218   2.59%
all              8473                25755              2761   6.31%
===============  ==================  =================  =====  ==================

"Other" holds the cells in front of functional pins inside one clock domain, and a few in
front of logic gates whose endpoints the trace does not follow.
Worst hold slack in ns of each class, partition (R14):

======  =====  ===============  ========  ==========  ======  ======
Corner  Mode   domain crossing  SRAM pin  scan shift  port    other
======  =====  ===============  ========  ==========  ======  ======
slow    func   none             +0.358    +0.329      +0.203  +0.357
slow    shift  none             +0.358    +0.329      +0.203  +0.357
typ     func   none             +0.162    +0.163      +0.092  +0.199
typ     shift  none             +0.162    +0.163      +0.092  +0.199
fast    func   none             +0.071    +0.068      +0.040  +0.114
fast    shift  none             +0.071    +0.068      +0.040  +0.114
======  =====  ===============  ========  ==========  ======  ======

The partition has one clock in each mode, so it has no crossing, and both modes time the
same paths against the same hold uncertainty. Top (T32), with the video outputs also on
their own:

======  =====  ===============  ========  ==========  ======  ======  ==========
Corner  Mode   domain crossing  SRAM pin  scan shift  port    other   port vid_*
======  =====  ===============  ========  ==========  ======  ======  ==========
slow    func   none             +0.381    +0.329      +0.309  +0.280  +3.018
slow    shift  +0.300           +0.381    +0.329      +0.914  +0.280  +2.229
typ     func   none             +0.227    +0.192      +0.471  +0.173  +1.492
typ     shift  +0.131           +0.227    +0.192      +0.447  +0.173  +1.317
fast    func   none             +0.115    +0.093      +0.567  +0.118  +0.650
fast    shift  +0.053           +0.115    +0.093      +0.209  +0.118  +0.829
======  =====  ===============  ========  ==========  ======  ======  ==========

In ``func`` every crossing has its hold check removed, so the top's crossings are the
``shift`` paths between registers of different functional clocks. Every class holds at
every corner at both levels. The hold and delay cells stay under the 10% limit at both
levels, 2.20% of the partition's cell area and 6.31% of the top's. The tables come from
``make hold-table`` in the run of 9db1458 and again from ``make views`` on the same
layouts and parasitics, which wrote them into
``build/views/LEVEL/hold_table.rst``.

Views
-----

``make views`` writes every view of both levels into ``build/views/LEVEL/`` from the
routed databases ``build/LEVEL/final.odb`` and ``final.def`` as they stand, and never
rebuilds a layout. It then prints each view with its size and fails on one that is
missing, empty or of another design, or whose database has changed since it was written. Each level's
``manifest.txt`` gives the commit and the sha256 of the database, its DEF and the sign-off
layout of the hold table. The views below were written by ``make views`` from R14 and T32
as the run of 9db1458 left them, in the clean clone of that run. Both manifests name
commit 9db1458-dirty: the run had written its figures into the clone's
``runs/signoff.csv``.

=====================  =============================  ===========  ===========
View                   File                           ``vdec``     ``vdec_stripe``
                                                      (T32)        (R14)
=====================  =============================  ===========  ===========
layout                 ``LEVEL.gds``                  164.5 MB     100.1 MB
abstract               ``LEVEL.lef``                  139.3 kB     152.5 kB
netlist                ``LEVEL.v``                    4.9 MB       11.3 MB
netlist with supplies  ``LEVEL.pg.v``                 5.8 MB       13.3 MB
timing, per corner     ``LEVEL_CORNER.lib``           294.1 to     936.6 to
                                                      306.4 kB     945.0 kB
parasitics, per        ``LEVEL_CORNER.spef``          54.5 MB      122.0 MB
corner
constraints            ``LEVEL_func.sdc``,            4.1, 2.3     2.0, 2.4 kB
                       ``LEVEL_shift.sdc``            kB
flat-only exception    ``vdec_func_flat.sdc``         240 B
hold table             ``hold_table.rst``,            1.5, 3.5     1.3, 2.6 kB
                       ``hold_table.txt``             kB
=====================  =============================  ===========  ===========

``CORNER`` is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V,
-40 C).

* The top's GDS merges the four partitions' GDS and the FIFO SRAMs' layout from the kit
  into T32, and the partition's merges its SRAMs into R14. The stream compare tool found
  the GDS views of T25 and R12 equal to the GDS that sign-off's DRC and LVS read in the
  release run of 9e55f80. Those of T32 and R14 were not compared.
* The partition's abstract has the same shapes as the one the top was built with (the
  numbers are written with three decimals instead of two). The top's abstract holds its
  supply straps on TopMetal1 as pins and 354 obstruction shapes there for the signal wires
  that the top routes on TopMetal1.
* Each timing view is written in a session that has only its own corner loaded, from the
  ``func`` constraints without their ``set_driving_cell`` lines, on the built tree with
  the extracted wires. The partition's three views equal the ones the top was built and
  signed off with. The top's views read the partitions through the partition's views.
* The netlist with supplies is the one that LVS reads. Both netlists leave out the fill
  cells, which have no devices.
* The parasitics are extracted with the kit's extraction rules, which hold one nominal
  corner, so the three files of a level hold the same extraction. The three files that
  sign-off writes hold it too, with the capacitance scaled per corner.
* The constraints are copies of ``constraints/``. They assume a built tree with
  propagated clocks. The partition's files and the top's ``shift`` file source the
  sign-off helper ``/opt/signoff/sdc.tcl`` for the mean register arrival, so a timer that
  reads them needs that file and ``::clock_tree_built`` set to 1. ``vdec_func_flat.sdc``
  is read after ``vdec_func.sdc`` in flat timing only.

Video output buffering
----------------------

The block has no frame store, so its output follows decoding. Each line leaves as one
burst of W/2 words with ``vid_valid`` high in every cycle, and the gaps between lines and
between pictures vary with the stream. The SDI formatter must rebuild a regular raster
from these bursts. It needs at least one whole line of buffer (960 words of 40 bits at
1920 pixels) and must start each raster line only when that line has arrived, or later by
a fixed delay that covers the longest gap it can meet. ``vid_error`` marks pictures that
were dropped or output with damaged slices.

Limits of what was checked
--------------------------

* The SRAMs' fast view is characterized at -55 C, not -40 C, so fast-corner hold at their
  pins is slightly pessimistic.
* Sign-off ran the DRC decks without their extra rules and on layouts without metal fill.
  The chip's fill over the block and its density checks are not covered.
* The timing views are of the ``func`` mode only. The view writer leaves out the
  exceptions given with ``-through`` or ``-to``, so a view may be tighter than the block.
* The abstract of T25 was read back by the router and that of T32 was not. No chip-level
  route over either was tried.
* The SPEF views come from the flow's own extraction, and sign-off's timing and the hold
  table from sign-off's, whose slow and fast files scale the capacitance by 1.12 and 0.88.
  Between sessions of the flow's extraction a few coupling values differ in their last
  digits.
* The hold table and the flat clock figures read the standard-cell Liberty of the kit,
  revision 0.1.4, and sign-off reads revision 0.1.3. On R6 the fast-corner slack differed
  by about 20 ps (*Flat timing and clock trees* run record).
* Static drop was analysed by sign-off with ideal sources on the TopMetal1 pins, with no
  chip grid above them.
* The last ECO of each level was timed on sign-off's extraction of the layout before it,
  so the nets that it routed again (384 in R14 and 118 in T32) were extracted anew only by
  the sign-off run that judged the result.
