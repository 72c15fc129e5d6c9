Sevillana-VDEC partition synthesis
==================================

The back end of ``vdec_stripe`` turns the band rows that the coefficient store serves into
``pix_`` words. ``synth_ctrl`` runs the line-based schedule and owns the history SRAM
``u_hist``, ``lift_vertical`` lifts the columns, ``lift_horizontal`` lifts the rows and
applies the shift, and ``pixel_pack`` adds the offset, clips, crops the stripe and packs
three samples a word. The arithmetic is that of *Sevillana-VDEC stream syntax and
decoding*, section "Wavelet synthesis", and the port contract is that of *Sevillana-VDEC
interface*, section "Partition ports".

The back end decodes LeGall 5/3 at depth 1. Every other pair of wavelet and depth needs
more history than ``u_hist`` holds under this schedule (see `History map`_), and the top
drops such pictures before they reach a partition. An assertion in ``synth_ctrl`` checks
the configuration of every picture that starts.

Partition top
-------------

``vdec_stripe`` registers every ``cfg_``, ``slc_`` and ``pix_`` port in a flop at the
boundary, ``slc_ready`` and ``pix_ready`` included. ``core_rst_n`` is retimed by
``u_reset_sync``, which ``scan_mode`` holds inactive. ``scan_out`` is tied low until the
flow stitches the chains. ``slc_abort`` reaches the store and the back end one cycle after
the port, and from that cycle no word leaves on ``pix_``.

==================  ==========================  ==========================================
Instance            Module                      Content
==================  ==========================  ==========================================
``u_store``         ``coef_store``              front end, parameter ``PARSERS`` passed down
``u_coef0..2``      ``sram_sp_1024x64``         coefficient store, driven by ``u_store``
``u_hist``          ``sram_sp_1024x64``         lifting history, driven by ``u_synth_ctrl``
``u_synth_ctrl``    ``synth_ctrl``              schedule, band requests, history port
``u_lift_v``        ``lift_vertical``           vertical lifting, behind ``u_gate_v``
``u_lift_h``        ``lift_horizontal``         horizontal lifting and shift, behind ``u_gate_h``
``u_pack``          ``pixel_pack``              offset, clip, crop, packing, word queue
==================  ==========================  ==========================================

Both clock gates take ``scan_en`` as test enable. ``u_gate_v`` is open while DC rows are
loaded or a band pass runs, and ``u_gate_h`` while rows are read out and for 20 cycles
after the last read frame. The read data of ``u_hist`` goes straight into a 64-bit flop
in ``vdec_stripe``, which both lifting units read.

Window and stripe
-----------------

Stripe ``s`` synthesizes the window of slice columns ``max(0, 15s - 1)`` to
``min(slices_x - 1, 15s + 15)``, ``n`` slices wide, and treats its edges as picture edges.
It sends pixels ``480s`` to ``min(480s + 480, width) - 1``. A stripe with ``15s`` not
below ``slices_x`` requests nothing, pulses ``synth_pic_done`` at once and sends nothing.

=============  ======================  =========================  ======================
Stripe         Window luma width       First pixel in the window  Pixel pairs sent a line
=============  ======================  =========================  ======================
0              ``32n``, ``n`` <= 16    0                          ``min(240, width/2)``
1 to 3         ``32n``, ``n`` <= 17    32                         ``min(240, width/2 - 240s)``
=============  ======================  =========================  ======================

Schedule
--------

At depth 1 the DC band is the low band of the only level. Its rows and the rows of the
level-1 bands are ``h = height/2`` high. Step ``k`` of the vertical synthesis takes band row
``k`` of each component, lifts every column and leaves three rows in the history: the raw
odd row ``O`` (LH and HH of row ``k``), the lifted even row ``E`` (``E(k)`` of every column)
and the finished odd row ``P`` (``O(k - 1)`` after step 2). Output line ``2k - 1`` is ``P``
and output line ``2k`` is ``E`` after the horizontal synthesis. Step ``h`` is a flush with
no band row, which finishes ``O(h - 1)`` against the clamped ``E(h)``.

Each step has a front phase and a pass phase.

===========  ===============================================  ========================================
Step         Front phase                                      Pass phase, Y then Cb then Cr
===========  ===============================================  ========================================
0            DC rows 0                                        first pass (``O(-1)`` reads ``O(0)``), no ``P``
1            line 0 out, DC rows 1                            normal pass
2 to h-1     lines ``2k-3``, ``2k-2`` out, DC rows ``k``      normal pass
h            lines ``2h-3``, ``2h-2`` out                     flush pass, ``P`` only
h+1          line ``2h-1`` out                                none
===========  ===============================================  ========================================

The front phase reads the finished rows out while the DC rows of the coming step arrive,
and the pass phase starts when both are done. Band requests run one step ahead of the
passes, in the order DC Y, DC Cb, DC Cr, level 1 Y, level 1 Cb, level 1 Cr, so the bursts
arrive in the order in which they are consumed. ``synth_pic_done`` is pulsed with the last
beat of the level-1 Cr row ``h - 1``. The next picture starts when the last line has left
the lifting units.

History map
-----------

Band rows arrive as one burst per component, so the three components of an output line
are never lifted at the same time. Every finished odd row is therefore parked in
``u_hist`` until the front phase reads all three components of it together. The map
holds the maximum window of 17 slices.

===========  ==============  ===================================
Words        Region          Content
===========  ==============  ===================================
0-135        ``O`` of Y      raw odd row, four columns a word
136-271      ``E`` of Y      lifted even row
272-407      ``P`` of Y      finished odd row
408-611      Cb              ``O``, ``E``, ``P``, 68 words each
612-815      Cr              ``O``, ``E``, ``P``, 68 words each
816-883      DC of Y         one DC row, four values a word
884-951      DC of Cb, Cr    34 words each
952-1023     free
===========  ==============  ===================================

``python3 model/history_map.py`` walks the schedule over a 1080-line picture for every
wavelet and depth and prints the peak of the live rows against the 4,096 coefficients of
``u_hist``. A deeper transform keeps the lifting state of every level, parks one odd row
per level and component, and 9/7 keeps five state rows a level instead of two.

=====================  =====  =====  ======  ===  ======  ============
Wavelet                Depth  State  Parked  DC   Peak    Result
=====================  =====  =====  ======  ===  ======  ============
LeGall 5/3             1      2176   1088    544  3808    fits
LeGall 5/3             2      3264   1088    272  4624    does not fit
LeGall 5/3             3      3808   1088    136  5032    does not fit
Deslauriers-Dubuc 9/7  1      5440   1088    544  7072    does not fit
Deslauriers-Dubuc 9/7  2      8160   1088    272  9520    does not fit
Deslauriers-Dubuc 9/7  3      9520   1088    136  10744   does not fit
=====================  =====  =====  ======  ===  ======  ============

The lifting state alone of 5/3 at depth 3 (3,808) fits only if no row is ever parked, which
needs the band rows of all components and levels interleaved beat by beat. The single
band stream of the store cannot do that. Streaming the luma pass of the finest level
straight into the output, with only the chroma odd rows parked, and loading each DC row
in place inside its level-1 odd row would bring 5/3 at depth 2 to 4,080. That schedule is
not built.

Pipeline
--------

A band pass takes two beats (four columns) per group and runs a fixed rotation of six
history slots, so a pass lasts three cycles a beat. Read data is in the capture flop
three cycles after its slot.

====  =====================================  =========================================
Slot  Access                                 Use
====  =====================================  =========================================
0     read ``O`` of group ``g``              ``O(k - 1)`` for the even step
1     read ``E`` of group ``g``              ``E(k - 1)`` for the odd step
2     read the DC word of group ``g``        even input of columns ``4g`` and ``4g + 2``
3     write ``O`` of group ``g``             LH and HH of the two beats
4     write ``E`` of group ``g - 1``         lifted even row
5     write ``P`` of group ``g - 1``         finished odd row, not in the first pass
====  =====================================  =========================================

``lift_vertical`` forms ``O(k - 1) + O(k) + 2`` in the cycle after the ``E`` read, the
lifted even value and the partial ``2 O(k - 1) + E(k - 1) + 1`` in the next, and the
finished odd value ``(partial + E(k)) >> 1`` in the last, so each stage holds one adder
and a saturation.

The front phase reads eight window pixels per frame of six cycles: luma at offsets 0 and
3, Cb at 1 and Cr at 4. Offsets 2 and 5 are free for the DC writes, one per four beats.
``lift_horizontal`` holds the four words, feeds luma pairs at offsets 2 to 5 and chroma
pairs at 2 and 4 of the next six cycles, and runs each lane in four registered stages with
the same split of the adders. Luma leaves one pair later than its lane, so every quad
(Cb, Y, Cr, Y of one pixel pair) meets its chroma sample. A row takes ``4n`` read frames
and one flush frame.

``pixel_pack`` crops to the stripe, adds 512, clips to 0 to 1023 and packs three quads
into four words. Its queue holds 20 words. A read frame is issued only if four times the
quads already reserved and those of the new frame, plus six samples, fit in three times
the free words, so the queue never overflows while ``pix_ready`` is low.

Latency bound
-------------

Coefficients reach ``pix_`` through ``u_hist``, because both lines ``2k - 1`` and ``2k``
depend on band row ``k``, and line ``2k`` leaves a whole line after line ``2k - 1``. The
bound of 32 cycles is therefore held from the history read: from the cycle in which
``synth_ctrl`` issues the ``u_hist`` read of the last word that a ``pix_`` word depends on,
to the cycle in which that word is on ``pix_data``, at most 30 cycles pass while
``pix_ready`` stays high. The boundary register at the top and the FIFO write take the
other two. The last read of a frame is at offset 4, and its last quad leaves the lanes 11
cycles later. The assertion ``latency_bound`` in ``pixel_pack`` holds the time from a quad
to the pop of its word to 17 cycles whenever ``pix_ready`` has been high for the 32 cycles
before the pop, which bounds the total at 29. In the unit runs that time is 2 cycles.

Throughput
----------

An inner stripe of a 1920-pixel picture has a 544-pixel window, 272 luma and 136 chroma
band columns. One step makes two lines.

========================================  ======  ===============================
Part of a step                            Cycles  Note
========================================  ======  ===============================
front phase, two rows of 69 frames        828     the DC rows arrive meanwhile
passes, 544 beats at three cycles a beat  1,632   Y, Cb and Cr one after another
========================================  ======  ===============================

That is about 1,230 cycles a line before the gaps between bursts. The unit runs measure
1,311 cycles per line for an inner 1920-pixel stripe with the band stream and ``pix_ready``
always ready, against the 1,525 of *Sevillana-VDEC implementation plan*, section
"Throughput". The luma line of 1,088 window samples so takes 1.2 cycles a sample, short
of one sample a cycle.

Verification
------------

``tools/back_unit.sh`` runs ``tb/unit/synth_tb.sv`` with a stand-in for the store
(``tb/unit/coef_store.sv``) in the simulator. ``tb/unit/synth_vectors.py`` draws random
bands, 1% of them at the 16-bit limits, synthesizes the whole picture with the reference
model and packs the stripe. The bench compares every ``pix_`` word, checks the request
order per component and level and the burst lengths, and inserts random gaps in the band
stream and random low cycles on ``pix_ready``.

====================  ====================  ===============  ===============  ======  ===========
Case                  Pictures              Stripe           Gaps, stalls     Result  Line cycles
====================  ====================  ===============  ===============  ======  ===========
inner_1920            1920 x 16             1                none             pass    1,311
inner_stalls          1920 x 32             2                30%, 40%         pass    1,453
left_two_pictures     576 x 24, 1920 x 16   0                20%, 20%         pass    1,306
right_1920            1920 x 32             3                10%, 10%         pass    1,214
narrow_last_stripe    576 x 16, 672 x 16    1                50%, 10%         pass    544
stripe_outside        384 x 16, 672 x 16    1                10%, none        pass    554
smallest              96 x 16               0                none, 60%        pass    325
abort_early           1920 x 32, 1920 x 16  1                10%, 20%         pass    1,289
abort_late            1920 x 32, 960 x 16   2                20%, none        pass    1,326
====================  ====================  ===============  ===============  ======  ===========

The unit runs do not cover the real store, the DC prediction, pictures taller than 128
lines, a change of width between pictures in the same partition at full rate, or scan.

Synthesis
---------

A trial synthesis of ``vdec_stripe`` with the store as a black box, at the slow corner and
9.708 ns, meets the clock with 0.13 ns to spare by the synthesis estimate.

===================  =======  =========
Unit                 Cells    Registers
===================  =======  =========
``lift_horizontal``  4,704    956
``lift_vertical``    4,142    705
``pixel_pack``       3,874    729
``synth_ctrl``       1,371    214
partition top        1,070    286
total                15,300   2,892
===================  =======  =========

The partition top holds the boundary registers and the capture flop of ``u_hist``. The
queue of ``pixel_pack`` (640 flops) and the four held words of ``lift_horizontal`` (256
flops) are the largest single items. Registers without a load, such as the timestamps of
the latency assertion, are removed by synthesis.

Front-end contract
------------------

The back end relies on these points of the store's band interface:

- a band row arrives as one burst of exactly the window's band width, ending with ``band_last``,
- level-0 rows carry the DC value after the DC prediction,
- ``synth_pic_valid`` falls within the cycles between ``synth_pic_done`` and the end of the
  picture's last line, and rises again for the next picture,
- ``band_req_row`` is eight bits wide, so rows 256 and above go out as their low eight bits
  and the store must count rows per level itself.
