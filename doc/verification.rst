Sevillana-VDEC verification
===========================

The top level ``vdec`` is verified by one self-checking testbench, ``vdec_tb`` in
``tb/vdec_tb.sv``, written from *Sevillana-VDEC interface* and *Sevillana-VDEC stream
syntax and decoding* without reference to the RTL. The bench drives a stream case into
the AXI4-Stream port, compares every video word with the output of the reference model,
counts ``vid_error`` pulses and applies each reset alone in mid-traffic. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and every mismatch is printed with
its time, picture, line and word.

Testbench structure
-------------------

The bench runs the four clocks from its own generators with fixed phase offsets drawn
from the seed. ``core_clk`` takes its period from ``+period_ns`` (9.708 ns by default),
``rx_clk`` runs at 16.0 ns and ``vid_clk`` at 13.468 ns, or at 13.481 ns in the
``vid_slow`` run. ``scan_clk`` is left stopped, and ``scan_mode``, ``scan_en`` and
``scan_in`` are held low. All three resets are asserted low from time zero and released
in an order drawn from the seed.

The stream driver offers one word per ``rx_clk`` cycle from ``NAME.stream.hex``. It
holds a word and its ``s_axis_tlast`` until the handshake, and it offers a word in the
first cycle after every reset release. It can pace the stream (five words in eight
cycles, the 2:1 rate of 1080p60), trickle it (one word in sixteen cycles, which keeps the
ingress FIFO empty) or hold it at a data unit boundary.

The video checker splits ``NAME.video.hex`` into pictures at each word with the frame
flag and into lines at each word with the line flag. It then checks every ``vid_clk``
cycle against these rules:

* every valid word equals the expected word, flags included,
* a line is one burst of exactly the expected number of words with ``vid_valid`` high in
  every cycle,
* ``vid_valid`` is low in the cycle before every line start,
* a picture is output in full unless a reset allows it to be cut or dropped,
* ``vid_error`` pulses exactly as often as the case expects (each cycle high counts as
  one pulse), and a pulse beyond that count fails the run when it occurs.

Assertions check the output relations (``vid_frame`` only with ``vid_line``, ``vid_line``
only with ``vid_valid``), that no control output is unknown after reset, and that the
driver keeps an offered word stable until it is accepted. A run ends when the whole
stream is accepted and every picture that must appear has appeared, followed by 10 us
in which nothing more may appear. A run fails when no word moves for 300 us and when the
simulation time passes a limit derived from the case size.

Runs
----

Each run is one plusargs entry of ``design.json``. A run uses the case of its own name
unless the table gives another, ``+case=NAME`` overrides the case and ``+seed=N`` changes
the phases and reset times. Every picture of a supported wavelet and depth is compared
word for word, so a run fails on a picture that is dropped or decoded wrongly.

===============  ===============  ================================================================
Run              Case             Checks
===============  ===============  ================================================================
workload         workload         9/7 depth 3 at the full ingress rate, bit-exact, prints
                                  ``FIGURE line_cycles N`` and fails above 1,525. Its activity
                                  gives power.
paced            paced            9/7 depth 3, stream paced at five words in eight cycles, every
                                  line one unbroken burst, every word compared
wavelets         wavelets         full rate, bit-exact, the wavelet changes at every picture
chroma           chroma           9/7 depth 3 at full rate, bit-exact across x = 480, 960 and 1440
config_change    config_change    full rate, bit-exact, wavelet, depth, width or matrix change at
                                  every picture, line lengths follow each picture's width
reset_core       resets           three ``core_rst_n`` events in 9/7 depth 3 pictures, see below
reset_rx         resets           three ``rx_rst_n`` events
reset_vid        resets           three ``vid_rst_n`` events
reset_short      shapes           the case twice, each offered from the first ``rx_clk`` edge
                                  after a ``core_rst_n`` event with the block idle: 1 to 12 ns
                                  between two ``rx_clk`` edges, then 20 to 620 ns with
                                  ``rx_clk`` stopped. Every word accepted once, pictures 96 and
                                  288 pixels wide and up to 136 lines bit-exact, one error
                                  pulse for each asymmetric picture, a unit ended by its
                                  offset alone
vid_slow         corrupt          ``vid_clk`` at 74.176 MHz, bit-exact
corrupt          corrupt          oversized ``slice_y_length``, bit-exact, no error pulse
truncated        truncated        the cut 9/7 depth 3 picture output in full with one error
                                  pulse, the next picture bit-exact, then 96 x 16 units cut
                                  inside header fields by ``s_axis_tlast`` or short of their
                                  syntax by ``next_parse_offset``, and a slice byte ratio
                                  whose terms saturate, one pulse for each cut or dropped
                                  picture and the units after them bit-exact
===============  ===============  ================================================================

Every pair of wavelet and depth is decoded in at least one run at 1920 pixels wide, from a
picture at least as tall as the vertical reach of the pair, and is followed by a picture
of another pair at the full ingress rate:

=====================  =====  =====================  ============================================
Wavelet                Depth  1920 wide              Followed by
=====================  =====  =====================  ============================================
LeGall 5/3             1      wavelets (16 lines)    9/7 depth 2 (wavelets), LeGall 5/3 depth 3
                                                     (config_change)
LeGall 5/3             2      wavelets (16 lines)    9/7 depth 3 (wavelets)
LeGall 5/3             3      wavelets (16 lines)    9/7 depth 1 (wavelets), 9/7 depth 3
                                                     (config_change)
Deslauriers-Dubuc 9/7  1      wavelets (16 lines)    LeGall 5/3 depth 2 (wavelets)
Deslauriers-Dubuc 9/7  2      wavelets (16 lines)    LeGall 5/3 depth 3 (wavelets), 9/7 depth 1
                                                     (config_change)
Deslauriers-Dubuc 9/7  3      workload (128 lines),  9/7 depth 2 (config_change)
                              paced, chroma and
                              truncated (24 lines)
=====================  =====  =====================  ============================================

Throughput figure
-----------------

The workload run decodes the throughput picture of the plan: 1920 x 128 in 9/7 at depth 3
with 32 x 8 slices at 2:1, sent at the full ingress rate. ``FIGURE line_cycles N`` is the
mean number of ``core_clk`` cycles per output line, from the start of line 32 (the first
line of slice row 4) to the start of the last line, as seen at the video output. The
first four slice rows are left out because their timing includes the start of the
picture. The run fails if those lines are never seen, and also if the figure is above
1,525, the line time of 1080p60 at 103 MHz (*Sevillana-VDEC implementation plan*, section
Throughput).

``FIGURE samples_per_cycle_stripeN X`` (N from 0 to 3) is the rate at which each partition
delivers samples on its ``pix_`` port over the same lines of the same picture, taken at
that port: from the word that starts stripe line 32 to the word that starts the last
line. It is three times the number of words with ``pix_valid`` high, divided by the
number of ``core_clk`` cycles in which ``pix_ready`` was high. Every word with
``pix_valid`` high counts as taken, because the output FIFO lowers ``pix_ready`` early
enough to take the words in flight (*Sevillana-VDEC interface*, section "Partition
ports"). A 480-pixel stripe line is 320 words, so each partition delivers 91,200 samples in
the 95 lines of the window. Note that the figure counts the 960 samples of a stripe line,
not the 1,088 that an inner partition reconstructs for its window, and that cycles in
which a partition waits for slices or for the LL edge values of its west neighbour count
when ``pix_ready`` is high.

The requirements ask for one reconstructed sample per core cycle in each partition, but
the specification sets no bar on this figure, so the run prints it and does not fail on
it. The sign-off bench may only use the ports of ``vdec``, so the figure comes from the
monitor ``stripe_rate`` in ``tb/stripe_rate.sv``, which is bound into every
``vdec_stripe`` in a simulator run of the workload and is not part of the sign-off runs::

   python3 tools/run_bench.py workload --extra tb/stripe_rate.sv

The monitor takes the stripe index from ``cfg_stripe`` and the picture height from
``cfg_height`` at the first beat with ``slc_pic``. It ends the run with an error if a
partition never shows both lines.

Reset runs
----------

The runs reset_core, reset_rx and reset_vid each apply up to three events of one reset.
The first is made with ``vid_clk`` stopped from the start, so that the video FIFO, the
output FIFOs and the partitions back up behind picture 0. The second is made after 32
words of trickle (the ingress FIFO empty) and the third at the full rate (the ingress FIFO
partly full). Each ``core_rst_n`` and ``rx_rst_n`` event is asserted at a random word
inside a picture data unit and a random phase, lasts 150 to 600 ns and ends at a random
phase. The driver then offers the first word of the next sequence header, either held
through the reset (first and third events) or raised in the first cycle after release
(second event). Each ``vid_rst_n`` event is asserted with ``vid_clk`` stopped, between two
pictures, or a quarter to half way through a picture.

The checks follow the section *Resets* of the interface:

===============  ==================================  ==================================================  ======
Reset            Ports                               Pictures                                            Errors
===============  ==================================  ==================================================  ======
``core_rst_n``   No handshake while it is asserted.  Every picture not yet output in full may be cut or  none
                 The word offered after release is   lost, and only the line in progress may be cut.
                 accepted once, within 256 cycles.   The picture after the next sequence header is
                                                     output in full.
``rx_rst_n``     As for ``core_rst_n``.              Pictures accepted before the one in progress are    one
                                                     output in full. The one in progress may be lost or
                                                     may end at a line end. The picture after the next
                                                     sequence header is output in full.
``vid_rst_n``    ``vid_valid`` is low while it is    The picture being sent, or the next one if none     none
                 asserted.                           is, may be cut or lost. Output restarts with a
                                                     frame word, and every later picture is output in
                                                     full.
===============  ==================================  ==================================================  ======

A picture counts as being dealt when at least 64 of its words were accepted before the
reset, because the ingress FIFO (16 words, see *Sevillana-VDEC implementation plan*,
section Units), its input registers and the picture header hold fewer words than that.
Where the reset falls closer to the start of a picture, the picture before it may also be
lost and the error pulse is counted as zero or one.

Test cases
----------

The cases in ``tests/cases`` are generated by ``model/make_cases.py`` from the encoder
and the reference decoder in ``model/``, and the folder's own README lists their
contents. Each case is a stream file (``NAME.stream.hex``, one word a line with
``s_axis_tlast`` in bit 32), the expected video (``NAME.video.hex``, one word a line with
``vid_frame`` in bit 41 and ``vid_line`` in bit 40) and ``NAME.meta`` with the word
counts and the expected number of error pulses. The bench checks that the loaded files
agree with the word counts of the meta file. A picture outside the supported envelope,
such as an asymmetric transform, is expected as no video and one error pulse. The
expected output therefore follows the model's envelope at generation time, which holds
both wavelets at depths 1 to 3.

Running the bench
-----------------

Sign-off runs the bench in Verilator once per plusargs entry of ``design.json``, with
``+period_ns`` appended::

   signoff run signoff/vdec.toml --only design,bench

The configuration names the routed partition netlist as the model of ``vdec_stripe``, and
the check stops with an error while that file has not been built. A copy of the
configuration without that line runs the bench on the RTL of both levels.

The same runs in the simulator, with the kit's cell and SRAM models, are made by
``python3 tools/run_bench.py [RUN ...]``, which writes one log per run under
``build/tb/``. ``tools/README.rst`` names the simulator.

Readings of the specification
-----------------------------

The specification leaves these points open. The bench tests the reading given here.

#. A core reset says nothing of ``vid_error``. The bench expects no pulse for pictures
   lost to it, and none for a picture cut by a video reset.
#. A video reset resets the output registers, so it cuts the line being sent, which the
   bench allows although the interface names the cut only for a core reset.
#. "The next picture after the release" is read as the first picture whose first line the
   composer starts after the video FIFO reopens. The bench therefore allows the picture
   being sent at the assertion to be lost or, when no picture is being sent, the next one.
#. Whether a picture is being dealt cannot be seen at the ports. The bench uses the
   64-word rule above.
#. After a core or ingress reset the bench resumes the stream at the next sequence header
   and does not send the rest of the interrupted data unit.
#. Two pictures dropped back to back could pulse ``vid_error`` in two consecutive cycles.
   The bench counts cycles, not rising edges.
#. ``scan_out`` is not checked. It is low in RTL, but in a netlist with stitched chains
   it carries the last flop of each chain even with ``scan_en`` low.

Results
-------

The runs were made with seed 1 on the RTL of the whole envelope (three parsers, six
coefficient and five history SRAMs a partition), by the bench check of the partition's
sign-off run of 62c422d, in Verilator (55 s of runs). Every run
passes, and every picture that a run expects is compared word for word.

===============  ======  ===========  ==============================================================
Run              Result  End          Outcome
===============  ======  ===========  ==============================================================
workload         pass    2,091.6 us   9/7 depth 3, 1920 x 128, ``FIGURE line_cycles 1336``
paced            pass    775.6 us     9/7 depth 3 paced at 1080p60, every line one burst
wavelets         pass    1,272.6 us   6 of 6 pictures, every pair but 9/7 depth 3 at 1920 wide
chroma           pass    988.6 us     2 of 2 pictures, 9/7 depth 3 with chroma detail at the seams
config_change    pass    1,098.6 us   5 of 5 pictures, a new pair, size and matrix each time
reset_core       pass    1,113.9 us   2 of 6 pictures whole, the rest cut by the three events
reset_rx         pass    1,108.6 us   3 of 6 pictures whole, 3 error pulses as expected
reset_vid        pass    1,380.1 us   4 of 6 pictures whole
reset_short      pass    869.9 us     6 of 6 pictures, 4 error pulses, every word accepted once
vid_slow         pass    404.6 us     2 of 2 pictures at 74.176 MHz
corrupt          pass    404.6 us     2 of 2 pictures, no error pulse
truncated        pass    1,244.6 us   9 of 9 pictures, 5 error pulses (four cut pictures and the
                                      saturated ratio)
===============  ======  ===========  ==============================================================

The workload run in the simulator with the stripe monitor bound in
(``tools/run_bench.py workload --extra tb/stripe_rate.sv``) gives ``line_cycles`` 1,336 and
2.137 to 2.144 samples a cycle for the four stripes, counted over the cycles in which
``pix_ready`` was high. With two parsers the line takes 1,418 cycles. The stripe monitor
was seen to end the run with an error when the picture is dropped (the 9/7 workload on
the earlier RTL, which dropped it) and when the first picture is shorter than the window
(``+case=corrupt``).

The run time on the new cases is estimated, because the 9/7 pictures are not decoded yet.
The cases were coded once more with every picture in LeGall 5/3 at depth 1 and the same
sizes, as a copy made only for this measurement, and run in Verilator three at a time
next to the previous cases:

===============  =========  ==========  =========  ==========
Run              Previous   Previous    Stand-in   Stand-in
                 simulated  Verilator   simulated  Verilator
===============  =========  ==========  =========  ==========
workload         2,229 us   7.4 s       1,918 us   8.4 s
paced            568 us     2.0 s       568 us     1.5 s
wavelets         390 us     1.1 s       1,359 us   4.4 s
chroma           627 us     2.0 s       845 us     2.7 s
config_change    1,107 us   5.0 s       1,414 us   4.9 s
reset_core       967 us     2.8 s       967 us     3.7 s
reset_rx         1,036 us   2.9 s       1,036 us   3.4 s
reset_vid        1,530 us   4.5 s       1,530 us   5.4 s
vid_slow         443 us     1.1 s       443 us     1.2 s
corrupt          443 us     1.4 s       443 us     1.6 s
truncated        643 us     2.2 s       860 us     3.1 s
shapes           574 us     1.5 s       574 us     1.5 s
all              10,554 us  34.1 s      11,954 us  41.7 s
===============  =========  ==========  =========  ==========

A line of 9/7 at depth 3 may take up to 1,525 cycles against 1,400, which would add about
3 s to the runs that decode it. The time budget in ``design.json`` was therefore raised
from 40 to 45 s. On the RTL that decodes every pair the twelve runs took 79 s of Verilator
in all (the sign-off bench check of the Results below).

A case's time follows its number of lines more than its width, because the partitions
decode their stripes side by side. A 16-line picture costs about 220 us at 1,400 cycles a
line whether it is 960 or 1920 pixels wide, and a picture 96 pixels wide takes about 270
cycles a line. Narrow pictures still help where the partitions must back up, and they
simulate faster in Verilator because less of the design is active. The reset pictures are
therefore 16 lines tall, below the vertical reach of 9/7 at depth 3, and the wavelet,
depth and reach of every pair are covered by the other runs.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, once for the top level
and once for the partition, where only ``u_stripe0`` is mutated. The bar is 26 of 30 and 14
of 20.

The partition's draw on the RTL of commit c1a75f8, with the parsers, dequantizers and back
end reduced in area, catches 27 of 30 and 16 of 20 (``signoff run signoff/vdec_stripe.toml
--only design,bench,mutants -j 4``, 963 s for the mutants, 78 s for the twelve runs). The
sign-off runs of 62c422d and 9db1458, on the mended RTL and cases, draw the same survivors
and catch the same counts. Two
more mutants were proved to change no output (a stuck bit of the LL source word of
``lift_vertical`` and a state bit in the header states of parser 1), and the read enable
of ``u_coef4`` held high during writes was set aside by sign-off's rule. Each of these
three was drawn again. The seven survivors were answered by reading the RTL, and no run
or case was changed for them. The same command repeated on the same commit drew the same
mutants with the same verdicts (918 s).

======  ========  ========================  ==========================================  ==============
Mutant  Draw      Where                     What it changes                             Answer
======  ========  ========================  ==========================================  ==============
6       all       ``coef_parser.sv:619``    bit 1 of the third read tag of parser 1     no output
                                            is cleared at every edge that writes no
                                            new tag into that slot
15      all       ``clock_gate.sv:8``       the parser clock gate's test enable stuck   no output,
                                            at 1, which keeps the gate open             power only
24      all       ``synth_ctrl.sv:377``     ``level_busy`` compares the level of slot   timing only
                                            1 with the row of slot 0
91      control   ``synth_ctrl.sv:806``     ``parked_first`` is written only in a       open
                                            cycle with ``abort`` high
99      control   ``coef_store.sv:973``     ``fill_select`` of the band reader changes  timing only
                                            in every cycle without ``issue_end``
104     control   ``dc_predict.sv:245``     an abort sets ``chroma_above_late``         no output
                                            instead of clearing it
108     control   ``coef_store.sv:1279``    ``parser_part`` is never reset              no output
======  ========  ========================  ==========================================  ==============

The counts quoted below come from a copy of the bench with a monitor bound into the RTL,
run over all twelve runs without a mutant. The copy is not part of the repository.

* Mutant 6. A read tag enters the third slot only when three reads of the parser are in
  flight. The store returns every read exactly three cycles after its grant
  (``READ_LATENCY`` in ``coef_store.sv``) and an abort drops the reads in flight with the
  tags, so the oldest of the three returns at the next edge and the tags move down. The
  mutant changes only what the third slot keeps after that edge, when it no longer holds
  a read, and the next tag there is written by its own grant. The monitor counted 20,010
  parser edges of ``u_stripe0`` with three reads in flight, and each had a return in the
  same cycle.
* Mutant 15. The gate of the parsers and dequantizer lanes is enabled in every cycle in
  which a job is dispatched or aborted, a parser holds or ends a job or sends a code, or a
  lane holds a value or a word (``parser_enable`` in ``coef_store.sv``). In the other
  cycles an edge changes only the job registers of an idle parser, which the dispatch edge
  loads again, and staging registers of the parsers and dequantizers that are read only
  with their valid flags, which are low. The mutant costs power and nothing else.
* Mutant 24. The store takes one band request at a time and holds ``band_req_ready`` low
  until the last beat of its burst is taken. ``out_count`` in ``synth_ctrl`` is therefore
  at most 1, and only the term of slot 0 in ``level_busy`` can be active. With the mutant
  that term reads the stale level of slot 1, so a request may be raised while a burst of
  its level is still arriving, or one cycle late. The store takes it after that burst
  either way, so the bursts keep their order and contents and a request moves by at most
  one cycle. The monitor found no request taken while a burst was outstanding. With the
  mutant every run gives the same words, the workload's line time stays at 1,336 cycles,
  and only ``reset_vid`` ends later, by 1 us of its 1,380 us. The rule that a request
  waits for the burst of its level is thus kept by the store alone at this RTL.
* Mutant 91. ``parked_first`` has no reset and tells the line reader which parked line
  pair starts a picture. With the mutant it keeps its start value, all ones in the mutant
  runs, so every line pair of stripe 0 carries the picture flag. The top reads that flag
  only in the composer, at the first stripe 0 word of a picture, which has the flag
  either way, and in the output FIFO, which after a discard drops words until a flagged
  one. In the runs every discard comes with the partition's abort, which clears the
  partition within the FIFO's guard time of 16 cycles, so the next word it sends starts a
  picture. The monitor counted three discards, all in ``reset_rx``, and no word dropped
  for want of the flag after the guard time. The mutant can still change an output when
  a park falls in a cycle with ``abort`` high and writes a zero, which drops the flag of a
  later picture. The twelve runs have three abort cycles in ``u_stripe0``, all in
  ``reset_rx``, against 447 parks, and none in the same cycle. The bench cannot place an
  abort in a chosen cycle of the partition, so this survivor stays open.
* Mutant 99. With the mutant the band reader's ``fill_select`` changes in every cycle. A
  group is still read only into a buffer whose claim bit is clear, and its first read
  sets the bit that it checked, so the claim bits never admit a third group before the
  oldest is emitted. The returns and the beats keep their own selects, and the reader only
  loses part of its lead. With the mutant every run gives the same words and ends later
  (the workload at 2,181 us instead of 2,092 us), and the workload takes 1,393 cycles a
  line instead of 1,336, with the longest ingress stall at 1,779 cycles instead of 1,408.
  The specification bounds only the line time, at 1,525 cycles, so no bench
  check can catch this change.
* Mutant 104. After an abort the mutant leaves ``chroma_above_late`` set, and the next
  phase 0 loads ``chroma_above`` from the history read port. Every row starts with a
  rotation at position 0 that predicts nothing and sets the flag again, and the load that
  follows replaces the value before the first chroma value of the row is predicted.
* Mutant 108. ``parser_part`` is read only with a code from the parser, at the end of the
  parser's job and while that job settles. Each of these follows a job taken since the
  reset, and the edge that hands the job to the parser loads ``parser_part``.

The partition's bench passes with no mutant on in the same run. The top's bench on the
same commit, with the partition's stitched netlist as its model (``signoff run
signoff/vdec.toml -D stripe_model=build/stripe_model.v --only design,bench -j 4``), passes
all twelve runs in 72 s.

The top's draw in the sign-off runs of 62c422d and 9db1458 caught 26 of 30 and 15 of 20,
with the same survivors in both. The mutated
design is simulated from RTL throughout, so this draw also lands in the four partitions.
Two mutants were proved to change no output, one was set aside by sign-off's rule (a
parser clock gate's test enable held low), and each was drawn again. The 1440 x 16 picture
of ``config_change`` takes slices of 282 and 283 bytes, so that a slice size with bit 3 set
is decoded. With ``slice_bytes[3]`` of the header parser held at zero after its load, that
run fails on picture 3, line 0.

======  ========  ======================  ========================================  ===============================
Mutant  Draw      Where                   What it changes                           Answer
======  ========  ======================  ========================================  ===============================
18      all       ``reset_sync.sv:22``    ``scan_mode`` no longer holds the reset   no output, see below
                                          of ``u_stripe1`` inactive
21      all       ``ingress.sv:52``       ``core_pending`` clears at the first      no output, see below
                                          ``rx_clk`` edge after the core reset
22      all       ``clock_mux.sv:8``      ``core_clk`` inverted at the root of the  no output, see below
                                          core clock tree
27      all       ``coef_store.sv:932``   ``group_valid`` of ``u_stripe3`` is       no output, see below
                                          never reset
90      control   ``coef_parser.sv:497``  the low word of a decode's cursor is      no output, see below
                                          also loaded into slots 5 to 9 in parser
                                          0 of ``u_stripe0``
96      control   ``coef_parser.sv:596``  a band end no longer drops a live read    no output, see below
                                          tag in slot 2 in parser 0 of
                                          ``u_stripe0``
99      control   ``coef_store.sv:167``   ``held_qmatrix`` of ``u_stripe0`` loaded  no output, see below
                                          in every cycle
101     control   ``synth_ctrl.sv:855``   ``west_extra`` of ``u_stripe3`` loaded    no output, see below
                                          in every state
102     control   ``coef_parser.sv:283``  ``more_bands`` of parser 2 of             timing only, see below
                                          ``u_stripe3`` held low, so the parser
                                          never fetches the next band ahead
======  ========  ======================  ========================================  ===============================

The survivors were read in the RTL, and none of them can change an output of ``vdec`` in
functional operation. Sign-off's proof did not finish on them, except on mutant 22, where
it compares only the input pin of the clock mux cell, which it cuts out.

* Mutant 18 is in the ``reset_sync`` by which each partition retimes the top's synchronized
  core reset. In scan mode the top's synchronizer already holds that input high, so the
  partition's synchronizer leaves reset two ``scan_clk`` edges after ``scan_mode`` rises.
  The OR differs only in those two cycles, and only when the core reset was asserted before
  scan mode, while the partition still holds its reset state. ``scan_mode`` is low in
  functional operation.
* Mutant 21 clears ``core_pending`` at the first ``rx_clk`` edge after ``u_core_rx_reset``
  releases, rather than once the FIFO's write side has closed. The write side sees the
  read side's link drop two ``rx_clk`` edges after the core reset is asserted and closes at
  the third, and ``u_core_rx_reset`` releases two edges after the reset is released, so
  the write side has closed by that first edge. At that edge both copies of ready still
  load low from the old flag, and from the next edge on ``fifo_ready`` is low. Only the
  flag itself differs, for one cycle. The ``reset_short`` run passes with the mutant on.
* Mutant 22 is a phase change of half a ``core_clk`` period. The core domain meets
  ``rx_clk`` and ``vid_clk`` only through the synchronized FIFOs, the reset synchronizers
  and the error toggle, and the bench already draws the phase of ``core_clk`` from the seed.
* Mutant 27 can leave ``group_valid`` high through a reset and the first cycle after it,
  because ``stream_active`` is reset and clears it at the next edge. Its only reader is the
  band handshake, and ``synth_ctrl`` holds ``band_ready`` low in ``IDLE``, its reset state,
  which it leaves only when the store offers a picture.
* Mutant 90 was read as the multiplexer of cursor slots 5 to 9, whose select is the
  condition of line 497 (the description fits the multiplexer of slots 0 to 4 as well,
  but with that one held every run fails from the first word of ``paced``). A low word is
  returned only in decodes of levels 0 to 2. At level 2 the high word's return rewrites
  slots 5 to 9 before ``SEGMENT``, which waits for the last return. Levels 0 and 1 read
  slots 0 to 3 only and never write the high word back. A later decode reloads the high
  word before it reads it, and the slots above 3 times the depth that the index pass
  writes back are read by no decode. A copy of the bench with the mutant on and a monitor
  in the instance counted 7,778 low-word loads over the twelve runs and no read of a wrong
  slot by a jump, a read ahead or a decode's write-back.
* Mutant 96 is redundant. The store returns a read exactly three cycles after its grant,
  so the read tags in slot 2 belong to the grant of three cycles before, which returns in
  the same cycle. Slot 2 never holds a live tag without ``mem_rvalid``, and an invalid
  slot is overwritten before it is read. The monitor found 68,567 cycles with three tags
  and none of them without a return.
* Mutant 99 lets ``held_qmatrix`` follow ``cfg_qmatrix`` instead of holding it from the
  first beat of a picture to ``pic_start``. ``cfg_qmatrix`` changes only when the header
  parser starts the next picture, which waits until the slice dealer is empty. From the
  first beat on, the partition lowers ``slc_ready`` until ``pic_start``, so it takes at
  most four more beats, and the dealer still holds part of the picture because a
  partition's share of any picture is at least six beats (three slices by two, one beat
  each at the least). The first beat has therefore left the queue before the next
  picture can start.
* Mutant 101 reloads ``west_extra`` in every state with ``chroma_first != window_first``,
  which depends only on the stripe number and on ``depth`` and ``nine``. These change only
  in ``IDLE``, and ``SETUP``, which follows, loads ``west_extra`` without the mutant too.
* Mutant 102 stops parser 2 of stripe 3 from fetching the first words of the next band
  ahead, and the parser then fetches them at the jump. The output stays the same in every
  run, and only the timing changes. No bench check can catch a change of this size,
  because the specification sets no other bound on timing.

The rest of this section is of the RTL frozen at 5a58c68, which decoded LeGall 5/3 at depth
1 only; its draws were made by the sign-off runs on R7 and T13.

===========  =======  ==========  =======
Level        Draw     Caught      Bar
===========  =======  ==========  =======
vdec         all      22 of 30    26
vdec         control  18 of 20    14
vdec_stripe  all      25 of 30    26
vdec_stripe  control  17 of 20    14
===========  =======  ==========  =======

The ``corrupt`` case ends with a 96 x 32 picture in which the last value of each slice part
is coded in 82 bits. The parser takes such a code in two steps, because it is longer than
the 64-bit window, so the last code of a band follows a cycle without a code. When the
dequantizer busy of parser 1 in ``u_stripe0`` is inverted, the parser clock gate then
closes with that code still inside the dequantizer, the band row is marked ready without
it, and the last lines of the picture differ. The ``corrupt`` and ``vid_slow`` runs both
caught this mutant, with seeds 1 to 4.

The table below gives, for each of the other survivors, the reason no test caught it,
where that reason is known, and what the new RTL changes. Each reason was checked on the
frozen RTL. Where the table gives a count, a copy of the bench with a monitor bound into
the RTL counted the cycles in which the mutated signal would differ, over all twelve runs.
The counts are for ``u_stripe0`` at the partition level and for the stripe of the mutant
at the top level. "Unchanged" marks a reason that rests on no unit that was changed,
"gone" a signal that the new back end no longer has, and "open" a reason that has not been
checked again on the changed store.

=========================================  =================================================  ==================================
Survivor                                   Reason on the frozen RTL                           New RTL
=========================================  =================================================  ==================================
``cfg_qmatrix`` bit 30 stuck at 1 (vdec)   entry 4 is the HL band of level 2, which depth     caught by ``chroma`` in the top's
                                           1 never uses                                       draw on a0fcaa6
Test enable of a parser clock gate         high in functional mode, it holds the gate         unchanged
inverted (vdec)                            open, which costs power only
Busy of the dequantizer of parser 1 in     it holds the gate open, which costs power only     unchanged
``u_stripe0`` stuck at 1 (vdec)
Read enable during a write of a            the macro then shows the written word, but the     unchanged
coefficient SRAM (vdec)                    store registers each read word at the edge
                                           after its read, before a later access can
                                           change it
Functional clock of the core clock mux     the core domain meets ``rx_clk`` and ``vid_clk``    unchanged
inverted (vdec)                            only through synchronized FIFOs, so only its
                                           phase changes
``group_valid`` of the band reader never   it is cleared in the first cycle after reset,      unchanged, mutant 27 of the
reset (vdec)                               while the synthesis is idle and takes no beat      top's draw on a0fcaa6
Clear of ``bursts_ahead`` in stripe 3      the store takes one band request at a time, so     gone
(vdec)                                     the count never passes 1 and a start of 1 never
                                           reaches the limit of 3
Bit 0 of the row end of stripe 3 stuck     the ring frees one word late until the next row    open
at 0 (vdec)                                is released, and only when the last stored row
                                           ends on an odd word, which no run of stripe 3
                                           reaches
``dwt_depth_ho`` not marking a picture     the mark only decides whether the custom matrix    caught by ``shapes`` since 8afd508
asymmetric (vdec, control)                 of a picture that is dropped anyway is read
Flush of ready band buffers at the end     every row of a level is requested once and in      open, the store now empties its
of a picture in stripe 3 (vdec, control)   order, so no buffer is ready or still decoding     ready buffers at
                                           when the last beat of a picture is taken (0        ``synth_pic_done`` and reads two
                                           cycles)                                            finest rows ahead
``odd_last`` written on the end beat       the end beat repeats the last pair, so the         gone
(vdec_stripe)                              register is written with the value it holds
Return of ``buffer_state`` to empty after  for the same reason no request finds a ready       open
a stale band request (vdec_stripe)         buffer of another row (0 cycles)
Tag kinds of parser 1 when it jumps to     the kind changes only for a record word, but a     open
the next band (vdec_stripe)                jump happens only in ``SEGMENT``, after
                                           ``RECORD_WAIT`` has taken every record word, so
                                           no record tag is in flight (0 cycles)
Write enable of one bit of tag slot 0 of   not explained. No run shows it, the long-code      open
parser 1 (vdec_stripe, control)            picture included
Bit 3 of ``done_rows`` (vdec_stripe)       a slice row is released after the decode of the    open
                                           next band row ends instead of when it starts.
                                           This happens in the workload, paced and shapes
                                           runs (4, 1 and 8 releases), and their output,
                                           line time and end time stay the same
Constant of the header states in the       every path to a band also passes another state     open
logic of ``orient`` (vdec_stripe)          of the same branch, which clears ``orient``
Abort clear of ``crop_count``              the setup of every picture loads the counter       gone
(vdec_stripe, control)                     before it is used
``payload_base`` loaded in every state     it follows the record address, which changes       open
(vdec_stripe, control)                     only in the step before the header states that
                                           load it
=========================================  =================================================  ==================================

Both levels stayed below the bar of 26, at 22 and 25. The proof that replaces an
unobservable mutant did not finish at the top level for the two clock-gate mutants, the
clock mux, the SRAM read enable and the ``bursts_ahead`` clear. The shortfall of both
checks was entered in ``signoff/pending``, where the top's entry still gives the 22 of 30
of the frozen RTL.

Coverage
--------

The sign-off coverage check runs the twelve runs on the RTL with line and branch coverage.
The bar is 90% of the lines and 90% of the branches, with the instances of a module counted
as one. No exclusion is needed, and none is configured. The figures below are those of
the frozen RTL (5a58c68) with the cases of that time, and coverage has not been measured
on the RTL with the new store and back end.

===========  ===============  =====  ================  =====
Level        Lines covered    Share  Branches covered  Share
===========  ===============  =====  ================  =====
vdec         2,509 of 2,555   98.2%  1,176 of 1,219    96.5%
vdec_stripe  1,737 of 1,759   98.7%  726 of 741        98.0%
===========  ===============  =====  ================  =====

The sequence headers of the ``config_change`` case give the frame rate, the pixel aspect
ratio, the clean area, the signal range and the color specification in each of their
forms, so every optional field of the header parser is read. The uncovered points are
mostly defensive branches of the coefficient store and the parser that no stream reaches
(see `Mutants`_), header values above their field widths (a matrix entry above 127
among them), data units that end inside a header, and a sequence header without a frame
size, whose base formats are all outside the supported envelope.

CI runs the check at both levels in its ``coverage`` step (``make coverage``). The
``coverage-bad`` step runs the same target with ``COVERAGE_RUNS=+test=vid_slow``, which
keeps only that run, and passes only when the check then fails on a figure below 90%. With
that one run the top level reaches 86.7% of the lines and 86.1% of the branches.

Limitations
-----------

The resets case holds six pictures, so the third ``core_rst_n`` and ``rx_rst_n`` event
falls in the last picture and no picture follows it. Pictures 0 and 2 use stripes 0 and
1 only, and pictures 1 and 3 reach 96 pixels into stripe 3, so the back-up behind a
stopped ``vid_clk`` and the first two reset events leave the output FIFO of stripe 3
nearly empty. The ``s_axis_tready`` low time is
reported (longest stall) but not limited.
