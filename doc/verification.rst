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
  one pulse).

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
the phases and reset times.

===============  ===============  ================================================================
Run              Case             Checks
===============  ===============  ================================================================
workload         workload         stream at the full ingress rate, the 9/7 depth 3 picture dropped
                                  with one error pulse, the LeGall picture after it compared word
                                  for word, prints ``FIGURE line_cycles N``. Its activity gives
                                  power.
paced            paced            stream paced at five words in eight cycles, every line one
                                  unbroken burst, every word compared
wavelets         wavelets         full rate, bit-exact, one error pulse for each picture outside
                                  the envelope
chroma           chroma           full rate, bit-exact
config_change    config_change    full rate, bit-exact, line lengths follow each picture's width
reset_core       resets           three ``core_rst_n`` events, see below
reset_rx         resets           three ``rx_rst_n`` events
reset_vid        resets           three ``vid_rst_n`` events
vid_slow         corrupt          ``vid_clk`` at 74.176 MHz, bit-exact
corrupt          corrupt          oversized ``slice_y_length``, bit-exact, no error pulse
truncated        truncated        the cut picture output in full with one error pulse, the next
                                  picture bit-exact
===============  ===============  ================================================================

Throughput figure
-----------------

The workload picture of the plan (1920 x 128, 9/7 depth 3, 2:1) is outside the supported
envelope. The workload case therefore sends it first, coded at 8:1 because it is only
discarded, and follows it with a LeGall 5/3 depth 1 picture of the same size at 2:1 under
the same sequence header. The run checks the single error pulse of the dropped picture and
measures the figure on the decoded one. ``FIGURE line_cycles N`` is the mean number of
``core_clk`` cycles per output line of the decoded picture, from the start of its line 32
(the first line of slice row 4) to the start of its last line. The first four slice rows
are left out because their timing includes the start of the picture. The run fails if
those lines are never seen.

Reset runs
----------

Each reset run applies up to three events of one reset. The first is made with
``vid_clk`` stopped from the start, so that the video FIFO, the output FIFOs and the
partitions back up behind picture 0. The second is made after 32 words of trickle (the
ingress FIFO empty) and the third at the full rate (the ingress FIFO partly full). Each
``core_rst_n`` and ``rx_rst_n`` event is asserted at a random word inside a picture data
unit and a random phase, lasts 150 to 600 ns and ends at a random phase. The driver then
offers the first word of the next sequence header, either held through the reset (first
and third events) or raised in the first cycle after release (second event). Each
``vid_rst_n`` event is asserted with ``vid_clk`` stopped, between two pictures, or a
quarter to half way through a picture.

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
agree with the word counts of the meta file. A picture outside the supported envelope is
expected as no video and one error pulse, so the expected output follows the model's
envelope at generation time.

Running the bench
-----------------

Sign-off runs the bench in Verilator once per plusargs entry of ``design.json``, with
``+period_ns`` appended::

   signoff run signoff/vdec.toml --only design,bench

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

The sign-off bench check on the RTL passed every run. The table gives the simulated time
and the Verilator wall time of each run in two checks with four runs at a time, the first
with the earlier cases and the second with the cases of this revision. Wall times vary by
about a third with the load on the machine.

===============  ======  =========  =========  =========  =========  ==========================================
Run              Result  Earlier    Earlier    Current    Current    Note
                         simulated  Verilator  simulated  Verilator
===============  ======  =========  =========  =========  =========  ==========================================
workload         pass    1,242 us   2.3 s      2,229 us   7.2 s      one error pulse, ``FIGURE line_cycles 1400``
paced            pass    2,212 us   6.5 s      568 us     1.6 s      one picture, every line unbroken
wavelets         pass    562 us     1.2 s      390 us     1.2 s      five error pulses
chroma           pass    1,158 us   6.0 s      627 us     1.9 s
config_change    pass    1,427 us   4.7 s      1,112 us   4.1 s      one error pulse
reset_core       pass    1,173 us   4.0 s      900 us     3.5 s      2 of 6 pictures complete
reset_rx         pass    1,256 us   4.8 s      1,026 us   2.6 s      3 of 6 pictures complete, 3 error pulses
reset_vid        pass    1,787 us   9.3 s      1,511 us   4.8 s      4 of 6 pictures complete
vid_slow         pass    410 us     1.3 s      400 us     1.2 s
corrupt          pass    410 us     1.6 s      400 us     1.7 s
truncated        pass    688 us     2.4 s      643 us     2.5 s      one error pulse
===============  ======  =========  =========  =========  =========  ==========================================

The eleven runs took 43.8 s together with the earlier cases and 32.2 s with the current
ones. Four more checks of the current cases, made while the machine was more heavily
loaded, gave 33.5, 36.8, 37.1 and 38.7 s. The reset runs also passed with seeds 2 and 3,
and the workload, paced, chroma, config_change and truncated runs with seed 2. Every reset
event of these runs met the situation it was meant for (ingress full with ``vid_clk``
stopped, ingress empty, ingress partly full).

A case's time follows its number of lines more than its width. A 16-line picture costs
about 220 us whether it is 960 or 1920 pixels wide, because the partitions decode their
stripes side by side and a line takes about 1,400 ``core_clk`` cycles. The decoded
workload picture alone takes 1.75 ms of the 9.8 ms that all runs simulate. Narrow
pictures still help where the partitions must back up, and they simulate faster in
Verilator because less of the design is active.

The simulator runs with the kit's cell and SRAM models were not repeated with the current
cases.

Limitations
-----------

The resets case holds six pictures, so the third ``core_rst_n`` and ``rx_rst_n`` event
falls in the last picture and no picture follows it. Its first four pictures use stripes
0 and 1 only, so the back-up behind a stopped ``vid_clk`` and the first two reset events
leave the output FIFOs of stripes 2 and 3 empty. The ``s_axis_tready`` low time is
reported (longest stall) but not limited.
