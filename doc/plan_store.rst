Sevillana-VDEC coefficient store
================================

The front end of a partition keeps every slice of its window compressed in the three
coefficient SRAMs (``u_coef0`` to ``u_coef2``) and decodes the coefficients one band row at
a time, when the synthesis asks for that row. It consists of ``slice_input``, ``PARSERS``
copies of ``coef_parser`` with one ``dequant`` lane each, and ``coef_store``, which holds
the memory map, the schedule, the configuration sets and the band interface to the back
end. The back end sees band rows only, never the compressed data.

A slice row of an inner stripe is 680 words compressed at 2:1 and 2,176 words decoded, so
only one band row of each level is held decoded. The price is a second pass over the
compressed data. Each slice part is parsed once after its slice row has arrived, to
record where each of its bands starts, and each band row is then parsed from cursors
that move on by one row every time that row is decoded.

Memory map
----------

The three SRAMs form one space of 3,072 words. Address ``a`` lies in SRAM ``a / 1024`` at
word ``a % 1024``.

=====================  ============  ===========================  =====  ===============================================
Region                 Addresses     SRAM words                   Words  Content
=====================  ============  ===========================  =====  ===============================================
ring                   0 to 2323     ``u_coef0``, ``u_coef1``,    2,324  slice records in arrival order
                                     ``u_coef2`` 0 to 275
finest band row        2324 to 2731  ``u_coef2`` 276 to 683       408    level ``depth``
second band row        2732 to 2935  ``u_coef2`` 684 to 887       204    level ``depth - 1``, or level 0 at depth 1
third band row         2936 to 3037  ``u_coef2`` 888 to 989       102    level ``depth - 2``, or level 0 at depth 2
level 0 at depth 3     3038 to 3071  ``u_coef2`` 990 to 1023      34     level 0 at depth 3
=====================  ============  ===========================  =====  ===============================================

``coef_store`` registers the SRAM inputs and takes each read word straight into a flop,
so a read returns three cycles after it is granted. The partition top connects the
``sram_`` ports straight to the wrappers, because another register stage on either side
would break that count. Each SRAM takes one access a cycle, with fixed priority: decoded
writes, then slice writes, the band reader and the parsers.

The band row regions are sized for a window of 17 slices. A band row of a level whose
bands are ``w`` codes wide per slice and part takes ``3 x 2 x 17 x w / 4`` words, one word
for four codes, for the three orientations of both parts. ``w`` is 16, 8 and 4 from the
finest level down, which gives 408, 204 and 102 words. Level 0 has one orientation and
the width of level 1, so it takes a third of the level 1 row.

Slice record
~~~~~~~~~~~~

Each slice of the window is written as one record of ``5 + n`` words, where ``n`` is the
number of 64-bit payload words (40 at 2:1). Word offsets wrap in the ring.

======  ==============================================================================
Offset  Content
======  ==============================================================================
0       header: part ends and quantization index, see below
1, 2    luma cursors, slots 0 to 4 and 5 to 9
3, 4    chroma cursors, slots 0 to 4 and 5 to 9
5       payload, first bit in bit 63, two slice beats a word, unused bits set to one
======  ==============================================================================

==========  ===================================================================
Header bit  Field
==========  ===================================================================
11:0        ``slc_len``, payload length in bits, limited to 4,095
27:16       ``slc_ylen``, luma part length in bits, limited to 4,095
38:32       ``slc_qindex``
45:39       ``n``, payload words of the record
47:46       transform depth of the slice's picture
==========  ===================================================================

A cursor is a bit position counted from the payload start, 12 bits wide, with slot ``k``
in bits ``12k + 11`` to ``12k``. Slot numbers follow the quantization matrix: slot 0 is the
LL band, and slot ``3(L - 1) + 1 + O`` is orientation ``O`` (0 HL, 1 LH, 2 HH) of level
``L``. The index pass writes each band's start into its slot. A decode of one band row
reads the slot, parses the row and writes back the position where the row ended, which
is where the band's next row starts. Levels 2 and 3 share the high word, and levels 0, 1
and 2 the low word, so the decodes of one part run one after another.

Band row buffer
~~~~~~~~~~~~~~~

In the region of level ``L`` with ``W`` words per band row (``W = S x w / 4`` for a window
of ``S`` slices), the word of part ``p`` (0 luma, 1 chroma), orientation ``O`` and word
column ``j`` lies at ``region + p x 3W + O x W + j`` for ``L >= 1`` and at
``region + p x W + j`` for level 0. A word holds four codes in decode order, the first in
bits 15:0. For luma these are four band columns. For chroma they are Cb and Cr of two
band columns, Cb in the first and third lane.

Operation
---------

Arrival
~~~~~~~

``slice_input`` takes every beat that arrives with ``slc_valid`` into a queue of six beats,
and lowers ``slc_ready`` while fewer than five entries are free. The partition's and the
dealer's boundary registers keep up to four beats on their way after ``slc_ready``
falls, and an assertion flags a beat that finds the queue full. Two beats make a payload
word, which is written at the ring's head. The header is written after the last beat. A
slice starts only when the ring has 54 free words and a row descriptor is free, and the
first slice of a picture also waits while the load-side configuration set is full.

``coef_store`` keeps a descriptor for each slice row in the ring, at most eight: the
record address of its first slice, its slice row number, its slice count and a one-bit
picture tag. A row counts as complete when the header of its last window slice has been
written.

Index pass
~~~~~~~~~~

Each complete row is indexed slice by slice, the luma and chroma parts as separate jobs.
The parser reads the header, parses the part from its start through every band but the
last, and writes both cursor words. The last band's start is where the band before it
ends, so at depth 3 the pass parses 192 of the 256 codes of a part. Index jobs run on any
idle parser, after every waiting decode job.

Band rows
~~~~~~~~~

Each level has a buffer for one band row of all three components, in a luma part and a
chroma part, each empty, busy or ready. A part starts decoding its next row whenever it
is empty and the slice row that holds that band row is complete and indexed for that
part. This serves both the request that is waiting and the read-ahead of the next row.
The decode is one job per part, walking the records of the slice row. For each slice it
reads the header and the cursor words that the level uses, decodes ``w`` codes of the row
from each orientation's cursor, writes the four-code words into the buffer and writes
the cursors back. While one orientation is decoded, the parser reads the first two words of the next
one. A part turns ready 15 cycles after its job ends, by when the job's last words have
left the dequantizer and been written.

A request for row ``r`` of level ``L`` is answered when buffer ``L`` is ready with row
``r``. The words are read from ``u_coef2`` in groups of one word (level 0) or three words
(HL, LH, HH). A group gives four luma or two chroma beats. The reader holds two groups and
reads the next group into one of them as soon as that one has been sent, while the other
is being sent. The luma part empties when Y has been sent and the chroma part when Cb and
Cr have both been sent, or either when a later row of its level is requested.

Release
~~~~~~~

A slice row is released when both parts of every level have finished decoding their last
band row of that slice row. The ring's tail then moves to the start of the next row.

Pictures
~~~~~~~~

The load-side set (``cfg_width``, ``cfg_height``, ``cfg_wavelet``, ``cfg_depth``,
``cfg_qmatrix``) is taken in the cycle after the beat with ``slc_pic`` leaves the input
queue. It moves to the synthesis side as soon as that side is free, and
``synth_pic_valid`` then rises. ``synth_pic_done`` frees the synthesis side and releases
every row left of the finished picture. The picture tag of each row keeps the rows of
the two pictures apart, and the index pass reads each slice's depth from its header. A
third picture waits at its first slice until the set ahead of it has moved.

``abort`` clears the queue, the ring, the descriptors, both sets and the parsers in one
cycle. ``slc_ready`` is low in that cycle only.

Band interface
--------------

======================  ===================================================================================
Rule                    Detail
======================  ===================================================================================
order                   requests are answered in order, each row as one burst ending with ``band_last``
rows                    rows of a level come in increasing order, and a row that is skipped is still decoded
release                 a request for row ``r + 1`` frees row ``r`` of its part (luma, or Cb and Cr together)
row number              ``band_req_row`` is compared with the low eight bits of the row kept in the store
``band_data``, level 0  LL residual before DC prediction in bits 15:0, other bits zero
``band_data``, others   HL in bits 15:0, LH in 31:16, HH in 47:32
columns                 the window's band columns from left to right, half as many for chroma
======================  ===================================================================================

``band_req_row`` has eight bits while the finest band of a 1080-line picture has 540 rows,
so the store keeps the full row count itself and the port gives the low bits.

Dequantization
--------------

Each lane applies ``qi = max(qindex - matrix[slot], 0)`` as *Sevillana-VDEC stream syntax
and decoding* specifies, in four stages. A nonzero value saturates at once when its
magnitude is 2^15 or more, when its code is longer than 64 bits or when ``qi`` is 60 or
more, because the factor is at least 4 and the factor of index 60 is 2^17. The result
saturates to -32768 and 32767.

Throughput
----------

A partition's slice row of 17 slices at depth 3 needs 15,232 codes: 8,704 decoded and
6,528 in the index pass. The parser takes one code a cycle, and each band row segment
and each record read adds a few cycles. The unit bench measures the load on eight slice
rows of a 1920-wide picture (stripe 1, depth 3).

=======  =========================  ===============  ==============================
Parsers  Parser cycles a slice row  Load of 12,208   Bench cycles for 8 slice rows
=======  =========================  ===============  ==============================
1        20,264                     166%             165,174
2        20,589                     84%              91,010
3        20,811                     57%              81,222
=======  =========================  ===============  ==============================

One parser cannot sustain 1080p60, and two are 84% busy. In the same run with two
parsers a band row of the finest level takes about 1,260 cycles to decode, each part on
its own parser, 406 cycles to send its luma and 316 for each chroma component, with
``band_ready`` low one cycle in five. The bench asks for each row as soon as the one
before it has been sent, more often than the synthesis will, and takes 11,376 cycles a
slice row with two parsers. The synthesis needs one finest row every two lines, 3,052
cycles at 1080p60.

The send rate matters as much as the decode, because the synthesis takes a beat every
three cycles in a pass and every two in a DC row (*Sevillana-VDEC partition synthesis*,
section "Throughput"). A group takes seven cycles from its first read to its first beat
(three reads, three cycles of read latency and the capture). A reader with a single group
buffer therefore sent a chroma beat only every 3.5 cycles and a chroma DC beat every 2.5,
which held the synthesis back by about 160 cycles for every output line of the top-level
workload (run record *Line throughput*). With two group buffers a chroma row of the
finest level is sent at about 2.3 cycles a beat, with ``band_ready`` low one cycle in
five.

Occupancy and envelope
----------------------

``python3 model/store_map.py`` replays a 1920 x 1080 picture at 2:1 through the schedule.
Slices arrive in raster order at the paced rate of 1080p60 (12,716 cycles a slice row) and
go to the one or two partitions whose window holds them. The four partitions output a
line every 1,526 cycles in lockstep, each line once every partition holds the slice rows
that its lifting reaches. A slice row is released one line after its last band row is
requested. The peak counts the ring and the 748 words of band row buffers. A second run
offers the stream at the full ingress rate into the 2,324-word ring and checks that the
picture completes.

=====================  =====  ==========  ==========  =======  =======  ====  ===========
Wavelet                Depth  Rows ahead  Peak words  Peak p0  Peak p3  Fits  Ingress run
=====================  =====  ==========  ==========  =======  =======  ====  ===========
LeGall 5/3             1      1           2,278       2,188    1,783    yes   completes
LeGall 5/3             2      1           2,503       2,503    2,188    yes   completes
LeGall 5/3             3      1           3,043       2,908    2,188    yes   completes
Deslauriers-Dubuc 9/7  1      1           2,278       2,188    1,783    yes   completes
Deslauriers-Dubuc 9/7  2      2           3,043       2,908    2,188    yes   completes
Deslauriers-Dubuc 9/7  3      3           3,943       3,943    3,628    no    deadlocks
=====================  =====  ==========  ==========  =======  =======  ====  ===========

"Rows ahead" is how many slice rows past the one being output the lifting reaches. The
peak is that of the worst partition, an inner one with 17 slices. The first partition
(p0) holds more than the last (p3) although both have 16 slices, because it receives each
row earlier and keeps it while the others are loaded. A store of 3,072 words holds three
slice rows of 765 words and the band row buffers, so every pair that reaches one or two
rows ahead fits, LeGall 5/3 at depth 3 with 29 words to spare. Deslauriers-Dubuc 9/7 at
depth 3 reaches three rows ahead and needs 3,943 words.

The store therefore supports LeGall 5/3 at depths 1 to 3 and Deslauriers-Dubuc 9/7 at
depths 1 and 2. The supported envelope is this set less any pair that the history SRAM of
the back end cannot hold.

Size and timing
---------------

``tools/front_synth.sh`` synthesizes ``coef_store`` alone against
``constraints/coef_store.sdc`` at the slow corner.

=======  =======  =========  ============  ==================================
Parsers  Cells    Registers  Area (um2)    Synthesis estimate at 9.708 ns
=======  =======  =========  ============  ==================================
1        19,495   3,417      310,727       met, 0.05 ns spare
2        28,025   4,523      433,860       met, 0.10 ns spare
3        36,547   5,629      555,898       met, 0.14 ns spare
4        45,591   6,735      685,951       missed by 1.19 ns
=======  =======  =========  ============  ==================================

Each parser with its lane adds about 8,500 cells, and the input queue of six beats takes
about 1,500 of the 3,146 cells of ``slice_input``. With four parsers the arbitration runs
from one parser's address through all four, and that path misses the clock.

The parser's pointer loop runs from the offset register through the window shifter, the
even-bit search and the length adder back to the offset. Built against a 7.5 ns clock it
arrives at 7.57 ns through 29 cells, and the value stage behind it at 7.63 ns, where
9.17 ns is required at 9.708 ns. At 9.708 ns synthesis trades the spare time for area, so
its estimate meets the clock with almost no slack, and the plain timing report, which
takes wires from the area, shows -0.53 ns to -0.85 ns on paths from the offset register.

Verification
------------

``tools/front_unit.sh`` runs ``tb/unit/coef_store_tb.sv`` in the simulator with the kit's
SRAM and cell models. ``tb/unit/front_vectors.py`` encodes four pictures (1920 x 64 at
depth 3, 576 x 160 at depth 3, 576 x 32 at depth 1 and 576 x 48 at depth 2, stripe 1,
both wavelets, random matrices, slices of 320, 200 and 260 bytes, magnitudes up to 2^40
and some slices whose luma length fills the slice) and takes the expected coefficients from the reference
model's slice parser. The bench feeds the beats through two cycles of delay each way, as
at the partition boundary, requests every band row of every level and component, and
compares each band word. It aborts the stream once in the first picture, while rows are
being decoded and sent, and then sends the whole stream again. With ``NETLIST`` set, the
script runs a synthesized ``coef_store`` with the kit's cell models in place of the RTL.
Every control register takes the reset, because a netlist run from unknown flops
otherwise turned the control unknown after about 5,800 cycles.

===============================================  ========================================
Check                                            Result
===============================================  ========================================
band words compared, ``PARSERS`` 1 to 4          46,720 each after the abort, all equal
stripes 0, 2 and 3 with two parsers              all band words equal
synthesized netlist, two parsers, four-state     all band words equal, abort included
``slc_ready`` after the abort                    high again in the next cycle
abort check, band reader left running            fails on the first word
ring fills and back-pressure holds the stream    yes, 1920-wide picture
ring overflow assertion, reserve cut to 4        fires
lane overwrite assertion, grant ignored          fires
input queue assertion, ready three cycles late   fires
===============================================  ========================================

The bench does not cover a picture whose stripe is empty, slice rows missing from the
stream, a back end that skips rows, or ``synth_pic_done`` before every row was asked for.
