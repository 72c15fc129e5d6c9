Sevillana-VDEC coefficient store
================================

The front end of a partition keeps every slice of its window compressed in five
coefficient SRAMs (``u_coef0`` to ``u_coef4``) and decodes the coefficients one band row at
a time, when the synthesis asks for that row. It consists of ``slice_input``, ``PARSERS``
copies of ``coef_parser`` with one ``dequant`` lane each, and ``coef_store``, which holds
the memory map, the port schedule, the configuration sets and the band interface to the
back end. The back end sees band rows only, never the compressed data.

A slice row of an inner stripe is 765 words compressed at 2:1 and 2,176 words decoded, so
only the band rows in synthesis are held decoded. The price is a second pass over the
compressed data. Each slice part is parsed once after it has arrived, to record where each
of its bands starts, and each band row is then parsed from cursors that move on by one row
every time that row is decoded.

Memory map
----------

The store has five ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, 5,120 words. The ring of
compressed slices takes 3,956 words and the band row regions 1,164. The ring is addressed
as one space of 3,956 words, which is laid over the macros as follows.

==================  ===============  =====  ===============================================
SRAM                Words            Count  Content
==================  ===============  =====  ===============================================
``u_coef0``         0 to 1023        1,024  ring 0 to 1023
``u_coef1``         0 to 1023        1,024  ring 1024 to 2047
``u_coef2``         0 to 1023        1,024  ring 2048 to 3071
``u_coef3``         0 to 471         472    ring 3072 to 3543
``u_coef3``         472 to 507       36     level 0 at depth 3
``u_coef3``         508 to 615       108    level ``depth - 2``, or level 0 at depth 2
``u_coef3``         616 to 1023      408    finest band row, even rows
``u_coef4``         0 to 411         412    ring 3544 to 3955
``u_coef4``         412 to 615       204    level ``depth - 1``, or level 0 at depth 1
``u_coef4``         616 to 1023      408    finest band row, odd rows
==================  ===============  =====  ===============================================

Ring address ``a`` lies in SRAM ``a / 1024`` at word ``a % 1024`` below 3544, and in
``u_coef4`` at word ``a - 3544`` from there on. The band row regions are addressed by SRAM
(``u_coef3`` or ``u_coef4``) and word. The two buffers of the finest level lie in
different SRAMs, so that the band reader sends one row while the lanes write the next.

Each macro is 784.48 x 336.46 um, 0.264 mm2. The five take 1.32 mm2 a partition, 0.53 mm2
more than the three coefficient SRAMs of the requirements, and 2.11 mm2 more in the block.
Three macros cannot hold the envelope that the same requirements ask for, and four cannot
either, for two reasons, both measured with the store model below.

* Deslauriers-Dubuc 9/7 at depth 3 reaches three slice rows ahead. Output line ``8r + 3``
  needs the coarsest bands of slice row ``r + 3`` while the finest bands of row ``r`` are
  still being decoded, so four slice rows are held. With the slice that each inner window
  also keeps on both sides at depth 3 (see `Window`_), a row is 19 records of at most 45
  words, and the ring needs 4 x 855 + 54 = 3,474 words.
* At one sample a cycle the back end asks for the finest band row of a part every two
  lines, about 2,176 cycles. Decoding that row takes about 1,100 cycles, and with a single
  buffer it can only start once the row before has been sent, which leaves about 800. The
  finest level therefore has two buffers, 816 words in all.

The band row regions then take 1,164 words, and four macros would leave 2,932 for the
ring. With five the ring has 482 words (about ten records) above the 3,474 that the worst
case needs.

Port schedule
-------------

Every SRAM takes at most one access a cycle. ``coef_store`` decides per SRAM in a fixed
order of ports, registers the winner's enable, write, address and data into the macro's
inputs, and takes each read word straight into a flop at the macro's output, so a read
returns four cycles after it is granted (grant, macro input register, macro, output flop).

========  ==================================================  ============================
Priority  Port                                                SRAMs it reaches
========  ==================================================  ============================
1         decoded word of lane 0, 1, and so on                ``u_coef3``, ``u_coef4``
2         slice input, payload and header words               every SRAM, by ring address
3         band reader                                         ``u_coef3``, ``u_coef4``
4         parser 0, 1, and so on: records, cursors, payload   every SRAM, by ring address
========  ==================================================  ============================

A lane completes a word at most every fourth cycle and waits at most one cycle for each
lane above it, so a decoded word never waits past the next. The band reader and the
parsers wait as long as they must, which the model counts as lost time of the back end.

Slice record
~~~~~~~~~~~~

Each slice of the window is written as one record of ``5 + n`` words, where ``n`` is the
number of 64-bit payload words (40 at 2:1). Word offsets wrap in the ring.

======  ==============================================================================
Offset  Content
======  ==============================================================================
0       header: part ends, quantization index and flags, see below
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
48          the slice lies beyond the window (see `Window`_)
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

Each level has a region for one band row of all three components, in a luma part and a
chroma part, and the finest level has two such regions, used for even and odd rows. In a
region of level ``L`` with ``W`` words per band row (``W = S x w / 4`` for a window of
``S`` slices and ``w`` band columns a slice), the word of part ``p`` (0 luma, 1 chroma),
orientation ``O`` and word column ``j`` lies at ``region + p x 3W + O x W + j`` for
``L >= 1`` and at ``region + p x W + j`` for level 0. A word holds four codes in decode
order, the first in bits 15:0. For luma these are four band columns. For chroma they are
Cb and Cr of two band columns, Cb in the first and third lane. At depth 3 the chroma part
of levels 0 and 1 spans the wider window, so its ``W`` counts up to 19 slices. The regions
are sized for 17 slices, ``3 x 2 x 17 x w / 4`` words with ``w`` = 16, 8 and 4 from the
finest level down (408, 204 and 102), and level 0 a third of the level 1 region, except
that the two coarsest regions hold 19 slices of chroma (108 and 36 words).

Window
~~~~~~

Stripe ``s`` decodes slice columns ``max(0, 15s - 1)`` to ``min(slices_x - 1, 15s + 15)``,
at most 17 slices. At Deslauriers-Dubuc 9/7 depth 3 the synthesis reaches 22 chroma
samples past a window edge, six more than the 16 of the overlap, so at depth 3 the chroma
of levels 0 and 1 spans one more slice on each side that has one (*Sevillana-VDEC stream
syntax and decoding*, section "Decoding by stripes"). The dealer sends stripe ``s`` the
columns ``15s - 2`` to ``15s + 16`` that exist, at every depth. The store keeps the two
outer slices at depth 3 as whole records with header bit 48 set, and takes and drops them
at depths 1 and 2. A job on the luma part or on levels 2 and 3 reads the header of such a
record and passes over it, while the chroma index pass and the chroma decodes of levels 0
and 1 parse it.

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
record address of its first slice, its slice row number, its slice count, the count of
slices whose header has been written and a one-bit picture tag. A row counts as complete
when the header of its last slice has been written. Three assertions guard the map: a
beat never takes the ring's words in use past 3,956 (``slice_input``), a release never
moves the tail past the head, and a decode's band row never runs past the end of its
region (``coef_store``).

Index pass
~~~~~~~~~~

Each slice is indexed as soon as its header has been written, the luma and chroma parts
as separate jobs, and the luma job passes over a slice beyond the window. The parser reads the header, parses the part from its start through
every band but the last, and writes both cursor words. The last band's start is where the
band before it ends, so at depth 3 the pass parses 192 of the 256 codes of a part. Index
jobs run on any idle parser, after every waiting decode job. Indexing slices as they
arrive, rather than after the whole row, keeps the pass off the path from a row's last
slice to its first decoded band row.

Band rows
~~~~~~~~~

Each buffer of a level is empty, busy or ready, separately for the luma and the chroma
part. A part starts decoding its next row whenever it has an empty buffer and the slice
row that holds that band row is complete and indexed for that part. This serves both the
request that is waiting and the read-ahead of the next rows, one at the coarse levels and
two at the finest. The decode is one job per part, walking the records of the slice row.
For each slice it reads the header and the cursor words that the level uses, decodes
``w`` codes of the row from each orientation's cursor, writes the four-code words into the
buffer and writes the cursors back. While one orientation is decoded, the parser reads
the first two words of the next one. A buffer turns ready 15 cycles after its job ends, by
when the job's last words have left the dequantizer and been written.

A request for row ``r`` of level ``L`` is answered when the buffer of level ``L`` that
holds row ``r`` is ready. The words are read in groups of one word (level 0) or three
words (HL, LH, HH). A group gives four luma or two chroma beats. The reader holds two
groups and reads the next group into one of them as soon as that one has been sent,
while the other is being sent. The luma part of a buffer empties when Y has been sent and
the chroma part when Cb and Cr have both been sent, or either when a later row of its
level is requested.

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

Schedule model
--------------

``python3 model/store_schedule.py`` runs the store cycle by cycle over a whole 1920 x 1080
picture for one stripe, with the map and port order above, and exits with an error when a
run fails. With no options it runs all six pairs of wavelet and depth, stripes 0 (edge, 16
slices) and 1 (inner, 17 slices), at the full ingress rate and paced at 1080p60, 24 runs
that take about 80 seconds each. Its inputs are these.

* Every slice has 320 bytes, the most at 2:1, so every record is 45 words. The payload
  bits are spread evenly over the 512 codes of a slice, about five bits a code.
* The stream is dealt in raster order to the partitions whose window holds each slice, at
  0.607 beats a core cycle (the full ingress rate) or one slice row every 12,716 cycles
  (1080p60). A slice starts only when each partition it goes to has 54 free ring words.
  The other three partitions are followed as ring occupancy only, and release each slice
  row when the modelled one does and they hold it.
* At depth 3 each window also keeps the slice beyond each inner edge, as a whole record,
  and parses it for the chroma index pass and levels 0 and 1 of chroma.
* The back end asks for band rows in the order that its lines need them (level 0 first,
  then Cb, Cr and Y of each level), one request at a time, and takes a band row only when
  all four partitions hold its slice row. It runs at one sample a cycle: each line costs
  the window's samples (1,088 inner, 1,024 edge) in cycles, shared evenly among the beats
  that the picture takes, and a beat that is not there stalls it.
* The parsers follow the states of ``coef_parser``, one code a cycle, with a decoded word
  written six cycles after its fourth code.

A run fails when a macro takes two accesses in one cycle, the ring or a region overflows
or two regions overlap, a lane word waits past the next, or nothing moves for 200,000
cycles (deadlock), or a band row overflows its region. At the full ingress rate it also fails when the mean line time from
slice row 4 to the end exceeds 1.05 times the window's samples, or when the back end
waits on the store rather than on the stream for more than 5% of the picture's cycles at
one sample a cycle. Paced, it fails when the mean line time lags the stream's 1,589.5
cycles a line by more than 1%.

Results
~~~~~~~

With five macros and three parsers all 24 runs pass. "Ring peak" is the most ring words in
use. At the full ingress rate the ring fills and back-pressure holds the stream, so the
peak is the ring less the admission reserve. Paced, it is what the pair needs. Every
macro's ring words are all in use at some time in every run, since the ring wraps through
them. "Busy" is the share of cycles in which each SRAM is accessed, and no SRAM was
accessed twice in a cycle in any run.

=====================  =====  ======  =====  =========  =====  ======  ===================  ==========
Wavelet                Depth  Stripe  Rate   Ring peak  Line   Stall   Busy u_coef0 to 4 %  Parsers %
=====================  =====  ======  =====  =========  =====  ======  ===================  ==========
LeGall 5/3             1      0       full   3,915      1,044  2.0%    12 12 11 28 43       93 79 57
LeGall 5/3             1      0       paced  1,440      1,586  2.0%    8 8 7 18 28          62 56 34
LeGall 5/3             1      1       full   3,825      1,110  2.0%    12 11 11 28 43       93 79 57
LeGall 5/3             1      1       paced  1,485      1,586  2.0%    8 8 8 20 30          73 64 23
LeGall 5/3             2      0       full   3,915      1,040  1.3%    13 13 13 33 39       91 82 63
LeGall 5/3             2      0       paced  1,440      1,586  1.5%    9 9 8 21 26          59 61 36
LeGall 5/3             2      1       full   3,825      1,105  1.3%    13 13 13 33 40       90 85 61
LeGall 5/3             2      1       paced  1,530      1,586  1.2%    9 9 9 23 28          69 67 28
LeGall 5/3             3      0       full   3,825      1,038  1.2%    13 13 13 33 40       90 86 62
LeGall 5/3             3      0       paced  2,295      1,586  1.2%    9 9 9 22 26          65 64 28
LeGall 5/3             3      1       full   3,915      1,102  1.2%    14 13 13 33 40       93 86 64
LeGall 5/3             3      1       paced  2,025      1,586  1.2%    10 9 9 23 28         64 59 46
Deslauriers-Dubuc 9/7  1      0       full   3,915      1,044  2.0%    12 12 11 28 43       93 79 57
Deslauriers-Dubuc 9/7  1      0       paced  1,440      1,586  2.0%    8 8 7 18 28          62 56 34
Deslauriers-Dubuc 9/7  1      1       full   3,825      1,110  2.0%    12 11 11 28 43       93 79 57
Deslauriers-Dubuc 9/7  1      1       paced  1,485      1,586  2.0%    8 8 8 20 30          73 64 23
Deslauriers-Dubuc 9/7  2      0       full   3,915      1,039  1.4%    13 13 13 32 39       91 82 61
Deslauriers-Dubuc 9/7  2      0       paced  2,160      1,586  1.5%    9 9 8 21 26          59 60 36
Deslauriers-Dubuc 9/7  2      1       full   3,825      1,105  1.5%    13 13 13 33 39       89 85 60
Deslauriers-Dubuc 9/7  2      1       paced  2,295      1,586  1.2%    9 9 9 23 28          71 64 28
Deslauriers-Dubuc 9/7  3      0       full   3,825      1,038  1.4%    13 13 13 33 39       94 83 59
Deslauriers-Dubuc 9/7  3      0       paced  3,060      1,577  1.4%    9 9 9 21 26          64 64 27
Deslauriers-Dubuc 9/7  3      1       full   3,915      1,104  1.4%    14 13 13 33 39       93 89 58
Deslauriers-Dubuc 9/7  3      1       paced  3,420      1,579  1.3%    10 9 9 23 27         65 58 45
=====================  =====  ======  =====  =========  =====  ======  ===================  ==========

"Line" is the mean cycles a line from slice row 4 to the end, and "Stall" the back end's
wait on the store as a share of the picture's cycles at one sample a cycle. The paced
runs follow the stream, 1,589.5 cycles a line on average, and the inner 9/7 depth-3 run
holds 3,420 words, four rows of 19 records.

The same model with other stores and parser counts shows where the limits lie. Each row
is the inner stripe at 9/7 depth 3 at the full ingress rate unless named.

=================================================  =====  =======  =====  ======  ======
Store                                              Ring   Regions  Line   Stall   Result
=================================================  =====  =======  =====  ======  ======
five macros, three parsers (the design)            3,956  1,164    1,104  1.4%    pass
ring cut to 3,500 words                            3,500  1,164    1,103  1.4%    pass
ring cut to 3,300 words                            3,300  1,164    1,531  1.4%    fail
four macros, two finest buffers                    2,932  1,164    1,789  1.3%    fail
four macros, one finest buffer                     3,340  756      1,819  11.6%   fail
five macros, one finest buffer                     4,364  756      1,212  11.4%   fail
the same, LeGall 5/3 at depth 3                    4,364  756      1,210  11.1%   fail
the same, LeGall 5/3 at depth 1                    4,364  756      1,121  3.0%    pass
two parsers                                        3,956  1,164    1,375  26.6%   fail
one parser                                         3,956  1,164    2,628  144%    fail
four parsers                                       3,956  1,164    1,102  1.3%    pass
=================================================  =====  =======  =====  ======  ======

A ring of 3,300 words holds too few rows for the 9/7 depth-3 look-ahead, so the dealer
can send row ``r + 3`` only after row ``r`` has gone and the back end waits on the stream.
With one buffer at the finest level the back end waits for each finest row at depth 3,
while at depth 1 the longer time between two finest rows of a part hides the decode. Run with ``--grant-all``, which grants every request, the model fails on two
accesses to one SRAM in a cycle.

The model does not cover picture boundaries (each run is one picture), an abort, or codes
whose lengths differ between bands. The unit bench covers the first two in the RTL.

Throughput
----------

A partition's slice row of 17 slices at depth 3 needs 15,232 codes: 8,704 decoded and
6,528 in the index pass. Each band row segment and each record read adds a few cycles, so
with three parsers the parsers are busy for about 21,200 cycles of the 8,832 that a slice
row takes at one sample a cycle (93%, 89% and 58% in the inner 9/7 depth-3 run, which also
parses the chroma of the two outer slices). The decodes of one part run one after
another, so two parsers carry the luma and chroma decodes and the third mostly the index
pass. Two parsers cannot keep up at one sample a cycle: the back end waits 27% of the
time and a line takes 1,375 cycles against 1,088.

Size and timing
---------------

The figures in this section were taken on the store of three SRAMs, before the map above.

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

The unit bench below was run on the store of three SRAMs, before the map above.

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
