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
