Sevillana-VDEC partition synthesis
==================================

The back end of ``vdec_stripe`` turns the band rows that the coefficient store serves into
``pix_`` words, for LeGall 5/3 and Deslauriers-Dubuc 9/7 at every depth from 1 to 3. It
runs the inverse wavelet transform one step of one level at a time in a pass engine that
lifts one column a cycle, vertically and then horizontally, and keeps all state between
steps in five single-port history SRAMs (``u_hist0`` to ``u_hist4``). The DC prediction
runs beside it at one value a cycle, and a reader sends the finished lines out in pixel
order. The arithmetic is that of *Sevillana-VDEC stream syntax and decoding*, sections "DC
prediction" and "Wavelet synthesis", and the port contract is that of *Sevillana-VDEC
interface*, section "Partition ports".

``python3 model/synth_schedule.py`` is the cycle model of this back end. It holds the
memory map and the port schedule below, replays the data through them and compares every
sample and edge value with the reference model, and runs whole 1080-line pictures to
count words, accesses and cycles (see `Schedule model`_). The figures in this document
come from its run on the commit that last changed them.

Units
-----

=====================  ==========================  ==============================================
Instance               Module                      Content
=====================  ==========================  ==============================================
``u_store``            ``coef_store``              front end and band interface
``u_coef0..4``         ``sram_sp_1024x64``         coefficient store, driven by ``u_store``
``u_hist0..4``         ``sram_sp_1024x64``         history, see `History map`_
``u_port0..4``         ``hist_port``               SRAM input registers, requester choice, capture
                                                   flop
``u_synth_ctrl``       ``synth_ctrl``              job order, band requests, pass engine control,
                                                   residual loader
``u_dc``               ``dc_predict``              DC prediction, ``dc_in`` and ``dc_out`` edge values
``u_lift_v``           ``lift_vertical``           vertical lifting of one column a cycle, behind
                                                   ``u_gate_v``
``u_lift_h``           ``lift_horizontal``         even and odd line on one ``lift_step``, with the
                                                   shift, behind ``u_gate_h``
``u_reader``           ``line_reader``             finished lines in pixel order from the parked buffers
``u_pack``             ``pixel_pack``              offset, clip, three samples a word, word queue
=====================  ==========================  ==============================================

``lift_vertical`` and ``lift_horizontal`` each have one five-stage lifting step
(``lift_step``). Each ``hist_port`` registers the address, the write data and the
enable of its SRAM and takes the read data straight into a 64-bit flop, from which every
unit reads. The pass engine has the first claim on a port, ``dc_predict`` (only on
``u_hist2``) the second, and ``line_reader`` takes a cycle that both leave free. Both
clock gates take ``scan_en`` as test enable and are open while a picture is in synthesis,
a DC row is predicted or a group is in flight.

Window and stripe
-----------------

Stripe ``s`` synthesizes luma on the slice columns ``max(0, 15s - 1)`` to
``min(slices_x - 1, 15s + 15)``, ``n`` slices wide, and treats the window edges as picture
edges. Chroma uses the same window, except for Deslauriers-Dubuc 9/7 at depth 3, where
the LL band and level 1 of Cb and Cr span one more slice on each side that has one
(``max(0, 15s - 2)`` to ``min(slices_x - 1, 15s + 16)``). That pair reaches 22 chroma
samples from a window edge and the overlap is 16, and the reach of levels 2 and 3 alone
stays inside the overlap, so only these two chroma levels need the wider window. Every
other pair decodes exactly without it, LeGall 5/3 at depth 3 included (*Sevillana-VDEC
stream syntax and decoding*, section "Decoding by stripes"). The level 1 output is
cropped back to the ``n``-slice window before level 2 reads it.

=============  =============  ======================  ===============================
Stripe         Luma window    Chroma window, 9/7      Pixels sent a line
                              depth 3, levels 0, 1
=============  =============  ======================  ===============================
0              ``32n``        ``16n + 16``            ``min(480, width)``
1, 2           ``32n``        ``16n + 32``            ``min(480, width - 480s)``
3              ``32n``        ``16n + 16``            ``min(480, width - 1440)``
=============  =============  ======================  ===============================

The figures are those of a 1920-pixel picture, and a narrower picture clips both windows
at its last slice. A stripe with ``15s`` not below ``slices_x`` requests nothing, pulses
``synth_pic_done`` at once and sends nothing.

Work order
----------

Level ``L`` runs from 1 (coarsest) to the depth ``d``, and its band rows are
``h(L) = height >> (d - L + 1)`` high. Step ``n`` of level ``L`` takes band row ``n`` of
the level and row ``n`` of its LL input, lifts every column and makes two output rows of
the level, which are LL rows of level ``L + 1`` or, at level ``d``, two picture lines.
LeGall 5/3 makes rows ``2n - 2`` and ``2n - 1`` in step ``n`` and 9/7 rows ``2n - 4`` and
``2n - 3``, so a level has ``h(L) + 1`` or ``h(L) + 2`` steps, the last ones without a
band row. A step is one pass for each of Y, Cb and Cr, in that order.

The jobs run in a fixed order that depends only on the picture size, the depth and the
wavelet. After every job the sequencer takes the first of:

#. a residual load of LL row ``m``, while fewer than ``min(h(1), steps of level 1 + 2)``
   rows are loaded, at depths 1 and 2,
#. the next step of the finest level that can run: level ``L > 1`` can run when level
   ``L - 1`` has made the LL row of that step, or has finished and the step is one of
   the last steps without a band row; level 1 can always run, but if its LL row is not
   loaded yet, the residual load of that row comes first.

So a coarse step runs only when the finer levels have used every row it made, and two
LL rows a level are enough. At depth 3 an LL row is a whole slice row, and loading two
ahead would make the requests reach a fifth or sixth slice row while the store holds
four. Counted from the oldest slice row with a band row not yet asked for to the newest
asked for, the order spans at most these slice rows over a 1920 x 1080 picture:

======  ==========  =====
Depth   LeGall 5/3  9/7
======  ==========  =====
1       2           2
2       3           3
3       3           4
======  ==========  =====

The model computes this span and fails above four. The first version of this order
loaded two LL rows ahead at every depth, which spans six slice rows at 9/7 depth 3, and
the top-level workload run (9/7 depth 3, 1920 x 128, stream at the full ingress rate)
then stopped with the store full after 4.4 slice rows.

``synth_ctrl`` walks this order twice, once for the band requests and once for the jobs,
with the same counters. The requests run up to three bursts ahead, and a request of level
``L`` waits while a request of the same level for another row has not been received in
full.

A residual load takes the three level 0 bursts (Y, Cb, Cr) of one LL row and writes
them to the history, four values a word. ``dc_predict`` then predicts the row on its
own, while the passes go on. A level 1 step waits until its LL row is predicted.

Pass engine
-----------

A pass lifts one component of one step. It takes the window's columns in groups of four,
one group every rotation of four cycles, and one column a cycle. A group needs two band
beats, which ``synth_ctrl`` takes from a queue of four beats filled from the band
stream, and half an LL word. Even columns take the LL value and LH, odd columns HL and
HH. Every access of the pass has a fixed phase in the rotation:

=====  ================================  =========================================
Phase  Rotation of group ``g``           Later rotations
=====  ================================  =========================================
0      read E(n-1), O(n-1), LL word      
1      read E(n-2), O(n-2)               ``g + 5``: write even line word ``g - 1``
2      read E(n-3)                       ``g + 1``: write O(n); ``g + 5``: write odd
                                         line word ``g - 1``
3                                        ``g + 2``: write E(n)
=====  ================================  =========================================

E are the lifted even rows and O the raw odd rows of the level. 9/7 keeps three E rows
and two O rows a column, in rings that the step number indexes, and LeGall one of each,
overwritten in place. The LL word is read on even groups only. A flush group after the
last one lets ``lift_horizontal`` finish the row. Counted from the first cycle ``t`` of the group's
rotation:

=========  ======================================================================
Cycle      Event
=========  ======================================================================
t          E(n-1), O(n-1) and LL read requests; the requests are registered in the
           ``hist_port`` and reach the SRAM in ``t + 1``
t + 3      their words are in the capture flops, one cycle after the SRAM clocked
           them out, and go into the lane registers (E(n-2) and O(n-2) in ``t + 4``,
           E(n-3) in ``t + 5``)
t + 6      column 0 enters stage 1 of ``lift_step`` (columns 1 to 3 in the next cycles)
t + 8      E(n) of column 0 leaves stage 2; O(n) was written in ``t + 6``
t + 11     E(n) written, with the fourth column's value taken from stage 2 in that cycle
t + 11     column 0 reaches ``lift_horizontal``, which takes a column pair every two cycles
t + 21     even line word ``g - 1`` written (the odd line's word, whole a cycle later, in
           ``t + 22``)
=========  ======================================================================

Every SRAM read in the back end returns in the capture flop three cycles after the
request cycle, the same for the DC unit and the reader. E(n-3) is never used before the
lane registers take it, so its path is a flop to flop transfer.

The next pass starts seven rotations after the flush group, one rotation after the last
write of the pass, so the fixed phases of two passes never meet and the parameters of a
pass hold until its last write. A pass of ``G`` groups so takes ``G + 7`` rotations, and
passes never overlap. For 9/7 at depth 3 on an inner stripe, eight lines take four
finest steps of 293 rotations (136, 68 and 68 groups), two steps of level 2 of 157, one
step of level 1 of 93 (34, 19 and 19 groups) and 144 cycles of residual loads, about
812 cycles a line. Level 1 then waits for its LL row to be predicted, about 180 cycles
every eight lines. The model counts the same jobs and measures the waits between them.

Lifting
-------

``lift_step`` takes the raw even and odd input of a column (or, in ``lift_horizontal``, of
a column pair) and the state ``O(n-1)``, ``O(n-2)``, ``E(n-1)``, ``E(n-2)``, ``E(n-3)``, and makes the
new ``E(n)`` and the outputs, with one sum and a saturation or a shift per stage:

=====  =============================================  ====================================
Stage  9/7                                            LeGall 5/3
=====  =============================================  ====================================
1      ``a = O(n-1) + O(n) + 2``, ``b = E(n-2) +      ``a = O(n-1) + O(n) + 2``
       E(n-1)``, ``c = 8 - E(n-3)``
2      ``E(n) = sat(E - (a >> 2))``, ``t = 8b + b +   ``E(n) = sat(E - (a >> 2))``
       c``
3      ``u = t - E(n)``                               ``f = E(n-1) + E(n) + 1``
4      ``odd = sat(O(n-2) + (u >> 4))``, even out     ``odd = sat(O(n-1) + (f >> 1))``, even
       ``E(n-2)``                                     out ``E(n-1)``
5      delay                                          delay
=====  =============================================  ====================================

Stage 3 has one adder for both wavelets, which takes ``E(n)`` inverted with a carry in for
9/7. Stage 5 only keeps the outputs five stages after the input.

The edges follow the stream syntax. In the first step ``O(n-1)`` is ``O(n)``. In the
steps without a band row ``E(n)`` is ``E(n-1)``, which gives ``E(h) = E(h+1) = E(h-1)``.
In step 2 of 9/7, ``E(n-3)`` is ``E(n-2)``. The first ``lag`` steps (1 for LeGall, 2 for
9/7) output nothing. The two lines of a pass run the same step along the row, with the
state of each line in registers: the even line steps in the cycle its column pair is
whole and the odd line in the next, so each line gets a step every two cycles at most
and one ``lift_step`` serves both. The state of the line about to step is held in front,
and each step swaps the two lines' state, so the step reads it without a choice of line.
The two lines share one step count. E(n) of a line is ready two cycles after its pair
enters, in time for that line's next pair. Each output is then shifted by
``(x + 1) >> 1``, and the odd line's word is whole a cycle after the even line's. A line
word is held four cycles, and the engine writes it in the last of them.

``lift_vertical`` keeps each row of the group in a lane register that shifts down one lane
a cycle into the step. A word is loaded above the lanes of the group before, which are
still in flight, so E(n-1), O(n-1) and the band values need six lanes, E(n-2) and O(n-2)
five and E(n-3) four. The second LL pair of a word waits in a register of its own.

DC prediction
-------------

The LL rows arrive as residuals. ``dc_predict`` predicts a row in two chains, A for Y
and B for Cb and then Cr, which have equal lengths because chroma is half as wide. Each
value takes two cycles (the sum of its three neighbours and its third, then the residual
added and saturated), and the chains alternate, so the unit takes one value a cycle. With
``n`` the sum of the three neighbours plus the rounding one, the third is formed as
``((n + 98305) * 87381 >> 18) - 32768``. The biased sum lies between 2 and 196,607, below
the ``2^18 - 1`` up to which the multiply by ``(2^18 - 1) / 3`` gives the floor exactly. The
predicted row goes to the other one of two row buffers, so the level 1 passes can read the
row before it meanwhile.

The neighbours other than the left one are chosen, and the row-above pair summed with the
rounding one and the bias, a cycle before stage 1. A chain predicts a value in the cycle
that it chooses the next column, so the left value of that column, or the edge value of a
first column, is registered in that cycle, and the loop holds only the sum with the left
value and the multiply. At the picture edge and in the top row, where the prediction is a
neighbour as it is, that neighbour is chosen beside the loop and takes the place of the
product in the residual's add.

Each chain's residual and row-above words are loaded as they arrive. A word of chain A
comes in while lanes 2 and 3 of the word before still wait, and a residual word of chain B
while lane 3 waits, so the last lane is kept aside as the word is replaced. A predicted
word waits for its write slot with only lanes 0 and 1 of the next word beside it, because
lane 2 comes in the cycle of the write at the earliest.

The unit works in rotations of eight cycles. In rotation ``r`` each chain reads its
residual and row-above words ``r``, predicts word ``r - 1`` and writes word ``r - 2``:

=====  ===============================
Phase  Access on ``u_hist2``
=====  ===============================
0, 4   pass LL read, or residual write
1      chain A residual read
2      chain A row-above read
3      chain B residual read
5      chain B row-above read
6      chain A write
7      chain B write
=====  ===============================

A rotation is skipped as a whole when the edge value for the first word of a row has
not arrived, or when it would produce a value for the east while ``dc_out_ready`` is low.
Every component row of the DC and LL regions starts on a word of its own, so a chroma
DC row of 34 or 38 values at 9/7 depth 3 ends in a part word, and chain B starts Cr on
the next word. The row takes as many rotations as the longer chain, and the shorter one
waits, idle, for the other.

The first column of stripes 1 to 3 predicts from the value of the column left of the
window (the wide chroma window at 9/7 depth 3), which the west partition sends on
``dc_in_``, and from the one it sent for the row above. Stripe 0 uses the picture edge.
The value of the column left of the east neighbour's window goes out on ``dc_out_`` as it
is predicted, if that neighbour has pixels in the picture. Counted in LL columns of the
sender's own window, that column is:

=============  ======================  =============================================
Stripe         Luma                    Chroma
=============  ======================  =============================================
0              ``14 (32 >> d) - 1``    ``14 (16 >> d) - 1``, and 25 at 9/7 depth 3
1, 2           ``15 (32 >> d) - 1``    ``15 (16 >> d) - 1``
=============  ======================  =============================================

The chain timing sends the values of each LL row in the order Cb, Y, Cr, and the
receiver takes Cb and Y at the start of the row and Cr when chain B reaches it. The
receive queue holds 16 values, and ``dc_in_ready`` falls in the cycle after 12 are queued:
four more can still arrive, because ``dc_in_ready`` and the west's ``dc_out_ready`` and
``dc_out_valid`` are registers and each value waits a cycle in the input register. Its
even and odd places are two banks, so that the two values taken at the start of a row
come one from each. An abort empties the queue and drops the values that arrive in the
two cycles after it.

Output
------

The finest level writes its two lines into a parked buffer (``PA`` in ``u_hist3`` for
even output steps, ``PB`` in ``u_hist4`` for odd ones), only the words of the stripe
itself. A finest step waits while its buffer is still being read. ``line_reader`` reads
a full buffer line by line in blocks of four words (Cb, Y, Cr, Y, eight pixels), on
whatever cycles the passes leave that SRAM free, and hands four quads a block to
``pixel_pack``. A block starts only if its six words and those of the blocks in flight fit
the 16-word queue of ``pixel_pack``, and only once the block before it hands out its quads,
because the four words of a block stay in the reader's registers until then. The reader
keeps them as 10-bit samples, saturated to -512 to 511 as they arrive, which the packer's
clip maps to the same codes. A block so takes seven cycles at least, 2.3 samples a cycle.
``pixel_pack`` adds 512, clips to 0 to 1023 and packs three samples a word, with the line
and picture flags, in the cycle that a quad comes. Three quads make four words, so every
word lands on the place of a four-word group that its format belongs to, and only the
first word of a group has flag bits.

History map
-----------

The map is fixed for a luma window of 17 slices and a chroma window of 19. Levels are
counted from the finest (``k = d - L``), so that a region serves the same width at every
depth. A row of level ``k`` holds Y, Cb and Cr in that order.

==========  =========  ============  ===========================================
Macro       Words      Region        Content
==========  =========  ============  ===========================================
u_hist0     0-815      E0            three E rows of the finest level, 272 words each
u_hist0     816-959    O2            two O rows of level ``k = 2``, 72 words each
u_hist1     0-543      O0            two O rows of the finest level
u_hist1     544-951    E1            three E rows of level ``k = 1``, 136 words each
u_hist2     0-543      DC            two residual and two predicted LL rows, 136 words each
u_hist3     0-479      PA            parked lines of even output steps, 240 words a line
u_hist3     480-751    LL0           two LL rows for the finest level, 136 words each
u_hist3     752-887    LL1           two LL rows for level ``k = 1``, 68 words each
u_hist4     0-479      PB            parked lines of odd output steps
u_hist4     480-751    O1            two O rows of level ``k = 1``
u_hist4     752-967    E2            three E rows of level ``k = 2``
==========  =========  ============  ===========================================

Each pass kind finds its E ring, its O ring, its LL input and its output on different
SRAMs, or on the same SRAM only where their phases differ:

===========  ========  ========  ==================  ==============
Pass         E ring    O ring    LL input            Output
===========  ========  ========  ==================  ==============
``k = 0``    u_hist0   u_hist1   LL0, DC at depth 1  PA or PB
``k = 1``    u_hist1   u_hist4   LL1, DC at depth 2  LL0 (u_hist3)
``k = 2``    u_hist4   u_hist0   DC                  LL1 (u_hist3)
===========  ========  ========  ==================  ==============

``u_hist2`` carries the DC unit alone, whose chains use six of every eight cycles, and
the LL reads of the coarsest pass fall on the other two. The reader takes the free cycles
of ``u_hist3`` or ``u_hist4``.

Why five SRAMs
~~~~~~~~~~~~~~

The requirements plan one history SRAM a partition, and the first back end fitted LeGall
5/3 at depth 1 only into it. Five are needed for the whole envelope at one sample a cycle:

- The state of 9/7 at depth 3 is five rows a column for 1,920 columns (1,088, 544 and
  288 over the three levels, the last with the wide chroma window), 2,400 words, more
  than two SRAMs hold.
- The finest pass makes seven state accesses, two output writes and half an LL read in
  every four cycles, so its E ring, O ring and output need three different SRAMs.
- The DC prediction must run beside the passes to keep one sample a cycle at depth 1
  (544 values a row, one row every two lines), and its two chains use six of every eight
  cycles of their SRAM.
- The parked lines of two steps (960 words) do not fit one SRAM with anything else.

Without the DC SRAM, the state, LL rows and parked lines of 9/7 at depth 3 come to 3,768
words against 3,072 in three SRAMs, so four cannot hold them under this schedule. Each
macro is 784.48 x 336.46 um (0.264 mm2). The five take 1.320 mm2 a partition, 1.056 mm2
more than the one of the first layouts, and 5.28 mm2 over the four partitions. With the
five coefficient SRAMs of the store a partition holds ten macros, so the outline of
*Sevillana-VDEC implementation plan*, section "Floorplan", grows with the next floorplan.

Schedule model
--------------

``model/synth_schedule.py`` simulates the back end cycle by cycle with the job order, the
pass rotation, the DC rotation, the reader and a store that sends a beat a cycle when
asked. Every history access goes through one function that raises an error when an SRAM
is taken twice in a cycle or an address falls outside its region. With data replay it
keeps the words themselves, runs the lifting steps on what it reads and compares every
sample and every ``dc_out`` value with ``model/vc2.py``.

=========================================================  ======================================
Run                                                        Result
=========================================================  ======================================
replay, six pairs, stripes 0, 1 and 3 of 1920 x 48,        every sample and edge value equal
stripe 1 of 576 x 48, stripe 0 of 96 x 48
replay, three pictures back to back (9/7 depth 3,          equal
LeGall depth 1, 9/7 depth 2)
replay, 9/7 depth 3 aborted at cycle 15,000, then          equal before and after the abort
LeGall depth 2
replay with 30% band gaps, ``pix_ready`` low 40%,          equal
``dc_out_ready`` low 30% (9/7 depth 3, LeGall depth 1)
count, six pairs, stripes 0 and 1 of 1920 x 1080           see below
``--fault slot`` (O write moved to phase 0)                fails: an SRAM taken twice
``--fault region`` (E2 eight words short)                  fails: region overflow
``--fault data`` (the clamp of step 2 left out)            fails: samples differ
=========================================================  ======================================

========================  ======  =======  =======  =======  =======  =======  ===========  ========
Pair                      Stripe  hist0    hist1    hist2    hist3    hist4    Cycles a     Samples
                                                                               line         a cycle
========================  ======  =======  =======  =======  =======  =======  ===========  ========
LeGall 5/3, depth 1       0       268      268      542      480      480      810.7        1.263
LeGall 5/3, depth 1       1       272      272      544      480      480      858.6        1.267
LeGall 5/3, depth 2       0       268      678      526      750      614      766.6        1.336
LeGall 5/3, depth 2       1       272      680      527      752      616      810.4        1.342
LeGall 5/3, depth 3       0       885      678      518      887      821      778.4        1.315
LeGall 5/3, depth 3       1       886      680      519      888      822      824.3        1.320
9/7, depth 1              0       812      540      542      480      480      810.2        1.264
9/7, depth 1              1       816      544      544      480      480      858.1        1.268
9/7, depth 2              0       812      950      526      750      750      765.5        1.338
9/7, depth 2              1       816      952      527      752      752      809.3        1.344
9/7, depth 3              0       958      950      519      887      966      780.9        1.311
9/7, depth 3              1       960      952      520      888      968      827.6        1.315
========================  ======  =======  =======  =======  =======  =======  ===========  ========

The columns ``hist0`` to ``hist4`` are the peak words of each SRAM. The accesses a cycle
of the busiest SRAM are 0.68 (``u_hist0``, 9/7 at depth 3), and of ``u_hist2`` 0.39 at
depth 1. A line of an inner stripe takes 809 to 859 cycles, against 1,088 at one sample a
cycle and the 1,525 of a 1080p60 line, because the pass engine lifts two samples a cycle
(one column of two rows), less the pass tails, the residual loads and the waits for
predicted LL rows.

The peak is the highest word used plus one. The history reaches 968 words of a macro at
most (9/7 at depth 3), and no cycle has more than one access on any macro.
``python3 model/history_map.py`` adds up the same peaks from the map alone, without the
cycle run, and gives the figures of stripe 1 above. The window
samples of a line are 1,088 for an inner stripe and 1,024 for stripe 0, and a line is
timed from the first sample of line 4 to that of the last line. The run over the twelve
whole pictures takes about five minutes.

Verification
------------

``tools/back_unit.sh`` runs ``tb/unit/synth_tb.sv`` in the simulator with a stand-in for the
store (``tb/unit/synth_store.sv``), which serves each requested band row from a file, a
beat a cycle when asked or with random gaps. ``tb/unit/synth_vectors.py`` draws the bands
with ``model/synth_schedule.py`` (random values, 1% of them at the 16-bit limits, small DC
residuals), synthesizes the whole picture with ``model/vc2.py`` and packs the stripe. The
bench compares every ``pix_`` word and every ``dc_out_`` value, sends the west edge values on
``dc_in_`` in the order Cb, Y, Cr, and lowers ``pix_ready`` and ``dc_out_ready`` at random. The
stand-in checks that the rows of each component and level come in order, that a level's
next row is not asked for while its row before is still waiting or being sent, and that
``synth_pic_done`` comes when every requested row has been sent. An abort drops the rest
of the first picture, and the second must follow whole.

====================  =========================================  ======  =========================  ======  ===========
Case                  Pictures                                   Stripe  Gaps, stalls               Result  Line cycles
====================  =========================================  ======  =========================  ======  ===========
legall_1_inner        1920 x 16 LeGall depth 1                   1       none                       pass    721.1
legall_2_left         1920 x 32 LeGall depth 2                   0       20%, 20%, ``dc_out`` 20%   pass    719.3
legall_3_right        1920 x 32 LeGall depth 3                   3       10%, 10%                   pass    718.5
dd_1_inner_stalls     1920 x 24 9/7 depth 1                      2       30%, 40%, ``dc_out`` 30%   pass    831.2
dd_2_right            1920 x 32 9/7 depth 2                      3       none                       pass    670.2
dd_3_inner            1920 x 64 9/7 depth 3                      1       none                       pass    771.0
dd_3_left_stalls      1920 x 32 9/7 depth 3                      0       30%, 40%, ``dc_out`` 30%   pass    679.2
change                1920 x 32 9/7 d3, 1920 x 16 LeGall d1,     1       10%, 10%                   pass    846.4
                      960 x 24 9/7 d2
abort_dd_3            1920 x 48 9/7 d3, aborted at cycle         1       10%, 20%                   pass    935.3
                      15,000, then 1920 x 16 LeGall d2
narrow                576 x 16 9/7 d3, 672 x 16 LeGall d3        1       50%, 10%                   pass    367.4
stripe_outside        384 x 16 9/7 d2 (no pixels), 672 x 16      1       10%, none                  pass    305.5
                      9/7 d1
smallest              96 x 16 9/7 depth 3                        0       none, 60%                  pass    167.5
tall_1080             576 x 1080 9/7 depth 3                     1       10%, 10%                   pass    256.8
====================  =========================================  ======  =========================  ======  ===========

The results and line cycles are those of ``tools/back_unit.sh`` on commit 05e6928. The line
cycles are the mean between the first word of line 4 and that of the last line. On the
commit that first listed them, the same thirteen cases also passed in Verilator with
assertions on, built once in 15 seconds and each run in 0.2 to 2.0 seconds (``tall_1080``
the longest). The script runs them in the simulator that ``tools/`` names.

The inner 1920-wide stripe of 9/7 at depth 3 with no gaps or stalls (``dd_3_inner``) takes
771.0 cycles a line, 1.411 window samples a cycle, against the 827.6 that the model gives
over a whole 1080-line picture, whose coarse levels run throughout while the 64-line
case ends with finest steps alone. The tall case takes band rows past 255, whose requests
carry only the low eight bits.

The partition's bench (``signoff run signoff/vdec_stripe.toml --only bench``) runs the
top-level testbench twelve times around the partition's RTL with the real store, each run
checked bit-exact against the reference model. On commit 05e6928 all twelve runs pass, the
workload (9/7 depth 3, 1920 x 128, full ingress rate) at 1,336 cycles a line against the
limit of 1,525.

The bench was seen to fail with one ``dc_out`` value off by one (``edge value 5: got febb,
expected febc``) and with the 9/7 clamp of step 2 taking zero instead of ``E(n-2)`` (word
320 differs). Leaving that clamp out altogether changed no word of ``dd_3_inner``, so that
case alone does not show the clamp is needed; the reason was not traced. It also failed
with lane 3 of a luma DC word taken from the new word instead of the one kept aside
(``edge value 1: got fee4, expected fed5``), and with the reader's saturation one code
inside its limits (``legall_1_inner`` and ``dd_3_inner`` both fail). These unit runs do not
cover the real store, which the top-level bench above does, or scan. Three of the
cases also run on the synthesized netlist (see `Synthesis`_).

``tools/stripe_unit.sh`` runs ``tb/unit/stripe_dc_tb.sv`` with the whole partition, the
real store included, on stripes 1 to 3 of a 1920 x 24 LeGall depth-1 picture, whose slices
``tb/unit/stripe_dc_vectors.py`` encodes and whose words and edge values it takes from the
reference model. The west sends its 36 edge values from reset, 200 cycles ahead of the
slices, in every cycle two after one with ``dc_in_ready`` high, the latest that registered
ports allow, so that the queue fills to 16. The bench compares every ``pix_`` word and
``dc_out_`` value, and ``queue_bound`` must hold.

Latency bound
-------------

The requirements bound the time from a coefficient's read to the FIFO write at 32
cycles, so that the composer can drain the four stripes in lockstep. A line-based
synthesis cannot hold that from the store's read: a line needs the band rows of Y, Cb
and Cr, which the store sends as separate bursts, and the lines of a step leave only
after its Cr pass. At depth 1 on an inner stripe the first luma coefficient of a step is
read at least 544 + 272 pass columns, so 816 cycles, before the parked buffer of its
lines is whole. This is a departure from the requirements, and the bound is held in two
parts instead.

From the cycle in which ``line_reader`` issues the read of the last parked word that a
``pix_`` word depends on, to the cycle in which that word is on ``pix_data``, at most 30
cycles pass while ``pix_ready`` stays high. The boundary register at the top and the FIFO
write take the other two. The assertion ``latency_bound`` in ``pixel_pack`` checks it
with the read cycle carried along with each quad.

A parked line pair starts out, its first quad handed to ``pixel_pack``, within 512 cycles
of its buffer filling while the queue of ``pixel_pack`` has room for a block (assertion
``line_start_bound`` in ``line_reader``). Only the passes of level ``k = 2`` take every cycle
of ``u_hist4``, for at most three passes of 9/7 at depth 3 (about 380 cycles). The unit runs
saw 140 cycles at most. The buffer fills seven rotations after the last beat of the step's
Cr row. So every partition sends a line pair within about 560 cycles of its last band
beat, and the spread between the four partitions is that of their band rows plus this
figure, against the 3.2 stripe lines (about 4,900 cycles at 1080p60) that each output FIFO
holds. The top's composer and bench must check that spread, which the partition cannot
see.

Synthesis
---------

``make synth THREADS=3`` synthesizes the whole partition with every register kept as
written and the module hierarchy kept, and ``build/vdec_stripe/reports/unit_cells.txt``
gives the cells of each instance. The figures below are those of that run on commit
05e6928, against the same run on a0fcaa6, the commit before the area changes listed after
the table. Cells include buffers. The registers are counted in the netlist.

==========================================  ========  =======  =========  ==========
Unit                                        a0fcaa6   Cells    Registers  Area (um2)
==========================================  ========  =======  =========  ==========
``dc_predict``                              6,356     5,271    1,143      92,795
``lift_vertical`` with its ``lift_step``    4,705     3,362    1,011      70,794
``synth_ctrl``                              5,059     5,044    814        78,834
``pixel_pack``                              3,234     2,002    522        37,858
``lift_horizontal`` with its ``lift_step``  3,065     2,788    747        55,044
``hist_port``, five (``u_port0..4``)         2,593     1,956    700        45,253
``line_reader``                             1,141     889      212        16,370
top, reset, clock gates, SRAM ties          2,552     2,191    260        29,825
total                                       28,705    23,503   5,409      426,773
==========================================  ========  =======  =========  ==========

The partition's size is held to 54,000 cells with buffers and ties set aside, and the
back end's share of that is 24,000. Without buffers and ties the units above come to
21,814 cells, against 26,433 on a0fcaa6. The whole partition has 60,302 cells, 3,746 of
them buffers and two ties, so 56,554 count, against 61,278 on a0fcaa6. The store's
figures did not change beyond the run-to-run spread of about 1% that any change of the
netlist brings, and the back end's own figures move by up to 100 cells in the same way.

These changes made the difference, with no change of function or of the schedule (cells
without buffers, rounded):

- every lane register of ``lift_vertical`` loads its word from the capture flop as it
  arrives, above the lanes still in flight, instead of through a holding register
  (1,100 cells),
- ``pixel_pack`` gives each queue place the one word format that its place allows, and
  packs a quad in the cycle it comes (750 cells),
- the DC unit loads its row words as they arrive and keeps only the late lanes aside, its
  edge queue is two banks, and its divide by three takes an 18-bit bias and the constant
  ``(2^18 - 1) / 3`` (1,000 cells),
- each ``hist_port`` loads its address and write data in every cycle without holding them,
  and gets its unused write data inputs tied to the used ones (600 cells),
- ``synth_ctrl`` forms each ring address once a phase from the phase's slot and group,
  writes each residual lane in place and derives the step totals (350 cells, mostly in the
  top, where synthesis places the port address logic),
- ``line_reader`` keeps its block words as 10-bit samples (400 cells with the packer's
  clip, which then sees the narrower range),
- ``lift_step`` adds the far tap in stage 2 and folds the 9/7 subtraction and the LeGall
  sum into one stage 3 adder, and ``lift_horizontal`` shares the step count of its two
  lines and swaps their state instead of choosing it (350 cells).

The largest items left are the edge queue of ``dc_predict`` (256 registers, whose depth of
16 the interface sets), the lane registers of ``lift_vertical``, the word queue of
``pixel_pack`` with its 16-way read choice (about 450 cells, placed in the top), the beat
queue of ``synth_ctrl`` with the group's beats, and the 140 registers of each
``hist_port``, which the SRAM timing needs.

By the estimate of the same run the latest back-end path is the DC prediction's loop, met
with 0.231 ns to spare (0.090 ns on a0fcaa6), and the partition's latest is in the store
(0.211 ns). The loop runs from the registered left value through the sum and the multiply
into the prediction register. The DC unit's row geometry (``dc_luma_words`` to
``east_chroma``) is registered in ``synth_ctrl``, because it took the configuration through
the DC rotation logic into the edge queue count, which met the clock by 0.03 ns in the run
of ``tools/back_gate.sh`` on 7566320.

``tools/back_gate.sh`` synthesizes ``vdec_stripe`` with the store as a black box against
``constraints/vdec_stripe_func.sdc`` at the slow corner and 9.708 ns, on four threads, and
runs three unit cases on the netlist in the simulator with the kit's cell and SRAM models.
On commit 05e6928 it gives 23,076 cells, 5,409 of them registers, and estimates that the
clock is met with 0.34 ns to spare, the latest path ending in the DC loop's left value
register. The run takes about a minute, and all three netlist cases pass (``dd_3_inner``
on 1920 x 16, a LeGall depth 1 stripe with 30% gaps and 40% stalls, and an abort followed
by a change of wavelet and depth).

Abort
-----

``slc_abort`` reaches the back end as ``abort`` one cycle after the port, and from that
cycle no ``pix_`` word and no ``dc_out_`` value leaves. In the next cycle the back end is
idle, with these cleared: the job walkers, the request in flight and the outstanding
bursts, the beat queue, the group records of the pass engine and every write they would
issue, the valid bits of the three ``lift_step`` pipelines and of the lanes, the residual
loader, the DC row in hand with its pending writes and its edge queue (values arriving in
the two cycles after the abort are dropped), both parked buffer flags, the reader with its
reads in flight and the quads it holds, and the word queue of ``pixel_pack``. The history
contents are left as they are, because every word is written before it is read in a new
picture. The unit case ``abort_dd_3`` and a replay run of the cycle model abort a 9/7 depth 3
picture in its middle and check that no word of it follows and that the next picture,
LeGall 5/3 at depth 2, is whole. The model's run fails, with no progress, when the abort
leaves the parked buffer flags set.

Front-end contract
------------------

The back end relies on these points of the store's band interface:

- a band row arrives as one burst of exactly the window's band width, ending with ``band_last``,
- for 9/7 at depth 3, Cb and Cr rows of levels 0 and 1 span the wide chroma window of
  `Window and stripe`_, one slice more on each side that has one. This is a change of the
  band interface. It needs the dealer to send each inner partition the slice beyond its
  overlap on each side, and the store to keep that slice's chroma part and decode only
  these two levels of it.
- level-0 rows carry the LL residual, before the DC prediction,
- requests are issued in the job order above, up to three bursts ahead, and a request of
  a level waits while a request of the same level for another row is still being
  received, so a request for row ``r + 1`` of a part frees row ``r`` only after it was sent,
- the requests span at most four slice rows (9/7 at depth 3), as `Work order`_ lists,
- the store holds ``synth_width``, ``synth_height``, ``synth_wavelet`` and ``synth_depth`` from
  the rise of ``synth_pic_valid`` until ``synth_pic_done``. The back end copies them in the
  first cycle in which it is idle with ``synth_pic_valid`` high, which is after the
  previous picture's last job, and ignores ``synth_pic_valid`` until it has seen it fall
  after its own ``synth_pic_done``,
- ``synth_pic_done`` is pulsed once the last beat of the picture's last band row is in,
  and ``synth_pic_valid`` falls after it and rises again for the next picture,
- ``band_req_row`` is eight bits wide, so rows 256 and above go out as their low eight bits
  and the store counts rows per level itself.

The passes take two beats every four cycles and a residual load one beat a cycle, so the
back end needs a beat in about two cycles on average (see the store's section
"Throughput").
