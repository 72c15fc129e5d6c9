Top placement
=============

The first placements of ``vdec`` decided how the top's cells are kept in the two strips and
how its straps meet the partitions. All runs read the partition abstract of the same
afternoon, the functional constraints (``constraints/vdec_func.sdc``) and the slow corner.
The flow was that of commit 989e8d8 with the edits named below, and commit 5a2bc92 for the
reference row in ``runs.csv``.

Straps on the partitions
------------------------

The top's TopMetal1 straps must lie on the partitions' own, which are the partitions'
supply pins. The grid generator stops its straps at every partition, so it could not join
them (every partition strap was left without a top strap, 124 in all). The grid script now
takes the pitch, the net order and the spacing from the first partition's pins, and then
lays a strap of the top over each partition strap for the full core height, which joins it
to the grid's straps in both strips. Two faults were found on the way: the partition's
first strap is VSS, not VDD, and the grid's offset counts to a strap's centre. The script
stops if a partition strap has no top strap under the same net and place::

    partition straps off the top strap pitch: 0
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The abstract's TopMetal1 obstruction is removed when it is written, because that layer holds
only the straps, which are pins.

Cells in the strips
-------------------

The first run (T2) closed the partition row with one placement blockage over the full core
width. The global placer spread cells over the closed row anyway, and legalization then
pushed each of them to whichever strip was nearer (largest move 2,737 um). The glue logic
between the ingress FIFO and the header parser ended up in both strips::

    ^ u_ingress/u_fifo/rd_ptr[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)      1.932
    v _2556_/Y (sg13g2_inv_1)                              0.435 pF  4.605
    ^ _2560_/Y (sg13g2_nor2_1)                             0.444 pF  5.400
    ...
    -23.408   slack (VIOLATED)

Fencing every cell into a strip (T3) left the port buffers that the placer adds with no row
outside a fence (``GPL-0303``). The fix was to remove the rows of the closed band
altogether, so that no step can place a cell there, and to fence only the composer and
``video_out`` into the gap between ``u_ofifo1`` and ``u_ofifo2``. The rest finds its strip
by its wires (T4).

===========================  ============  ============  ============
Figure                       T2            T4            5a2bc92
===========================  ============  ============  ============
worst setup slack, placed    -23.408 ns    -0.898 ns     -0.904 ns
total negative slack         -4,578.7 ns   -0.898 ns     -0.904 ns
worst ``core_clk`` slack     -23.408 ns    +0.644 ns     +0.134 ns
largest legalization move    2,737 um      1,136 um      1,154 um
===========================  ============  ============  ============

The one failing path in T4 and later is ``core_rst_n`` to ``s_axis_tready``, a
combinational path that the reset's ``set_max_delay 9.7`` and the 10.4 ns output delay
together make impossible (required time -0.7 ns for 0.2 ns of logic). It is a fault of the
constraints or of the RTL, not of the placement.

The largest legalization moves, about 1,000 to 1,150 um, are buffers that the
timing-driven global placement adds on nets between the two strips. It puts them at their
best place over the partition row, and legalization then moves them straight down to the
south strip or up to the north one (``rebuffer5722`` from y = 1,276 um to 151 um, and
``u_config_regs/rebuffer4617`` from 1,393 um to 2,517 um, on the reference run). Such a net
crosses the 2.3 mm row in one piece, through a channel or over a partition on TopMetal1,
with no repeater. A few repeater rows in the channel between ``u_stripe1`` and
``u_stripe2``, which the ``core_clk`` tree also climbs, would bound it. The channels are
kept plain for now.

Front end split across the partition row
----------------------------------------

With the top RTL of commit 6818873 the placed top missed ``core_clk`` by 21.1 ns (T7). The
failing paths are the parser's slice byte division loop, from ``remainder`` to
``dividend``, and nearly every gate on them drives about 0.45 pF::

    Cap     Slew    Delay     Time   Description
                    0.319    0.319 ^ u_header_parser/remainder[7]$_DFFE_PP_/Q
    0.450   4.098   2.779    3.544 v u_header_parser/_09085_/Y (sg13g2_nand2_1)
    0.451   6.652   4.566    8.110 ^ u_header_parser/_09086_/Y (sg13g2_o21ai_1)
    0.444   5.162   7.733   15.843 v u_header_parser/_09089_/Y (sg13g2_xnor2_1)
    0.460   6.990   8.787   24.630 ^ u_header_parser/_09094_/Y (sg13g2_o21ai_1)
    ...
                                   -21.103   slack (VIOLATED)

The global placer stopped at its overflow target with 443 of the parser's cells still over
``u_stripe2`` and ``u_stripe3``, where there are no rows, and legalization moved each of
them to the nearer strip. The loop ended up in both strips (``_09085_`` and ``_09086_`` at
y = 2,669 um, ``_09089_`` and ``_09095_`` at y = 144 um), joined by wires of 2.5 mm that
repair could not buffer, since any buffer on them also lands over the row. The
configuration registers were split in the same way (1,519 cells north, 1,435 south).
Repair left 91 slew and 32 capacitance violations.

Three changes fix it, each found by the run that it follows:

* The front end (``u_ingress``, ``u_header_parser``, ``u_config_regs``, ``u_slice_dealer``
  and the ``core_clk`` and ``rx_clk`` reset synchronizers and clock muxes) is fenced into
  the south strip up to 8 rows below its top, and the ``vid_clk`` ones join the video
  fence. The free rows above the fence take the port buffers and the repair buffers, which
  belong to no unit. This alone met timing (T8), but repair then buffered the 54 nets
  between neighbouring partitions, and legalization moved those buffers up to 1.5 mm into
  the strips (slew 3.57 ns against 1.86 ns at ``u_stripe2/dc_in_data[10]``).
* Each net between neighbouring partitions gets one ``sg13g2_buf_4`` in the floorplan,
  fixed in the top full row of the south strip below its channel (y = 147.42 um), and
  repair leaves the net and the buffer alone. A buffer is needed because a partition's
  ``dc_out_data`` port drives its neighbour's ``dc_in_data`` pin (0.279 pF) at 2.89 ns of
  slew when the two are joined straight across the channel. In the first run with these
  buffers, the two flops of the ``core_clk`` reset synchronizer were placed in different
  strips (3.48 ns of slew at ``held``), which is why the synchronizers are fenced (T9).
* The top's placement script (``flow/place_top.tcl``) repairs again after legalization and
  legalizes once more. In T9 two nets from the south strip to the north one still failed
  (2.77 and 2.52 ns), because repair had sized their drivers for buffers over the row that
  legalization then moved to the strips' edges. The second repair resized 54 cells and
  added 95 buffers, which legalization placed without moving any cell.

===================================  ============  ============  ============  ============
Figure                               T7            T8            T9            T10
===================================  ============  ============  ============  ============
worst setup slack                    -21.103 ns    +0.013 ns     +1.180 ns     +1.180 ns
total negative slack                 -313.064 ns   0             0             0
slew violations after repair         91            22            2             0
capacitance violations after repair  32            0             0             0
standard cells                       26,880        24,632        24,538        24,633
utilization over the rows            16.5%         15.7%         15.7%         15.7%
largest legalization move            1,304.7 um    1,497.1 um    1,427.6 um    1,427.6 um
worst hold slack (not repaired)      -0.647 ns     -0.627 ns     -0.632 ns     -0.632 ns
===================================  ============  ============  ============  ============

T10 is ``make top-place`` on commit 9385e5a, with the partition abstract of the same
afternoon and an unchanged outline (6,335.52 x 3,167.64 um). Its worst path reads
``u_ofifo3`` (7.789 ns from clock to ``B_DOUT[0]``) into ``u_ofifo_ctrl3/read_word[0]``
through one repair buffer. The trial global route (``make congestion-vdec``) ends without
overflow: 9 gcell edges in the south strip are 10 tracks over the adjusted capacity in
all, and each has free tracks left.

The largest legalization move is still 1,427.6 um. Repair puts its buffers for nets
between the strips (the core reset tree, the configuration registers to the composer)
over the partition row, and legalization moves them to the strips' edges. Such a net
crosses the row in one piece, and after the second repair it meets its limits in the
placement estimate, but its routed parasitics are not yet checked. Repeater rows in the
channels were tried and dropped. A channel lies under one TopMetal1 strap only (of
``VDD``), which left the ``VSS`` rails of those rows unconnected, and a Metal4 pair up
each channel stopped the grid generator, which reported channels that it could not repair.

The buffers between partitions work around the partition's weak ``dc_out_`` ports and
heavy ``dc_in_`` pins, which are better mended inside the partition. The floorplan stops
if a fence pattern matches no cell, and was seen to stop on a pattern (``u_front_end/*``)
that matches nothing. Clock trees, hold repair, routing and extraction of the top are not
done.
