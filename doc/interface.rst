Sevillana-VDEC interface
========================

Sevillana-VDEC decodes a SMPTE VC-2 low-delay stream carried on an AXI4-Stream input and
sends the decoded 4:2:2 10-bit picture out as two pixels per ``vid_clk`` cycle. This
document gives every port of the top level (``vdec``) and of the partition
(``vdec_stripe``), the transport of the stream, the video format, and the outcome of every
case in which requests meet on one resource. The bit syntax of the stream and the decoding
arithmetic are given in *Sevillana-VDEC stream syntax and decoding*.

Top-level ports
---------------

All inputs are sampled and all outputs launched on the rising edge of the clock named.

==================  =====  =====  ============  ==========================================
Port                Dir    Width  Clock         Function
==================  =====  =====  ============  ==========================================
``core_clk``        in     1                    decoder clock, 103 MHz
``core_rst_n``      in     1      async         core reset, active low
``rx_clk``          in     1                    stream receiver clock, 62.5 MHz
``rx_rst_n``        in     1      async         ingress reset, active low
``vid_clk``         in     1                    video clock, 74.25 or 74.176 MHz
``vid_rst_n``       in     1      async         video reset, active low
``s_axis_tdata``    in     32     ``rx_clk``    four stream bytes, first byte in bits 31:24
``s_axis_tvalid``   in     1      ``rx_clk``    word valid
``s_axis_tlast``    in     1      ``rx_clk``    last word of a data unit
``s_axis_tready``   out    1      ``rx_clk``    word accepted when high with ``s_axis_tvalid``
``vid_data``        out    40     ``vid_clk``   two pixels, see `Video output`_
``vid_valid``       out    1      ``vid_clk``   ``vid_data`` holds two pixels
``vid_frame``       out    1      ``vid_clk``   first word of a picture
``vid_line``        out    1      ``vid_clk``   first word of a line
``vid_error``       out    1      ``vid_clk``   one-cycle pulse for each picture dropped or damaged
``scan_clk``        in     1                    scan shift clock, 25 MHz
``scan_mode``       in     1      static        1 selects ``scan_clk`` for every register
``scan_en``         in     1      ``scan_clk``  1 shifts the scan chains
``scan_in``         in     8      ``scan_clk``  chain inputs
``scan_out``        out    8      ``scan_clk``  chain outputs
==================  =====  =====  ============  ==========================================

In functional operation ``scan_mode`` and ``scan_en`` are held low. Before synthesis inserts
the chains, ``scan_out`` is driven low.

Stream transport
----------------

The stream is a sequence of VC-2 data units, each beginning with its 13-byte parse info
header. A data unit starts on a word boundary and its last word is marked with
``s_axis_tlast``. Bytes of that last word after the data unit's syntax are padding and
are ignored. The byte count of a data unit is given by ``next_parse_offset`` in its parse
info; the end of sequence unit, whose offset is zero, is 13 bytes long.

A word whose first four bytes are not the parse info prefix where a data unit must start is
discarded, and the parser searches for the prefix at each following word boundary.

The ingress accepts one word per ``rx_clk`` cycle while ``s_axis_tready`` is high. It lowers
``s_axis_tready`` only when its FIFO is full or while a reset is in progress. Slices
spread over the four partitions are taken in 26 + n/4 core cycles or fewer up to 100 bytes
and at about 90% of the port's rate from 160 bytes. A picture no wider than one stripe is
taken at its partition's rate, up to about 225 core cycles a slice of 100 to 320 bytes. A
stream at the 1080p60 2:1 rate waits at most 64 words at the sender.

Video output
------------

Every word on ``vid_data`` holds two horizontally adjacent pixels in 4:2:2 order:

==========  ====================
Bits        Sample
==========  ====================
9:0         Cb of both pixels
19:10       Y of the first pixel
29:20       Cr of both pixels
39:30       Y of the second pixel
==========  ====================

A line of a picture of width W is sent as one burst of W/2 words with ``vid_valid`` high in
every cycle. ``vid_line`` is high on the first word of each line and ``vid_frame`` on the
first word of the first line of each picture. ``vid_line`` and ``vid_frame`` are low
while ``vid_valid`` is low. Between lines, ``vid_valid`` is low for at
least one cycle. Lines are sent as they are decoded, so the gaps between lines and pictures
vary, and the formatter downstream buffers a line to rebuild a regular raster.

``vid_error`` pulses once for each picture that is dropped (an unsupported configuration)
or that is output with damaged slices (a truncated picture). It can occur while
``vid_valid`` is low or high.

Partition ports
---------------

The four partitions ``u_stripe0`` to ``u_stripe3`` are instances of ``vdec_stripe``. Every
port other than the clock, the reset and the scan ports is registered inside the partition
and at the top, so a signal crosses the boundary in one cycle with no logic in the path.

==================  =====  =====  ===============================================================
Port                Dir    Width  Function
==================  =====  =====  ===============================================================
``core_clk``        in     1      decoder clock
``core_rst_n``      in     1      synchronized core reset, retimed inside the partition
``cfg_stripe``      in     2      stripe index, constant per instance
``cfg_width``       in     11     luma width in pixels of the picture being loaded
``cfg_height``      in     11     luma height in lines
``cfg_wavelet``     in     1      0 Deslauriers-Dubuc 9/7, 1 LeGall 5/3 (VC-2 wavelet index 0 and 1)
``cfg_depth``       in     2      transform depth, 1 to 3
``cfg_qmatrix``     in     70     quantization matrix, ten 7-bit entries, see below
``slc_valid``       in     1      slice beat valid
``slc_ready``       out    1      partition can take a beat
``slc_data``        in     32     slice payload bits, first bit in bit 31
``slc_first``       in     1      first beat of a slice
``slc_last``        in     1      last beat of a slice
``slc_pic``         in     1      the slice is the first that this partition gets of a picture
``slc_x``           in     6      slice column in the picture
``slc_y``           in     8      slice row in the picture
``slc_qindex``      in     7      slice quantization index
``slc_ylen``        in     16     luma part length in bits
``slc_len``         in     16     payload length in bits (luma and chroma parts)
``slc_abort``       in     1      one-cycle request to discard every stored slice and picture
``dc_in_valid``     in     1      LL edge value from the partition to the west
``dc_in_data``      in     16     predicted LL value of the column left of the window
``dc_in_ready``     out    1      partition can take an edge value
``dc_out_valid``    out    1      LL edge value for the partition to the east
``dc_out_data``     out    16     predicted LL value of the column left of the east neighbour's window
``dc_out_ready``    in     1      east neighbour can take an edge value
``pix_valid``       out    1      ``pix_data`` holds three samples
``pix_data``        out    32     samples and flags, see below
``pix_ready``       in     1      output FIFO can take words
``scan_mode``       in     1      as at the top
``scan_en``         in     1      as at the top
``scan_in``         in     8      segment inputs
``scan_out``        out    8      segment outputs
==================  =====  =====  ===============================================================

``cfg_`` must carry the picture's set in the cycle in which the first beat with
``slc_pic`` is at the port, and the partition samples it in that cycle. From then until
that beat has left the partition's input queue, ``slc_ready`` is low, so no beat of a later
picture can arrive before the set has moved to the load side. The top holds ``cfg_`` from
the first slice of a picture until the first slice of the next. Entry 0 of
``cfg_qmatrix`` (bits 6:0) is the DC band of level 0. For level L from 1 to 3 and
orientation O (0 HL, 1 LH, 2 HH), the entry is number 3(L-1)+1+O. An entry above 127 in the
stream is loaded as 127.

The slice payload is the slice with its 7-bit quantization index and its length field
removed, so the luma part starts at bit 31 of the first beat. The beats of a slice are
sent in order with no other slice between them. The sideband fields ``slc_pic`` to
``slc_len`` are constant over all beats of a slice. ``slc_ylen`` is already limited to
``slc_len``. Unused bits of the last beat are ones. Stripe ``s`` receives every slice of
columns ``15s - 2`` to ``15s + 16`` that lies in the picture, and uses the two outer
columns only for the chroma of Deslauriers-Dubuc 9/7 at depth 3 (see *Decoding by
stripes* in the stream syntax). The partition has room for the beats that are still on
their way when ``slc_ready`` falls, up to four, which covers the registers on both sides
of the boundary.

``pix_data`` carries three samples of one stripe line in 4:2:2 order (Cb, Y, Cr, Y, ...):

==========  ==============================
Bits        Content
==========  ==============================
9:0         first sample
19:10       second sample
29:20       third sample
30          first word of a line
31          first word of a picture
==========  ==============================

A stripe line covers the pixels from 480 times ``cfg_stripe`` to the next multiple of 480
or to the picture width, whichever is less, so it holds 320 words or fewer. A partition
whose stripe lies wholly beyond the picture width sends nothing for that picture. The
partition sends words while ``pix_ready`` is high. The FIFO lowers ``pix_ready`` while it
has fewer than eight free entries, which covers the words already in flight.

The LL band of each component is coded as a prediction residual, and the prediction runs
along whole rows of the band, across slice and stripe edges (see *DC prediction* in the
stream syntax). Each partition adds the prediction to the LL rows of its own window as
it serves them to the synthesis. The first column of the window of ``u_stripe1`` to
``u_stripe3`` needs the predicted value of the column to its left, which lies in the
window of the partition to the west. At Deslauriers-Dubuc 9/7 depth 3 the chroma value is
that of the column left of the wider chroma window. The west partition sends one value on
``dc_out_*`` for every LL row of every component, and the values of each LL row in the
order Cb, Y, Cr. The ports of neighbouring partitions are joined with no logic between
them, because the partitions stand side by side and each registers its own ports.
``u_stripe0`` has ``dc_in_valid`` tied low and uses the picture edge. A partition whose
east neighbour has no pixels in the picture (480 times the neighbour's index not below
the width) sends nothing on ``dc_out_*``. A value transfers on ``dc_in_valid`` alone, and
the receiver has room for the values still on their way when ``dc_in_ready`` falls, as for
``slc_``. It holds up to 16 values and lowers ``dc_in_ready`` in the cycle after 12 are
queued, so that values sent in the first two cycles with ``dc_in_ready`` low still fit.

``slc_abort`` clears every stored slice, the synthesis state and every configuration set
the partition holds. A beat at the port in the same cycle as ``slc_abort`` is dropped.
From the second cycle after ``slc_abort``, ``pix_valid`` and ``dc_out_valid`` stay low until
the next picture has data, and ``dc_in_`` values that arrive in the cycle of ``slc_abort``
or in the two cycles after it are dropped. ``slc_ready`` is low in the second cycle after
``slc_abort`` and high again in the next.

Supported streams
-----------------

The block decodes the low-delay profile of VC-2 within the envelope below. A picture outside
it is read from the stream and dropped, and ``vid_error`` pulses once for it.

==========================  ==================================================================
Parameter                   Supported
==========================  ==================================================================
picture width               multiple of 96 pixels, 96 to 1920
picture height              multiple of 8 lines, 16 to 1080
color difference format     4:2:2
picture coding              frames
signal range                10-bit (luma and chroma depth 10)
slice size                  32 luma pixels by 8 lines (``slices_x`` = width/32, ``slices_y`` = height/8)
wavelet and depth           LeGall 5/3 or Deslauriers-Dubuc 9/7, each at depth 1, 2 or 3
slice bytes                 at most the 2:1 size, 320 bytes a slice
==========================  ==================================================================

Where requests meet
-------------------

Configuration during a picture
   The sequence header and the transform parameters of a picture are loaded when they are
   parsed and apply from the first slice of that picture. Pictures already being stored or
   synthesized keep the set they started with, in the partitions and in the composer. The
   composer takes each picture's size from a queue filled in picture order and switches
   when it reads the picture's first word.

A slice dealt to two partitions
   A slice in the two columns on either side of a stripe edge (64 pixels) goes to both
   partitions. The dealer sends each beat of it to both in the same cycle, and waits while
   either one holds ``slc_ready`` low. Both receive identical beats.

FIFOs full and empty
   A full ingress FIFO lowers ``s_axis_tready``. A full output FIFO lowers ``pix_ready`` and
   stalls that partition's synthesis, and so in time all four. The composer starts a line
   only when that line of every stripe in the picture is wholly in the output FIFOs, so an
   empty output FIFO never breaks a line. A full video FIFO stalls the composer; because the
   composer writes 77.25 million words a second and ``vid_clk`` reads at most 74.25 million,
   the video FIFO never runs empty inside a line.

Coefficient store SRAMs
   Every one of the six store SRAMs of a partition takes one access a cycle. Requests
   that meet on one SRAM are granted in a fixed order: a decoded word of the luma lane,
   then of the chroma lane, the slice input, the band reader, and the parsers in number
   order. The losers wait, and a granted read returns its word exactly three cycles later.
   ``u_coef0`` to ``u_coef3`` take one write a cycle between them, and the parsers one read
   a cycle between them (*Sevillana-VDEC coefficient store*, section "Port schedule").

History SRAMs
   The pass engine's schedule gives each of the five history SRAMs at most one access a
   cycle for every wavelet and depth in the cycle model, so no request waits there
   (*Sevillana-VDEC partition synthesis*, section "History map").

Corrupted slice
   A ``slice_y_length`` larger than the slice's bits after its header is limited to them: the
   luma part then takes the whole slice and every chroma coefficient of the slice reads as
   zero. No other slice is affected, and no error is flagged, since the stream stays
   decodable.

Truncated picture
   If ``s_axis_tlast`` or ``next_parse_offset`` ends a picture's data unit before its last
   slice byte, the missing bytes read as ones, so every coefficient they would carry is
   zero. The picture is output in full and ``vid_error`` pulses once for it.

Unsupported picture
   The data unit is read and discarded, nothing is output for it, and ``vid_error`` pulses
   once. Pictures already in the partitions are finished first.

Resets
------

Each reset is asynchronous on assertion and released through a synchronizer in its own
domain. A crossing FIFO learns of a reset on its other side through a synchronizer, holds
its own side closed (full to a writer, empty to a reader) and clears its pointers
synchronously. It reopens when both sides are out of reset and each has seen the other.

``core_rst_n`` alone
   Every register of the core domain, the partitions included, is reset. The ingress FIFO is
   emptied and ``s_axis_tready`` is low from the assertion until the core has been running
   for the time the synchronizers take; a word offered in the first cycle after release
   waits and is accepted exactly once. The video side closes its FIFO and drops
   ``vid_valid`` within six ``vid_clk`` cycles of the assertion, which can cut the line
   being sent. Decoding restarts at the next sequence
   header.

``rx_rst_n`` alone
   The ingress registers and the write side of the ingress FIFO are reset and the words in
   the FIFO are discarded. ``s_axis_tready`` is low during the reset and until the core side
   has seen its release. The header parser abandons the data unit in progress. If a picture
   was being dealt, the dealer sends ``slc_abort`` to every partition, the composer finishes
   the line it is sending and discards the rest of that picture, and ``vid_error`` pulses
   once. A picture is being dealt from its start, when the size queue has room and the
   dealer is empty, until its last beat. A picture still waiting to start is abandoned
   with its unit and counts no error. Pictures that were wholly dealt before the reset
   are output in full, and a picture whose last word was followed by 64 accepted words
   has been wholly dealt. Decoding
   restarts at the next sequence header.

``vid_rst_n`` alone
   The output registers and the read side of the video FIFO are reset, and ``vid_valid``
   is low. The core side closes the video FIFO, and the composer reads and drops the rest
   of the picture it was sending, so decoding is never stalled. Output restarts with the
   first line of the next picture after the release.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low
while either ``rx_rst_n`` or ``core_rst_n`` is asserted, ``slc_ready`` is low while the
partition is in reset, and ``pix_ready`` is low while the core is in reset.
