#!/usr/bin/env python3
"""Writes the test cases in tests/cases, or checks the committed ones."""

import argparse
import filecmp
import os
import sys
import tempfile
import textwrap

import encoder
import vc2
from encoder import PictureSettings, StreamWriter, test_picture

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

LEGALL = vc2.LEGALL_5_3
DD97 = vc2.DESLAURIERS_DUBUC_9_7


def sequence_of(pictures, header_each=False):
    """pictures: list of (settings, seed, chroma detail, truncate fraction)."""
    writer = StreamWriter()
    last = None
    for number, (settings, seed, chroma, truncate) in enumerate(pictures):
        if header_each or last is None or (settings.width, settings.height, settings.base_format) != last:
            writer.sequence_header(settings)
            last = (settings.width, settings.height, settings.base_format)
        planes = test_picture(settings.width, settings.height, seed, chroma)
        writer.picture(planes, settings, number, truncate)
    writer.end_of_sequence()
    return writer.words()


def case_workload():
    settings = PictureSettings(1920, 128, DD97, 3)
    return sequence_of([(settings, 4, True, None)]), {"first_line_row4": 32}


def case_workload_legall():
    settings = PictureSettings(1920, 128, LEGALL, 1)
    return sequence_of([(settings, 4, True, None)]), {"first_line_row4": 32}


def case_paced():
    settings = PictureSettings(1920, 24, DD97, 3)
    return sequence_of([(settings, 2, True, None)]), {}


def case_wavelets():
    # every step changes the wavelet, and the last picture's pair follows it in config_change
    sizes = [(1920, 16, LEGALL, 1), (1920, 16, DD97, 2), (1920, 16, LEGALL, 3), (1920, 16, DD97, 1),
             (1920, 16, LEGALL, 2), (96, 24, DD97, 3)]
    pictures = [(PictureSettings(width, height, wavelet, depth), 10 + index, False, None)
                for index, (width, height, wavelet, depth) in enumerate(sizes)]
    return sequence_of(pictures), {}


def case_chroma():
    # one band of each slice in stripe 3 row 1 lands on every quantizer index from 44 to 49
    forced = {(47 + 2 * step, 1): 44 + step for step in range(6)}
    pictures = [
        (PictureSettings(1920, 24, DD97, 3, extreme_slices=forced), 20, True, None),
        (PictureSettings(1920, 24, DD97, 3, quant_matrix=[1, 3, 3, 6, 8, 2, 5, 4, 10, 1]), 21, True, None),
    ]
    return sequence_of(pictures), {}


def case_config_change():
    # the optional fields of the sequence headers take every form, presets and custom values
    pictures = [
        (PictureSettings(1920, 16, LEGALL, 1, sequence_fields={"colour": (None, 1, None)}), 30, True, None),
        (PictureSettings(960, 16, LEGALL, 3, quant_matrix=[2, 1, 1, 3, 4, 4, 1, 6, 6, 2],
                         base_format=encoder.BASE_FORMAT_CUSTOM), 31, True, None),
        (PictureSettings(480, 24, DD97, 3), 32, False, None),
        (PictureSettings(1440, 16, DD97, 2, slice_bytes_numerator=1130, slice_bytes_denominator=4,
                         quant_matrix=[3, 0, 1, 6, 2, 2, 5],
                         sequence_fields={"frame_rate": 3, "aspect": 0, "clean_area": False,
                                          "signal_range": 3, "colour": (1, None, 2)}), 33, True, None),
        (PictureSettings(480, 24, DD97, 1,
                         sequence_fields={"frame_rate": 0, "aspect": 2, "signal_range": 5, "colour": 2}),
         34, False, None),
    ]
    return sequence_of(pictures, header_each=True), {}


def case_resets():
    # narrow pictures shorten the reset runs, pictures 1 and 3 reach stripe 3 when the first
    # events abort them, and the last two use every stripe after a reset
    widths = [960, 1536, 960, 1536, 1920, 1920]
    pictures = [(PictureSettings(width, 16, DD97, 3), 40 + index, index % 2 == 0, None)
                for index, width in enumerate(widths)]
    return sequence_of(pictures, header_each=True), {}


def case_corrupt():
    settings = PictureSettings(1920, 16, LEGALL, 1, corrupt_slices=[(5, 0), (15, 1), (37, 0), (59, 1)])
    long_codes = PictureSettings(96, 32, LEGALL, 1, slice_bytes_numerator=160,
                                 long_code_slices=[(sx, sy) for sx in range(3) for sy in range(4)])
    return sequence_of([(settings, 50, True, None), (long_codes, 51, True, None)]), {}


CUT_PLANES = test_picture(96, 16, 62, True)


def cut_picture_header(writer):
    """A picture unit cut by s_axis_tlast after five words, inside slice_bytes_numerator."""
    legall = PictureSettings(96, 16, LEGALL, 1)
    writer.sequence_header(legall)
    writer.picture(CUT_PLANES, legall, 100)
    writer.cut(20)
    writer.picture(CUT_PLANES, PictureSettings(96, 16, DD97, 2, slice_bytes_numerator=68), 101)
    writer.picture(CUT_PLANES, PictureSettings(96, 16, LEGALL, 3), 102)


def cut_sequence_header(writer):
    """A sequence header cut by s_axis_tlast after four words, inside frame_width."""
    legall = PictureSettings(96, 16, LEGALL, 1)
    writer.sequence_header(legall)
    writer.cut(16)
    writer.sequence_header(legall)
    writer.picture(CUT_PLANES, PictureSettings(96, 16, DD97, 1), 103)


def short_offset(writer, number, offset):
    """A whole picture unit, s_axis_tlast on its last word, whose next_parse_offset is shorter."""
    tight = PictureSettings(96, 16, LEGALL, 1, slice_bytes_numerator=68)
    writer.sequence_header(tight)
    writer.picture(CUT_PLANES, tight, number)
    writer.next_offset(offset)
    writer.picture(CUT_PLANES, PictureSettings(96, 16, LEGALL, 2), number + 1)


def case_truncated():
    settings = PictureSettings(1920, 24, DD97, 3)
    writer = StreamWriter()
    writer.sequence_header(settings)
    writer.picture(test_picture(1920, 24, 60, True), settings, 0, 0.5)
    writer.picture(test_picture(1920, 24, 61, False), settings, 1)
    cut_picture_header(writer)
    cut_sequence_header(writer)
    short_offset(writer, 104, 60)
    short_offset(writer, 106, 16)
    large_ratio(writer, 108)
    writer.end_of_sequence()
    return writer.words(), {}


def case_saturation():
    extreme = {(3, 0): 127, (20, 1): 60, (31, 0): 52, (46, 1): 127, (47, 1): 64}
    pictures = [
        (PictureSettings(1920, 16, LEGALL, 1, extreme_slices=extreme), 70, True, None),
        (PictureSettings(1920, 16, LEGALL, 1, extreme_slices=extreme), 71, False, None),
    ]
    return sequence_of(pictures), {}


def large_ratio(writer, number):
    """A picture whose slice byte ratio terms both lie above 2^24, then a normal one."""
    denominator = (1 << 25) + 3
    large = PictureSettings(96, 16, LEGALL, 1, slice_bytes_numerator=40 * denominator + 77,
                            slice_bytes_denominator=denominator, trim_zeros=True)
    writer.sequence_header(large)
    writer.picture(test_picture(96, 16, 100, True), large, number)
    writer.picture(test_picture(96, 16, 101, True), PictureSettings(96, 16, LEGALL, 1), number + 1)


def padding_without_tlast(writer):
    """A padding unit that only next_parse_offset ends, 71 bytes long, whose payload holds
    three complete parse info headers of high-quality pictures on word boundaries."""
    fake = encoder.parse_info(0xE8, 16, 0) + bytes(3)
    payload = bytes(3) + fake * 3 + b"\xff" * 7
    data = encoder.parse_info(0x30, vc2.PARSE_INFO_BYTES + len(payload), 0) + payload
    data += bytes(-len(data) % 4)
    writer.garbage([int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)])


def asymmetric_depth_picture(writer, settings, number):
    """A picture unit with dwt_depth_ho of 1 and the custom matrix flag set, which is dropped
    without its matrix being read. The bytes after the flag are zeros, in which no exp-Golomb
    code ends, so a parser that reads them runs into the units that follow."""
    bits = encoder.BitWriter()
    bits.nbits(number, 32)
    bits.uint(settings.wavelet)
    bits.uint(settings.depth)
    bits.boolean(False)
    bits.boolean(True)
    bits.uint(1)
    bits.uint(settings.width // vc2.SLICE_WIDTH)
    bits.uint(settings.height // vc2.SLICE_HEIGHT)
    bits.uint(settings.slice_bytes_numerator)
    bits.uint(settings.slice_bytes_denominator)
    bits.boolean(True)
    slices = (settings.width // vc2.SLICE_WIDTH) * (settings.height // vc2.SLICE_HEIGHT)
    writer.raw_unit(vc2.LD_PICTURE, bits.data() + bytes(slices * settings.slice_bytes_numerator))


def case_shapes():
    writer = StreamWriter()
    pictures = [
        PictureSettings(96, 136, LEGALL, 1, slice_bytes_numerator=160),
        PictureSettings(96, 16, LEGALL, 1, slice_bytes_numerator=80, major_version=3, wavelet_ho=DD97),
        PictureSettings(96, 16, LEGALL, 1, slice_bytes_numerator=80, major_version=3, wavelet_ho=LEGALL),
        PictureSettings(288, 16, LEGALL, 1, slice_bytes_numerator=80, quant_matrix=[6, 2, 0, 1]),
    ]
    for number, settings in enumerate(pictures):
        # the last picture's sequence header follows a unit that only its offset ends
        if number == 3:
            padding_without_tlast(writer)
        if number != 2:
            writer.sequence_header(settings)
        writer.picture(test_picture(settings.width, settings.height, 90 + number, True), settings, number)
        if number == 2:
            asymmetric_depth_picture(writer, settings, number + 10)
    writer.end_of_sequence()
    return writer.words(), {}


def case_units():
    settings = PictureSettings(1920, 16, LEGALL, 1, major_version=3)
    writer = StreamWriter()
    writer.garbage([0x42424300, 0x00000000, 0x12345678])
    writer.sequence_header(settings)
    writer.raw_unit(0x30, bytes(range(37)))
    writer.picture(test_picture(1920, 16, 80, True), settings, 0)
    writer.raw_unit(0x20, b"\x42\x42\x43\x44" * 5)
    writer.garbage([0xFFFFFFFF, 0x42424344 ^ 1])
    writer.raw_unit(0xE8, bytes(64))
    writer.picture(test_picture(1920, 16, 81, False), PictureSettings(
        1920, 16, LEGALL, 1, major_version=3, wavelet_ho=DD97), 1)
    writer.picture(test_picture(1920, 16, 82, False), settings, 2)
    writer.end_of_sequence()
    return writer.words(), {}


CASE_LIST = [
    ("workload", case_workload, "1920 x 128, 9/7 depth 3, one picture"),
    ("workload_legall", case_workload_legall, "1920 x 128, LeGall depth 1, one picture"),
    ("paced", case_paced, "1920 x 24, 9/7 depth 3, one picture"),
    ("wavelets", case_wavelets, "1920 x 16 and 96 x 24, five pairs, then 9/7 depth 3"),
    ("chroma", case_chroma, "1920 x 24, 9/7 depth 3, two matrices"),
    ("config_change", case_config_change, "1920 x 16 to 480 x 24, five pairs"),
    ("resets", case_resets, "960 to 1920 x 16, 9/7 depth 3, six pictures"),
    ("corrupt", case_corrupt, "1920 x 16 and 96 x 32, bad slices, long codes"),
    ("truncated", case_truncated, "1920 x 24 and 96 x 16, units cut short"),
    ("shapes", case_shapes, "96 and 288 x 16, 96 x 136, LeGall depth 1"),
    ("saturation", case_saturation, "1920 x 16, LeGall depth 1, two pictures"),
    ("units", case_units, "1920 x 16, LeGall depth 1, other data units"),
]

README_NOTES = """
Every slice is 32 x 8 pixels and 320 bytes (2:1) unless stated. Pictures are
synthetic: gradients, bars, a patch of hashed noise in every stripe, and in some
pictures chroma stripes across x = 480, 960 and 1440. Every stream but ``units``
starts with a sequence header, and every stream ends with an end of sequence unit.
Pictures of both wavelets at depths 1 to 3 are decoded. The dropped pictures are those
outside the specification, which ``shapes``, ``units`` and ``truncated`` hold:
asymmetric transforms, a high-quality picture and a slice byte ratio whose terms the
header fields cannot hold.

A picture of a given wavelet and depth is at least as tall as the vertical reach of the
pair (2, 4 and 8 lines for LeGall 5/3 at depths 1 to 3, and 4, 10 and 22 for 9/7),
except in ``resets``, where the 16-line 9/7 depth 3 pictures keep the reset runs short.

``workload`` is the throughput picture of the plan: 1920 x 128 in 9/7 at depth 3 with
chroma stripes, under one sequence header. ``first_line_row4`` counts its lines.
``workload_legall`` holds a LeGall 5/3 depth 1 picture of the same size for the unit runs
of the front end and is not a bench run.

``paced`` holds one 9/7 depth 3 picture with chroma stripes.

``wavelets`` holds one picture of each pair in one sequence, and the wavelet changes at
every picture: LeGall 5/3 depth 1, 9/7 depth 2, LeGall 5/3 depth 3, 9/7 depth 1 and
LeGall 5/3 depth 2, each 1920 x 16, then 9/7 depth 3 at 96 x 24 under a new sequence
header. Every pair is followed by another. The 9/7 depth 3 picture is followed by 9/7
depth 2 in ``config_change``.

``chroma`` has chroma stripes in two 9/7 depth 3 pictures. The first uses the default
matrix and the second the custom matrix 1, 3, 3, 6, 8, 2, 5, 4, 10, 1. In the first
picture the slices (47, 1) to (57, 1) of every other column are coded at qindex 44 to 49
with small values of mixed sign in every band, so that stripe 3 dequantizes each index
from 44 to 49 in some band.

``config_change`` has a sequence header before every picture, and the wavelet, depth,
size or matrix changes at each one. The pictures are 1920 x 16 in LeGall 5/3 depth 1 with
the default matrix, 960 x 16 in LeGall 5/3 depth 3 with the custom matrix 2, 1, 1, 3, 4,
4, 1, 6, 6, 2 and a sequence header built on base video format 0, 480 x 24 in 9/7 depth 3,
1440 x 16 in 9/7 depth 2 with the custom matrix 3, 0, 1, 6, 2, 2, 5 and slices of 1130/4
bytes, and 480 x 24 in 9/7 depth 1 with the default matrix. The optional fields of the
sequence headers take both forms: the frame rate and the pixel aspect ratio as a preset
and as a custom value, the clean area given and left out, the signal range as presets 3
and 5 and as custom excursions, and the color specification as preset 2 and as custom
primaries, matrix and transfer function, each given in one header and left out in
another.

``resets`` has a sequence header before each of its six pictures, so that decoding
can restart after a reset between any two pictures. Every picture is 9/7 depth 3 and 16
lines tall. Pictures 0 and 2 are 960 pixels wide and use stripes 0 and 1. Pictures 1 and
3 are 1536 pixels wide, so that stripe 3 holds a picture when the first ``core_rst_n``
or ``rx_rst_n`` events cut it. Pictures 4 and 5 are 1920 pixels wide, so that the picture
output in full after the second ``core_rst_n`` or ``rx_rst_n`` event and the one after
the last ``vid_rst_n`` event use every stripe.

``corrupt`` sets ``slice_y_length`` to 4095 in slices (5, 0), (15, 1), (37, 0) and
(59, 1), one in each stripe, where (sx, sy) is the slice column and row. A 96 x 32
picture with slices of 160 bytes follows, in which the last value of the luma part and
of the chroma part of every slice is coded as plus and minus 2^40. Each of these codes
is 82 bits long, longer than the 64-bit window of the coefficient parser, and the value
saturates. Both pictures are LeGall 5/3 depth 1.

``truncated`` holds two 9/7 depth 3 pictures under one sequence header. The first
picture's data unit ends with ``s_axis_tlast`` after about half of its slice bytes, and
the second is complete. Four 96 x 16 sequences follow. In the first, a LeGall 5/3 depth 1
picture unit is sent as its first five words, so that ``s_axis_tlast`` cuts it inside
``slice_bytes_numerator``, and a 9/7 depth 2 picture of 68 bytes a slice and a LeGall 5/3
depth 3 picture follow. In the second, a sequence header sent as its first four words,
cut inside ``frame_width``, comes before the whole header and a 9/7 depth 1 picture. In
the last two, a LeGall 5/3 depth 1 picture of 68 bytes a slice is sent whole with
``s_axis_tlast`` on its last word, but its ``next_parse_offset`` is 60, inside slice
(0, 0), or 16, inside ``picture_number``, and a LeGall 5/3 depth 2 picture follows. The
two pictures cut inside their headers are dropped, and the one cut inside slice (0, 0)
is output with the bytes after its offset read as ones. The last 96 x 16 sequence holds
two LeGall 5/3 depth 1 pictures. The first has a ``slice_bytes_denominator`` of 2^25 + 3
and a ``slice_bytes_numerator`` of 40 times that plus 77, so that every slice is 40
bytes, which its values fit because the trailing zeros of each part are left to the
slice padding. Both terms saturate in the parser, and the picture is dropped with one
error. The second has slices of 320 bytes and is decoded.

``shapes`` holds five pictures, and each size change comes with its own sequence header.
The first is 96 x 136 with slices of 160 bytes, so that the LL band has more than 64
rows. Three 96 x 16 pictures follow under major version 3: one with a horizontal wavelet
of 9/7 (dropped), one with the asymmetric flag set and a horizontal wavelet equal to its
own (decoded), and one with ``dwt_depth_ho`` of 1 and the custom matrix flag set
(dropped), whose bytes after the flag are zeros. The last picture is 288 x 16 with slices of 80 bytes and the custom matrix 6,
2, 0, 1, so that every line of stripe 0 is shorter than 256 words. Its sequence header
follows a padding unit of 71 bytes without ``s_axis_tlast``, which only its
``next_parse_offset`` ends and whose payload holds three complete parse info headers of
high-quality pictures on word boundaries. No picture unit of the case is a whole number
of words. Every picture of the case is LeGall 5/3 depth 1.

``saturation`` codes slices (3, 0) and (46, 1) at qindex 127, (20, 1) at 60, (31, 0)
at 52 and (47, 1) at 64 in both pictures, with small coded values of mixed sign in
every band. Dequantization, DC prediction and both lifting directions reach both
16-bit limits.

``units`` uses major version 3, so every picture carries the extended transform
parameters. The stream starts with three words that are not a parse info prefix, and has
a padding unit, an auxiliary data unit whose payload repeats the prefix, two more stray
words, a high-quality picture unit (0xE8), a picture whose horizontal wavelet differs
from its vertical one, and two good pictures. The stray words carry no ``s_axis_tlast``.

"""


def write_case(folder, name, build):
    stream, extra = build()
    result = vc2.decode_stream(stream)

    with open(os.path.join(folder, name + ".stream.hex"), "w") as handle:
        handle.writelines("%09x\n" % ((tlast << 32) | tdata) for tdata, tlast in stream)
    with open(os.path.join(folder, name + ".video.hex"), "w") as handle:
        handle.writelines("%011x\n" % word for word in result.words)

    first = result.pictures[0].config.sequence
    frames = sum(1 for picture in result.pictures if picture.supported)
    meta = [
        ("stream_words", len(stream)),
        ("video_words", len(result.words)),
        ("errors", result.errors),
        ("pictures", len(result.pictures)),
        ("width", first.width),
        ("height", first.height),
        ("lines", result.lines),
        ("frames", frames),
    ]
    meta.extend(sorted(extra.items()))
    with open(os.path.join(folder, name + ".meta"), "w") as handle:
        handle.writelines("%s %d\n" % item for item in meta)
    return dict(meta)


CASE_SUFFIXES = (".stream.hex", ".video.hex", ".meta")

README_HEAD = """\
.. Generated by model/make_cases.py. Do not edit; run python3 model/make_cases.py.

Test cases
==========

The case files below and this README are generated by ``model/make_cases.py`` from the
encoder and the reference decoder in ``model/``. ``python3 model/make_cases.py --check``
regenerates them into a temporary folder and fails if any committed one differs.

Each case has three files:

=================  ==============================================================
File               Content
=================  ==============================================================
NAME.stream.hex    one AXI word per line, 9 hex digits: bit 32 ``s_axis_tlast``,
                   bits 31:0 ``s_axis_tdata``
NAME.video.hex     one expected output word per line, 11 hex digits: bit 41
                   ``vid_frame``, bit 40 ``vid_line``, bits 39:0 ``vid_data``
NAME.meta          lines of ``key value``, see below
=================  ==============================================================

The keys of NAME.meta are ``stream_words``, ``video_words``, ``errors`` (expected
``vid_error`` pulses), ``pictures`` (picture data units in the stream), ``width`` and
``height`` (of the first picture), ``lines`` (output lines in all), ``frames`` (pictures
output) and, for the workload, ``first_line_row4`` (the output line where slice row 4
begins).

"""


def write_readme(folder, summary):
    rows = []
    for name, _, description in CASE_LIST:
        meta = summary[name]
        rows.append((name, description, "%d" % meta["stream_words"], "%d" % meta["video_words"],
                     "%d" % meta["frames"], "%d" % meta["errors"]))
    header = ("Case", "Content", "Words in", "Words out", "Frames", "Errors")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = README_HEAD + rule + "\n" + line(header) + "\n" + rule + "\n"
    text += "".join(line(row) + "\n" for row in rows) + rule + "\n"
    text += README_NOTES
    envelope = ", ".join("(%d, %d)" % pair for pair in sorted(vc2.SUPPORTED_TRANSFORMS))
    text += "\n" + textwrap.fill(
        "A picture outside the supported envelope is expected as no video words and one "
        "error, so the expected output follows the (wavelet, depth) set that the model "
        "held when the files were generated: %s." % envelope, 86) + "\n"
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(text)


def generate(folder, names=None):
    summary = {}
    for name, build, _ in CASE_LIST:
        if names and name not in names:
            continue
        summary[name] = write_case(folder, name, build)
        print("%-14s %s" % (name, " ".join("%s %d" % item for item in summary[name].items())))
    if not names:
        write_readme(folder, summary)
    return summary


def is_case_file(folder, entry):
    path = os.path.join(folder, entry)
    return os.path.isfile(path) and (entry == "README.rst" or entry.endswith(CASE_SUFFIXES))


def check(cases):
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        expected = sorted(os.listdir(folder))
        committed = sorted(entry for entry in os.listdir(cases) if is_case_file(cases, entry))
        failures = []
        for entry in sorted(set(expected) | set(committed)):
            if entry not in committed:
                failures.append("missing %s" % entry)
            elif entry not in expected:
                failures.append("not generated %s" % entry)
            elif not filecmp.cmp(os.path.join(folder, entry), os.path.join(cases, entry), shallow=False):
                failures.append("differs %s" % entry)
        for failure in failures:
            print("FAIL", failure)
        if failures:
            return 1
        print("PASS %d files match" % len(expected))
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the output folder")
    parser.add_argument("--out", default=CASES, help="output folder (default tests/cases)")
    parser.add_argument("cases", nargs="*", help="only these cases (no README)")
    args = parser.parse_args()
    if args.check:
        return check(args.out)
    os.makedirs(args.out, exist_ok=True)
    generate(args.out, args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
