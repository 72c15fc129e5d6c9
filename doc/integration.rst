Sevillana-VDEC integration notes
================================

Sevillana-VDEC is delivered as one hard macro, ``vdec``, that contains four placed
instances of the hardened partition ``vdec_stripe`` and four two-port SRAMs. It takes one
1.2 V supply and four clocks, and every signal port is on its north or south edge. The
macro is 6,335.52 x 3,167.64 um, the outline derived at RTL freeze. The
ports and their behaviour are specified in *Sevillana-VDEC interface* and the design in
*Sevillana-VDEC implementation plan*.

Views
-----

``make signoff`` builds the views from a clean checkout. The flow writes them under
``build/LEVEL/`` (``LEVEL`` is ``vdec`` or ``vdec_stripe``), and sign-off writes the
netlist and the parasitics that it extracts under ``build/so/LEVEL/``.

======================  =====================================================  ========================
View                    File                                                   State
======================  =====================================================  ========================
layout                  ``build/vdec/final.gds``, the partitions merged in     built (``make top-gds``)
abstract                top-level LEF                                          no make target yet
timing, per corner      top-level Liberty                                      no make target yet
netlist                 ``build/so/vdec/layout/final.v``                       built by sign-off
parasitics, per corner  ``build/so/vdec/parasitics/CORNER.spef``               built by sign-off
constraints, ``func``   ``constraints/vdec_func.sdc``                          written
constraints, ``shift``  ``constraints/vdec_shift.sdc``                         written
partition abstract      ``build/vdec_stripe/abstract/vdec_stripe.lef``         from the routed database
partition timing        ``build/vdec_stripe/abstract/vdec_stripe_CORNER.lib``  from the routed database
======================  =====================================================  ========================

``CORNER`` stands for the slow (1.08 V, 125 C), typical (1.20 V, 25 C) or fast (1.32 V,
-40 C) corner. Each timing view is written in a session that has only its own corner loaded, so
that the fast view keeps the fast clock-to-output. The SRAMs' fast view is characterized
at -55 C, so fast-corner hold at their pins is slightly pessimistic. The partition's views
are needed only to rebuild the top. They carry the partition's own clock insertion, which
the top's tree builds against.

Supply
------

=======  =====  ============================================================
Net      Value  Connection
=======  =====  ============================================================
``VDD``  1.2 V  TopMetal1 straps, also the SRAMs' ``VDD!`` and ``VDDARRAY!``
``VSS``  0 V    TopMetal1 straps
=======  =====  ============================================================

The block's supply pins are its TopMetal1 straps, which run north to south over the whole
macro, the partitions included. The block uses no TopMetal2, so the chip's TopMetal2 grid
crosses the macro and connects to every TopMetal1 strap with TopVia2. The block's static
drop of 3% (36 mV) is counted from those straps. The chip's own drop comes on top of it.
The pitch of the chip's TopMetal2 straps over the macro must be agreed, because the
block's IR analysis takes its sources at those crossings.

Clocks
------

============  ================  ===================  ===========================================
Clock         Source            Frequency            Relation
============  ================  ===================  ===========================================
``core_clk``  chip clock pad    103 MHz              reference of the decoder
``rx_clk``    stream receiver   62.5 MHz             asynchronous
``vid_clk``   studio reference  74.25 or 74.176 MHz  asynchronous, shared with the SDI formatter
``scan_clk``  tester            25 MHz               used in ``shift`` only
============  ================  ===================  ===========================================

The block builds its own trees. Insertion is up to 5.1 ns for ``core_clk`` and 2.7 ns for
``rx_clk`` and ``vid_clk`` at the slow corner. The ingress and video budgets below count
from the block's clock pins, so the chip must deliver ``rx_clk`` and ``vid_clk`` to those
pins with the same timing that the stream receiver and the SDI formatter see.

Resets
------

``core_rst_n``, ``rx_rst_n`` and ``vid_rst_n`` are active low and may be asserted at any
time, in any order, with no clock running. Each is released into its own domain through a
two-stage synchronizer, and the partitions retime the core reset once more, so a domain
leaves reset a few cycles of its own clock after the release, and only while that clock
runs. The resets need no sequencing between them. A reset of one domain alone
leaves the other two running, with the outcomes given in *Sevillana-VDEC interface*,
section "Resets". ``s_axis_tready`` is low while ``rx_rst_n`` or ``core_rst_n`` is
asserted. After a reset of ``core_rst_n`` or ``rx_rst_n``, decoding restarts at the next
sequence header in the stream.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, all on the south edge. Each
passes through the top and through ``u_stripe0`` to ``u_stripe3`` from west to east. In
``shift`` mode ``scan_mode`` is held at 1 for the whole test, the reset pins are held high,
and ``scan_clk`` clocks every register of the block. The tester changes ``scan_in`` and
``scan_en`` on the falling edge of ``scan_clk`` and samples ``scan_out`` before the next
rising edge. In functional operation ``scan_mode`` and ``scan_en`` must be tied low.

Port budgets
------------

=====================================================  ============  ================================  ===================================
Ports                                                  Clock         Budget                            Reference
=====================================================  ============  ================================  ===================================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``  ``rx_clk``    valid from 0.8 ns to 10.4 ns      clock pin
``s_axis_tready``                                      ``rx_clk``    output delay 10.4 ns              clock pin
``vid_*``                                              ``vid_clk``   output delay 6.1 ns, hold 1.0 ns  clock pin
``scan_in``, ``scan_en``                               ``scan_clk``  input delay 1.0 to 16.0 ns        mean register arrival, falling edge
``scan_out``                                           ``scan_clk``  output delay 0.0 to 16.0 ns       mean register arrival
resets                                                 none          bounded by 9.7 ns                 none
=====================================================  ============  ================================  ===================================

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and every output
loaded by 25 fF. A weaker driver or a heavier load at the chip level must be buffered.

Video output buffering
----------------------

The block has no frame store, so its output follows decoding. Each line leaves as one
burst of W/2 words with ``vid_valid`` high in every cycle, and the gaps between lines and
between pictures vary with the stream. The SDI formatter must rebuild a regular raster
from these bursts. It needs at least one whole line of buffer (960 words of 40 bits at
1920 pixels) and must start each raster line only when that line has arrived, or later by
a fixed delay that covers the longest gap it can meet. ``vid_error`` marks pictures that
were dropped or output with damaged slices.

Not delivered yet
-----------------

* The top-level abstract and timing views.
* A sign-off pass at any level. Until then the block is not signed off; the open items
  are listed with their figures in the README.
* Deslauriers-Dubuc 9/7 at depth 3 at 2:1, which the partition's memory does not hold.
  Such pictures are dropped with ``vid_error``, and the throughput figure measured on that
  configuration is missing.
