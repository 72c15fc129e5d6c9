Sevillana-VDEC stream syntax and decoding
=========================================

Sevillana-VDEC decodes low-delay pictures of SMPTE ST 2042-1:2017 (VC-2) within a fixed
envelope. It parses sequence headers and low-delay pictures, skips the other data units,
and drops every picture it cannot decode. Decoding follows the standard, except that
coefficients and lifting values are held in 16 bits and saturate. Clause numbers below
refer to SMPTE ST 2042-1:2017. The transport, the video format and the outcome of damaged
streams are given in *Sevillana-VDEC interface*, and the reference model ``model/vc2.py``
follows this document bit for bit.

Bit order and codes
-------------------

Bits are read from the most significant bit of each byte first (Annex A). Fixed-width
fields are unsigned, most significant bit first.

Variable-length values use interleaved exp-Golomb codes (A.4.3). A value ``v`` is coded
from the binary form of ``v + 1`` without its leading one: each remaining bit ``b`` is
sent as the pair ``0 b``, and a single ``1`` ends the code. A signed value is coded as its
magnitude followed, if the magnitude is not zero, by a sign bit (1 for negative). Signed
values are shown below with their sign.

=========  ===========
Value      Code
=========  ===========
0          ``1``
1          ``001``
2          ``011``
3          ``00001``
+1         ``0010``
-1         ``0011``
-5         ``010011``
=========  ===========

Inside a slice, every read is bounded by the bits left in the current slice part. A read
with no bit left returns 1 and does not advance (A.4.2). A code that runs past the end of
its part therefore completes with ones, and every code after the end reads as zero.

Data units
----------

Every data unit begins with the 13-byte parse info header (10.5.1).

======  =====  ==========================  ===============================================
Byte    Size   Field                       Use in the block
======  =====  ==========================  ===============================================
0       4      prefix 0x42 0x42 0x43 0x44  checked, see *Stream transport* in the interface
4       1      ``parse_code``              selects the data unit type
5       4      ``next_parse_offset``       byte count of the data unit, header included
9       4      ``previous_parse_offset``   ignored
======  =====  ==========================  ===============================================

A data unit ends at ``s_axis_tlast`` or after ``next_parse_offset`` bytes, whichever
comes first. ``next_parse_offset`` is rounded up to a whole word, like the end at
``s_axis_tlast``. The end of sequence unit is 13 bytes long, and a ``next_parse_offset``
below 13 on any other unit is also taken as 13. A unit that ends inside its parse info is
skipped with no error.

===============================  ====================  =========================================
``parse_code``                   Data unit             Treatment
===============================  ====================  =========================================
0x00                             sequence header       parsed, applies to every following picture
0xC8                             low-delay picture     decoded if supported, otherwise dropped
                                                       with one error
any other with bits 7 and 3 set  other pictures and    dropped with one error per data unit
(0xE8, 0xCC, 0xEC among them)    fragments
0x10                             end of sequence       ends the sequence
any other                        auxiliary, padding    skipped
===============================  ====================  =========================================

A picture that arrives before any sequence header since the last reset or the last end
of sequence is dropped with one error.

Sequence header
---------------

The sequence header (11.1) starts at byte 13 of its data unit. Its fields are read in the
order below. Every field is an unsigned exp-Golomb value unless it is marked as a flag
(one bit). A field under a flag is present only when the flag is 1. A sequence header
that ends before ``picture_coding_mode`` leaves no valid sequence.

=====================================  ====================================================
Field                                  Use in the block
=====================================  ====================================================
``major_version``                      3 or more adds the extended transform parameters
``minor_version``, ``profile``,        ignored
``level``
``base_video_format``                  sets the defaults below
``custom_dimensions_flag``             flag
``frame_width``, ``frame_height``      picture width and height, checked
``custom_color_diff_format_flag``      flag
``color_diff_format_index``            must be 1 (4:2:2)
``custom_scan_format_flag``            flag
``source_sampling``                    ignored
``custom_frame_rate_flag``             flag, then ``index`` and, if it is 0, numerator and
                                       denominator, all ignored
``custom_pixel_aspect_ratio_flag``     flag, then ``index`` and, if it is 0, numerator and
                                       denominator, all ignored
``custom_clean_area_flag``             flag, then four values, ignored
``custom_signal_range_flag``           flag
``index``                              preset signal range, see below
``luma_offset``, ``luma_excursion``,   present if the index is 0; the excursions set the
``color_diff_offset``,                 sample depths
``color_diff_excursion``
``custom_color_spec_flag``             flag, then ``index`` and, if it is 0, three flags
                                       each followed by an index when set, all ignored
``picture_coding_mode``                must be 0 (frames)
=====================================  ====================================================

The sample depth of a component is ``intlog2(excursion + 1)``, where ``intlog2(n)`` is
the smallest ``k`` with ``2^k >= n``. Both depths must be 10. Preset signal ranges (11.4.9)
give these excursions:

=======  ===============  ==========================  =====
Index    Luma excursion   Color difference excursion  Depth
=======  ===============  ==========================  =====
1        255              255                         8
2        219              224                         8
3        876              896                         10
4        3504             3584                        12
5        1023             1023                        10
6        4095             4095                        12
7        56064            57344                       16
8        65535            65535                       16
=======  ===============  ==========================  =====

A preset index above 8 makes the sequence unsupported. The defaults that the block uses
from each base video format (Annex B) are:

=============  ============  =================  =============
Index          Size          Color difference   Signal range
=============  ============  =================  =============
0              640 x 480     4:2:0              1
1, 3           176 x 120,    4:2:0              1
               352 x 240
2, 4           176 x 144,    4:2:0              1
               352 x 288
5, 6           704 x 480,    4:2:0              1
               704 x 576
7, 8           720 x 480,    4:2:2              3
               720 x 576
9, 10          1280 x 720    4:2:2              3
11 to 14, 21   1920 x 1080   4:2:2              3
15, 16         2048 x 1080,  4:4:4              4
               4096 x 2160
17, 18         3840 x 2160   4:2:2              3
19, 20         7680 x 4320   4:2:2              3
22             720 x 486     4:2:2              3
=============  ============  =================  =============

A base video format above 22 makes the sequence unsupported.

Picture header and transform parameters
---------------------------------------

A low-delay picture starts at byte 13 of its data unit with the 32-bit
``picture_number`` (12.2), which the block ignores. The transform parameters follow as
unsigned exp-Golomb values (12.4), and the slice data starts at the next byte boundary
after them.

==================================  ========================================================
Field                               Use in the block
==================================  ========================================================
``wavelet_index``                   0 Deslauriers-Dubuc 9/7, 1 LeGall 5/3, checked
``dwt_depth``                       transform depth, checked
``asym_transform_index_flag``       only if ``major_version`` is 3 or more; flag, then
                                    ``wavelet_index_ho``, which must equal ``wavelet_index``
``asym_transform_flag``             only if ``major_version`` is 3 or more; flag, then
                                    ``dwt_depth_ho``, which must be 0
``slices_x``, ``slices_y``          must be width/32 and height/8
``slice_bytes_numerator``,          denominator at least 1, numerator from the
``slice_bytes_denominator``         denominator to 320 times the denominator and below
                                    ``2^24 - 1``
``custom_quant_matrix``             flag
matrix entries                      if the flag is set: the LL entry, then HL, LH and HH
                                    for levels 1 to ``dwt_depth``; an entry above 127 is
                                    used as 127
==================================  ========================================================

Supported envelope
------------------

A picture is decoded only if every check in the two tables above passes and its size is
within *Supported streams* in the interface. Both wavelets, Deslauriers-Dubuc 9/7 (0) and
LeGall 5/3 (1), are decoded at every depth from 1 to 3. A depth of 0 or above 3, or any
other wavelet index, is dropped with one error.

The model keeps the six pairs in ``SUPPORTED_TRANSFORMS`` and the whole rule in
``supported(config)``. Any other picture is dropped with one error.

Slices
------

The picture holds ``slices_x * slices_y`` slices in raster order with no gap between
them. Slice ``n = sy * slices_x + sx`` has this many bytes (13.5.3.2)::

   slice_bytes(sx, sy) = ((n + 1) * numerator) // denominator - (n * numerator) // denominator

At 2:1 a 32 x 8 slice of 10-bit 4:2:2 video is 320 bytes (numerator 320, denominator 1).
A slice is laid out as follows (13.5.3.1), where ``N = 8 * slice_bytes``:

==================  ==========================  =================================
Field               Width in bits               Content
==================  ==========================  =================================
``qindex``          7                           quantization index of the slice
``slice_y_length``  ``intlog2(N - 7)``          length of the luma part in bits
luma part           ``slice_y_length``          Y coefficients
chroma part         the rest of the slice       Cb and Cr coefficients
==================  ==========================  =================================

For a 320-byte slice the length field is 12 bits wide and 2,541 bits are left for the two
parts. A ``slice_y_length`` larger than the bits left is limited to them, so the luma part
takes the whole slice and the chroma part is empty. The standard does not allow such a
value, and this is the block's own rule.

Each part lists its coefficients band by band: level 0 LL, then HL, LH and HH of level 1,
then of level 2 and so on up to ``dwt_depth``. Within a band, the slice covers rows
``y1`` to ``y2 - 1`` and columns ``x1`` to ``x2 - 1`` of that band, read in raster order,
where for a band ``W`` wide and ``H`` high (13.5.6.2)::

   x1 = W * sx // slices_x      x2 = W * (sx + 1) // slices_x
   y1 = H * sy // slices_y      y2 = H * (sy + 1) // slices_y

The chroma part interleaves the two components: Cb then Cr at each position. Band sizes
come from the component size padded up to a multiple of ``2^dwt_depth`` (13.2.3). The LL
band is the padded size divided by ``2^dwt_depth``, and the bands of level ``L`` are the
padded size divided by ``2^(dwt_depth - L + 1)``. Chroma is half the luma width and the
full height. A 32 x 8 slice always carries 256 luma and 2 x 128 chroma codes, 512 in all,
whatever the depth.

Inverse quantization
--------------------

Each band of a slice has its own index ``qi = max(qindex - matrix[band], 0)``, where
``matrix`` is the custom or default quantization matrix. A coded value ``q`` is scaled as
follows (13.3.1), with ``//`` the integer division that rounds down::

   if q == 0:  c = 0
   else:       c = sign(q) * ((abs(q) * quant_factor(qi) + quant_offset(qi) + 2) // 4)

   quant_factor(i):  b = 2^(i // 4)
                     i % 4 == 0:  4 * b
                     i % 4 == 1:  (503829 * b + 52958) // 105917
                     i % 4 == 2:  (665857 * b + 58854) // 117708
                     i % 4 == 3:  (440253 * b + 32722) // 65444

   quant_offset(i):  1 if i == 0, 2 if i == 1, otherwise (quant_factor(i) + 1) // 2

The block saturates ``c`` to a signed 16-bit value, -32768 to 32767.

The default matrices (Annex D) are:

=====  ===========  =====================  =====================
Level  Orientation  Deslauriers-Dubuc 9/7  LeGall 5/3
=====  ===========  =====================  =====================
0      LL           5                      4
1      HL, LH, HH   3, 3, 0                2, 2, 0
2      HL, LH, HH   4, 4, 1                4, 4, 2
3      HL, LH, HH   5, 5, 2                5, 5, 3
=====  ===========  =====================  =====================

The values do not depend on the depth, and a picture of depth ``D`` uses levels 0 to ``D``.
On ``cfg_qmatrix`` entry 0 is LL, and entry ``3(L - 1) + 1 + O`` is orientation ``O``
(0 HL, 1 LH, 2 HH) of level ``L``.

DC prediction
-------------

Low-delay pictures code the LL band of each component as a prediction residual (13.4).
After the slices are dequantized, each LL value at column ``x`` and row ``y`` of the
whole picture's band, taken in raster order, has a prediction added::

   x > 0 and y > 0:  p = (LL[y][x-1] + LL[y-1][x-1] + LL[y-1][x] + 1) // 3
   x > 0, y == 0:    p = LL[0][x-1]
   x == 0, y > 0:    p = LL[y-1][0]
   x == 0, y == 0:   p = 0

The neighbours are the values already predicted. The block saturates ``LL[y][x] + p`` to
16 bits. Note that the prediction runs along whole rows of the band, across slices and
across stripe edges, so every LL value depends on all values to its left and above.

Wavelet synthesis
-----------------

Synthesis runs from level 1 to ``dwt_depth`` (15.4.1). At each level the four bands of
size ``w x h`` are interleaved into a ``2w x 2h`` array (15.4.3): LL at even rows and even
columns, HL at even rows and odd columns, LH at odd rows and even columns, HH at odd rows
and odd columns. The array is lifted first along every column (vertical synthesis), then
along every row (horizontal synthesis), and every value is then shifted::

   A = (A + 1) >> 1

The shift is 1 for both wavelets, and ``>>`` is an arithmetic shift. The result is the LL
band of the next level.

A lifting pass works on one row or column ``A`` of even length ``n``, in two steps.
``E(k)`` is ``A[2k]`` and ``O(k)`` is ``A[2k+1]``, with ``k`` running from 0 to
``n/2 - 1``. An index outside that range is replaced by the nearest index inside it, so
``E(-1)`` reads ``E(0)`` and ``E(n/2)`` reads ``E(n/2 - 1)`` (15.4.4.1).

Step 1 is the same for both wavelets and runs on every ``k`` first::

   E(k) = E(k) - ((O(k - 1) + O(k) + 2) >> 2)

Step 2 uses the new even values. LeGall 5/3 (wavelet 1)::

   O(k) = O(k) + ((E(k) + E(k + 1) + 1) >> 1)

Deslauriers-Dubuc 9/7 (wavelet 0)::

   O(k) = O(k) + ((9 * (E(k) + E(k + 1)) - E(k - 1) - E(k + 2) + 8) >> 4)

The block saturates every value written by a step to 16 bits before it is read again.
The shift after each level needs no saturation.

Output
------

The synthesized planes are cropped to the picture size (15.4.5), and each sample ``s``
is output as ``min(max(s + 512, 0), 1023)`` (15.5). Luma is ``width x height`` and each
chroma plane is ``width/2 x height``. Pixel pair ``k`` of a line takes luma samples
``2k`` and ``2k + 1`` and chroma sample ``k`` of that line.

Decoding by stripes
-------------------

Stripe ``s`` is dealt slice columns ``15s - 2`` to ``15s + 16``, limited to the picture.
It synthesizes luma from columns ``15s - 1`` to ``15s + 15`` as if the edges of that
window were picture edges, so the window overlaps the stripe by 32 luma and 16 chroma
samples on each inner side. A sample within the reach of a window edge depends on
coefficients beyond the edge, so the window gives the full-picture result only where the
overlap is at least the reach. The reach below is exact, counted in samples of the
component from the window edge inward.

=====================  =====  =====  ===============  =================
Wavelet                Depth  Reach  Luma within 32   Chroma within 16
=====================  =====  =====  ===============  =================
Deslauriers-Dubuc 9/7  1      4      yes              yes
Deslauriers-Dubuc 9/7  2      10     yes              yes
Deslauriers-Dubuc 9/7  3      22     yes              no
LeGall 5/3             1      2      yes              yes
LeGall 5/3             2      4      yes              yes
LeGall 5/3             3      8      yes              yes
=====================  =====  =====  ===============  =================

Chroma uses the same window, except at Deslauriers-Dubuc 9/7 depth 3. There the chroma LL
band and level 1 span the outer dealt columns too (``15s - 2`` to ``15s + 16``), which
gives 32 chroma samples of overlap, and the output of level 1 is cropped back to the
window before level 2 reads it. Levels 2 and 3 alone reach no further than the 16-sample
overlap. The other five pairs decode exactly without the wider chroma. The dealer sends
the outer columns at every depth.

The DC prediction does not stay inside a window, because each LL value depends on every
LL value to its left in the same row and above it. A window that does not start at the
left picture edge decodes its stripe exactly only if it also gets the predicted LL value
of the column just left of it (left of the wider chroma window at 9/7 depth 3), one for
each LL row of each component. At depth 3 that is one value for each of Y, Cb and Cr per
slice row, and at depth 1 four of each. The partitions pass these values on ``dc_in`` and
``dc_out`` (see *Partition ports* in the interface).

``python3 model/windows.py`` decodes every stripe of a 1920 x 32 picture of random
coefficients from its window for all six pairs, alone, with the left LL column given, and
as the block does it (the left LL column given and the wider chroma at 9/7 depth 3). It
fails if a pair is not in ``SUPPORTED_TRANSFORMS`` or does not decode exactly as the block
does it. The window alone mismatches on stripes 1 to 3 at every pair, and with only the
left LL column given, 9/7 at depth 3 mismatches in chroma.

Damaged streams
---------------

A data unit that ends after its picture header but before its last slice byte is decoded
as if the missing bytes were all ones, so each missing coefficient is zero, and the picture counts one error. Bytes
in the last word of such a unit are part of the stream.

=================================  ===========  ============  ======
Case                               Decoded      Output        Errors
=================================  ===========  ============  ======
supported, complete                yes          full picture  0
supported, truncated               yes          full picture  1
unit ends inside picture header    no           nothing       1
``slice_y_length`` too large       yes          full picture  0
unsupported configuration          no           nothing       1
no sequence header yet             no           nothing       1
high-quality picture or fragment   no           nothing       1
=================================  ===========  ============  ======

Reference model
---------------

=============================================  ==========================================
Command                                        Result
=============================================  ==========================================
``python3 model/vc2.py S.stream.hex``          decodes a stream, compares the output with
                                               ``--video V.video.hex`` and prints the
                                               codes and payload words that each
                                               partition loads per slice row with
                                               ``--load``
``python3 model/make_cases.py``                writes the cases in ``tests/cases``, or
                                               with ``--check`` regenerates them and
                                               fails on any difference
``python3 model/windows.py``                   the stripe window check above
``python3 -m unittest discover -s model``      the model's own tests
=============================================  ==========================================
