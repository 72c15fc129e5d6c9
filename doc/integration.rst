Sevillana-VDEC integration notes
================================

Sevillana-VDEC is delivered as one hard macro, ``vdec``, with one 1.2 V supply, four clock
inputs and all of its signal pins on the north and south edges. It contains four placed
instances of the hardened partition ``vdec_stripe`` (``u_stripe0`` to ``u_stripe3``, west to
east) and the four two-port SRAMs of the output FIFOs, and each partition contains eleven
single-port SRAMs, 48 in the block. The ports and their behaviour are specified in
*Sevillana-VDEC interface* and the design in *Sevillana-VDEC implementation plan*.

Every figure below names the layout it comes from. R10 and T23 are the partition and the
top of the release run (``make signoff`` from a clean clone of 68cf1a5), with the RTL
frozen at c1a75f8: the partition is 1,663.2 x 3,326.4 um and the top 7,998.72 x 3,999.24
um. T13 is the routed top and R7 the routed partition of the earlier RTL, which decoded
LeGall 5/3 at depth 1 only, and figures marked with them (pins, supply, scan chains and
view sizes) have not yet been taken again from R10 and T23. The block is not signed off,
and the open items are listed in the README.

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
groups near the middle of the long edges (T24):

=====  =============================================================  ==================
Edge   Ports                                                          x range (um)
=====  =============================================================  ==================
south  ``s_axis_*``, ``scan_*``, ``core_clk``, ``core_rst_n``,        3,699.8 to 4,298.9
       ``rx_clk``, ``rx_rst_n``
north  ``vid_*``, ``vid_clk``, ``vid_rst_n``                          3,910.1 to 4,245.1
=====  =============================================================  ==================

The abstract closes Metal1 to Metal5 over the whole outline. On TopMetal1 it holds the
supply straps as pins and, at the top, 800 obstruction shapes of the signal wires that the
top routes on TopMetal1 (T13). TopVia2 and TopMetal2 are free, and the chip routes over the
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
and each net's straps 75.6 um apart. They are 2.2 um wide, and 10 um wide where they cross the partitions,
whose own 2.2 um straps lie exactly beneath them. The chip's TopMetal2 grid crosses the
block and joins every strap with TopVia2. The abstract gives each whole strap as a supply
pin (T13: 211 ``VDD`` and 226 ``VSS`` shapes), so TopVia2 can land anywhere along it.

The requirements allow 3% of static drop in the block, shared as 1.5% to the top and 1.5%
to the partition because the drops of the two levels add. Sign-off measured 0.33% (4.0 mV)
at the top (T13) and 0.54% (6.5 mV) in a partition (R7), 0.87% together. Those figures
hold the supply ideal at the block's TopMetal1 pins, and at the top the analysis fed the
straps over the partitions only at their ends in the south and north strips. The drop of
the chip's TopMetal2 grid, bumps and package above the block therefore adds to them and
is the chip's own to budget. Sign-off's power analysis gives 260.8 mW for the whole block
(T13, partitions included), about 217 mA.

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
both midway between early and late arrival, from the flat timing of T23 with its
partitions (``make flat-clocks`` in the release run, on its sign-off parasitics). The
ingress and video budgets count from the clock pins, so the chip must deliver ``rx_clk``
and ``vid_clk`` there with the timing that the stream receiver and the SDI formatter see.

======================================  =========  =========  =========  =============
Item (T23)                              Slow       Typical    Fast       Limit at slow
======================================  =========  =========  =========  =============
``core_clk`` pin to partition pins      3.269 to   2.097 ns   1.442 ns   2.4 ns
                                        3.357 ns   (stripe 0) (stripe 0)
partition pin to its sinks              2.157 ns   1.379 ns   0.941 ns   2.7 ns
skew inside a partition                 0.348 ns   0.212 ns   0.147 ns   0.5 ns
``core_clk`` insertion                  5.527 ns   3.533 ns   2.411 ns   5.1 ns
``core_clk`` skew over the block        0.611 ns   0.386 ns   0.276 ns   0.7 ns
``rx_clk`` insertion, skew              1.580,     1.032,     0.718,     2.7, 0.5 ns
                                        0.123 ns   0.097 ns   0.080 ns
``vid_clk`` insertion, skew             0.996,     0.632,     0.429,     2.7, 0.5 ns
                                        0.014 ns   0.010 ns   0.014 ns
``scan_clk`` insertion, skew            5.828,     3.706,     2.511,
                                        0.611 ns   0.476 ns   0.379 ns
``shift`` tree means apart              0.287 ns   0.273 ns   0.244 ns   0.5 ns
======================================  =========  =========  =========  =============

The ``core_clk`` insertion misses its limit at the slow corner. The skew over the block is
met because the ECO stage brings the top's own sinks up to the partitions' registers, but
the top's tree reaches the partitions' pins 0.9 ns past their budget, so every sink comes
late. Insertion is counted from the port
with the ``sg13g2_buf_4`` that the constraints put in front of it. The Liberty views,
which are written without that driver, give the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin (T13, slow, at zero input slew: ``core_clk``
1.87 to 2.81 ns, ``rx_clk`` 0.95 to 1.05 ns, ``vid_clk`` 0.95 to 1.08 ns, with the 5%
derates).

Port budgets
------------

The budgets below are those of ``constraints/vdec_func.sdc`` and
``constraints/vdec_shift.sdc`` as of commit 0f05f08. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 25 fF, so a weaker driver or a heavier load
at the chip level must be buffered. The partitions' own budgets are in *Sevillana-VDEC
timing constraints*, section "Partition port budgets".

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
Chain    Flops at the top (T24)     Flops in each partition     Length
                                    (R12)
=======  =========================  ==========================  ===========
0        540                        1,258                       5,572
1        532                        1,258                       5,564
2        531                        1,257                       5,559
3        533                        1,258                       5,565
4        532                        1,258                       5,564
5        540                        1,257                       5,568
6        536                        1,258                       5,568
7        545                        1,257                       5,573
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
(``make views``, which runs ``checks/hold_table.py``). The layouts that the sign-off runs
exported differ from the DEFs of R7 and T13 only in the order of their group members. Each hold buffer and
delay cell is followed through the buffers and hold cells it drives to the pins it serves,
and counted once, in the first of the classes SRAM pin, port, domain crossing and scan
shift that one of those pins belongs to. The delay cells on the ``scan_clk`` branches of
the top's clock muxes count as domain crossing, because they balance the three trees in
``shift``. The share is of each level's standard-cell area, fill excluded, against a limit
of 10%.

Hold buffers and delay cells, partition (R10, the release run of 68cf1a5):

==========  ==================  =================  =====  ==================
Class       Hold buffers (um2)  Delay cells (um2)  Cells  Share of cell area
==========  ==================  =================  =====  ==================
SRAM pin    3146                17647              1526   1.78%
port        566                 2569               238    0.27%
scan shift  704                 0                  96     0.06%
other       152                 1105               90     0.11%
all         4569                21321              1950   2.22%
==========  ==================  =================  =====  ==================

Hold buffers and delay cells, top (T23, the same run):

===============  ==================  =================  =====  ==================
Class            Hold buffers (um2)  Delay cells (um2)  Cells  Share of cell area
===============  ==================  =================  =====  ==================
SRAM pin         849                 6702               534    1.40%
port             29                  4930               311    0.92%
domain crossing  111                 2558               176    0.49%
scan shift       3260                1038               515    0.80%
other            214                 6327               425    1.21%
all              4463                21555              1961   4.82%
===============  ==================  =================  =====  ==================

"Other" holds the cells in front of functional pins inside one clock domain, and a few in
front of logic gates whose endpoints the trace does not follow. Worst hold slack in ns of
each class, partition (R10):

======  =====  ===============  ========  ==========  ======  ======
Corner  Mode   domain crossing  SRAM pin  scan shift  port    other
======  =====  ===============  ========  ==========  ======  ======
slow    func   none             +0.402    +0.255      +0.301  +0.300
slow    shift  none             +0.402    +0.255      +0.301  +0.300
typ     func   none             +0.250    +0.123      +0.147  +0.163
typ     shift  none             +0.250    +0.123      +0.147  +0.163
fast    func   none             +0.138    +0.050      +0.065  +0.071
fast    shift  none             +0.138    +0.050      +0.065  +0.071
======  =====  ===============  ========  ==========  ======  ======

The partition has one clock in each mode, so it has no crossing, and both modes time the
same paths against the same hold uncertainty. Top (T23), with the video outputs also on
their own:

======  =====  ===============  ========  ==========  ======  ======  ==========
Corner  Mode   domain crossing  SRAM pin  scan shift  port    other   port vid_*
======  =====  ===============  ========  ==========  ======  ======  ==========
slow    func   none             +0.396    +0.319      +0.471  +0.387  +2.994
slow    shift  +0.533           +0.396    +0.319      +1.584  +0.387  +3.032
typ     func   none             +0.248    +0.198      +0.511  +0.224  +1.481
typ     shift  +0.280           +0.248    +0.198      +0.768  +0.224  +1.880
fast    func   none             +0.149    +0.087      +0.549  +0.131  +0.648
fast    shift  +0.110           +0.149    +0.087      +0.471  +0.131  +1.066
======  =====  ===============  ========  ==========  ======  ======  ==========

In ``func`` every crossing has its hold check removed, so the top's crossings are the
``shift`` paths between registers of different functional clocks. Every class holds at
every corner at both levels. The tables come from ``make hold-table`` on the layouts and
parasitics of the release run. R10's partition has the routing faults listed in the
README, so its figures stand until its reroute.

Views
-----

``make views`` writes every view of both levels into ``build/views/LEVEL/`` from the
routed databases ``build/LEVEL/final.odb`` and ``final.def`` as they stand, and never
rebuilds a layout. It then prints each view with its size and fails on one that is
missing, empty or of another design, or whose database has changed since it was written. Each level's
``manifest.txt`` gives the commit and the sha256 of the database, its DEF and the sign-off
layout of the hold table. A whole run with the scripts of commit 56094cf on R7 and T13 took
1 min 43 s with ``make -j2 THREADS=2``.

=====================  =============================  ===========  ===========
View                   File                           ``vdec``     ``vdec_stripe``
                                                      (T13)        (R7)
=====================  =============================  ===========  ===========
layout                 ``LEVEL.gds``                  131.6 MB     81.4 MB
abstract               ``LEVEL.lef``                  137.9 kB     226.1 kB
netlist                ``LEVEL.v``                    4.5 MB       9.9 MB
netlist with supplies  ``LEVEL.pg.v``                 5.3 MB       11.6 MB
timing, per corner     ``LEVEL_CORNER.lib``           273 to       968 to
                                                      287 kB       988 kB
parasitics, per        ``LEVEL_CORNER.spef``          50.6 MB      101.6 MB
corner
constraints            ``LEVEL_func.sdc``,            4.1, 2.3     2.0, 2.2 kB
                       ``LEVEL_shift.sdc``            kB
flat-only exception    ``vdec_func_flat.sdc``         240 B
hold table             ``hold_table.rst``,            1.5 kB       1.3 kB
                       ``hold_table.txt``
=====================  =============================  ===========  ===========

``CORNER`` is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V,
-40 C).

* The top's GDS merges the four partitions' GDS and the FIFO SRAMs' layout from the kit
  into T13, and the partition's merges its SRAMs into R7. Record for record, apart from
  their dates, both equal the GDS that sign-off's DRC and LVS read.
* The partition's abstract has the same shapes as the one the top was built with. The
  top's abstract is new.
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
* The top's abstract was read back by the router, but no chip-level route over it was
  tried.
* The SPEF views come from the flow's own extraction, and sign-off's timing and the hold
  table from sign-off's, whose slow and fast files scale the capacitance by 1.12 and 0.88.
  Between sessions of the flow's extraction a few coupling values differ in their last
  digits.
* The hold table and the flat clock figures read the standard-cell Liberty of the kit,
  revision 0.1.4, and sign-off reads revision 0.1.3. On R6 the fast-corner slack differed
  by about 20 ps (*Flat timing and clock trees* run record).
* Static drop was analysed by sign-off with ideal sources on the TopMetal1 pins, with no
  chip grid above them.
* The top's last ECO was timed on sign-off's extraction of the layout before it, so the
  nets that it rerouted (99 in the release run) were extracted anew only by the sign-off
  run that judged the result.
