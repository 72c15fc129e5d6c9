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

=========  ===============  ==============================  =================
Level      Module           Instances                       Planned size
=========  ===============  ==============================  =================
top        ``vdec``         one                             12,000 own cells
partition  ``vdec_stripe``  ``u_stripe0`` to ``u_stripe3``  18,000 cells each
=========  ===============  ==============================  =================

The whole block is about 84,000 cells and 20 SRAM macros as placed. Each level has its own
sign-off configuration (``signoff/vdec.toml`` and ``signoff/vdec_stripe.toml``), which
includes the specification's limits (``signoff/vdec.limits.toml`` and
``signoff/vdec_stripe.limits.toml``). The partition's design description is
``designs/vdec_stripe.json`` and the top's is ``design.json``. The four partitions are
instantiated by name, not in a generate loop, so hierarchical names in constraints and
reports stay plain.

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

A slice near a stripe edge goes to both partitions in the same cycle, as the interface
specifies, so an inner partition receives 17 slices of each slice row (544 pixels) and an
outer one 16.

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

Units
=====

===================  ===========================================================================================================================
Unit                 Function
===================  ===========================================================================================================================
``slice_input``      writes compressed slices into the store as they arrive, with the start address of each slice part
``coef_store``       memory map over ``u_coef0`` to ``u_coef2``, parse schedule, configuration sets, band rows to the synthesis
``coef_parser``      ``PARSERS`` copies, one signed interleaved exp-Golomb code a cycle, stops after a level and resumes at a saved bit position
``dequant``          one lane per parser, slice quantization index and matrix entry of the subband
``lift_vertical``    DC prediction and vertical synthesis, with its history in ``u_hist``
``lift_horizontal``  horizontal synthesis of each line
``synth_ctrl``       line-based synthesis schedule, history SRAM, LL edge ports
``pixel_pack``       three 10-bit samples a word onto ``pix_``
===================  ===========================================================================================================================

Two parsers are used. The RTL takes ``PARSERS`` from 1 to 4. One parser would come
nearest the 18,000-cell estimate, but the store parses each code twice (an index pass and
a decoding pass), so one parser needs 166% of the slice row time and two need 84%.

The store indexes and decodes both wavelets at depths 1 to 3, but the synthesis as built
holds only LeGall 5/3 at depth 1 in the history SRAM, so that is the one pair the block
decodes. The store's logic for the deeper levels is reached by no supported picture.

Configuration sets
==================

Two pictures are in flight in a partition at every picture boundary, because the
synthesis of picture N's last rows runs while picture N+1's slices are stored. The
partition therefore samples ``cfg_`` into a load-side set with the beat that carries
``slc_pic``. A picture-start marker stored with the slices moves that set to the
synthesis-side set when the synthesis reaches the picture. A configuration packet never
changes a picture that is already being loaded.

Memory map and supported configurations
=======================================

The store is sized by the vertical look-ahead of the synthesis, not by one slice row. With
8-line slice rows, output line 8r+3 of Deslauriers-Dubuc 9/7 at depth 3 needs the coarsest
band of slice row r+3, 28 lines ahead. LeGall 5/3 at depth 3 needs row r+1.

============================  ===================================  ============
Slice row of an inner stripe  Size                                 64-bit words
============================  ===================================  ============
coefficients                  544 x 8 luma and 2 x 272 x 8 chroma  8,704 codes
decoded                       four 16-bit coefficients a word      2,176
compressed at 2:1             10 bits a sample, halved             680
============================  ===================================  ============

Rows r to r+3 decoded (8,704 words) cannot be held, so the rows ahead stay compressed.
Each slice part is parsed in stages, its coarse levels when the coarse synthesis reaches
its row and its finest level when the finest synthesis does, and only what the synthesis
is working on is held decoded. The partitions are loaded one after another and synthesize
in lockstep, so the store, not the output FIFOs, absorbs the skew between the first and
the last partition's arrival.

This fits only narrowly. One decoded row with three compressed rows ahead already takes
2,176 + 3 x 680 = 4,216 words against the 4,096 of all four SRAMs, before any lifting
state. The partition's memory map therefore sets the supported envelope, from the peak
occupancy of the store and of the history SRAM that the reference model computes for each
wavelet and depth at 2:1 over at least 16 slice rows of a 1080-line picture. The history
SRAM bounds the envelope as well as the store. At planning, LeGall 5/3 at depths 1 to 3
and Deslauriers-Dubuc 9/7 at depth 1 were expected to fit. Deslauriers-Dubuc 9/7 at
depth 3 does not fit, because its store alone peaks above the 3,072 words of the three
coefficient SRAMs. An assertion in the RTL checks the occupancy.

A picture whose wavelet and depth lie outside the envelope is read from the stream and
dropped, and ``vid_error`` pulses once for it. It is never decoded wrongly. The supported
pairs, with the store and history maps that prove them, are given in the partition
documents that follow. As built, only LeGall 5/3 at depth 1 is supported, fewer than the
pairs expected at planning.

The horizontal window must also cover the synthesis. In 4:2:2 the 32-pixel overlap is 16
chroma samples. Every pair except Deslauriers-Dubuc 9/7 at depth 3 reaches no further
than 16 samples, so luma and chroma are exact at every stripe edge. 9/7 at depth 3
reaches 22 chroma samples, but that pair is outside the memory envelope, so the dealer
sends no slice beyond the 32-pixel window. The reach of every pair is given in
*Sevillana-VDEC stream syntax and decoding*, section "Decoding by stripes", and the
reference model's window check verifies it.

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
* From the read of a coefficient SRAM to the write into the output FIFO a sample takes at
  most 32 core cycles without back-pressure, because the composer drains all four stripes
  in lockstep. An assertion in the RTL checks that bound.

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

============================  ===========================================  ============================
Load                          Derivation                                   Result
============================  ===========================================  ============================
ingress bandwidth             32 bits at 62.5 MHz, against 1.244 Gbit/s    2.0 Gbit/s
store write, inner partition  5,440 bytes a row at the ingress rate        about 2,240 cycles of 12,207
parsing, inner partition      8,704 codes in 12,207 cycles                 0.71 codes a cycle
parser occupancy at planning  two parsers                                  36%
lifting at depth 3            1,088 + 272 + 68 samples a line, over 1,088  1.31 samples a cycle
partition output              1,088 samples in 1,525.9 cycles              71% (68% over the frame)
composer                      103 M words x 3 samples / 4 samples          77.25 M words/s
``vid_clk`` demand            two pixels a cycle                           74.25 M words/s
composer per 1920-pixel line  3,840 samples / 3                            1,280 of 1,332 cycles
output FIFO depth             1,024 words / 320 words a stripe line        3.2 stripe lines
============================  ===========================================  ============================

At planning one parser would be 71% busy and two would leave 64% of margin. The store as
built parses every slice part twice, once on arrival to index its bands, which raises
the load. *Sevillana-VDEC coefficient store*, section "Throughput", gives the measured
figures.

The composer reads one word a cycle, and 1,332 is the number of core cycles that the 960
words of a line take at 74.25 MHz, so a line that is wholly in the FIFOs never runs the
video FIFO empty.

Output follows decoding. Lines and pictures are separated by gaps with ``vid_valid`` low,
and the SDI formatter's own line buffer rebuilds a regular raster, because the block has
no frame store to lock a free-running raster to the stream.

The testbench's workload run first offers a 1920 x 128 picture in Deslauriers-Dubuc 9/7 at
depth 3 with 32 x 8 slices, which lies outside the memory envelope and is dropped with one
``vid_error``. It then offers a 1920 x 128 picture in LeGall 5/3 at depth 1 at 2:1, at the
full ingress rate, and prints ``FIGURE line_cycles N``, the mean core cycles per output
line from the first line of slice row 4 to the last line of that picture. The figure
therefore measures the supported transform, whose lifting load is lower than that of 9/7
at depth 3. It is 1,400 cycles against the limit of 1,525 (*Sevillana-VDEC verification*).
A second run paces the stream at the 2:1 rate of 1080p60 and checks that every line leaves
as one unbroken burst.

========
Memories
========

========================  ====================================  ===================================================================================================================
Instance                  Macro                                 Content
========================  ====================================  ===================================================================================================================
``u_stripeN/u_coef0..2``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  compressed slices of the window, decoded band rows in synthesis
``u_stripeN/u_hist``      ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  vertical lifting history, intermediate low-pass lines
``u_ofifo0..3``           ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  output FIFO of one stripe, written on port A from ``pix_`` and read on port B by the composer, both on ``core_clk``
========================  ====================================  ===================================================================================================================

Every SRAM is used through ``sram_sp_1024x64`` or ``sram_dp_1024x32``. BIST inputs are
tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and writes are whole words with the
bit mask tied high.

.. _plan-read-path:

Read path
=========

Read data appears one cycle after the request and late in that cycle. At the slow corner
the single-port macro's clock to ``A_DOUT`` is 7.27 to 7.50 ns for clock slews up to
0.35 ns and loads up to 34 fF. With one flop at the pin (a few fF) it is about 7.33 ns,
or 7.70 ns with the 5% late derate. The two-port macro takes 7.84 ns under the same
conditions. Of the 9.416 ns that remain after the setup uncertainty, 1.72 and 1.58 ns are
left, and the capture flop's setup time (about 0.2 ns) and the local skew bring that to
about 1.2 to 1.5 ns. Every ``A_DOUT`` and ``B_DOUT`` bit therefore goes straight into a
flop placed at its pin, with no logic in front of it.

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

=========================  ============  =========  ===========================
Level                      Delayed nets  Area       Share of standard-cell area
=========================  ============  =========  ===========================
partition, four 1P macros  4 x 76        9,400 um2  2.4% of 396,000 um2
top, four 2P macros        4 x 54        6,700 um2  2.5% of 264,000 um2
=========================  ============  =========  ===========================

A single-port macro has 76 driven nets (64 data, 10 address, enable and write) and a
two-port macro 54 (32 data, two 10-bit addresses, write and read). A pair of delay cells
is 30.8 um2. The standard-cell areas are the planned cell counts at 22 um2 a cell. These
figures are estimates. The fast views of the SRAMs are characterized at -55 C, not
-40 C, which makes the fast-corner hold at their pins, and the fast-corner figure above,
slightly pessimistic.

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

A raw reset clears no flop that feeds logic of another domain. The one exception is the
port copy of ``s_axis_tready``, which ``core_rst_n`` also clears so that the port closes
at once, and which drives nothing but the port. Each side of a crossing FIFO takes the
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

Outlines for ten SRAMs
======================

The proven memory maps put ten single-port SRAMs in each partition, five for the store and
five for the history. They stand in two columns of four turned SRAMs flush with the sides,
their pins to the centre, with one unturned SRAM at each end of the centre
(*Sevillana-VDEC physical plan*, section "SRAM layout"). The figures below come from runs
F7 and F8 of the physical plan, on the synthesized netlist of the RTL with the ten SRAMs
and two parsers. They are measured at placement and after the clock tree, not on a routed
layout.

======================================  =========================================
Quantity                                Value
======================================  =========================================
ten 1P SRAMs                            784.48 x 336.46 um each, 800.48 x 352.46 um
                                        with halos, 2,821,372 um2 in all
columns                                 4 x 784.48 + 3 x 16 (backs) = 3,185.92 um
synthesized cells                       1,050,565 um2
grown by 1.28, at 52%                   2,586,006 um2 of free core
outline (1:2, 44 x 37.8 um wide)        1,663.2 x 3,326.4 um
free core                               2,662,117 um2
placed cells                            1,283,051 um2, 48.2% of the free core
cells after the clock tree              1,346,533 um2, 50.6% of the free core
======================================  =========================================

The growth of 1.28 is measured from synthesis to the clock tree, scan twins included. The
next narrower outline, 43 pitches, reached 55.4% after the tree. A third parser adds about
105,000 um2 of synthesized cells and would widen the partition to 45 pitches (1,701.0 x
3,402.0 um), with a top of about 8,150 x 4,075 um.

The width is a whole number of 37.8 um strap pitches, because the partition's and the
top's TopMetal1 straps both have that pitch. At the top the row is four partitions and
three channels of 37.8 um.

======================================  =========================================
Quantity                                Value
======================================  =========================================
partition row                           4 x 1,663.2 + 3 x 37.8 = 6,766.2 um wide,
                                        3,326.4 um tall
channels between partitions             37.8 um (under 40 um)
south strip                             151.2 um (40 rows)
north strip                             499.0 um
core margins                            10.08 um (x), 11.34 um (y)
height                                  3,999.24 um
width (2:1)                             7,998.72 um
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
partition, because the drops add. On a planning estimate of 30 to 40 mW a partition, a
partition draws 25 to 33 mA. The LEF allows 15 mA per um of TopMetal1, 2 mA per um of
Metal2 to Metal5, 1 mA per um of Metal1, and 0.4 mA per cut of Via1 to Via4, so one 2.2 um
TopMetal1 strap could carry a whole partition's current. The limits are expected to bind first at the via
arrays that feed the SRAM supply pins. A project script holds every segment of
``ir/NET.current.csv`` to the LEF's DC current density.

.. include:: plan_physical.rst

====
Hold
====

===============  =========================================================  ===========================================================================================
Class            Where                                                      Plan
===============  =========================================================  ===========================================================================================
SRAM pin         16 coefficient and history SRAMs, 4 output FIFOs           balanced SRAM clocks, two delay cells on each driven net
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
264,000 um2, and the partition's is 2.4% before scan-shift repair. Hold buffers and
delay cells must stay under 10% of standard-cell area at each level. A project script counts them and reports, per level and corner, the hold-buffer area and
the worst hold slack of each class.
