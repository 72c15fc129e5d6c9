Sevillana-VDEC partition synthesis
==================================

The back end of ``vdec_stripe`` turns the band rows that the coefficient store serves into
``pix_`` words. ``synth_ctrl`` runs the line-based schedule and owns the history SRAM
``u_hist`` and the LL edge ports, ``lift_vertical`` predicts the DC band and lifts the
columns, ``lift_horizontal`` lifts the rows and applies the shift, and ``pixel_pack`` adds
the offset, clips, crops the stripe and packs three samples a word. The arithmetic is
that of *Sevillana-VDEC stream syntax and decoding*, sections "DC prediction" and
"Wavelet synthesis", and the port contract is that of *Sevillana-VDEC interface*, section
"Partition ports".

The back end decodes LeGall 5/3 at depth 1. Every other pair of wavelet and depth needs
more history than ``u_hist`` holds (see `History map`_), and the top drops such pictures
before they reach a partition. An assertion in ``synth_ctrl`` checks the configuration of
every picture that starts.

Partition top
-------------

``vdec_stripe`` registers every ``cfg_``, ``slc_``, ``dc_`` and ``pix_`` port in a flop at
the boundary, the ready signals included. ``core_rst_n`` is retimed by ``u_reset_sync``,
which ``scan_mode`` holds inactive. ``scan_out`` is tied low until the flow stitches the
chains. ``slc_abort`` reaches the store and the back end one cycle after the port, and
from that cycle no word leaves on ``pix_``.

==================  ==========================  ============================================
Instance            Module                      Content
==================  ==========================  ============================================
``u_store``         ``coef_store``              front end, parameter ``PARSERS`` passed down
``u_coef0..2``      ``sram_sp_1024x64``         coefficient store, driven by ``u_store``
``u_hist``          ``sram_sp_1024x64``         lifting history, driven by ``u_synth_ctrl``
``u_synth_ctrl``    ``synth_ctrl``              schedule, band requests, history port, edge values
``u_lift_v``        ``lift_vertical``           DC prediction and vertical lifting, behind ``u_gate_v``
``u_lift_h``        ``lift_horizontal``         horizontal lifting and shift, behind ``u_gate_h``
``u_pack``          ``pixel_pack``              offset, clip, crop, packing, word queue
==================  ==========================  ============================================

Both clock gates take ``scan_en`` as test enable and are open while a picture is in
synthesis, ``u_gate_h`` also for 24 cycles after its last frame. The read data of
``u_hist`` goes straight into a 64-bit flop in ``vdec_stripe``, which both lifting units
read.

Window and stripe
-----------------

Stripe ``s`` synthesizes the window of slice columns ``max(0, 15s - 1)`` to
``min(slices_x - 1, 15s + 15)``, ``n`` slices wide, and treats its edges as picture edges.
It sends pixels ``480s`` to ``min(480s + 480, width) - 1``. A stripe with ``15s`` not
below ``slices_x`` requests nothing, pulses ``synth_pic_done`` at once and sends nothing.

=============  ======================  =========================  ==========================
Stripe         Window luma width       First pixel in the window  Pixel pairs sent a line
=============  ======================  =========================  ==========================
0              ``32n``, ``n`` <= 16    0                          ``min(240, width/2)``
1 to 3         ``32n``, ``n`` <= 17    32                         ``min(240, width/2 - 240s)``
=============  ======================  =========================  ==========================

DC prediction
-------------

The store serves the LL band as residuals. The back end adds the prediction as the DC
rows arrive, row by row and from left to right, and saturates each value to 16 bits. The
predicted row replaces the row above it in ``u_hist`` word by word, after the word above
has been read, so the prediction needs no history of its own. Each value is the left
neighbour of the next, so a value takes two cycles: the sum of the three neighbours and
its third in the first, the residual added and saturated in the second. The third is
formed as ``((n + 196608) * 174763 >> 19) - 65536``, which is exact for every sum ``n`` of
three 16-bit values and needs no negation.

The first column of stripes 1 to 3 predicts from the LL value of the column left of the
window, which the west partition sends on ``dc_in_``, and from the one it sent for the row
above. Stripe 0 uses the picture edge. The value at window column 223 (luma) or 111
(chroma) of stripe 0, and 239 or 119 of stripes 1 and 2, is the column left of the east
neighbour's window, and goes out on ``dc_out_`` as soon as it is predicted, if the east
neighbour has pixels in the picture. Both run once per LL row and component, in the order
Cb, Cr, Y of each row. The edge values from the west wait in a queue of 16, and
``dc_in_ready`` falls while fewer than four places are free. A value that must go east
while ``dc_out_ready`` is low holds the DC row. An abort empties the queue and drops the
values that arrive in the two cycles after it, which the west partition sent before its
own abort register was set, and no value goes east from the cycle of the registered
abort.

Schedule
--------

The band rows of level 1 and the DC rows are ``h = height/2`` high. Step ``k`` of the
vertical synthesis takes band row ``k`` of a component and DC row ``k``, lifts every
column and keeps two rows per component: the raw odd row ``O`` (LH and HH of row ``k``)
and the lifted even row ``E``. The finished odd row ``P`` (``O(k - 1)`` after step 2) is
output line ``2k - 1``, and ``E`` becomes output line ``2k``, both after the horizontal
synthesis. Step ``h`` is a flush with no band row, which finishes ``O(h - 1)`` against the
clamped ``E(h)``.

A step runs its tasks one after another, and the band requests follow the same order up
to three bursts ahead:

#. front: line ``2k - 2`` out of the ``E`` rows of all three components, and meanwhile
   the DC rows of Cb, Cr and Y for step ``k``, predicted,
#. Cb pass, with ``P`` written to ``u_hist``,
#. Cr pass, the same,
#. Y pass, which sends ``P`` to the output as line ``2k - 1``, together with the Cb and Cr
   ``P`` rows read from ``u_hist``.

Luma runs last because its pass is the only one that can feed the output while it lifts,
and it needs the finished chroma rows of the same step. Step 0 has no line ``2k - 2`` and
no line ``2k - 1``, and step ``h`` has no DC rows. ``synth_pic_done`` is pulsed with the
last beat of the Y band row ``h - 1``. The next picture starts when the last line has left
the lifting units.

History map
-----------

Band rows arrive as one burst per component, so the three components of an output line
are never lifted at the same time. Each finished chroma odd row therefore waits in
``u_hist`` for the luma pass. The map is fixed for the largest window of 17 slices.

===========  ===============================================
Words        Content
===========  ===============================================
0-271        Y ``O`` and ``E``, 136 words each
272-475      Cb ``O``, ``E`` and ``P``, 68 words each
476-679      Cr ``O``, ``E`` and ``P``, 68 words each
680-815      DC rows of Y (680), Cb (748) and Cr (782)
816-1023     free
===========  ===============================================

``python3 model/history_map.py`` computes the regions of this schedule for every wavelet
and depth and prints the peak against the 4,096 coefficients of ``u_hist``, and ``--map``
prints the word ranges. It exits with an error when no pair fits. At a deeper transform
each coarse level also keeps its lifting state and parks its odd row in a buffer shared
by the components.

=====================  =====  =====  ======  =======  ======  ============
Wavelet                Depth  State  Parked  Buffers  Peak    Result
=====================  =====  =====  ======  =======  ======  ============
LeGall 5/3             1      2176   544     544      3264    fits
LeGall 5/3             2      3264   544     544      4352    does not fit
LeGall 5/3             3      3808   544     544      4896    does not fit
Deslauriers-Dubuc 9/7  1      5440   544     544      6528    does not fit
Deslauriers-Dubuc 9/7  2      8160   544     544      9248    does not fit
Deslauriers-Dubuc 9/7  3      9520   544     544      10608   does not fit
=====================  =====  =====  ======  =======  ======  ============

9/7 keeps five state rows a level (two raw odd rows and three lifted even rows), which
alone exceed ``u_hist`` at depth 1. LeGall 5/3 at depth 2 misses by 256 coefficients, the
three predicted LL rows (272) that must last from one coarse step to the next. Without
them, with the DC row loaded into the upper half of the shared coarse buffer, it needs
4,080 and fits, so a store that served predicted LL rows would bring depth 2 back. At
depth 3 the lifting state alone (3,808) leaves no room for a parked row, which would need
the band rows of all components and levels interleaved beat by beat on the single band
stream of the store.

Pipeline
--------

A pass takes two beats (four columns) per group and runs a fixed rotation of six history
slots, so a pass lasts three cycles a beat. Read data is in the capture flop three cycles
after its slot. A DC word serves two groups and is read for even groups only.

====  ============================================  ============================================
Slot  Access                                        Note
====  ============================================  ============================================
0     read ``O`` of group ``g``                     ``O(k - 1)`` for the even step
1     read ``E`` of group ``g``                     ``E(k - 1)`` for the odd step
2     read the DC word                              even ``g``, the Cr ``P`` word on odd ``g`` in
                                                    the Y pass
3     write ``O`` of group ``g``                    LH and HH of the two beats
4     write ``E`` of group ``g - 1``
5     write ``P`` of group ``g - 1``                the Cb ``P`` word on even ``g`` in the Y pass
====  ============================================  ============================================

``lift_vertical`` forms ``O(k - 1) + O(k) + 2`` in the cycle after the ``E`` read, the lifted
even value and the partial ``2 O(k - 1) + E(k - 1) + 1`` in the next, and the finished odd
value ``(partial + E(k)) >> 1`` in the last, so each stage holds one adder and a
saturation. The split is exact, because ``o + ((s + 1) >> 1)`` equals ``(2o + s + 1) >> 1``.
The horizontal lanes use the same split, and fold the shift into the odd step, because
halving a saturated ``s >> 1`` equals ``(s + 2) >> 2`` clamped to -16384 and 16384.

The even line is read in frames of eight window pixels and six cycles: luma at offsets 0
and 3, Cb at 1 and Cr at 4. The streamed odd line fills the same four held words from
two luma groups (their finished odd words) and the two chroma reads. Each frame feeds
luma pairs at offsets 2 to 5 and chroma pairs at 2 and 4 of the six cycles that follow
its last word. Luma leaves one pair later than its lane, so every quad (Cb, Y, Cr, Y of
one pixel pair) meets its chroma sample. A line takes ``4n`` frames and one flush frame.

``pixel_pack`` crops to the stripe, adds 512, clips to 0 to 1023 and packs three quads
into four words. Its queue holds 16 words. A frame is started, or in the Y pass its even
luma group, only if four times the quads already reserved and those of the new frame,
plus six samples, fit in three times the free words. The queue so never overflows while
``pix_ready`` is low, and the Y pass waits at its even groups.

Latency bound
-------------

Coefficients reach ``pix_`` through ``u_hist``, because both lines ``2k - 1`` and ``2k``
depend on band row ``k`` of all three components, which arrive in three bursts. The bound
of 32 cycles is therefore held from the history read. From the cycle in which
``synth_ctrl`` issues the ``u_hist`` read of the last word that a ``pix_`` word depends on,
to the cycle in which that word is on ``pix_data``, at most 30 cycles pass while
``pix_ready`` stays high. The boundary register at the top and the FIFO write take the
other two. A quad of the even line leaves the lanes at most 10 cycles after the last
read of its frame, and a quad of the streamed line at most 12 cycles after the Cr read of
its second luma group, which is the last read it depends on. The assertion
``latency_bound`` in ``pixel_pack`` holds the time from a quad to the pop of its word to 17
cycles whenever ``pix_ready`` has been high for the 32 cycles before the pop, which bounds
the total at 30. In the unit runs that time is 2 cycles.

Throughput
----------

An inner stripe of a 1920-pixel picture has a 544-pixel window with 272 luma and 136
chroma columns in each band row. One step makes two lines.

==============================================================  =======
Task                                                            Cycles
==============================================================  =======
front: the longer of line ``2k - 2`` (414) and the DC rows      about 1,100
Cb and Cr passes, 68 groups of six each                         816
Y pass with line ``2k - 1``, 136 groups of six                  816
total for two lines                                             about 2,730
==============================================================  =======

The DC rows take about 1,100 cycles because their 544 values take two cycles each. The
unit runs measure 1,392 cycles per line for an inner 1920-pixel stripe with the band
stream and ``pix_ready`` always ready, against the 1,525 of *Sevillana-VDEC implementation
plan*, section "Throughput". A window line of 1,088 samples so takes 1.28 cycles a
sample, short of one sample a cycle.

The stand-in store sends a beat whenever it is asked. The real store must send a beat
every three cycles in a pass and every two in a DC row, or every step grows
(*Sevillana-VDEC coefficient store*, section "Throughput").

Verification
------------

``tools/back_unit.sh`` runs ``tb/unit/synth_tb.sv`` with a stand-in for the store
(``tb/unit/coef_store.sv``) in the simulator. ``tb/unit/synth_vectors.py`` draws random
bands, 1% of them at the 16-bit limits, and random DC residuals, predicts and synthesizes
the whole picture with the reference model and packs the stripe. The bench compares every
``pix_`` word, sends the west edge values on ``dc_in_`` and checks every ``dc_out_`` value,
checks the request order per component and level and the burst lengths, and inserts
random gaps in the band stream, the edge values and ``pix_ready``. An abort case drops the
rest of the first picture and expects the second whole. One wrong edge value changed no
word of the bench's pictures, because its error fades along the row, so the bench was
seen to fail with every edge value off by 1,000 instead.

==================  =======================  ======  ============  ======  ===========
Case                Pictures                 Stripe  Gaps, stalls  Result  Line cycles
==================  =======================  ======  ============  ======  ===========
inner_1920          1920 x 16                1       none          pass    1,392
inner_stalls        1920 x 32                2       30%, 40%      pass    1,460
left_two_pictures   576 x 24, 1920 x 16      0       20%, 20%      pass    1,384
right_1920          1920 x 32                3       10%, 10%      pass    1,314
narrow_last_stripe  576 x 16, 672 x 16       1       50%, 10%      pass    575
stripe_outside      384 x 16, 672 x 16       1       10%, none     pass    591
smallest            96 x 16                  0       none, 60%     pass    286
abort_early         1920 x 32, 1920 x 16     1       10%, 20%      pass    1,356
abort_late          1920 x 32, 960 x 16      2       20%, none     pass    1,409
tall_1080           576 x 1080               1       10%, 10%      pass    349
==================  =======================  ======  ============  ======  ===========

The tall case takes band rows past 255, whose requests carry only the low eight bits.
The unit runs do not cover the real store, a 1080-line picture of full width, or scan.

Synthesis
---------

A trial synthesis of ``vdec_stripe`` with the store as a black box, at the slow corner and
9.708 ns, meets the clock with 0.12 ns to spare by the synthesis estimate, which spends
the slack on area. The netlist passes five of the unit cases in the simulator with the
kit's cell models (``tools/back_gate.sh``).

===================  =======  =========
Unit                 Cells    Registers
===================  =======  =========
``lift_vertical``    6,462    965
``lift_horizontal``  4,585    855
``pixel_pack``       3,136    599
``synth_ctrl``       2,859    552
top and wrappers     1,373    322
total                18,415   3,293
===================  =======  =========

A trial synthesis of the whole partition with the store, one change of ``synth_ctrl``
earlier (the edge queue's head was not yet registered), came to 48,383 cells.

The top and wrappers row holds the boundary registers, the capture flop of ``u_hist``,
the reset synchronizer, the clock gates and the tie cells of ``u_hist``. The largest single
items are the constant multiply of the DC prediction in ``lift_vertical``, the queue of
``pixel_pack`` (512 flops), the edge queue of ``synth_ctrl`` (256 flops) and the four held
words of ``lift_horizontal`` (256 flops). Registers without a load, such as the
timestamps of the latency assertion, are removed by synthesis. The back end alone is
above the planned 18,000 cells of the whole partition.

Front-end contract
------------------

The back end relies on these points of the store's band interface:

- a band row arrives as one burst of exactly the window's band width, ending with ``band_last``,
- level-0 rows carry the LL residual, before the DC prediction,
- ``synth_pic_valid`` falls within the cycles between ``synth_pic_done`` and the end of the
  picture's last line, and rises again for the next picture,
- ``band_req_row`` is eight bits wide, so rows 256 and above go out as their low eight bits
  and the store counts rows per level itself,
- a request for row ``r + 1`` of a level is issued only after every component's row ``r``
  of that level has been received, which the look-ahead of three bursts ensures.
