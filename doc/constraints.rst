Sevillana-VDEC timing constraints
=================================

Each level has one SDC file per mode. The files name only ports and clocks, so they read
the same on the synthesized netlist, the placed database and the flat layout that
sign-off times.

.. list-table::
   :header-rows: 1

   * - Level
     - ``func``
     - ``shift``
   * - ``vdec``
     - ``constraints/vdec_func.sdc``
     - ``constraints/vdec_shift.sdc``
   * - ``vdec_stripe``
     - ``constraints/vdec_stripe_func.sdc``
     - ``constraints/vdec_stripe_shift.sdc``

Every file sets the same on-chip variation, 0.95 early and 1.05 late on cell and net
delays, drives every input (clocks included) from ``sg13g2_buf_4`` and loads every output
with 25 fF. The partition files source the sign-off helper ``/opt/signoff/sdc.tcl``, so
synthesis must be given that folder to read them.

Modes
-----

=========  =============  ===========  =========================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  =========================================================
``func``   0              0            ``core_clk``, ``rx_clk``, ``vid_clk``
``shift``  1              free         ``scan_clk`` on every tree, through the ``clock_mux`` at each root
=========  =============  ===========  =========================================================

``scan_en`` is free in ``shift``, so the shift path and the functional path into every
scan flop are both timed against ``scan_clk``. The reset pins carry no case analysis in
either mode.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns.

=============  ===============  ==========  ======  ===========  ==========
Clock          Source port      Period      Mode    Setup unc.   Hold unc.
=============  ===============  ==========  ======  ===========  ==========
``core_clk``   ``core_clk``     9.708 ns    func    0.292 ns     0.05 ns
``rx_clk``     ``rx_clk``       16.0 ns     func    0.48 ns      0.05 ns
``vid_clk``    ``vid_clk``      13.468 ns   func    0.405 ns     0.05 ns
``scan_clk``   ``scan_clk``     40.0 ns     shift   1.2 ns       0.05 ns
=============  ===============  ==========  ======  ===========  ==========

``vid_clk`` is constrained at 74.25 MHz, the faster of its two rates. In the partition
files the clock on port ``core_clk`` is named ``scan_clk`` in ``shift``, because the
top's clock mux puts ``scan_clk`` on that port.

Top-level port budgets
----------------------

The ingress and video budgets count from the clock pin (plain ``-clock``), because the
stream receiver and the SDI formatter are timed to the clock at the block boundary. The
scan ports' ``shift`` budgets count from the ``scan_clk`` pin as well, because the tester
sits at the pins and is timed to the clock there. The functional ports, which the tester
also drives and samples in ``shift``, count from the mean register arrival through
``at_mean_arrival``.

============================================  ======  ============  ========  ========  ========================
Ports                                         Mode    Clock         Min (ns)  Max (ns)  Reference
============================================  ======  ============  ========  ========  ========================
``s_axis_tdata``, ``_tvalid``, ``_tlast``     func    ``rx_clk``    0.8       10.4      clock pin
``s_axis_tready`` (output)                    func    ``rx_clk``    0.0       10.4      clock pin
``vid_*`` (outputs)                           func    ``vid_clk``   -1.0      6.1       clock pin
``scan_in``, ``scan_en``                      shift   ``scan_clk``  1.0       16.0      clock pin, falling edge
``scan_out``                                  shift   ``scan_clk``  0.0       16.0      clock pin
``s_axis_tdata``, ``_tvalid``, ``_tlast``     shift   ``scan_clk``  1.0       16.0      mean arrival, falling edge
``s_axis_tready``, ``vid_*``                  shift   ``scan_clk``  0.0       16.0      mean arrival
============================================  ======  ============  ========  ========  ========================

A minimum output delay of -1.0 ns on ``vid_*`` is the formatter's 1.0 ns hold.

In ``func`` the scan ports keep the ``shift`` budgets, counted against ``rx_clk`` for
``scan_in`` and ``core_clk`` for ``scan_out`` (the clocks of the first and last flop of
every chain at the top), and false paths then cut them. The delays are needed because a false path from a port with no
input delay, or to one with no output delay, matches no path.

In ``shift`` the tester changes every input on the falling edge of ``scan_clk``, and the
input delays are given with ``-clock_fall``. Counted from the rising edge, a change 1.0 ns
after the edge at the pin would reach the first flops about 4 ns before the clock does,
because the insertion is about 5 ns. From the falling edge the earliest change is at
21 ns, and the latest (36 ns) leaves the first flop its own insertion plus
40 - 36 - 1.2 = 2.8 ns. That is enough for ``scan_in``, which meets one flop near the port,
but not for ``scan_en``, which must cross the whole die to about 3,600 flops of the top and
the four partitions. The
tester changes ``scan_en`` only between the shift and capture phases and leaves one idle
``scan_clk`` period after each change, so the top's shift constraints give the paths from
``scan_en`` two periods for setup and keep hold at the same edge. The scan shift
simulation drives ``scan_en`` the same way.

Partition port budgets
----------------------

Every ``cfg_``, ``slc_``, ``dc_`` and ``pix_`` port is registered on both sides of the boundary,
so each side gets half the period. The ``dc_`` ports join neighbouring partitions directly,
so there the two halves are the two partitions' own. These budgets count from the mean register arrival.
The scan ports count in ``shift`` from the partition's clock pin, as the tester's ports do at the top.
All stand in ``signoff/vdec_stripe.toml`` as percentages of the period, the scan inputs
with ``scan_en``'s 65%, which the 75% of ``scan_in`` exceeds.

===============================  ======  ====================  ====================
Ports                            Mode    Input min / max       Output min / max
===============================  ======  ====================  ====================
``cfg_*``, ``slc_*``, ``dc_*``,  func    0.0 / 4.854 ns (50%)  0.0 / 4.854 ns (50%)
``pix_*``
``cfg_*``, ``slc_*``, ``dc_*``,  shift   0.0 / 20.0 ns (50%)   0.0 / 20.0 ns (50%)
``pix_*``
``scan_in``                      shift   21.0 / 30.0 ns (75%)
``scan_en``                      shift   21.0 / 26.0 ns (65%)
``scan_out``                     shift                         0.0 / 10.0 ns (25%)
``scan_in``                      func    0.243 / 5.825 ns      cut by a false path
``scan_out``                     func                          0.0 / 3.883 ns, cut
===============================  ======  ====================  ====================

Each scan segment ends in a lockup latch that opens on the falling edge, so the scan
ports are half-period paths. In ``shift`` they count from the partition's clock pin, and
the inputs change no earlier than 1.0 ns after the falling edge and arrive by 30.0 ns, so
their delays are 21.0 and 30.0 ns after the rising edge. The latch changes ``scan_out`` at
about 20 ns plus the partition's insertion of 2.4 to 2.7 ns, and the output delay of 25%
requires it by 40 - 10 - 1.2 = 28.8 ns, which leaves the wire across the partition to its
east edge (1.17 ns short at 35% on the eleven-SRAM partition). The next partition's
``scan_in`` then arrives by 30 ns, which leaves about 11 ns inside it before its flops'
edge at 40 ns plus their insertion.

The top delivers ``scan_en`` after its own tree, at up to 36 ns plus that tree, which is
later than the 26 ns that the partition budget assumes. The partition budget is kept at
65% so that its own tree is built to a reachable target, and the whole ``scan_en`` path
is judged by flat timing at the top.

Exceptions
----------

Every exception has its reason in a comment right above it. Four lie inside one clock,
and each has its proof or its testbench assertion, given after the table: the false paths
from ``scan_in``, to ``scan_out`` and through the partitions' ``scan_out`` pins in
``func``, and the multicycle from ``scan_en`` in ``shift``.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - case ``scan_mode`` = 0 and ``scan_en`` = 0
     - ``*_func.sdc``
     - the clock muxes, clock gates and scan flops take their functional inputs
   * - case ``scan_mode`` = 1
     - ``*_shift.sdc``
     - ``scan_clk`` on every tree, synchronized resets held inactive
   * - false paths from ``scan_in`` and to ``scan_out``
     - ``*_func.sdc``
     - ``scan_en`` = 0 closes every path through the scan ports
   * - false paths through the partitions' ``scan_out`` pins
     - ``vdec_func.sdc``
     - these pins link the partitions' chains to the top's segments, and every path
       through them ends at a scan input that ``scan_en`` = 0 closes (the partitions'
       ``scan_in`` pins have no arc in their functional timing view)
   * - false paths through the partitions' ``scan_in`` pins
     - ``vdec_func_flat.sdc``, flat timing only
     - flat, these pins lead on to the partitions' first scan flops, and every path
       through them ends at a scan input that ``scan_en`` = 0 closes
   * - multicycle of two periods from ``scan_en``
     - ``vdec_shift.sdc``
     - ``scan_en`` changes only between shift and capture, with one idle period after
       each change
   * - ``set_max_delay`` from the reset pins
     - all
     - asynchronous inputs, released through a ``reset_sync`` in each domain
   * - ``set_max_delay`` with ``set_false_path -hold`` between clocks
     - ``vdec_func.sdc``
     - fifo pointers, link states and the ``vid_error`` toggle cross through ``sync_bit``, and the fifo words follow the pointers

Every ``set_max_delay`` is 9.7 ns with ``-ignore_clock_latency``, one ``core_clk``
period. It bounds the skew among the bits of a Gray pointer or link state, and the time
from a reset pin to its synchronizers. The crossings are ``rx_clk`` to ``core_clk`` and
back, and ``core_clk`` to ``vid_clk`` and back. Clock groups and plain false paths are not
used for them, because either would remove the bound. No functional path joins ``rx_clk``
and ``vid_clk``, but the top's scan segments hand over from the ``rx_clk`` tree to the
``vid_clk`` tree through a lockup latch, and those paths carry data only in ``shift``. They
get the same bound, which matches a path only once the chains are stitched.

The ingress clears its ``s_axis_tready`` register with the core reset through a
``reset_sync`` of its own clocked by ``rx_clk`` (``u_core_rx_reset``), which asserts at
once and releases on ``rx_clk``. With the raw ``core_rst_n`` on that clear, as first
built, a path ran from the reset pin to an output whose 10.4 ns output delay the timer
adds to the path (-0.88 ns on the first top netlist), and the sign-off crossing check took
the register for the first stage of a reset synchronizer that feeds the port.

The false paths through the scan ports and the partitions' ``scan_out`` pins lie inside one
clock. They rest on the equivalence proof of each routed level against its RTL with
``scan_en`` held at 0 (the sign-off ``equiv`` check, and ``make equiv-stripe`` for the
stitched partition): the RTL has no scan path, so none of these paths carries functional
data. The multicycle from ``scan_en`` rests on the scan shift simulation, whose bench
asserts that ``scan_en`` never changes less than one idle period before a ``scan_clk``
edge.

In ``shift`` there is one clock, so no crossing exception is needed. The paths between
the three trees are timed, and the delayed ``scan_clk`` branches into the ``rx_clk`` and
``vid_clk`` muxes keep their hold within reach.

Checks
------

Continuous integration runs the early sign-off check on both levels, which holds the
clocks, uncertainty, derates, drivers, loads and port budgets to the limits and checks
that every exception has a reason and matches a path. The scan false paths in ``func``
match a path only once the chains are stitched, so on a netlist from before scan insertion
they are reported as matching nothing.
