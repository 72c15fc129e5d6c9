Sevillana-VDEC coefficient store
================================

The front end of a partition keeps every slice of its window compressed in six
coefficient SRAMs (``u_coef0`` to ``u_coef5``) and decodes the coefficients one band row at
a time, when the synthesis asks for that row. It consists of ``slice_input``, ``PARSERS``
copies of ``coef_parser``, two ``dequant`` lanes (one for the luma and one for the chroma
part, whose decodes each run one at a time), and ``coef_store``, which holds
the memory map, the port schedule, the configuration sets and the band interface to the
back end. The back end sees band rows only, never the compressed data.

A slice row of an inner stripe is 765 words compressed at 2:1 and 2,176 words decoded, so
only the band rows in synthesis are held decoded. The price is a second pass over the
compressed data. Each slice part is parsed once after it has arrived, to record where each
of its bands starts, and each band row is then parsed from cursors that move on by one row
every time that row is decoded.

Memory map
----------

The store has ``MACROS`` = 6 ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, 6,144 words.
The band row regions take 1,164 words in the upper words of the last two SRAMs, and the
ring of compressed slices takes the other 4,980, addressed as one space.

==================  ===============  =====  ===============================================
SRAM                Words            Count  Content
==================  ===============  =====  ===============================================
``u_coef0`` to      0 to 1023        4,096  ring 0 to 4095, ``a`` in SRAM ``a / 1024`` at
``u_coef3``                                 word ``a % 1024``
``u_coef4``         0 to 471         472    ring 4096 to 4567
``u_coef4``         472 to 507       36     level 0 at depth 3
``u_coef4``         508 to 615       108    level ``depth - 2``, or level 0 at depth 2
``u_coef4``         616 to 1023      408    finest band row, even rows
``u_coef5``         0 to 411         412    ring 4568 to 4979, word ``a - 4568``
``u_coef5``         412 to 615       204    level ``depth - 1``, or level 0 at depth 1
``u_coef5``         616 to 1023      408    finest band row, odd rows
==================  ===============  =====  ===============================================

The band row regions are addressed by SRAM (``u_coef4`` or ``u_coef5``) and word. The two
buffers of the finest level lie in different SRAMs, so that the band reader sends one row
while the lanes write the next. The RTL derives the map from ``MACROS``: the ring fills
every SRAM but the last two and the low words of those two.

Each macro is 784.48 x 336.46 um, 0.264 mm2. The six take 1.584 mm2 a partition, 0.792 mm2
more than the three coefficient SRAMs of the requirements, and 3.17 mm2 more in the block.
Three or four macros cannot hold the envelope that the same requirements ask for. Five
with two finest buffers cannot keep Deslauriers-Dubuc 9/7 at depth 3 at one sample a
cycle, and five with one finest buffer keep it by 0.8% in the store model (see
`Results`_). The reasons are these.

* 9/7 at depth 3 reaches three slice rows ahead: output line ``8r + 3`` needs the coarsest
  bands of slice row ``r + 3`` while the finest bands of row ``r`` are still to be decoded.
  The back end's job order keeps to that, so its requests span four slice rows
  (*Sevillana-VDEC partition synthesis*, section "Work order"). With the slice that each
  inner window also keeps on both sides at this pair (see `Window`_), a row is 19 records of
  at most 45 words, and four rows with the admission reserve take 4 x 855 + 54 = 3,474
  words.
* The dealer must be able to send the next slice row while those four are held, or the
  back end waits for each new row. A ring of five macros (3,956 words) holds 0.6 of a row
  more and the inner 9/7 depth-3 stripe takes 1,204 cycles a line against its 1,088 window
  samples. Six (4,980 words) hold 1.8 rows more and it takes 990, the pace of the stream.
* The back end asks for the finest band row of a part every two lines. Decoding that row
  takes about 1,100 cycles, and with a single buffer it can only start once the row before
  has been sent. The finest level therefore has two buffers, 816 words in all, which keep
  the inner 9/7 depth-3 stripe at the stream's pace (990 cycles a line, against 1,043 with
  one buffer).

Port schedule
-------------

Every SRAM takes at most one access a cycle. ``coef_store`` decides per SRAM in a fixed
order of ports, registers the winner's enable, write, address and data into the macro's
inputs, and takes each read word straight into a flop at the macro's output. A read's word
is therefore on the reader's port three cycles after the grant (macro input register, macro,
output flop) and can be used in the fourth. The parsers rely on this fixed latency: each
keeps three read tags for its reads in flight, and an assertion flags a grant that would
need a fourth.

========  ==================================================  ============================
Priority  Port                                                SRAMs it reaches
========  ==================================================  ============================
1         decoded word of the luma lane, then the chroma      ``u_coef4``, ``u_coef5``
          lane
2         slice input, payload and header words               every SRAM, by ring address
3         band reader                                         ``u_coef4``, ``u_coef5``
4         parser 0, 1, and so on: records, cursors, payload   every SRAM, by ring address
========  ==================================================  ============================

Two more rules keep the datapath narrow. ``u_coef0`` to ``u_coef3`` hold ring words only
and share one write data register, so they take one write a cycle between them (the slice
input or a parser's cursor write). The parsers share one read data bus, so one parser read
is granted a cycle, and each read is tagged with the number of its reader (0 the band
reader, 1 to ``PARSERS`` the parsers).

A lane completes a word at most every fourth cycle and waits at most one cycle for the
lane above it, so a decoded word never waits past the next. A lane takes the codes of the
one parser that runs a decode of its part, which an assertion checks. The band reader and the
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
Cb and Cr of two band columns, Cb in the first and third lane. At 9/7 depth 3 the chroma
part of levels 0 and 1 spans the wider window, so its ``W`` counts up to 19 slices. The regions
are sized for 17 slices, ``3 x 2 x 17 x w / 4`` words with ``w`` = 16, 8 and 4 from the
finest level down (408, 204 and 102), and level 0 a third of the level 1 region, except
that the two coarsest regions hold 19 slices of chroma (108 and 36 words).

Window
~~~~~~

Stripe ``s`` decodes slice columns ``max(0, 15s - 1)`` to ``min(slices_x - 1, 15s + 15)``,
at most 17 slices. At Deslauriers-Dubuc 9/7 depth 3 the synthesis reaches 22 chroma
samples past a window edge, six more than the 16 of the overlap, so at that pair the
chroma of levels 0 and 1 spans one more slice on each side that has one (*Sevillana-VDEC
stream syntax and decoding*, section "Decoding by stripes"). The dealer sends stripe ``s``
the columns ``15s - 2`` to ``15s + 16`` that exist, for every picture. The store keeps the
two outer slices at 9/7 depth 3 as whole records with header bit 48 set, and takes and
drops them for every other pair. A job on the luma part or on levels 2 and 3 reads the header of such a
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
beat never takes the ring's words in use past 4,980 (``slice_input``), a release never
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
the first word of the next one as soon as its own queue is full (see `Parsing`_). A buffer
turns ready 15 cycles after its job ends, by when the job's last words have left the
dequantizer and been written.

A request for row ``r`` of level ``L`` is answered when the buffer of level ``L`` that
holds row ``r`` is ready. The words are read in groups of one word (level 0) or three
words (HL, LH, HH). A group gives four luma or two chroma beats. The reader holds two
groups and reads the next group into one of them as soon as that one has been sent,
while the other is being sent. The luma part of a buffer empties when Y has been sent and
the chroma part when Cb and Cr have both been sent, or either when a later row of its
level is requested.

Parsing
~~~~~~~

A parser keeps a queue of two payload words and reads the next word whenever the queue
and its reads in flight hold fewer than two. Its pointer stays in the first word, and a
code that ends in the second word moves the queue on by one word in the same cycle. The
code is searched in a 32-bit window from the pointer, which holds every code below 16
pairs whole, so a code takes one cycle. A code whose end and sign lie in the first word
decodes before the second word has arrived. The window then reads the missing word as
zeros, and a last bit of the first word that would end a code waits for the second word,
because its sign would lie there. A code of 16 pairs or more saturates, and its bits pass
32 a cycle until its end is found. In a decode the parser reads the first word of the
next orientation of the slice, one word, once its queue is full, and starts that
orientation on it.

A decoded code moves through the value stage and the two dequantizer stages, and the word
of four codes then asks for its SRAM:

=====  ===================================================================================
Cycle  Step, for a code decoded in cycle ``d``
=====  ===================================================================================
d      end of the code found, pointer moved on
d + 1  value stage: magnitude, sign, ``qi`` and word tag to the part's lane
d + 2  dequantizer stage 1: factor of ``qi`` and the saturation that the input alone decides
d + 3  dequantizer stage 2: value, and with the fourth code the word is complete
d + 4  the word asks for its SRAM at priority 1 and is granted unless the other lane is
=====  ===================================================================================

Release
~~~~~~~

A slice row is released when both parts of every level have finished decoding their last
band row of that slice row. The ring's tail then moves to the start of the next row.

Pictures
~~~~~~~~

The load-side set (``cfg_width``, ``cfg_height``, ``cfg_wavelet``, ``cfg_depth``,
``cfg_qmatrix``) is taken from ``cfg_`` when the beat with ``slc_pic`` arrives at the input
queue and held from then, and ``slc_ready`` stays low until that beat leaves the queue, so
that a later picture's ``cfg_`` cannot replace it. It moves to the synthesis side as soon as that side is free, and
``synth_pic_valid`` then rises. ``synth_pic_done`` frees the synthesis side and releases
every row left of the finished picture. The picture tag of each row keeps the rows of
the two pictures apart, and the index pass reads each slice's depth from its header. A
third picture waits at its first slice until the set ahead of it has moved.

Band rows are decoded only for the picture on the synthesis side. The back end raises
``synth_pic_done`` after the last beat of its picture, every ready buffer is emptied then,
and the next set moves across only when no decode is running, so a change of depth or
wavelet never lays a row of the new map over one that the old picture still needs.

The top may change ``cfg_`` once a picture's first beat has arrived, while that beat still
waits in the input queue. The set is therefore taken into a held set in the cycle in which
the beat with ``slc_pic`` arrives, and ``slc_ready`` stays low until that beat leaves the
queue and the held set moves to the load side. A second picture's first beat cannot come
in the meantime, because a picture gives a partition at least six beats and at most four
are on their way when ``slc_ready`` falls.

``abort`` clears, in the cycle after the port: the input queue and the slice being
written, the ring's head and tail, every row descriptor, the held, load and synthesis
sets, every buffer state and settle counter, the pending band request and the band
reader with its two groups, the index walkers, the parsers with their reads in flight,
and the dequantizer lanes with their waiting words. ``slc_ready`` is low in that cycle
only. Reads that the SRAMs return after the abort are dropped by their tags.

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
columns                 the window's band columns from left to right, half as many for chroma, and at 9/7
                        depth 3 the chroma of levels 0 and 1 one slice wider on each side that has one
look-ahead              from any request to the last request for a band row of slice row ``y``, no request
                        may name a band row of slice row ``y + 4`` or later
picture                 ``synth_pic_done`` follows the last beat of the picture's last band row
======================  ===================================================================================

``band_req_row`` has eight bits while the finest band of a 1080-line picture has 540 rows,
so the store keeps the full row count itself and the port gives the low bits.

The look-ahead rule keeps the slice rows in use at four, which at 9/7 depth 3 leaves the
ring room for 1.8 more, so that the dealer can send the next row while the four are in
use (`Memory map`_). A back end that asks further ahead, for a row of slice row ``y + 5``
while band rows of ``y`` are still to come, waits for a row that the dealer can only send
once ``y`` has left the ring, and the stream stops for good.

Dequantization
--------------

Each lane applies ``qi = max(qindex - matrix[slot], 0)`` as *Sevillana-VDEC stream syntax
and decoding* specifies, in two stages. The first looks up the factor of ``qi`` and marks a
nonzero value that saturates whatever the product: a magnitude of 2^15 or more, a code of
16 pairs or more, or ``qi`` of 60 or more, because the factor is at least 4 and the factor
of index 60 is 2^17. The second forms only the part of the product below 2^18, with a flag
for a partial product that reaches 2^17, since such a product saturates at every index. It
adds the offset, which is taken from the factor (half the factor rounded up, one less for
the factors 4 and 5 of indexes 0 and 1, and none for a zero code), divides by four,
saturates to -32768 and 32767 and applies the sign.

Schedule model
--------------

``python3 model/store_schedule.py`` runs the store cycle by cycle over a whole 1920 x 1080
picture for one stripe, with the map and port order above, and exits with an error when a
run fails. With no options it runs all six pairs of wavelet and depth, stripes 0 (edge, 16
slices) and 1 (inner, 17 slices), at the full ingress rate and paced at 1080p60, 24 runs
of one to three minutes each. Its inputs are these.

* Every slice has 320 bytes, the most at 2:1, so every record is 45 words. The payload
  bits are spread evenly over the 512 codes of a slice, about five bits a code.
* The stream is dealt in raster order to the partitions whose window holds each slice, at
  0.607 beats a core cycle (the full ingress rate) or one slice row every 12,716 cycles
  (1080p60). A slice starts only when each partition it goes to has 54 free ring words.
  The other three partitions are followed as ring occupancy only, and release each slice
  row when the modelled one does and they hold it.
* At 9/7 depth 3 each window also keeps the slice beyond each inner edge, as a whole
  record, and parses it for the chroma index pass and levels 0 and 1 of chroma.
* The back end asks for band rows in its job order (*Sevillana-VDEC partition synthesis*,
  section "Work order"), Y, Cb and Cr for each job, one request at a time, and takes a
  band row only when all four partitions hold its slice row. It queues four beats and
  takes a beat a cycle in a residual load and two beats every four cycles in a pass.
  ``--pace line`` instead asks for the rows in the order that the output lines first need
  them and spreads the window's samples a line evenly over the beats, a back end that runs
  at exactly one sample a cycle with no slack of its own.
* The parsers follow the states of ``coef_parser`` but for the few cycles listed under
  `Results`_, one code a cycle, with a queue of two words and the first word of the next
  orientation read ahead (`Parsing`_). A code that
  lies in the first queue word decodes without the second. A read is used four cycles
  after its grant (``READ_LATENCY``), and a decoded word asks for its SRAM four cycles
  after its fourth code, as in the table of `Parsing`_ (``LANE_DELAY`` = 3 counts the
  cycles up to the dequantizer's output).

A run fails when a macro takes two accesses in one cycle, the ring or a region overflows
or two regions overlap, a band row overflows its region, a lane word waits past the next,
or nothing moves for 200,000 cycles (deadlock). At the full ingress rate it also fails
when the mean time a line, from slice row 4 to slice row 130, exceeds the window's samples
a line (1,088 inner, 1,024 edge), so that the partition keeps up with one sample a cycle.
Paced, it fails when that time lags the stream's 1,589.5 cycles a line by more than 1%.

Results
~~~~~~~

With six macros and three parsers all 24 runs pass, in the runs of
``python3 model/store_schedule.py --wavelet W --depth D`` for each pair on commit 641e5d8,
which together make the default set. "Ring peak" is the most ring words in use. Every
macro's ring words are all in use at some time in every run, since the ring wraps through
them. "Busy" is the share of cycles in which each SRAM is accessed, and no SRAM was
accessed twice in a cycle in any run. "Line" is the mean cycles a line as defined above.

=====================  =====  ======  =====  =========  =====  ======================  ==========
Wavelet                Depth  Stripe  Rate   Ring peak  Line   Busy u_coef0 to 5 %     Parsers %
=====================  =====  ======  =====  =========  =====  ======================  ==========
LeGall 5/3             1      0       full   1,440      989    10 10 9 9 28 44         90 85 69
LeGall 5/3             1      0       paced  1,440      1,590  6 6 6 6 18 27           57 53 42
LeGall 5/3             1      1       full   1,530      989    10 10 10 10 30 46       98 91 69
LeGall 5/3             1      1       paced  1,530      1,589  6 6 6 6 19 29           75 60 25
LeGall 5/3             2      0       full   2,340      989    11 11 11 10 33 40       90 86 73
LeGall 5/3             2      0       paced  2,160      1,589  7 7 7 7 20 25           54 55 47
LeGall 5/3             2      1       full   2,475      988    12 11 12 11 35 42       95 88 80
LeGall 5/3             2      1       paced  2,295      1,589  7 7 7 7 22 27           77 53 33
LeGall 5/3             3      0       full   2,340      989    11 11 11 10 33 40       92 89 68
LeGall 5/3             3      0       paced  2,160      1,590  7 7 7 7 20 25           57 54 45
LeGall 5/3             3      1       full   3,060      990    11 11 11 11 35 42       97 92 76
LeGall 5/3             3      1       paced  2,295      1,590  7 7 7 7 22 27           79 53 33
Deslauriers-Dubuc 9/7  1      0       full   1,440      989    10 10 9 9 28 44         90 85 69
Deslauriers-Dubuc 9/7  1      0       paced  1,440      1,590  6 6 6 6 18 27           57 53 42
Deslauriers-Dubuc 9/7  1      1       full   1,530      989    10 10 10 10 30 46       98 91 69
Deslauriers-Dubuc 9/7  1      1       paced  1,530      1,589  6 6 6 6 19 29           75 60 25
Deslauriers-Dubuc 9/7  2      0       full   2,880      989    11 11 11 10 33 40       90 85 74
Deslauriers-Dubuc 9/7  2      0       paced  2,880      1,590  7 7 7 6 20 25           55 55 45
Deslauriers-Dubuc 9/7  2      1       full   3,060      989    11 11 11 11 35 42       94 90 80
Deslauriers-Dubuc 9/7  2      1       paced  2,745      1,589  7 7 7 7 22 27           77 54 33
Deslauriers-Dubuc 9/7  3      0       full   3,825      989    11 11 11 11 33 40       92 88 72
Deslauriers-Dubuc 9/7  3      0       paced  3,825      1,590  7 7 7 7 20 25           57 55 46
Deslauriers-Dubuc 9/7  3      1       full   4,275      990    12 12 12 12 35 42       97 94 79
Deslauriers-Dubuc 9/7  3      1       paced  4,050      1,589  8 7 7 7 22 27           81 53 35
=====================  =====  ======  =====  =========  =====  ======================  ==========

At the full ingress rate every pair runs at the pace of the stream, a slice row every
7,910 cycles or 988 to 990 cycles a line, below the window's samples. The back end itself
runs faster than one sample a cycle, so the store is never the limit, and the parsers are
the busiest units. Paced, every pair follows the stream.

The same model with other stores, parser counts and back-end orders shows where the
limits lie. Each row is the inner stripe at 9/7 depth 3 at the full ingress rate, run as
``python3 model/store_schedule.py --wavelet 0 --depth 3 --stripe 1 --rate full`` with the
option given, on commit 641e5d8.

===================================================  =========================  =====  =======  =====  ========
Store and back end                                   Option                     Ring   Regions  Line   Result
===================================================  =========================  =====  =======  =====  ========
six macros, three parsers (the design)                                          4,980  1,164    990    pass
ring cut to 4,350 words                              ``--ring-limit 4350``      4,350  1,164    990    pass
ring cut to 4,200 words                              ``--ring-limit 4200``      4,200  1,164    1,141  fail
five macros                                          ``--macros 5``             3,956  1,164    1,204  fail
five macros, one finest buffer                       ``--macros 5 --single``    4,364  756      1,079  pass
six macros, one finest buffer                        ``--single``               5,388  756      1,043  pass
seven macros                                         ``--macros 7``             6,004  1,164    991    pass
two parsers                                          ``--parsers 2``            4,980  1,164    1,473  fail
one parser                                           ``--parsers 1``            4,980  1,164    2,643  fail
four parsers                                         ``--parsers 4``            4,980  1,164    989    pass
back end loading LL rows two ahead at depth 3        ``--loads-ahead 2``        4,980  1,164    -      deadlock
back end at exactly one sample a cycle, line order   ``--pace line``            4,980  1,164    1,103  fail
===================================================  =========================  =====  =======  =====  ========

A ring of 4,200 words or less leaves too little room beyond the four slice rows in use, so
the dealer sends each new row late and the back end waits on the stream. The six-macro
ring of 4,980 words is 630 words above the smallest ring that was seen to pass (4,350).
Five macros with a single finest buffer hold a ring of 4,364 words and now keep the line
time by 0.8% (1,079 cycles), where the model of c1a75f8, with two words read ahead and six
cycles to the lane, missed it by 0.4% (1,092). Only this case has been run for that store,
and the bench has not run it, so the store keeps six. The first version of the back end's
order, which loaded LL rows two ahead at every depth, spans six slice rows at 9/7 depth 3
and stops for good with the store full. A back end with no slack of its own, fed in the
order of the lines, loses 1.4% of the line time to the burst starts and the row changes of
the store. Run with ``--grant-all``, which grants every request, the model fails on two
accesses to one SRAM in a cycle (up to five in the same case on 641e5d8).

With the parsers as they were before (the model of commit c1a75f8), the design's row gave
991 cycles a line with the parsers 97%, 94% and 81% busy, against 990 and 97%, 94% and 79%
now. The changes shortened the parsers' reads and the lanes' latency, but the parsers
spend most of their cycles on one code a cycle, which did not change.

The model does not cover picture boundaries (each run is one picture), an abort, or codes
whose lengths differ between bands. The unit bench covers the first two in the RTL. The
model's codes are all about five bits long, so the 32-bit steps of a code of 16 pairs or
more never occur in it.

The model's parser also differs from ``coef_parser`` in a few cycles of each slice, which
are open:

* It leaves the wait for a record's header and cursor words one cycle after the RTL does,
  and it reads the first payload word in the cycle after the band's set-up cycle, where the
  RTL reads it in that cycle. Each slice that a job parses takes two cycles more than in
  the RTL.
* In the index pass it takes no set-up cycle between two bands, where the RTL takes one,
  so each slice of the pass takes one cycle a band less, eight at depth 3.
* A decode that passes over a slice beyond the window reads only its header, while the
  RTL also reads the cursor words before it sees bit 48.

Counted over a slice row of the inner 9/7 depth-3 stripe (276 slices parsed by decodes and
36 by the index pass), the model's parsers take about 620 cycles more and 290 less than
the RTL's, a net 330 cycles or about 1.5% of their 21,400 busy cycles, so the model errs on
the slow side.

Throughput
----------

A partition's slice row of 17 slices at depth 3 needs 15,232 codes: 8,704 decoded and
6,528 in the index pass. Each band row segment and each record read adds a few cycles, so
with three parsers the parsers are busy for about 21,400 cycles a slice row in the inner
9/7 depth-3 run (97%, 94% and 79% of 7,920), which also parses the chroma of the two outer
slices. At one sample a cycle a slice row may take 8 x 1,088 = 8,704 cycles, which three
parsers cover with 18% to spare. The decodes of one part run one after another, so two
parsers carry the luma and chroma decodes and the third mostly the index pass. Two
parsers cannot keep up: a line takes 1,473 cycles against 1,088.

Size and timing
---------------

``tools/front_synth.sh`` synthesizes ``coef_store`` alone, with six SRAMs, against
``constraints/coef_store.sdc`` at the slow corner, for one to four parsers. The table
gives the cells of each unit, all instances together, from the script's runs with
``COUNTS=3`` and ``COUNTS="1 2 4"`` on commit 641e5d8, whose RTL is that of c1a75f8.

=======  ==========  ===========  =======  =======  ======  =========  ==========  =======================
Parsers  coef_store  slice_input  Parsers  Dequant  Total   Registers  Area (um2)  Estimate at 9.708 ns
=======  ==========  ===========  =======  =======  ======  =========  ==========  =======================
1        11,227      3,261        3,783    2,417    20,694  3,574      328,385     met, 0.06 ns spare
2        13,509      3,285        6,102    2,509    25,410  4,121      393,786     met, 0.005 ns spare
3        15,175      3,258        9,103    2,481    30,024  4,650      456,887     met, 0.02 ns spare
4        13,140      3,302        16,264   2,651    35,365  5,197      525,940     missed by 2.09 ns
=======  ==========  ===========  =======  =======  ======  =========  ==========  =======================

Each parser adds 4,600 to 5,400 cells, of which 3,000 to 4,100 are its own and the rest lies
in the store's ports and grant logic, which the synthesis shares across the boundaries in
a different way at each count. At four parsers the synthesis builds one parser module for
all four places and misses the clock on a path from ``abort`` into the fourth parser
through that module's border. Three parsers are the fewest that keep up with one sample a
cycle (`Throughput`_), so ``coef_store`` and the partition take three by default.

The parser and dequantizer changes of commits 8850851 to e96a1d6 took the three parsers
from 5,045-5,075 to 3,077-3,094 cells each and the two lanes from 1,828-1,858 to
1,241-1,251 cells each, 18,860 to 11,751 cells together, by ``make synth THREADS=3`` on
a0fcaa6 and on e96a1d6. The main changes were these:

* the parser reads one word of the next band ahead instead of two, and its queue holds two
  words instead of three, because a code that lies in the first word no longer waits for
  the second,
* the pointer stays in the first queue word, and the code search covers a 32-bit window,
  where codes of 16 pairs or more, which saturate, pass 32 bits a cycle instead of 64,
* the code leaves the parser from its value stage, one cycle after its decode instead of
  two, and each of its three read tags holds what the read is for and where its word lies
  against the part end instead of the word number, since every read returns after the
  same three cycles,
* the dequantizer forms only the product below 2^18 with a flag for partial products that
  reach 2^17, takes its offset from the factor, and takes two cycles instead of four.

Four cuts took 4,289 cells (10%) from the first six-SRAM version at three parsers without
a change of function:

* the dequantizer lanes follow the two parts instead of the parsers, because the decodes
  of a part run one at a time and index jobs send no codes (one lane and its words fewer),
* the parsers share one read data bus, with one parser read granted a cycle,
* ``u_coef0`` to ``u_coef3`` share one write data register and take one ring write a
  cycle,
* reads are tagged with the reader's number, two bits, and each parser has one settle
  counter, where each buffer had one.

Of the store's own 15,175 cells, 2,205 are registers, mostly datapath: the read data flops
at the six SRAM outputs (384), the band reader's two groups (384), the write data
registers (192), the lanes' gathered and waiting words (224), the three configuration
sets (285) and the row descriptors (250).

The parser's pointer loop runs from the offset register through the window shifter, the
even-bit search and the length adder back to the offset. Synthesis trades the spare time
for area, so its estimate meets the clock with almost no slack. In the plain timing
report, which takes wires from the area, the loop meets the clock with 0.075 ns to spare
at three parsers, and the ten worst endpoints all lie in the second dequantizer stage, at
-1.14 to -1.35 ns, on paths from the registered magnitude through the product, the
offset and the clamp into the value register.

Verification
------------

``tools/front_unit.sh`` builds ``tb/unit/coef_store_tb.sv`` in Verilator with the kit's
SRAM and cell models and runs it for stripes 0 and 1, three parsers and six SRAMs by
default. ``tb/unit/front_vectors.py`` encodes nine pictures: one 1920 x 64 picture of each
wavelet and depth, in the order LeGall 5/3 at depth 1, 9/7 at 3, LeGall at 2, 9/7 at 1,
LeGall at 3 and 9/7 at 2, so that both change with every picture, then a 576 x 48 picture
of 9/7 at depth 3, whose window ends at the picture edge, and two 96 x 16 pictures of
one-beat slices. Slices have 320 bytes (2:1) in the large pictures, matrices are random,
magnitudes reach 2^40, and 2% of the slices have a luma length that fills the slice. The
dealer's neighbour slices are sent at every depth. The expected coefficients come from the
reference model's slice parser.

The bench feeds the beats through two cycles of delay each way, as at the partition
boundary, with random gaps. Like the top, which loads the next picture's set once it has
parsed that picture's header, it changes ``cfg_`` as soon as the last beat of a picture has
left the feed, while that picture's first beat may still wait in the input queue. Its
back end asks for the band rows in the back end's job order, or in the order of the lines
with ``--order lines``, takes each beat only after its share of the picture's window
samples at one sample a cycle, and compares every band word. It aborts the stream once at
beat 16,000, in the 9/7 depth-3 picture while rows are decoded and sent, and sends the
whole stream again. With ``NETLIST`` set the script runs a synthesized ``coef_store`` in
the simulator instead.

==============================================  =============================================
Check                                           Result
==============================================  =============================================
stripe 0, three parsers, six SRAMs, job order   203,088 band words equal, 1,392 requests,
                                                540,812 cycles, abort included
stripe 1, the same                              195,086 band words equal, 1,296 requests,
                                                512,468 cycles, abort included
stripe 1 with one, two and four parsers         all band words equal, abort included
stripe 1 with five SRAMs, either request order  all band words equal (five SRAMs are slower,
                                                not wrong)
both finest buffers in one SRAM region          fails at request 6, word 1,088
level 0 region two words short                  region assertion fires
stale end of the last row                       tail assertion fires
configuration taken when the first beat         picture 7 gets the set of picture 8
leaves the queue
row end of a one-beat slice taken from the      fails at request 1,305
slice before
==============================================  =============================================

The run times are about 30 seconds to build and 3 to 4 seconds to run each stripe. The
lines of the 1920-wide pictures take 1,059 to 1,170 cycles in the bench, more than the
model's steady 991, because the 64-line pictures are mostly start and end, and the bench's
back end spreads every picture's samples evenly over its beats at one sample a cycle.

The top-level bench was run on the partition with this store and the back end of the same
worktree. With three parsers ``workload`` (9/7 at depth 3, 1920 x 128, stream at the full
ingress rate) passes with ``FIGURE line_cycles 1336`` (1,418 with two), and ``paced``,
``wavelets``, ``chroma`` and ``config_change`` pass. The other top-level runs were not
made.

The bench does not cover a picture whose stripe is empty, slice rows missing from the
stream, a back end that skips rows, or ``synth_pic_done`` before every row was asked for.
The synthesized netlist has not been run since the store moved to six SRAMs.
