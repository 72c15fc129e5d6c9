Line throughput
===============

The LeGall workload (1920 x 128 at 2:1, LeGall 5/3 at depth 1, stream at the full ingress
rate) measured 1,558 core cycles per output line on commit 6818873, above the goal of
1,525. With the change below (commit 5df53e0) it measures 1,400.

Cause
-----

A monitor bound to the top-level testbench (not committed) counted, for every synthesis
step of each partition, the cycles of each task and the cycles in which a task waited. A
step makes two output lines. The figures are means over steps 20 to 51 of ``u_stripe1``,
an inner stripe with a 17-slice window.

=========================================  ======  =====
Per step of ``u_stripe1``                  Before  After
=========================================  ======  =====
front (even line out, DC rows)             1,280   1,129
Cb pass                                    525     424
Cr pass                                    483     420
Y pass                                     828     828
step, two lines                            3,116   2,801
cycles without a band beat on offer        566     58
=========================================  ======  =====

The last row counts the cycles of a DC row, and of a pass that could take a beat, in
which the store offered none. The synthesis waited for band beats in the DC rows and in
the two chroma passes, never in the luma pass. A band request never waited for a decoded row (one cycle a burst, the
handshake itself), ``slc_ready`` was low for about 2% of the time, and no partition
saw ``pix_ready`` low except ``u_stripe0``, whose output FIFO runs full because it starts
first. The composer spent 1,280 cycles a line reading, 53 waiting for the video FIFO and
220 waiting for a stripe line, so the partitions set the pace.

The band reader of ``coef_store`` held one group of words in a stage register and read the
next group only after the stage had moved to the output. A group then took seven cycles
(three reads, three cycles of read latency and the capture), which gives two chroma beats
every seven cycles in a pass, where the synthesis takes one every three, and two chroma
DC beats every five cycles, where the prediction takes one every two. Luma, with four
beats a group, was not held back. The unit runs of the back end did not show this,
because their stand-in store sends a beat whenever it is asked.

Fix
---

The reader now has two group buffers in place of the stage and output registers. A group
is read into a buffer as soon as that buffer has been sent, while the other is being sent,
and ``band_valid`` comes from a flop of its own. The change is in ``rtl/coef_store.sv``
alone. Nothing in the band interface changed.

Results
-------

======================================================  ==============  ==============
Measure                                                 Before          After
======================================================  ==============  ==============
``FIGURE line_cycles``, LeGall workload                 1,558           1,400
composer wait for a stripe line, per line               220             65
store unit bench, 8 rows at depth 3, two parsers        98,669          91,010
finest row send, luma / each chroma component (cycles)  521 / 512       406 / 316
partition synthesis, cells                              46,632          47,030
partition synthesis, standard-cell area (um2)           735,835         739,170
partition synthesis, estimated slack                    +0.19 ns        +0.32 ns
``coef_store`` alone, cells / registers                 27,823 / 4,516  28,025 / 4,523
``coef_store`` alone, area (um2)                        431,684         433,860
``coef_store`` alone, estimated slack                   +0.16 ns        +0.10 ns
======================================================  ==============  ==============

The area grows by 0.5% in the store and 0.45% in the partition. The store has seven more
registers, because the two buffers take the place of the stage and output registers and
only their control is new. The partition's worst path by the estimate runs from
``u_synth_ctrl`` into the DC prediction of ``u_lift_v`` before and after, and that of the
store alone runs through a parser. Both estimates trade spare time for area, so a change
of 0.1 ns either way says little. In the store alone the band
reader's worst path has 1.38 ns to spare by ideal clocks, and ``band_valid`` still leaves
a flop.

After the fix the lines alternate between about 1,336 and 1,467 cycles. The odd line is
streamed during the Y pass and the even line is sent in the next front, so the composer
waits for every other line. The step is now set by the DC rows (544 values at two cycles
each) and the three passes.

On commit 6368b0c, whose workload case follows the dropped Deslauriers-Dubuc picture with
the LeGall picture, the top-level bench passed all eleven runs in the simulator and in
the sign-off bench check (Verilator), and the workload run printed 1,400 in both:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 39 s
   figures: bench_line_cycles=1400

The LeGall case gave 1,400 with seeds 1, 2 and 3. The store unit bench passed with one to
four parsers and for stripes 0, 2 and 3, and on the synthesized store with two parsers in
four states, the abort included in every run. With the buffer check taken out of the read
request, so that a group can overwrite the buffer being sent, it failed on the first
request.

Not checked
-----------

No layout was made with the change, so the timing rests on the synthesis estimate, and the
equivalence check was not repeated. The parsers are now busy for about 90% of a step in
the inner stripes (index pass and band row decodes), against about 80% before, because the
step is shorter. From step 5 on, every band row was ready when it was requested. At step 4
``u_stripe2`` and ``u_stripe3`` waited up to 1,971 cycles for slice row 1, which was still
arriving, well before the measured lines.
