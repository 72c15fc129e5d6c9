########################
Sevillana-VDEC top level
########################

The top level ``vdec`` takes the stream from the AXI4-Stream port into the ``core_clk``
domain, parses it, holds the configuration of each picture and deals the slices to the
four partitions. On the way out it collects the partitions' ``pix_`` words in four SRAM
FIFOs, composes each output line from the four stripes and sends it to the ``vid_clk``
domain. The units, in data-flow order, are listed below. The cell counts come from a
trial synthesis of ``vdec`` at the slow corner with the partitions as black boxes.

===================  ==========================  ==========================================================  =====
Unit                 Clock                       Function                                                    Cells
===================  ==========================  ==========================================================  =====
``clock_reset``      all                         a ``clock_mux`` and a ``reset_sync`` for each functional        9
                                                 clock
``ingress``          ``rx_clk``, ``core_clk``    input registers, ``s_axis_tready``, 16 x 33 ``async_fifo``  2,068
``header_parser``    ``core_clk``                parse info, sequence and picture headers, slice headers,    5,462
                                                 slice byte counts, payload realignment
``config_regs``      ``core_clk``, gated         loaded and applied configuration, envelope decision,        2,707
                                                 picture size queue
``slice_dealer``     ``core_clk``                beat queue, stripe windows, one ``slc_`` register set for   2,879
                                                 each partition
``ofifo_ctrl``       ``core_clk``                four copies: ``pix_`` input registers, FIFO pointers, line  2,170
                                                 presence
``composer``         ``core_clk``, gated         line scheduling, three-sample to two-pixel conversion       1,007
``video_out``        ``core_clk``, ``vid_clk``   16 x 42 ``async_fifo``, line bursts, ``vid_error``          3,320
===================  ==========================  ==========================================================  =====

The trial gives 20,010 cells for the top, 4,290 of them registers, counting the four FIFO
macros and the tie cells of their wrappers, against the 12,000 of the implementation plan.
Most of the excess is the parser's bit buffer, the dealer's four register sets and the two
flop FIFOs. The trial meets 9.708 ns by its own estimate of the
layout with 0.10 ns to spare, on the parser's buffer control. No layout has been made
of the top yet.

Clocks and resets
=================

``clock_reset`` places one ``clock_mux`` at the root of each functional clock, so that
``scan_mode`` selects ``scan_clk`` for every register, and one ``reset_sync`` per domain.
The synchronized core reset also drives the partitions' ``core_rst_n`` ports. A raw reset
never clears a register that feeds logic of another domain. Each side of a crossing FIFO
is reset by its own domain only and learns of the other side's reset through
``sync_bit``.

A foreign raw reset reaches two registers of the ingress, through ``u_core_rx_reset``,
which asserts with ``core_rst_n`` and releases on ``rx_clk``. It clears the port copy of
``s_axis_tready``, which drives nothing but the port, so the port closes at the assertion.
It also sets a flag that holds both copies of ready low until the FIFO's write side has
closed. The write side learns of the core reset through its link synchronizer and closes
at the third ``rx_clk`` edge after the assertion, which after a short pulse, or with
``rx_clk`` stopped, comes after ``u_core_rx_reset`` has released. A word that the internal
ready takes at the first ``rx_clk`` edge after the assertion is flushed with the FIFO, and
the sender still holds it.

Clock gates (``clock_gate``, test enable on ``scan_en``) sit in front of the configuration
registers, which load only on a field write or a picture start, and in front of the
composer's datapath, which runs only while read data returns.

Crossing FIFOs
==============

``async_fifo`` holds its words in flops and passes Gray-coded pointers through
``sync_bit``. Each side also publishes a two-bit link state, which steps through a Gray
cycle so that the other side never samples two changing bits:

=======  ===========  ================================================================
State    Code         Leaves when
=======  ===========  ================================================================
down     00           the peer is not open and the own pointer is zero, to cleared
cleared  01           the peer is cleared or open in two successive samples, to open
open     11           the peer is down or closing, to closing
closing  10           always, after one cycle, to down
=======  ===========  ================================================================

A side transfers words only while open. Its pointer has no reset. It holds its value while
the peer may still read it, clears once the peer is seen closed, and the link moves on a
cycle later, so a one-sided reset never shows the peer a pointer that jumps. After its own
reset a side assumes the peer is open until the peer's state says otherwise. The open to
down jump of a reset changes both link bits at once, which the peer can catch half way as
cleared, so cleared opens only on two equal samples. The FIFO reopens when both sides are
out of reset and each has seen the other.

=========  ======================  =======  ============  ========================================
FIFO       Direction               Entries  Write margin  Words still arriving when ready falls
=========  ======================  =======  ============  ========================================
ingress    ``rx_clk`` to core      16 x 33  3             input register, accepted word, next word
video      core to ``vid_clk``     16 x 42  6             five reads in flight in the composer
=========  ======================  =======  ============  ========================================

The write side's ready is high while the FIFO holds at most 16 minus the margin words.

Header parser
=============

The parser reads the ingress FIFO through a two-word prefetch and a 96-bit left-aligned
bit buffer. Each cycle it takes 0 to 32 bits from the top of the buffer. A word is
inserted behind the held bits whenever 64 bits or fewer are held. That decision uses
registers only, so the refill shifter runs in parallel with the decoding of the take,
and the buffer still holds 32 bits ahead of every payload beat. Headers are read one bit a cycle. An exp-Golomb
field ends on its first set follow bit and saturates at 2\ :sup:`24` - 1, which is
outside every supported value because the envelope also refuses it as a slice byte
numerator or denominator. Each decoded field is written to ``config_regs`` over a
field bus (number and value).

A data unit starts at a word whose 32 bits are the parse info prefix. Other words are
dropped one at a time. After the parse code and both offsets the unit is handled by its
code:

==================================  ================================================================
Parse code                          Handling
==================================  ================================================================
0x00, sequence header               all fields read, the sequence becomes valid after
                                    ``picture_coding_mode``
0x10, end of sequence               the sequence becomes invalid
0xC8, low-delay picture             read and dealt if a sequence is valid and the picture is
                                    supported, else dropped with an error event
other codes with bits 7 and 3 set   dropped with an error event
any other code                      skipped
==================================  ================================================================

The unit ends at the word with ``s_axis_tlast`` or after ``next_parse_offset`` bytes
(13 for an end of sequence or an offset below 13), whichever comes first. The parser
counts the words that enter the buffer from the prefix word on and takes in no word past
the end of a unit. Bits left after the syntax is complete are
dropped up to the end of the unit, rounded up to a whole word. When the unit ends first inside the slices, the buffer is filled
with ones, every remaining slice is still dealt and an error event follows the last slice.
A unit that ends inside a picture header drops the picture with an error event.

Slice bytes are computed slice by slice from the running remainder of
``slice_bytes_numerator`` over ``slice_bytes_denominator``, with a restoring division that
yields one quotient bit a cycle over ten cycles. From the byte count *n* the length field
takes ``length_bits`` = 0 for *n* = 1 and 3 plus the bit length of *n* - 1 otherwise, which
equals intlog2(8\ *n* - 7). The parser takes the 7-bit ``qindex`` in one cycle and the
length field one bit a cycle, then sends the payload of 8\ *n* - 7 - ``length_bits`` bits
as 32-bit beats. The first payload bit is bit 31 of the first beat and unused bits of the
last beat are ones. ``slc_ylen`` is the length field limited to the payload length. A slice
of *n* bytes takes 26 + *n* / 4 cycles or fewer, 106 for 320 bytes. The 486,000 slices a
second of 1080p60 therefore keep the parser at most 50% busy. Slices of 160 bytes or more
are taken at about 90% of the port's rate, because the 16-word ingress FIFO fills while
the parser reads each slice's header.

Configuration registers
=======================

A sequence header first loads the defaults of its base video format (frame size, color
difference format and the sample depth of its preset signal range), which the later
fields of the header overwrite. A preset signal range (1 to 8) sets both sample depths
from its table, and a custom one sets each depth to the bit length of its excursion. The picture header loads the wavelet, depth, asymmetric transform
fields, slice counts and slice byte ratio. The custom matrix flag first loads the default
matrix of the wavelet, and each custom entry then replaces one entry, limited to 127.

The supported envelope is decided over three cycles after the picture header. A picture is
supported when all of these hold:

* width a multiple of 96 from 96 to 1920, height a multiple of 8 from 16 to 1080,
* 4:2:2, frames, luma and chroma depth 10, a known base video format,
* ``wavelet_index`` 0 or 1 at ``dwt_depth`` 1, 2 or 3, ``wavelet_index_ho`` equal to
  ``wavelet_index`` and ``dwt_depth_ho`` zero,
* ``slices_x`` = width / 32 and ``slices_y`` = height / 8,
* denominator at least 1, numerator at least the denominator and at most 320 times it,
  and neither at the saturated value 2\ :sup:`24` - 1.

The transform check accepts both wavelets at every depth from 1 to 3, the six pairs that
the reference model keeps in ``SUPPORTED_TRANSFORMS``.

A supported picture starts when the size queue has room and the dealer is empty. The start
copies the loaded set into four applied sets, one next to each partition, which drive
``cfg_`` and hold until the next picture starts. The same start pushes the picture's width
(in units of 96 pixels) and height into a four-entry queue for the composer.

Slice dealing
=============

Stripe *s* takes slice columns max(0, 15\ *s* - 2) to min(``slices_x`` - 1, 15\ *s* + 16),
and only when 480\ *s* is less than the width. A column is therefore dealt to its own
stripe, and also to the left neighbour when it is one of the first two columns of a
stripe, or to the right neighbour when it is one of the last two columns of a stripe and
that neighbour is active. The outer column on each side is used only for the chroma of
Deslauriers-Dubuc 9/7 at depth 3, but it is dealt at every depth.

The dealer queues up to four beats. It launches the head beat to all its target partitions
in one cycle when the registered copy of ``slc_ready`` is high for each of them, and every
``slc_`` signal leaves a register placed at its partition. A beat can reach a partition's
port up to two cycles after that partition has lowered ``slc_ready``, and the partition
takes it. ``slc_pic`` is set on every beat of the first slice that a partition receives
of a picture.

Output FIFOs and composer
=========================

Each ``ofifo_ctrl`` registers ``pix_`` at the partition edge and writes the word into its
``sram_dp_1024x32`` a cycle later, with every macro input driven from a flop. It lowers
``pix_ready`` while fewer than eight of the 1,024 entries are free. Read data is captured
in a flop at the macro every cycle, with no logic in front of it. ``line_present`` is high
when the FIFO holds at least the composer's words per stripe line.

The composer takes each picture's size from the head of the queue and gives each stripe
64 words per 96 pixels of its width, at most 320. It starts a line only when every active
stripe holds that whole line, then reads one word a cycle, stripe after stripe. Three-
sample words become two-pixel words through a six-sample gearbox, which is empty again at
every stripe boundary because each stripe line is a multiple of 64 words. The first word
of a line carries ``vid_line`` and the first word of a picture ``vid_frame``. The queue
entry is popped when the picture's first word (``pix_data`` bit 31) is read.

``video_out`` starts a burst when the head word of its FIFO carries the line flag and eight
words are present. It then reads a word every ``vid_clk`` cycle until the next line flag
reaches the head, which ends the burst with at least one idle cycle. Words without a line
flag at the head of an idle FIFO are dropped.

``vid_error`` events (a dropped or truncated picture, and an abort) are counted in the core
domain and cross as a toggle through ``sync_bit``, at most one flip every eight cycles. The
``vid_clk`` side compares the toggle three cycles after its synchronizer and only once the
FIFO has been open for two cycles. A toggle cleared by a core reset then arrives after the
FIFO has closed, with a cycle to spare for a link sampled an edge late, and the toggle taken
up after a ``vid_clk`` reset arrives before the FIFO counts as open, so neither makes a pulse.

Resets as built
===============

==============  ==========================================================================
Reset           Outcome
==============  ==========================================================================
``core_rst_n``  Every core register and the partitions are reset. The port copy of
                ``s_axis_tready`` is low from the assertion. The ingress FIFO reopens, and
                ready rises, only after both sides have seen each other. The video FIFO
                closes, so ``vid_valid`` drops. The parser waits for a sequence header.
``rx_rst_n``    The ingress FIFO closes and its words are dropped. The parser abandons the
                unit. If a picture was being dealt, the parser requests an abort and an
                error event is sent. The dealer empties its queue and holds back further
                beats. The configuration queue marks the aborted picture, or the composer's
                own picture when its entry is already gone. The composer outputs every
                earlier picture in full. At the aborted picture it finishes the line being
                sent, then pulses ``discard``, which sends ``slc_abort`` to all four
                partitions, releases the dealer and empties the output FIFOs. Each
                ``ofifo_ctrl`` then drops incoming words for 16 cycles and after that until
                a word with the picture flag arrives.
``vid_rst_n``   The read side of the video FIFO and the output registers are reset. The
                write side closes, and the composer keeps reading and dropping the picture
                it is sending. A picture whose first line starts while the video FIFO is
                closed is dropped whole. Output restarts with the first picture whose first
                line starts after the FIFO has reopened.
==============  ==========================================================================

Pipeline
========

Every stage holds at most about a 16-bit addition and a multiplexer. The deepest paths of
the trial synthesis run from the parser's state through the take shifter to the bit
buffer.

==========================================  =========================================
Path                                        Latency in ``core_clk`` cycles
==========================================  =========================================
ingress FIFO word to bit buffer             2 (prefetch, buffer)
slice start to first payload beat           11 (division) + 1 + ``length_bits`` + 2
payload beat to ``slc_`` registers          3 (beat register, queue, partition register)
``pix_`` port to SRAM write                 3 (input register, write register, macro)
composer read to video FIFO write           5 (request register, macro, capture, gearbox,
                                            output register)
==========================================  =========================================

Verification
============

The unit testbenches are in ``tb/unit`` and are run by the simulator script that
``tools/README.rst`` names. Each ends with a pass or fail line.

=====================  =========================================================================
Testbench              Checks
=====================  =========================================================================
``async_fifo_tb``      60 one-sided resets each at both clock ratios, with the FIFO empty, part
                       full and full, random phases and a word offered in the first cycle after
                       release. Words must arrive once, in order, and each session must start
                       with its first word.
``ingress_tb``         48 resets, 12 of each kind: ``rx_rst_n``, ``core_rst_n``, a
                       ``core_rst_n`` pulse of 1 to 12 ns between two ``rx_clk`` edges, and
                       ``core_rst_n`` with ``rx_clk`` stopped. No handshake while either raw
                       reset is low, no word lost except those taken before the release, a
                       word taken within 256 cycles of every release.
``front_top_tb``       The parser, configuration registers and dealer on every stream case,
                       and on two cases with ``s_axis_tlast`` left only on the final word.
                       Every ``slc_`` beat and ``cfg_`` set of each partition and every error
                       event is compared with the reference model by ``front_top_check.py``.
                       Two runs close the stream mid-picture and check the abort sequence
                       and the rest of the stream.
``back_top_tb``        Four ``ofifo_ctrl`` with their macros, the composer and ``video_out``
                       with eight pictures of five widths, a ``vid_clk`` reset mid-picture,
                       an aborted picture marked in the queue before it starts, an abort of
                       the picture being sent and three error events. Every output word,
                       burst and flag is checked.
``video_out_tb``       21 rounds of an odd number of error events, a ``vid_clk`` reset, and a
                       core reset 0.2 to 2.0 ns before a ``vid_clk`` edge with the FIFO's link
                       1.0 to 2.9 ns late at its read side. No ``vid_error`` pulse at either
                       reset, and one for each error event.
=====================  =========================================================================

A core reset in mid-traffic is covered at unit level for the ingress only, and its effect on
``vid_error`` by ``video_out_tb``. For the parser, the dealer and the output side it relies
on the top-level testbench.
