Top routing
===========

The top ``vdec`` was taken from placement through scan stitching, the clock trees,
global and detailed routing, an ECO stage and GDS with the same stage scripts as the
partition (``make top-gds``), reading the partition as a macro through the abstract and
timing views of its routed database (run R7). Every run was made at four threads. Layout
run T13 is the last of them: the RTL of 5a58c68 and the flow and constraints of 19bfacd,
written at 01:50 UTC. T12 (flow of b7b4168, 00:19 UTC) had a whole sign-off run of its
own; the earlier layouts were overwritten, and their figures below come from their own
reports and sign-off runs with ``--only``.

.. image:: ../doc/images/vdec_routed.png
   :width: 600

Scan
----

``flow/stitch_top.tcl`` splits the top's flops by the functional clock that reaches them.
Each chain runs from its ``scan_in`` port through an ``rx_clk`` segment, a ``vid_clk``
segment and a ``core_clk`` segment, each ended by a lockup latch on that domain's clock
root, then through ``u_stripe0`` to ``u_stripe3``, and ends in the ``core_clk`` flop
nearest its ``scan_out`` pin::

    chain 0  scan_in[0] -> scan_out[0]  541 flops  last u_config_regs/decide_2$_DFF_PP0_

A first synchronizer stage is always followed by its second. The scan shift simulation
(``runs/sim.rst``) traces and shifts all eight chains of the routed top.

Clock trees
-----------

The timing views of the routed partition carry its own insertion as
``max_clock_tree_path`` (1.81 to 2.29 ns at the slow corner, by input slew), so the tree
builder delays the top's own sinks to meet the partitions' flops. The first views had
been written with extraction that never reached the timer (1.20 to 1.68 ns); the view
stage now hands the extracted wires to the timer.

=====================  ===================================================================
Clock (T12, T13)       Tree builder, slow corner
=====================  ===================================================================
``core_clk``           3,636 sinks, 1.09 ns (partition pins) to 3.44 ns (top flops)
``rx_clk``             603 sinks, 1.19 to 1.25 ns
``vid_clk``            86 sinks, 1.23 to 1.43 ns
=====================  ===================================================================

In ``shift`` the clock tree stage loads the shift constraints after the functional
repairs and puts delay cells on the ``scan_clk`` input of each clock mux until the mean
arrival of every tree is within 0.15 ns of the latest, then repairs setup and hold in
``shift`` with 1.0 and 0.25 ns of margin. The delay cells are kept from later repairs,
which in ``func`` see an unclocked net: on T11 a repair had removed the one on the
``vid_clk`` branch, and flat timing found the trees 1.1 ns apart (``runs/flat.rst``).
On T12 the ``scan_clk`` buffers left the ``vid_clk`` tree the latest, so the other two
were delayed::

    latest tree mean 4.127
    u_clock_reset/u_core_mux/u_cell/A1 core_clk 2.978 -> 4.134, 6 delay cells
    u_clock_reset/u_rx_mux/u_cell/A1 rx_clk 1.323 -> 4.014, 14 delay cells
    u_clock_reset/u_vid_mux/u_cell/A1 vid_clk 4.117 -> 4.117, 0 delay cells

On T12 the flat clock check found the three trees 1.2 ns apart in ``shift`` after
routing, although the tree stage had balanced them to 0.12 ns: the estimated wires read
the long ``scan_clk`` branches far slower than the routed ones. The ECO stage now
balances the trees again on the extracted wires, and the ``scan_clk`` buffers and nets in
front of the muxes are kept from later repairs. On T13::

    latest tree mean 4.237
    u_clock_reset/u_core_mux/u_cell/A1 core_clk 3.906 -> 4.119, 1 delay cells
    u_clock_reset/u_rx_mux/u_cell/A1 rx_clk 4.237 -> 4.237, 0 delay cells
    u_clock_reset/u_vid_mux/u_cell/A1 vid_clk 2.963 -> 4.186, 6 delay cells

and the flat check reads the tree means 0.282 ns apart at the slow corner
(``runs/flat.rst``).

Reset and scan enable nets
--------------------------

The first tree run failed recovery by 3.63 ns: the core reset reached the video side
through some 70 buffers in series, which synthesis and the placement repairs had strung,
and ``scan_en`` had the same fault in ``shift`` (-7.13 ns). The clock tree stage now
removes every buffer behind the reset synchronizers and the ``scan_en`` port buffer
(1,021 on T12) and builds the nets again with the repair. Port buffers are kept from
later repairs, which had removed the one on ``vid_rst_n``.

``scan_en`` must cross the die to about 3,600 top flops and four partitions. With the
tester's inputs timed from the falling edge, one period left 2.8 ns for it and it missed
by 0.62 ns after routing. The tester changes ``scan_en`` only between shift and capture,
with an idle period after each change, so the shift constraints give it two periods and
the scan shift bench asserts the idle period (*Sevillana-VDEC constraints*, section
"Exceptions").

Routing and repair
------------------

Global routing ends without overflow (5.10% of the tracks used) and detailed routing
clean. The partitions' edges get 1,066 antenna diodes before global routing. Sign-off's
slow corner takes 1.12 times the extracted capacitance, and it read the top's long wires
about 1 ns slower than the flow (``u_header_parser/dividing`` to ``quotient[1]``: +0.27 ns
in the flow, -0.69 ns at sign-off). The repair after routing therefore aims at 1.0 ns of
setup at the top. The ECO stage then repairs hold in ``func`` and ``shift`` with 0.15 ns
of margin and slew and load with 25% in hand, and routes the changed nets again, in two
rounds (141 cells changed on T12).

====================================  ==============  ==============  ==============
Sign-off item (``--only`` runs, T11)  margin 0.2 ns   margin 1.0 ns   ECO hold, loads
====================================  ==============  ==============  ==============
setup, ``func`` slow                  -0.691 ns       met             +0.099 ns
hold, ``func`` fast                   met             -0.071 ns       +0.090 ns
hold, ``shift`` slow                  met             -0.374 ns       met
pins over the load limit              0               0               2, then 0 with
                                                                      25% in hand
====================================  ==============  ==============  ==============

Two sign-off findings on T11 changed the RTL and the constraints. The crossing check
failed the ingress ``s_axis_tready`` register, cleared by the raw ``core_rst_n``, as a
reset synchronizer's first stage that feeds the port and the scan chain; a ``reset_sync``
on ``rx_clk`` now clears it (*Design review*, S1). The constrained check found the chain
inputs timed against ``core_clk`` while every chain begins on an ``rx_clk`` flop, so
``scan_in`` is now timed against ``rx_clk`` in ``func``, and two exceptions that matched
no path were dropped.

On T12 the hold repair took 11.31% of the top's cell area, most of it delay cells at
scan data pins: the ECO stage repaired hold with 0.15 ns of margin in both modes, and
the tree stage with 0.25 ns in ``shift``, on paths between trees that were still 1.2 ns
apart. With the trees balanced after routing, 0.05 ns at the tree stage and 0.10 ns in
the ECO stage, T13 takes 4.59%, and sign-off hold still meets.

The top's static drop on VDD was 1.504% on T12, against 1.5%. The supply enters the top's
TopMetal1 straps only in the two strips, and the straps over each partition, 2.2 um
wide like the partition's own pins, carried its 58 mW 1.25 mm to its centre. They are
now 10 um wide, and the drop is 0.33% on T13.

==========================================  ==============  ==============
Figure                                      T12             T13
==========================================  ==============  ==============
flow's setup and hold after fill            +1.071, +0.157  +1.023, +0.101
cells without fill                          31,629          28,712
hold buffers and delay cells                11.31%          4.59%
static drop on VDD                          1.504%          0.33%
``shift`` tree means apart, flat            1.202 ns        0.282 ns
flat timing, worst hold                     -0.074 ns       +0.037 ns
==========================================  ==============  ==============

The whole sign-off runs on T12 and T13 are in ``runs/signoff_runs.rst``.

T14: the top's sinks brought up to the partitions'
--------------------------------------------------

Flat timing of T13 missed one clock item: the ``core_clk`` skew over the block was 1.031 ns
against 0.7 ns. The partitions' registers arrive at 2.75 to 3.14 ns at the slow corner,
within 0.333 ns of each other, while the top's own 3,632 sinks spanned 2.108 to 2.983 ns.
The tree stage balances the top's sinks to the partitions' pins plus the tree inside them,
which their timing views give, and on estimated wires it put the top's registers at about
3.1 ns. On routed and extracted wires the top's long branches read faster, and the flat
run with sign-off's parasitics put its earliest sinks 0.3 ns and more ahead of where the
tree stage had them.

The ECO stage now measures the latest register arrival with the partitions' inner tree
(``report_clock_latency -include_internal_latency``) on extracted wires, and gives every
clock net of the top whose registers or SRAM clock pins arrive more than 0.35 ns before it
buffers in front of those sinks (``balance_leaves`` in ``flow/clock_arrival.tcl``), before
hold is repaired. The partitions' own pins are left alone. A first trial with a window of
0.40 ns and the FIFO SRAMs left out reached 0.724 ns, with the output FIFOs' clock pins the
earliest sinks at 2.415 ns.

T14 is T13's routed database taken through the ECO, fill and stream stages again with
that change, in a scratch folder (``build/s3``). The ECO stage delayed 452 nets with 990
buffers.

==========================================  ==============  ==============
Figure                                      T13             T14
==========================================  ==============  ==============
``core_clk`` skew over the block, flat      1.031 ns        0.454 ns
top's own sinks, flat, slow                 2.108-2.983 ns  2.704-2.980 ns
sign-off setup, hold                        +0.451, +0.067  +0.665, +0.081
hold buffers and delay cells                4.59%           4.54%
cells without fill                          28,712          29,698
flat timing                                 met             met (216 items)
``shift`` tree means apart, flat            0.282 ns        0.296 ns
==========================================  ==============  ==============

The whole sign-off run on T14 passed 27 checks; ``record`` failed only because setup had
moved by more than 2% of the period, and the figures were then renewed with ``--record``.
``mutants`` (22 of 30), ``placement`` (the check's own fault) and ``levels`` stay open as on
T13. The via stacks of the top's strips still miss the per-area current limit, 174% at
worst on 21 stacks, because the grid was not changed.
