##################################
Sevillana-VDEC implementation plan
##################################

Sevillana-VDEC decodes one SMPTE VC-2 low-delay stream of 1080p60 4:2:2 10-bit video,
compressed 2:1 or more, for the confidence display of a studio monitoring chip. It is built
in IHP SG13G2 and clocked at 103 MHz.

The top level ``vdec`` receives the stream on an AXI4-Stream port, parses the parse-info,
sequence, picture and slice headers, loads the in-band configuration and deals each slice
to four identical hardened partitions ``vdec_stripe`` (``u_stripe0`` to ``u_stripe3``).
Each partition covers a 480-pixel stripe of the picture and keeps 32 pixels of overlap on
either side. It stores the compressed slices of its stripe as they arrive, parses and
dequantizes their coefficients when the inverse wavelet transform needs them, and
reconstructs the stripe line by line. Four two-port SRAM FIFOs at the top collect the
stripes. The composer reads them in stripe order, forms the raster and sends it through a
small flop FIFO to the ``vid_clk`` domain.

The ports, the stream transport and every outcome seen at the ports are specified in
*Sevillana-VDEC interface*, and the bit syntax and decoding arithmetic in
*Sevillana-VDEC stream syntax and decoding*. Figures marked as estimates in this plan rest
on cell counts or on an SRAM view and are replaced by measured ones once a run gives them.

================
Levels and names
================

=========  ===============  ==============================  ================  ===============================  =====
Level      Module           Instances                       Planned cells     Synthesized cells                SRAMs
=========  ===============  ==============================  ================  ===============================  =====
top        ``vdec``         one                             12,000 own cells  20,010 own cells                 4
partition  ``vdec_stripe``  ``u_stripe0`` to ``u_stripe3``  36,000 each       53,318 each, 50,135 counted      11
=========  ===============  ==============================  ================  ===============================  =====

The requirements estimate the block at about 84,000 cells, 12,000 at the top and 18,000 a
partition, and 20 SRAM macros. The partition's planned size is corrected to 36,000 cells.
The store parses every code twice and needs three parsers to keep one sample a cycle, it
serves six SRAM ports, and the back end lifts every wavelet and depth of the envelope.
Nothing is padded, and no function can be cut. The partition's sign-off configuration
takes 36,000 as its planned size, and its size check counts the synthesized netlist
without buffers and ties against 1.5 times that figure, 54,000 cells.

The partition's figures are those of ``make synth THREADS=3`` on commit c1a75f8, which
synthesizes the whole partition with its 11 SRAMs and three parsers. The netlist has
53,318 standard cells, 3,181 of them buffers and two ties, so 50,135 count against the
54,000 allowed. The top's figure is its trial synthesis with the partitions as black boxes
(*Sevillana-VDEC top level*). The block comes to about 233,000 cells and 48 macros.

The units of the partition in the same run, with cells from
``build/vdec_stripe/reports/unit_cells.txt`` and buffers and ties counted in the netlist:

==========================================  ======  ========================  =========
Unit                                        Cells   Without buffers and ties  Registers
==========================================  ======  ========================  =========
``coef_store``, own logic and clock gate    14,732  14,040                    2,205
``coef_parser``, three                      9,313   8,957                     1,548
``slice_input``                             3,369   3,138                     739
``dequant``, two lanes                      2,483   2,421                     158
front end                                   29,897  28,556                    4,650
``dc_predict``                              5,234   4,876                     1,143
``synth_ctrl``                              4,894   4,668                     816
``lift_vertical`` with its ``lift_step``    3,348   3,140                     1,011
``lift_horizontal`` with its ``lift_step``  2,739   2,584                     747
``pixel_pack``                              2,009   1,825                     522
``hist_port``, five                         1,942   1,822                     700
``line_reader``                             892     835                       212
top, reset, clock gates, SRAM wrappers      2,363   1,829                     260
back end                                    23,421  21,579                    5,411
partition                                   53,318  50,135                    10,061
==========================================  ======  ========================  =========

The reasons for the excess over the requirements' estimate are given with the
`partition's units <plan-partition-units_>`_.

Each level has its own sign-off configuration (``signoff/vdec.toml`` and
``signoff/vdec_stripe.toml``), which includes the specification's limits
(``signoff/vdec.limits.toml`` and ``signoff/vdec_stripe.limits.toml``). The partition's
design description is ``designs/vdec_stripe.json`` and the top's is ``design.json``. The
four partitions are instantiated by name, not in a generate loop, so hierarchical names in
constraints and reports stay plain.

========================
Clocks, resets and modes
========================

Clocks
======

============  ================  ==================  =========================  ==================================================
Clock         Source            Period              Uncertainty, setup / hold  Domain
============  ================  ==================  =========================  ==================================================
``core_clk``  chip clock pad    9.708 ns (103 MHz)  0.292 / 0.05 ns            partitions, header parser, dealer, FIFOs, composer
``rx_clk``    stream receiver   16.0 ns (62.5 MHz)  0.48 / 0.05 ns             ingress registers, write side of the ingress FIFO
``vid_clk``   studio reference  13.468 ns           0.405 / 0.05 ns            read side of the video FIFO, output registers
``scan_clk``  tester            40.0 ns (25 MHz)    1.2 / 0.05 ns              every register, in ``shift`` only
============  ================  ==================  =========================  ==================================================

``rx_clk`` and ``vid_clk`` are asynchronous to ``core_clk`` and to each other. ``vid_clk``
runs at 74.25 MHz or 74.176 MHz, and the constraints use the faster rate. The setup
uncertainty is 3% of each period.

Resets
======

==============  ============  ====================================================
Reset           Domain        Synchronized by
==============  ============  ====================================================
``core_rst_n``  ``core_clk``  ``reset_sync`` at the top, retimed in each partition
``rx_rst_n``    ``rx_clk``    ``reset_sync`` in the ingress
``vid_rst_n``   ``vid_clk``   ``reset_sync`` in ``video_out``
==============  ============  ====================================================

Every reset is asynchronous and active low, asserted at once and released through a
synchronizer in its own domain. ``scan_mode`` holds every synchronized reset inactive. The
partitions receive the synchronized core reset on their ``core_rst_n`` port and retime it
before their own reset tree. What each reset alone does to the other domains is specified
in *Sevillana-VDEC interface*, section "Resets". The crossing FIFOs that implement it are
described under `crossings <plan-crossings_>`_.

Modes
=====

=========  =============  ===========  ===========================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===========================================
``func``   0              0            ``core_clk``, ``rx_clk`` and ``vid_clk``
``shift``  1              free         ``scan_clk`` at the root of all three trees
=========  =============  ===========  ===========================================

In ``shift`` a ``clock_mux`` at each tree root selects ``scan_clk``. ``scan_en`` is left
free, so both the shift path and the functional path into every scan flop are timed
against ``scan_clk``. In the partition's own constraints the clock on port ``core_clk`` is
named ``scan_clk`` in ``shift``.

=========
Top level
=========

Ports and budgets
=================

The ports are listed in *Sevillana-VDEC interface*. Their budgets are the specification's
and are held by the locked limits.

=================  ======================  ============  ============  =============================================================
Interface          Ports                   Edge          Clock         Budget
=================  ======================  ============  ============  =============================================================
ingress            ``s_axis_*``            south         ``rx_clk``    inputs 0.8 to 10.4 ns, ``s_axis_tready`` 10.4 ns
video              ``vid_*``               north         ``vid_clk``   output delay 6.1 ns, hold 1.0 ns
scan               ``scan_*``              south         ``scan_clk``  ``shift`` only, inputs 1.0 to 16.0 ns, outputs 0.0 to 16.0 ns
clocks and resets  ``*_clk``, ``*_rst_n``  south, north  none          resets bounded by 9.7 ns
=================  ======================  ============  ============  =============================================================

``core_clk``, ``core_rst_n``, ``rx_clk`` and ``rx_rst_n`` enter on the south edge and
``vid_clk`` and ``vid_rst_n`` on the north edge. Every port is driven by
``sg13g2_buf_4`` and loaded by 25 fF. The ingress and video budgets count from the
block's clock pin, because the stream receiver and the SDI formatter are timed to the
clock at the block boundary. The clock tree's insertion is therefore part of every port
path. The scan budgets count from the mean register arrival (see `scan <plan-scan_>`_).

Units
=====

=================  ===================================================================================================================================
Unit               Function
=================  ===================================================================================================================================
``ingress``        input registers and ``async_fifo`` of 16 entries by 33 bits from ``rx_clk`` to ``core_clk``
``header_parser``  parse-info prefixes, sequence and picture headers, configuration packets, slice headers and slice byte boundaries
``config_regs``    configuration registers, loaded when parsed and applied from the first slice of a picture
``slice_dealer``   sends each slice to the partitions whose window it overlaps, with a registered ``slc_`` bus per partition, and raises ``slc_abort``
``ofifo_ctrl``     four copies, write pointer from ``pix_``, ``pix_ready`` from the free count
``composer``       reads the four output FIFOs line by line in stripe order and converts three-sample words to two-pixel words
``video_out``      ``async_fifo`` of 16 entries by 42 bits from ``core_clk`` to ``vid_clk``, output registers
``clock_reset``    clock muxes and reset synchronizers
=================  ===================================================================================================================================

A slice in the two columns next to a stripe edge goes to both partitions in the same
cycle, as the interface specifies, so an inner partition receives 19 slices of each slice
row and an outer one 17. Its luma window is 17 slices (544 pixels) or 16, and the outer
slice on each side serves only the chroma of Deslauriers-Dubuc 9/7 at depth 3.

The composer starts a line only when that line of every stripe is wholly in the output
FIFOs and sends it as one burst of W/2 words. Each FIFO word carries the picture flag in
bit 31, and the composer takes each picture's size from a queue, filled in picture order,
when it reads that flag. A picture that ends early because of an ``rx_clk`` reset is
cleared from the partitions by ``slc_abort``, and the composer discards the rest of it.

Top level as designed
=====================

.. include:: plan_top.rst
   :start-line: 3

=========
Partition
=========

Ports
=====

All partition ports other than the clock, the reset and the scan ports are registered on
both sides of the boundary, so a signal crosses in one cycle with no logic in the path.
Each side has 50% of the period, and the project's flat timing script checks the whole
path at the top.

============================  =============  ========================  ==========================================================
Prefix                        Edge           Direction                 Content
============================  =============  ========================  ==========================================================
``core_clk``, ``core_rst_n``  south, centre  in                        clock, synchronized reset
``cfg_``                      south          in                        stripe index and configuration of the picture being loaded
``slc_``                      south          in, ``slc_ready`` out     slice payload beats with their header fields, abort
``pix_``                      north          out, ``pix_ready`` in     three samples a word with line and picture flags
``scan_mode``, ``scan_en``    south          in                        scan control
``dc_in_``                    west           in, ``dc_in_ready`` out   LL edge values from the partition to the west
``dc_out_``                   east           out, ``dc_out_ready`` in  LL edge values for the partition to the east
``scan_in[7:0]``              west           in                        segment inputs
``scan_out[7:0]``             east           out                       segment outputs
============================  =============  ========================  ==========================================================

The south edge carries 192 pins (97 ``cfg_``, 91 ``slc_`` and four clock, reset and scan
control pins) on about 1,000 um, 5.2 um a pin. ``cfg_stripe`` is tied at the top for each
instance.

The LL band of each component is coded as a prediction residual whose prediction runs
along whole rows, across stripe edges. Each partition therefore passes the predicted LL
value of the column left of its east neighbour's window on ``dc_out_``, and the
neighbour's ``dc_in_`` takes it. These ports of neighbouring partitions are joined across
the channel with no logic between them, and ``dc_in_valid`` of ``u_stripe0`` is
tied low. The values pass from west to east once for each LL row of each component, so
``u_stripe3`` can serve an LL row only after the three partitions west of it have served
theirs. The lag that this adds between the stripes must stay within the 3.2 stripe lines
that each output FIFO holds. The west and east edges carry 26 pins each (8 scan and 18
``dc_``), and the channels between partitions carry only these wires and the grid.

The scan ports are budgeted as half-period paths (``scan_out`` 40% and ``scan_in`` 60% of
the ``scan_clk`` period), because each segment ends in a lockup latch that opens on the
falling edge. The derivation is given with the partition port budgets of the
constraints. In ``func`` every path through a scan port ends at a scan input that
``scan_en`` = 0 closes, which is the reason for their false paths.

.. _plan-partition-units:

Units
=====

=====================  =============================  ===========================================================================
Unit                   Instance                       Function
=====================  =============================  ===========================================================================
``slice_input``        in ``u_store``                 writes compressed slices into the ring as they arrive, with a header per slice
``coef_store``         ``u_store``                    memory map over ``u_coef0`` to ``u_coef5``, port schedule, index and decode
                                                      jobs, configuration sets, band rows to the back end
``coef_parser``        three, in ``u_store``          one signed interleaved exp-Golomb code a cycle, index pass and band row decode
``dequant``            two, in ``u_store``            one lane per part (luma, chroma), slice quantization index and matrix entry
``synth_ctrl``         ``u_synth_ctrl``               job order, band requests, pass engine control, residual loader
``hist_port``          ``u_port0`` to ``u_port4``     input registers, requester choice and capture flop of ``u_hist0`` to ``u_hist4``
``lift_vertical``      ``u_lift_v``                   vertical lifting of one column a cycle
``lift_horizontal``    ``u_lift_h``                   two lanes for the even and odd line, with the shift after each level
``dc_predict``         ``u_dc``                       DC prediction at one value a cycle, ``dc_in_`` and ``dc_out_``
``line_reader``        ``u_reader``                   finished lines in pixel order from the parked buffers
``pixel_pack``         ``u_pack``                     offset, clip, three samples a word onto ``pix_``
=====================  =============================  ===========================================================================

The front end and the back end are specified in *Sevillana-VDEC coefficient store* and
*Sevillana-VDEC partition synthesis*, which follow the memory map below.

Three parsers are used (``PARSERS`` = 3). The store parses each code twice, once to index
its bands and once to decode its band row, so a slice row of 17 slices at depth 3 takes
15,232 codes (8,704 decoded, 6,528 indexed). The store's cycle model on commit 641e5d8
gives these figures for an inner stripe at Deslauriers-Dubuc 9/7 depth 3 and the full
ingress rate (*Sevillana-VDEC coefficient store*, section "Schedule model"), and
``tools/front_synth.sh`` on the same commit gives the store's cells with six SRAMs:

=======  =====================  ======================  ==========================
Parsers  Cycles a 1,088-sample  Back end waiting on     Synthesized store, cells
         line                   the store
=======  =====================  ======================  ==========================
1        2,643                  175%                    20,694
2        1,473                  65.8%                   25,410
3        990                    20.9%                   30,024
4        989                    2.5%                    35,365, misses the clock
=======  =====================  ======================  ==========================

The three parsers are 97%, 94% and 79% busy in that run. The back end in its job order
runs faster than one sample a cycle, so it waits on the store for a fifth of the picture
while the line keeps the stream's pace. Two parsers cannot keep one sample a cycle, and a
fourth gains one cycle a line while the estimate of its synthesis misses the clock by
2.09 ns.

Without buffers and ties, as the size check counts, the partition has 50,135 cells, 1.39
times its planned 36,000 and 2.8 times the requirements' 18,000. The store's second pass over every code needs three
parsers, each about 3,100 cells, beside two dequantizer lanes of about 1,240 cells and the
store's own logic of 14,732 cells, which arbitrates six SRAM ports. The back end lifts every
wavelet and depth, where the back end of the first layouts decoded LeGall 5/3 at depth 1
only, and comes to 23,421 cells. Its largest units are ``dc_predict`` (5,234 cells),
``synth_ctrl`` (4,894) and ``lift_vertical`` (3,348).

Configuration sets
==================

Two pictures are in flight in a partition at every picture boundary, because the
synthesis of picture N's last rows runs while picture N+1's slices are stored. The
partition therefore takes ``cfg_`` into a held set when the first beat with ``slc_pic``
arrives, and keeps ``slc_ready`` low until that beat leaves the input queue and the set
moves to the load side. A picture-start marker stored with the slices moves the load-side
set to the synthesis side when the synthesis reaches the picture, and the back end copies
it before the picture's first job. Band rows are decoded only for the picture on the
synthesis side, so a change of wavelet or depth never lays a row of the new map over one
that the old picture still needs. A configuration packet never changes a picture that is
already being loaded.

Memory map and supported configurations
=======================================

Both wavelets are decoded at every depth from 1 to 3, at 2:1 and at one reconstructed
sample a cycle. ``vid_error`` is kept for a picture outside the specification's envelope
(*Sevillana-VDEC interface*, section "Supported streams").

The store is sized by the vertical look-ahead of the synthesis, not by one slice row. With
8-line slice rows, output line 8r+3 of Deslauriers-Dubuc 9/7 at depth 3 needs the coarsest
band of slice row r+3, 28 lines ahead, so four slice rows are held. LeGall 5/3 at depth 3
needs row r+1.

============================  ==========================================  ============
Slice row of an inner stripe  Size                                        64-bit words
============================  ==========================================  ============
coefficients                  544 x 8 luma and 2 x 272 x 8 chroma         8,704 codes
decoded                       four 16-bit coefficients a word             2,176
compressed at 2:1             17 records of 45 words (40 payload, 5       765
                              header and cursors)
compressed, 9/7 at depth 3    19 records, with the slice beyond each      855
                              inner edge
============================  ==========================================  ============

Rows r to r+3 decoded (8,704 words) cannot be held, so the rows ahead stay compressed.
Each band row is decoded from the compressed slices when the synthesis asks for it, and
only the band rows in synthesis are held decoded. The partitions are loaded one after
another and synthesize in lockstep, so the store, not the output FIFOs, absorbs the skew
between the first and the last partition's arrival.

The requirements plan three 1024x64 coefficient SRAMs and one history SRAM a partition,
four in all, and 20 in the block with the output FIFOs. The whole envelope at one sample a
cycle needs eleven a partition and 48 in the block, a departure from the requirements for
capacity and for ports. The figures below come from the cycle models of the store and of
the back end over whole 1080-line pictures of all six pairs, inner and edge stripes
(*Sevillana-VDEC coefficient store*, section "Memory map", and *Sevillana-VDEC partition
synthesis*, section "Why five SRAMs").

=====================  ==========================================  ===================================
Group                  Need                                        Result
=====================  ==========================================  ===================================
store ring             four slice rows of 19 records at 9/7        3,474 words, 3,956 held
                       depth 3, and 54 words of reserve
store band rows        one region a level, two at the finest       1,164 words
                       level, so that the lanes write one row
                       while the other is sent
store in all           ring and band rows                          5,120 words, five SRAMs
history state          9/7 at depth 3, five rows a column over     2,400 words
                       1,920 columns of three levels
history ports          E ring, O ring and output of the finest     three SRAMs at least
                       pass on different SRAMs, and the DC
                       prediction beside the passes, six of
                       every eight cycles
history in all         state, LL rows, DC rows, two parked steps   peak 968 of 1,024 words a macro,
                                                                   five SRAMs
=====================  ==========================================  ===================================

Four store SRAMs would leave 2,932 words for the ring, and the store model then gives
1,789 cycles a line against 1,088. With one band row buffer at the finest level the back
end waits 11.6% of the time on the store. Without the DC SRAM the history of 9/7 at depth
3 needs 3,768 words against the 3,072 of three SRAMs, so the history needs five as well.
Each group has its own port schedule and shares no SRAM with the other. The 2048x64 macro
would not reduce the count, because its clock to ``A_DOUT`` is 8.99 to 9.13 ns at the slow
corner in the kit's timing view, up to 9.59 ns with the 5% derate, against the 9.416 ns
that a period leaves after uncertainty. The ten macros take 2.64 mm2 a partition, 1.58 mm2
more than the requirements' four, and the partition outline grows with them
(*Sevillana-VDEC physical plan*, section "SRAM layout"). Assertions in the RTL check that
the ring never overflows and that no band row runs past its region.

The horizontal window must also cover the synthesis. In 4:2:2 the 32-pixel overlap is 16
chroma samples. Every pair except Deslauriers-Dubuc 9/7 at depth 3 reaches no further than
16 samples, so luma and chroma are exact at every stripe edge. 9/7 at depth 3 reaches 22
chroma samples, so the dealer sends stripe ``s`` slice columns ``15s - 2`` to ``15s + 16``,
one more on each side than the luma window, and at that pair the chroma LL band and
level 1 span the wider window. The reach of every pair is given in *Sevillana-VDEC stream
syntax and decoding*, section "Decoding by stripes", and the reference model's window
check decodes every stripe of all six pairs exactly under this rule.

.. include:: plan_store.rst

.. include:: plan_synthesis.rst

========
Pipeline
========

Every unit is pipelined for 103 MHz at the slow corner, which allows about 20 levels of
simple gates a cycle. A 16-bit adder followed by a mux fits in one cycle, and a 32 x 32
multiply does not. Two loops cannot be pipelined and are fixed by the architecture:

* The parser's bit-pointer update closes in one cycle, because each code starts where the
  previous one ends.
* The composer drains all four stripes in lockstep, so the requirements bound the time
  from the read of a coefficient to its write into the output FIFO at 32 core cycles
  without back-pressure.

The line-based synthesis cannot hold the second bound from the store's read. A line needs
the band rows of Y, Cb and Cr, which the store sends as separate bursts, and the two lines
of a finest step leave only after its Cr pass. At depth 1 on an inner stripe the first
luma coefficient of a step is read at least 816 cycles before the parked buffer of its
lines is whole. This is a departure from the requirements, and the bound is held in two
parts instead (*Sevillana-VDEC partition synthesis*, section "Latency bound"):

===================================  ======================  ======  ======================================
From                                 To                      Cycles  Assertion
===================================  ======================  ======  ======================================
read of the last parked word that a  the word on ``pix_``    30      ``latency_bound`` in ``pixel_pack``
``pix_`` word needs
parked line pair whole               its first quad in       512     ``line_start_bound`` in ``line_reader``
                                     ``pixel_pack``
===================================  ======================  ======  ======================================

The top's boundary register and FIFO write add two cycles to the first bound, which makes
32 from the parked read to the FIFO write. Both bounds hold while ``pix_ready`` is high
and the queue of ``pixel_pack`` has room. Each partition then sends a line pair within
about 560 cycles of its last band beat, so the spread between the four partitions is that
of their band rows plus this figure. It must stay within the 3.2 stripe lines that each
output FIFO holds, about 4,900 cycles at 1080p60. The partition cannot see the spread, so
the top's composer and the testbench must check it.

SRAM read data is registered in a flop at the macro with no logic in front of it (see
`read path <plan-read-path_>`_). Every partition port except the clock, the reset and the
scan ports is registered on both sides of the boundary.

==========
Throughput
==========

The decoder must deliver one 1920-pixel line every 103 MHz / (60 x 1125) = 1,525.9 core
cycles, and the locked goal ``bench_line_cycles`` holds the workload to at most 1,525. An
8-line slice row then lasts 12,207 cycles.

Slices arrive in raster order, so the partitions receive their slices one after another.
Parsing at arrival would have to keep up with the whole stream in whichever partition is
receiving, which is 1920 x 1080 x 2 x 60 = 248.8 million codes a second or 2.42 codes a
cycle, and the lockstep synthesis would deadlock on the store. The stream is therefore stored
compressed on arrival, and all four partitions parse in parallel as their synthesis needs
the data.

=============================  ==============================================  ================================
Load                           Derivation                                      Result
=============================  ==============================================  ================================
ingress bandwidth              32 bits at 62.5 MHz, against 1.244 Gbit/s       2.0 Gbit/s
store write, inner partition   19 slices of 320 bytes a row at the ingress     about 2,500 cycles of 12,207
                               rate
parsing, inner partition       15,232 codes a slice row at depth 3 (8,704      1.25 codes a cycle, 1.75 at one
                               decoded, 6,528 indexed), in 12,207 cycles       sample a cycle
parser occupancy               three parsers, store model, 9/7 depth 3,        93%, 89%, 58%
                               inner stripe, full ingress rate
lifting at depth 3             1,088 + 272 + 68 samples a line, over 1,088     1.31 samples a cycle needed
pass engine, inner stripe      back-end model, six pairs, 1080-line pictures   809 to 859 cycles a line
store, inner stripe            store model, six pairs, full ingress rate       1,102 to 1,110 cycles a line
partition output               1,088 samples in 1,525.9 cycles                 71% (68% over the frame)
composer                       103 M words x 3 samples / 4 samples             77.25 M words/s
``vid_clk`` demand             two pixels a cycle                              74.25 M words/s
composer per 1920-pixel line   3,840 samples / 3                               1,280 of 1,332 cycles
output FIFO depth              1,024 words / 320 words a stripe line           3.2 stripe lines
=============================  ==============================================  ================================

The store's figure is the mean line time from slice row 4 to the end of a picture with the
stream at the full ingress rate, so the store, not the stream, sets it. It is 0.98 to 0.99
samples a cycle, which the store model accepts up to 1.05 times the window's samples
(*Sevillana-VDEC coefficient store*, section "Schedule model"). Against the 1,525.9 cycles
of a 1080p60 line it leaves about 27% to spare.

The composer reads one word a cycle, and 1,332 is the number of core cycles that the 960
words of a line take at 74.25 MHz, so a line that is wholly in the FIFOs never runs the
video FIFO empty.

Output follows decoding. Lines and pictures are separated by gaps with ``vid_valid`` low,
and the SDI formatter's own line buffer rebuilds a regular raster, because the block has
no frame store to lock a free-running raster to the stream.

The testbench's workload run offers a 1920 x 128 picture in Deslauriers-Dubuc 9/7 at
depth 3 with 32 x 8 slices at 2:1, at the full ingress rate, and prints
``FIGURE line_cycles N``, the mean core cycles per output line from the first line of
slice row 4 to the last line. That pair needs the most history and holds four slice rows
in the store. In the simulator run on the RTL with the new back end and the real
store, the workload took 1,497 cycles a line against the limit of 1,525
(*Sevillana-VDEC partition synthesis*, section "Verification"). A second run paces the
stream at the 2:1 rate of 1080p60 and checks that every line leaves as one unbroken
burst.

.. _plan-memories:

========
Memories
========

========================  ====================================  =====  ================================================================================================
Instance                  Macro                                 Count  Content
========================  ====================================  =====  ================================================================================================
``u_stripeN/u_coef0..3``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  16     ring of compressed slices
``u_stripeN/u_coef4``     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4      end of the ring, band rows of level 0 and ``depth - 2``, finest band rows of even rows
``u_stripeN/u_coef5``     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4      end of the ring, band rows of level ``depth - 1``, finest band rows of odd rows
``u_stripeN/u_hist0..4``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  20     lifting state, LL and DC rows, parked lines of the finest level
``u_ofifo0..3``           ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  4      output FIFO of one stripe, written on port A from ``pix_`` and read on port B by the composer
========================  ====================================  =====  ================================================================================================

The block holds 48 macros, eleven in each partition and four at the top. The word maps are
given in *Sevillana-VDEC coefficient store*, section "Memory map", and *Sevillana-VDEC
partition synthesis*, section "History map", and the reason for eleven a partition under
`memory map and supported configurations`_.

Every SRAM is used through ``sram_sp_1024x64`` or ``sram_dp_1024x32``. BIST inputs are
tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and writes are whole words with the
bit mask tied high.

.. _plan-read-path:

Read path
=========

At the macro, read data appears late in the cycle after the clock edge that takes the
request. Each unit registers its request into the macro's inputs and takes the word into a
flop at the pin. A read of the back end is in that flop three cycles after its request
(*Sevillana-VDEC partition synthesis*, section "Pass engine"), and a read of the store four
cycles after its grant (*Sevillana-VDEC coefficient store*, section "Port schedule").

At the slow corner the single-port macro's clock to ``A_DOUT`` is 7.27 to 7.50 ns for
clock slews up to 0.35 ns and loads up to 34 fF. With one flop at the pin (a few fF) it is
about 7.33 ns, or 7.70 ns with the 5% late derate. The two-port macro takes 7.84 ns under
the same conditions. Of the 9.416 ns that remain after the setup uncertainty, 1.72 and
1.58 ns are left, and the capture flop's setup time (about 0.2 ns) and the local skew
bring that to about 1.2 to 1.5 ns. Every ``A_DOUT`` and ``B_DOUT`` bit therefore goes
straight into a flop placed at its pin, with no logic in front of it.

Hold at the SRAM pins
=====================

At the slow corner the macros ask for up to 1.05 ns of hold on ``A_DIN`` and 0.97 ns on
``A_ADDR`` (clock slew 0.19 ns, data slew 0.06 ns). A flop's clock to output is about
0.32 ns, so each input needs 1.05 + 0.05 - 0.32 = 0.78 ns of added delay, or 0.82 ns after
the 5% early derate. Two delay cells (``sg13g2_dlygate4sd3_1`` and
``sg13g2_dlygate4sd1_1``) give about 0.84 ns with a light load. The same pair gives about
0.39 ns at the fast corner, against the 0.33 ns that the SRAM's fast view asks for. The margin is small at the slow
corner, so hold repair sets the final count.

The SRAM clock pins are balanced with the flops. Clocking them early would spend most of
the 0.5 ns partition skew to save about 1% of area.

========================  ============  ==========  ===========================
Level                     Delayed nets  Area        Share of standard-cell area
========================  ============  ==========  ===========================
partition, ten 1P macros  10 x 76       23,400 um2  2.2% of 1,050,565 um2
top, four 2P macros       4 x 54        6,700 um2   2.5% of 264,000 um2
========================  ============  ==========  ===========================

A single-port macro has 76 driven nets (64 data, 10 address, enable and write) and a
two-port macro 54 (32 data, two 10-bit addresses, write and read). A pair of delay cells
is 30.8 um2. The partition's standard-cell area is that of the synthesized netlist with
the ten SRAMs and two parsers that the physical plan's runs F7 and F8 place, and the top's
is its planned cell count at 22 um2 a cell. These figures are estimates. The fast views of
the SRAMs are characterized at -55 C, not -40 C, which makes the fast-corner hold at their
pins, and the fast-corner figure above, slightly pessimistic.

.. _plan-crossings:

=========
Crossings
=========

====================  =======================  ==================================================
From                  To                       Scheme
====================  =======================  ==================================================
``rx_clk``            ``core_clk``             ``async_fifo``, Gray pointers through ``sync_bit``
``core_clk``          ``vid_clk``              ``async_fifo``, Gray pointers through ``sync_bit``
each raw reset        its own domain           ``reset_sync``
synchronized reset    other side of each FIFO  ``sync_bit``, handshake described below
``vid_error`` events  ``vid_clk``              toggle through ``sync_bit``
====================  =======================  ==================================================

A raw reset clears no flop that feeds logic of another domain. The exceptions are two
ingress flops that ``core_rst_n`` reaches through a ``reset_sync`` on ``rx_clk``: the port
copy of ``s_axis_tready``, cleared so that the port closes at once, and a flag that holds
ready low until the ingress FIFO's write side has closed. Each side of a crossing FIFO takes the
other side's reset through a ``sync_bit``, closes its own handshake (full to a writer,
empty to a reader), clears its pointers synchronously and reopens only after both sides
are out of reset and each has seen the other. No pointer, full flag or empty flag changes
inside the setup window of the logic that reads it. ``s_axis_tready`` is low while either
``rx_rst_n`` or ``core_rst_n`` is asserted and rises only after the ingress FIFO has
reopened.

Every crossing is bounded by ``set_max_delay`` of 9.7 ns in ``func``, with no hold check.
No scan chain ends on the first stage of a synchronizer.

.. _plan-scan:

====
Scan
====

Scan inserts eight chains. Chain k starts at ``scan_in[k]``, runs through a segment of
the top and then through ``u_stripe0`` to ``u_stripe3`` from west to east, and ends in a
flop of the top placed at the ``scan_out[k]`` pin. A ``lockup_latch`` ends every segment
that hands over to another clock tree (each partition's ``scan_out``, and each change of
domain inside the top).

In ``shift`` the ``rx_clk`` and ``vid_clk`` trees are about 2.5 ns shorter than the
``core_clk`` tree, and every functional path between them is timed. The ``scan_clk``
branches into the ``rx_clk`` and ``vid_clk`` muxes therefore carry delay, so that the
three trees arrive within 0.5 ns of each other and those paths need no hold buffers.

The top's scan budgets are locked against the mean register arrival, while the tester is
timed from the ``scan_clk`` pin. With about 5 ns of insertion, a change 1.0 ns after the
pin edge would reach the first scan flop about 4 ns before its clock. The tester
therefore changes ``scan_in`` and ``scan_en`` on the falling edge of ``scan_clk``, and
the constraints give the input delays from that edge. The locked limit still counts the
scan budgets from the mean arrival, which misstates the reference, and it stays listed
as such.

Clock gates (``clock_gate``, test enable on ``scan_en``) sit in front of the parsers,
each lifting stage, the composer and the configuration registers. A shift simulation
through every chain is the project's own script.

===========
Constraints
===========

Each level has one SDC file for each mode, arranged by clock and interface, and every
timing exception carries its reason. The constraints of both levels are given below.

.. include:: constraints.rst

=========
Floorplan
=========

Utilization is the standard-cell area of the routed design, fill excluded, over the core
area less the SRAMs and their halos. The outlines below are estimates from 22 um2 a cell
and 15% growth through the clock tree and repair. They are fixed from the first placed
netlist at RTL freeze.

The first syntheses came out well above the planned cell counts, about 2.4 times for the
partition, so the outlines as built are larger. They are derived in the same way from
the synthesized area in *Sevillana-VDEC physical plan*, section "Outline".

Partition outline
=================

======================================  =====================================
Quantity                                Value
======================================  =====================================
standard cells, 18,000 x 22 um2 x 1.15  455,400 um2
free core area at 52%                   875,800 um2
four 1P SRAMs with 8 um halos           1,128,600 um2 (800.5 x 352.5 um each)
core area                               about 2.00 mm2, 1.00 x 2.00 mm
outline with the core margins           about 1.02 x 2.04 mm (1:2)
======================================  =====================================

The SRAMs are placed flush with the west edge of the core. From south to north the
partition holds a band with ``slice_input``, the parsers and ``dequant``, then two pairs of
SRAMs that face each other across a channel of about 100 um (``u_coef0`` mirrored with
its pins up and ``u_coef1`` unmirrored with its pins down, then ``u_coef2`` and ``u_hist``
alike), and a band along the north edge with ``lift_horizontal`` and ``pixel_pack``. The
SRAM stack is 4 x 336.5 um plus two channels, about 1,550 um, which leaves about 470 um of
core height for the two bands. Their heights follow from the synthesized area of their
units, and the front end takes the larger share. A column of about 200 um on the east
side, beside the 784.5 um SRAMs, holds ``lift_vertical``. The SRAM interface flops, the
``A_DOUT`` capture flops and the hold delay cells sit in the two channels.

Signals route on Metal1 to Metal5, and over the SRAMs on Metal5 only.

Top outline
===========

The four partitions stand in a row in the middle with plain channels of about 38 um
(half of the 75.6 um TopMetal1 strap pitch, under the 40 um limit), 4.19 mm wide in all. A south strip of about 150 um holds ``ingress``, ``header_parser``,
``config_regs`` and ``slice_dealer``, with the ingress, scan, ``core_clk``, ``rx_clk`` and
reset pins at its centre and the ``slc_`` registers of each partition under that
partition's south edge. A north strip of about 500 um holds the four two-port SRAMs
(685.5 x 385.4 um), each centred over its partition with its pins facing down, and the
``ofifo_ctrl`` and capture flops in the channel below them. The composer, ``video_out`` and
the video pins sit in the gap between ``u_ofifo1`` and ``u_ofifo2``.

The height is 2.04 + 0.15 + 0.50 = 2.69 mm, so the 2:1 outline is about 5.4 x 2.7 mm. It
leaves about 0.6 mm on each side of the row, which carries only the power grid and the
scan wiring to ``u_stripe0`` and from ``u_stripe3``. The two strips have about 2.4 mm2 outside the SRAMs
and their halos, well above the top's own 303,600 um2 of standard cells
(12,000 x 22 um2 x 1.15). Signals route on Metal1 to
TopMetal1.

Outlines at RTL freeze
======================

Both outlines are derived again from the routed layouts of the frozen RTL, with the
standard-cell area that the utilization check reads from the routed database, fill
excluded (*Hold cells, hold table, utilization and current density* run record). They
can join the limits as they stand.

The partition's core must hold its standard cells at 52% beside the four SRAMs and their
8 um halos. Its width is rounded up to an odd multiple of 37.8 um, so that the top's
TopMetal1 straps, at a pitch of 75.6 um, fall on the partition's own straps across a
37.8 um channel, and its height is twice the width.

======================================  =========================================
Quantity                                Value
======================================  =========================================
routed standard cells, fill excluded    937,842 um2
free core area at 52%                   1,803,542 um2
four 1P SRAMs with 8 um halos           1,128,548 um2 (800.48 x 352.46 um each)
core area                               2,932,090 um2, 1,210.8 x 2,421.6 um at 1:2
with core margins of 10.08 um (x)       1,231.0 um wide
rounded to 33 x 37.8 um                 1,247.4 um wide
outline (1:2)                           1,247.4 x 2,494.8 um
utilization as routed                   49.0%
======================================  =========================================

The top's outline is set by the partition row and the output FIFOs, not by its own
cells. The height is the partition row with the two strips, and the width twice the
height. The strips hold about 2.98 mm2 of rows outside the FIFOs and their halos, so the
top's own cells fill about a sixth of them.

======================================  =========================================
Quantity                                Value
======================================  =========================================
partition row                           4 x 1,247.4 + 3 x 37.8 = 5,103.0 um wide,
                                        2,494.8 um tall
channels between partitions             37.8 um (under 40 um)
south strip                             151.2 um (40 rows)
north strip                             499.0 um (four 2P SRAMs of 385.37 um with
                                        8 um halos and the capture rows below)
core margins                            10.08 um (x), 11.34 um (y)
height                                  3,167.64 um
width (2:1)                             6,335.52 um
routed standard cells, fill excluded    about 0.51 mm2, about 1.0 mm2 of rows at 52%
======================================  =========================================

Outlines for eleven SRAMs
=========================

The store's and the history's memory maps put eleven single-port SRAMs in each partition,
six for the store and five for the history. They stand in two columns of four turned
SRAMs flush with the sides, their pins to the centre, with one unturned SRAM at each end
of the centre and ``u_coef5`` unturned in the middle of the centre between the store's
tiers and the history's (*Sevillana-VDEC physical plan*, section "SRAM layout"). The
figures below come from run F16 of the physical plan, on the synthesized netlist of the
whole partition with eleven SRAMs and three parsers. They are measured through the global
route, not on a routed layout. The top has not been run on this partition, so its figures
are derived from the partition's outline.

======================================  =========================================
Quantity                                Value
======================================  =========================================
eleven 1P SRAMs                         784.48 x 336.46 um each, 800.48 x 352.46 um
                                        with halos, 3,052,279 um2 in all with the
                                        column halos beyond the core left out
columns                                 4 x 784.48 + 3 x 16 (backs) = 3,185.92 um
synthesized cells                       1,067,034 um2
grown by 1.28, at 52%                   2,626,545 um2 of free core
outline (1:2, 45 x 37.8 um wide)        1,701.0 x 3,402.0 um
free core                               2,630,716 um2
placed cells                            1,309,431 um2, 49.8% of the free core
cells after the clock tree              1,367,645 um2, 52.0% of the free core
cells after the global route            52.2% of the free core
======================================  =========================================

The growth of 1.28 is measured from synthesis to the clock tree, scan twins included, and
F16 measured 1.282. One pitch wider (1,738.8 x 3,477.6 um) the cells fill 47.8% of the
free core after the global route.

The width is a whole number of 37.8 um strap pitches, because the partition's and the
top's TopMetal1 straps both have that pitch. At the top the row is four partitions and
three channels of 37.8 um.

======================================  =========================================
Quantity                                Value
======================================  =========================================
partition row                           4 x 1,701.0 + 3 x 37.8 = 6,917.4 um wide,
                                        3,402.0 um tall
channels between partitions             37.8 um (under 40 um)
south strip                             151.2 um (40 rows)
north strip                             499.0 um
core margins                            10.08 um (x), 11.34 um (y)
height                                  about 4,075 um
width (2:1)                             about 8,150 um
sides of the row                        about 606 um each
======================================  =========================================

===========
Clock trees
===========

=======================  =================================================  ============================================
Clock                    Insertion, slow corner                             Skew
=======================  =================================================  ============================================
``core_clk``             5.1 ns port to any sink, 2.4 ns to each partition  0.7 ns over the block, 0.5 ns in a partition
                         pin and 2.7 ns inside a partition
``rx_clk``, ``vid_clk``  2.7 ns                                             0.5 ns
=======================  =================================================  ============================================

The ``core_clk`` root is at the south centre. The top's tree runs along the south strip to
the four partition clock pins and up the channel between ``u_stripe1`` and ``u_stripe2``
to the north strip. It delays the top's own sinks to the mean arrival inside the
partitions. With 0.5 ns of skew inside each partition, the four partition pins and the
top's sinks must meet within 0.2 ns of each other to keep 0.7 ns over the block. Sinks are
flop, latch and SRAM clock pins. The project's own script measures insertion and skew
flat across the hierarchy, because sign-off counts one level's registers only.

==========
Power grid
==========

One supply serves the block, ``VDD`` and ``VSS`` at 1.2 V, with the SRAMs' ``VDD!`` and
``VDDARRAY!`` on ``VDD``. The partition's grid uses Metal1 rails, Metal5 straps across the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which are its supply pins and feed the
rails. The top uses Metal5 and TopMetal1 in its own area and draws its TopMetal1 straps
over each partition exactly on the partition's own straps, so the partitions are joined
without TopMetal2, which belongs to the chip.

The static drop limit of 3% (36 mV) is split 1.5% (18 mV) to the top and 1.5% to the
partition, because the drops add. The routed partition R7, with four SRAMs, drew 58.3 mW
at sign-off, and the seven-SRAM stand-in was estimated at 68.5 mW (*Sevillana-VDEC
physical plan*, section "Power grid"). The partition of the whole envelope, with eleven SRAMs,
drew 89.6 mW at the sign-off of R8 (*First layouts of the whole envelope*). The LEF limits a cut layer's current per um2 of cut area (0.4 mA/um2 on Via1 to Via4),
so the limit binds first at the via stacks from the rails to the TopMetal1 straps, which
the physical plan sizes. A project script holds every segment of
``ir/NET.current.csv`` to the LEF's DC current density.

.. include:: plan_physical.rst

====
Hold
====

===============  =========================================================  ===========================================================================================
Class            Where                                                      Plan
===============  =========================================================  ===========================================================================================
SRAM pin         40 coefficient and history SRAMs, 4 output FIFOs           balanced SRAM clocks, two delay cells on each driven net
domain crossing  both ``async_fifo``, reset synchronizers, ``shift`` paths  ``set_max_delay`` in ``func``, trees balanced in ``shift``
scan shift       chains across the four partitions and the top's trees      lockup latches, hold repair with ``scan_en`` free
port             ingress inputs, video outputs                              delay on each ingress input, delay or a minimum ``vid_clk`` insertion for the video outputs
===============  =========================================================  ===========================================================================================

The ingress inputs may change 0.8 ns after the ``rx_clk`` pin, while the capture flops
see the clock up to 2.7 ns later. Each input therefore needs about 2.7 + 0.05 - 0.8 =
1.95 ns of delay at the slow corner, three to four ``sg13g2_dlygate4sd3_1`` cells. Its
setup still has more than 4 ns to spare (10.4 ns valid, 16.0 ns period).
``s_axis_tready`` has 16.0 - 10.4 - 0.48 = 5.12 ns, of which the tree takes 2.7 ns and
the flop and port driver about 0.8 ns, leaving about 1.6 ns. The video outputs must hold
1.0 ns after the ``vid_clk`` pin. A 0.3 ns tree and a 0.15 ns flop launch at 0.45 ns at
the fast corner, against 1.05 ns required, so about 0.6 ns is added by delay cells or by
a minimum ``vid_clk`` insertion.

With about 2,200 um2 on the 34 ingress inputs and 1,400 um2 on the 44 video outputs
(two ``sg13g2_dlygate4sd3_1`` each), the top's estimate is about 10,300 um2, 3.9% of its
264,000 um2, and the partition's is 2.2% before scan-shift repair. Hold buffers and
delay cells must stay under 10% of standard-cell area at each level. A project script counts them and reports, per level and corner, the hold-buffer area and
the worst hold slack of each class.
