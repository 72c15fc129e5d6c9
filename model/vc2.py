#!/usr/bin/env python3
"""Reference decoder of Sevillana-VDEC, from s_axis words to vid_data words."""

import argparse
import functools
import sys
from dataclasses import dataclass, field

import numpy as np

PARSE_PREFIX = 0x42424344
PARSE_INFO_BYTES = 13

SEQUENCE_HEADER = 0x00
END_OF_SEQUENCE = 0x10
LD_PICTURE = 0xC8

DESLAURIERS_DUBUC_9_7 = 0
LEGALL_5_3 = 1

STRIPE_PIXELS = 480
SLICE_WIDTH = 32
SLICE_HEIGHT = 8
MAX_SLICE_BYTES = 320
# the block reads exp-Golomb values up to this one, and larger ones as this one
SATURATED_VALUE = (1 << 24) - 1
COEF_MIN = -32768
COEF_MAX = 32767

SUPPORTED_TRANSFORMS = {
    (wavelet, depth) for wavelet in (DESLAURIERS_DUBUC_9_7, LEGALL_5_3) for depth in (1, 2, 3)
}

# base video formats: width, height, color difference format, signal range index
BASE_VIDEO_FORMATS = {
    0: (640, 480, 2, 1),
    1: (176, 120, 2, 1),
    2: (176, 144, 2, 1),
    3: (352, 240, 2, 1),
    4: (352, 288, 2, 1),
    5: (704, 480, 2, 1),
    6: (704, 576, 2, 1),
    7: (720, 480, 1, 3),
    8: (720, 576, 1, 3),
    9: (1280, 720, 1, 3),
    10: (1280, 720, 1, 3),
    11: (1920, 1080, 1, 3),
    12: (1920, 1080, 1, 3),
    13: (1920, 1080, 1, 3),
    14: (1920, 1080, 1, 3),
    15: (2048, 1080, 0, 4),
    16: (4096, 2160, 0, 4),
    17: (3840, 2160, 1, 3),
    18: (3840, 2160, 1, 3),
    19: (7680, 4320, 1, 3),
    20: (7680, 4320, 1, 3),
    21: (1920, 1080, 1, 3),
    22: (720, 486, 1, 3),
}

# preset signal ranges: luma excursion, color difference excursion
SIGNAL_RANGES = {
    1: (255, 255),
    2: (219, 224),
    3: (876, 896),
    4: (3504, 3584),
    5: (1023, 1023),
    6: (4095, 4095),
    7: (56064, 57344),
    8: (65535, 65535),
}

# default quantization matrices, level 0 LL then (HL, LH, HH) per level
DEFAULT_QUANT_MATRIX = {
    DESLAURIERS_DUBUC_9_7: [5, (3, 3, 0), (4, 4, 1), (5, 5, 2), (6, 6, 3)],
    LEGALL_5_3: [4, (2, 2, 0), (4, 4, 2), (5, 5, 3), (7, 7, 5)],
}

FILTER_BIT_SHIFT = 1


def intlog2(n):
    return (n - 1).bit_length()


def saturate(values):
    return np.clip(values, COEF_MIN, COEF_MAX)


def default_quant_matrix(wavelet, depth):
    table = DEFAULT_QUANT_MATRIX.get(wavelet)
    if table is None or depth > 4:
        return None
    matrix = [table[0]]
    for level in range(1, depth + 1):
        matrix.extend(table[level])
    return matrix


@dataclass
class Sequence:
    width: int = 0
    height: int = 0
    color_diff_format: int = 0
    picture_coding_mode: int = 0
    luma_depth: int = 0
    chroma_depth: int = 0
    major_version: int = 0


@dataclass
class Picture:
    parse_code: int = LD_PICTURE
    number: int = 0
    wavelet: int = 0
    depth: int = 0
    wavelet_ho: int = 0
    depth_ho: int = 0
    slices_x: int = 0
    slices_y: int = 0
    slice_bytes_numerator: int = 0
    slice_bytes_denominator: int = 1
    custom_quant_matrix: bool = False
    quant_matrix: list = field(default_factory=list)
    complete: bool = True


@dataclass
class Config:
    sequence: Sequence
    picture: Picture


def supported(config):
    """True when the block decodes a picture with this configuration."""
    sequence = config.sequence
    picture = config.picture
    if picture.parse_code != LD_PICTURE:
        return False
    if sequence.width % 96 or not 96 <= sequence.width <= 1920:
        return False
    if sequence.height % 8 or not 16 <= sequence.height <= 1080:
        return False
    if sequence.color_diff_format != 1 or sequence.picture_coding_mode != 0:
        return False
    if sequence.luma_depth != 10 or sequence.chroma_depth != 10:
        return False
    if picture.wavelet_ho != picture.wavelet or picture.depth_ho != 0:
        return False
    if (picture.wavelet, picture.depth) not in SUPPORTED_TRANSFORMS:
        return False
    if picture.slices_x * SLICE_WIDTH != sequence.width:
        return False
    if picture.slices_y * SLICE_HEIGHT != sequence.height:
        return False
    numerator = picture.slice_bytes_numerator
    denominator = picture.slice_bytes_denominator
    if denominator < 1 or numerator < denominator:
        return False
    if numerator > MAX_SLICE_BYTES * denominator:
        return False
    if numerator >= SATURATED_VALUE or denominator >= SATURATED_VALUE:
        return False
    return len(picture.quant_matrix) == 3 * picture.depth + 1


class BitReader:
    """MSB-first reader; bits past the end of the data read as ones and set overrun."""

    def __init__(self, data, position=0):
        self.data = data
        self.position = position
        self.overrun = False

    def bit(self):
        index = self.position >> 3
        self.position += 1
        if index >= len(self.data):
            self.overrun = True
            return 1
        return (self.data[index] >> (7 - ((self.position - 1) & 7))) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def uint(self):
        value = 1
        while self.bit() == 0:
            value = (value << 1) | self.bit()
        return value - 1

    def boolean(self):
        return self.bit() == 1

    def byte_align(self):
        self.position = (self.position + 7) & ~7


def read_sequence_header(reader):
    """The sequence of a header, or None for a header that its data unit cuts short."""
    sequence = Sequence()
    sequence.major_version = reader.uint()
    reader.uint()
    reader.uint()
    reader.uint()
    base = reader.uint()
    width, height, color_diff_format, signal_range = BASE_VIDEO_FORMATS.get(base, (0, 0, -1, -1))

    if reader.boolean():
        width = reader.uint()
        height = reader.uint()
    if reader.boolean():
        color_diff_format = reader.uint()
    scan_custom = reader.boolean()
    if scan_custom:
        reader.uint()
    if reader.boolean():
        if reader.uint() == 0:
            reader.uint()
            reader.uint()
    if reader.boolean():
        if reader.uint() == 0:
            reader.uint()
            reader.uint()
    if reader.boolean():
        for _ in range(4):
            reader.uint()

    luma_excursion, chroma_excursion = SIGNAL_RANGES.get(signal_range, (0, 0))
    if reader.boolean():
        index = reader.uint()
        if index == 0:
            reader.uint()
            luma_excursion = reader.uint()
            reader.uint()
            chroma_excursion = reader.uint()
        else:
            luma_excursion, chroma_excursion = SIGNAL_RANGES.get(index, (0, 0))

    if reader.boolean():
        if reader.uint() == 0:
            for _ in range(3):
                if reader.boolean():
                    reader.uint()
    sequence.picture_coding_mode = reader.uint()
    if reader.overrun:
        return None

    sequence.width = width
    sequence.height = height
    sequence.color_diff_format = color_diff_format
    sequence.luma_depth = intlog2(luma_excursion + 1)
    sequence.chroma_depth = intlog2(chroma_excursion + 1)
    return sequence


def read_transform_parameters(reader, sequence, picture):
    """Reads up to the slice data; picture.complete is False when the data unit ends first."""
    picture.wavelet = reader.uint()
    picture.depth = reader.uint()
    picture.wavelet_ho = picture.wavelet
    picture.depth_ho = 0
    if sequence.major_version >= 3:
        if reader.boolean():
            picture.wavelet_ho = reader.uint()
        if reader.boolean():
            picture.depth_ho = reader.uint()
    picture.slices_x = reader.uint()
    picture.slices_y = reader.uint()
    picture.slice_bytes_numerator = reader.uint()
    picture.slice_bytes_denominator = reader.uint()
    picture.custom_quant_matrix = reader.boolean()
    if picture.custom_quant_matrix:
        count = 1 + picture.depth_ho + 3 * picture.depth
        picture.quant_matrix = [min(reader.uint(), 127) for _ in range(count)]
    else:
        matrix = None
        if picture.depth_ho == 0 and picture.wavelet_ho == picture.wavelet:
            matrix = default_quant_matrix(picture.wavelet, picture.depth)
        picture.quant_matrix = matrix or []
    picture.complete = not reader.overrun
    reader.byte_align()


def slice_bytes(picture, sx, sy):
    number = sy * picture.slices_x + sx
    numerator = picture.slice_bytes_numerator
    denominator = picture.slice_bytes_denominator
    return ((number + 1) * numerator) // denominator - (number * numerator) // denominator


@functools.lru_cache(maxsize=None)
def quant_factor(index):
    base = 1 << (index // 4)
    step = index % 4
    if step == 0:
        return 4 * base
    if step == 1:
        return (503829 * base + 52958) // 105917
    if step == 2:
        return (665857 * base + 58854) // 117708
    return (440253 * base + 32722) // 65444


def quant_offset(index):
    if index == 0:
        return 1
    if index == 1:
        return 2
    return (quant_factor(index) + 1) // 2


def inverse_quant(values, index):
    # Clip the magnitude first so that the product stays in 64 bits. Any
    # magnitude above 65535 saturates anyway because quant_factor is at least 4.
    values = np.asarray(values, dtype=np.int64)
    magnitude = np.minimum(np.abs(values), 1 << 16)
    scaled = (magnitude * quant_factor(index) + quant_offset(index) + 2) // 4
    scaled = np.where(magnitude == 0, 0, scaled)
    return saturate(np.sign(values) * scaled)


class Geometry:
    """Sub-band sizes and slice regions of one component."""

    def __init__(self, width, height, depth, slices_x, slices_y):
        scale = 1 << depth
        self.padded_width = scale * ((width + scale - 1) // scale)
        self.padded_height = scale * ((height + scale - 1) // scale)
        self.depth = depth
        self.slices_x = slices_x
        self.slices_y = slices_y

    def band_size(self, level):
        shift = self.depth if level == 0 else self.depth - level + 1
        return self.padded_height >> shift, self.padded_width >> shift

    def bands(self):
        order = [(0, 0)]
        for level in range(1, self.depth + 1):
            order.extend((level, orient) for orient in (1, 2, 3))
        return order

    def region(self, level, sx, sy):
        height, width = self.band_size(level)
        x1 = width * sx // self.slices_x
        x2 = width * (sx + 1) // self.slices_x
        y1 = height * sy // self.slices_y
        y2 = height * (sy + 1) // self.slices_y
        return y1, y2, x1, x2

    def slice_codes(self, sx, sy):
        total = 0
        for level, _ in self.bands():
            y1, y2, x1, x2 = self.region(level, sx, sy)
            total += (y2 - y1) * (x2 - x1)
        return total


def read_codes(bits, count):
    """Read count signed exp-Golomb codes from a '0'/'1' string, bounded."""
    values = [0] * count
    length = len(bits)
    position = 0
    for index in range(count):
        if position >= length:
            break
        value = 1
        while True:
            bit = bits[position] if position < length else "1"
            position += 1
            if bit == "1":
                break
            value = (value << 1) | (1 if position >= length or bits[position] == "1" else 0)
            position += 1
        value -= 1
        if value:
            sign = bits[position] if position < length else "1"
            position += 1
            if sign == "1":
                value = -value
        values[index] = value
    return values


@dataclass
class SliceRecord:
    sx: int
    sy: int
    nbytes: int
    qindex: int
    y_length: int
    luma_bits: int
    chroma_bits: int
    codes: int
    chroma_codes: int


def picture_geometry(sequence, picture):
    luma = Geometry(sequence.width, sequence.height, picture.depth,
                    picture.slices_x, picture.slices_y)
    chroma = Geometry(sequence.width // 2, sequence.height, picture.depth,
                      picture.slices_x, picture.slices_y)
    return luma, chroma


def read_slices(data, start_bit, sequence, picture):
    """Parse and dequantize every slice.

    Returns the coefficient bands of Y, Cb and Cr before DC prediction, the
    slice records and the bit position after the last slice.
    """
    luma_geometry, chroma_geometry = picture_geometry(sequence, picture)
    coefficients = []
    for geometry in (luma_geometry, chroma_geometry, chroma_geometry):
        coefficients.append({band: np.zeros(geometry.band_size(band[0]), dtype=np.int64)
                             for band in geometry.bands()})
    records = []
    matrix = picture.quant_matrix
    byte_position = start_bit >> 3

    for sy in range(picture.slices_y):
        for sx in range(picture.slices_x):
            nbytes = slice_bytes(picture, sx, sy)
            chunk = data[byte_position:byte_position + nbytes]
            chunk = chunk + b"\xff" * (nbytes - len(chunk))
            byte_position += nbytes
            bits = format(int.from_bytes(chunk, "big"), "0%db" % (8 * nbytes)) if nbytes else ""

            qindex = int(bits[0:7], 2) if nbytes else 127
            length_bits = intlog2(8 * nbytes - 7) if nbytes else 0
            header_bits = 7 + length_bits
            y_length = int(bits[7:header_bits], 2) if length_bits else 0
            available = max(8 * nbytes - header_bits, 0)
            y_length = min(y_length, available)
            luma_part = bits[header_bits:header_bits + y_length]
            chroma_part = bits[header_bits + y_length:8 * nbytes]

            luma_count = luma_geometry.slice_codes(sx, sy)
            chroma_count = chroma_geometry.slice_codes(sx, sy)
            luma_values = read_codes(luma_part, luma_count)
            chroma_values = read_codes(chroma_part, 2 * chroma_count)
            records.append(SliceRecord(sx, sy, nbytes, qindex, y_length,
                                       len(luma_part), len(chroma_part),
                                       luma_count + 2 * chroma_count, 2 * chroma_count))

            cursor = 0
            for band_index, band in enumerate(luma_geometry.bands()):
                y1, y2, x1, x2 = luma_geometry.region(band[0], sx, sy)
                size = (y2 - y1) * (x2 - x1)
                qi = max(qindex - matrix[band_index], 0)
                block = inverse_quant(luma_values[cursor:cursor + size], qi)
                coefficients[0][band][y1:y2, x1:x2] = block.reshape(y2 - y1, x2 - x1)
                cursor += size

            cursor = 0
            for band_index, band in enumerate(chroma_geometry.bands()):
                y1, y2, x1, x2 = chroma_geometry.region(band[0], sx, sy)
                size = (y2 - y1) * (x2 - x1)
                qi = max(qindex - matrix[band_index], 0)
                pairs = chroma_values[cursor:cursor + 2 * size]
                cb = inverse_quant(pairs[0::2], qi)
                cr = inverse_quant(pairs[1::2], qi)
                coefficients[1][band][y1:y2, x1:x2] = cb.reshape(y2 - y1, x2 - x1)
                coefficients[2][band][y1:y2, x1:x2] = cr.reshape(y2 - y1, x2 - x1)
                cursor += 2 * size

    return coefficients, records, 8 * byte_position


def dc_prediction(band, left=None):
    """Add the intra DC prediction to the LL band, in raster order.

    left, if given, holds the predicted LL values of the column just left of
    the band, for a band that is a window of a wider picture.
    """
    values = band.tolist()
    height = len(values)
    width = len(values[0]) if height else 0
    edge = None if left is None else [int(value) for value in left]
    for y in range(height):
        row = values[y]
        above = values[y - 1] if y else None
        for x in range(width):
            if x:
                west = row[x - 1]
                north_west = above[x - 1] if y else None
            elif edge is not None:
                west = edge[y]
                north_west = edge[y - 1] if y else None
            else:
                west = north_west = None
            if west is not None and y:
                prediction = (west + north_west + above[x] + 1) // 3
            elif west is not None:
                prediction = west
            elif y:
                prediction = above[x]
            else:
                prediction = 0
            row[x] = min(max(row[x] + prediction, COEF_MIN), COEF_MAX)
    return np.array(values, dtype=np.int64).reshape(band.shape)


def _neighbours(count, offsets):
    base = np.arange(count)
    return [np.clip(base + offset, 0, count - 1) for offset in offsets]


def synthesize_1d(array, wavelet, axis):
    """One level of 1-D lifting synthesis along axis, in place."""
    moved = np.moveaxis(array, axis, 0)
    even = moved[0::2]
    odd = moved[1::2]
    half = even.shape[0]

    left, centre = _neighbours(half, (-1, 0))
    even[...] = saturate(even - ((odd[left] + odd[centre] + 2) >> 2))

    if wavelet == LEGALL_5_3:
        centre, right = _neighbours(half, (0, 1))
        odd[...] = saturate(odd + ((even[centre] + even[right] + 1) >> 1))
    else:
        far_left, centre, right, far_right = _neighbours(half, (-1, 0, 1, 2))
        total = -even[far_left] + 9 * even[centre] + 9 * even[right] - even[far_right]
        odd[...] = saturate(odd + ((total + 8) >> 4))


def synthesize_level(ll, hl, lh, hh, wavelet):
    height, width = ll.shape
    array = np.empty((2 * height, 2 * width), dtype=np.int64)
    array[0::2, 0::2] = ll
    array[0::2, 1::2] = hl
    array[1::2, 0::2] = lh
    array[1::2, 1::2] = hh

    synthesize_1d(array, wavelet, 0)
    synthesize_1d(array, wavelet, 1)

    return (array + (1 << (FILTER_BIT_SHIFT - 1))) >> FILTER_BIT_SHIFT


def inverse_transform(bands, wavelet, depth):
    picture = bands[(0, 0)]
    for level in range(1, depth + 1):
        picture = synthesize_level(picture, bands[(level, 1)], bands[(level, 2)],
                                   bands[(level, 3)], wavelet)
    return picture


def reconstruct(coefficients, sequence, picture):
    """DC prediction, synthesis, cropping, offset and clip of Y, Cb, Cr."""
    planes = []
    widths = (sequence.width, sequence.width // 2, sequence.width // 2)
    for bands, width in zip(coefficients, widths):
        bands = dict(bands)
        bands[(0, 0)] = dc_prediction(bands[(0, 0)])
        samples = inverse_transform(bands, picture.wavelet, picture.depth)
        samples = samples[:sequence.height, :width]
        planes.append(np.clip(samples + 512, 0, 1023))
    return planes


def video_words(planes):
    """vid_frame, vid_line and vid_data of one picture, as 42-bit integers."""
    luma, cb, cr = planes
    words = (cb.astype(np.int64)
             | (luma[:, 0::2].astype(np.int64) << 10)
             | (cr.astype(np.int64) << 20)
             | (luma[:, 1::2].astype(np.int64) << 30))
    words[:, 0] |= 1 << 40
    words[0, 0] |= 1 << 41
    return [int(word) for word in words.reshape(-1)]


@dataclass
class DecodedPicture:
    number: int
    config: Config
    supported: bool
    truncated: bool
    planes: list = None
    records: list = None


@dataclass
class DecodeResult:
    words: list = field(default_factory=list)
    errors: int = 0
    pictures: list = field(default_factory=list)
    lines: int = 0


def split_data_units(stream):
    """Group (tdata, tlast) words into data units as the parser does.

    Returns (parse_code, data bytes, length) for each unit, where length is the
    byte count that next_parse_offset gives. A unit ends at tlast or after that
    many bytes rounded up to a whole word, whichever comes first, and its data
    keeps every byte of its last word.
    """
    units = []
    index = 0
    while index < len(stream):
        tdata, tlast = stream[index]
        if tdata != PARSE_PREFIX:
            index += 1
            continue
        data = bytearray()
        limit = None
        while index < len(stream):
            tdata, tlast = stream[index]
            data += tdata.to_bytes(4, "big")
            index += 1
            if limit is None and len(data) >= PARSE_INFO_BYTES:
                parse_code = data[4]
                offset = int.from_bytes(data[5:9], "big")
                if parse_code == END_OF_SEQUENCE or offset < PARSE_INFO_BYTES:
                    limit = PARSE_INFO_BYTES
                else:
                    limit = offset
            if tlast or (limit is not None and len(data) >= limit):
                break
        if len(data) < PARSE_INFO_BYTES:
            continue
        units.append((data[4], bytes(data), limit if limit is not None else len(data)))
    return units


def decode_stream(stream, accept=None):
    """Decode (tdata, tlast) words into the block's video words and errors."""
    result = DecodeResult()
    sequence = None
    accept = accept or supported

    for parse_code, data, _ in split_data_units(stream):
        if parse_code == SEQUENCE_HEADER:
            sequence = read_sequence_header(BitReader(data, 8 * PARSE_INFO_BYTES))
            continue
        if parse_code == END_OF_SEQUENCE:
            sequence = None
            continue
        if parse_code & 0x88 != 0x88:
            continue

        picture = Picture(parse_code=parse_code)
        if sequence is None or parse_code != LD_PICTURE:
            result.errors += 1
            result.pictures.append(DecodedPicture(-1, Config(sequence, picture), False, False))
            continue

        reader = BitReader(data, 8 * PARSE_INFO_BYTES)
        picture.number = reader.bits(32)
        read_transform_parameters(reader, sequence, picture)
        config = Config(sequence, picture)
        if not picture.complete or not accept(config):
            result.errors += 1
            result.pictures.append(DecodedPicture(picture.number, config, False, False))
            continue

        coefficients, records, end_bit = read_slices(data, reader.position, sequence, picture)
        truncated = len(data) * 8 < end_bit
        planes = reconstruct(coefficients, sequence, picture)
        decoded = DecodedPicture(picture.number, config, True, truncated, planes, records)
        result.pictures.append(decoded)
        result.words.extend(video_words(planes))
        result.lines += sequence.height
        if truncated:
            result.errors += 1
    return result


def read_stream_hex(path):
    stream = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            stream.append((value & 0xFFFFFFFF, (value >> 32) & 1))
    return stream


def read_video_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def partition_columns(stripe, slices_x, margin=1):
    first = max(15 * stripe - margin, 0)
    last = min(15 * stripe + 14 + margin, slices_x - 1)
    return first, last


def load_figures(decoded):
    """Codes and 64-bit payload words that each partition loads per slice row.

    Returns rows of (stripe, slices, codes, words, extra codes, extra words), where
    the extra figures are the chroma parts of the slice beyond the overlap on each
    inner edge.
    """
    picture = decoded.config.picture
    records = {(r.sx, r.sy): r for r in decoded.records}
    rows = []
    for sy in range(picture.slices_y):
        for stripe in range(4):
            if 15 * stripe >= picture.slices_x:
                continue
            first, last = partition_columns(stripe, picture.slices_x)
            inside = [records[(sx, sy)] for sx in range(first, last + 1)]
            codes = sum(r.codes for r in inside)
            payload = sum(8 * r.nbytes - 7 - intlog2(8 * r.nbytes - 7) for r in inside)
            extra = [records[(sx, sy)] for sx in (first - 1, last + 1) if 0 <= sx < picture.slices_x]
            extra_codes = sum(r.chroma_codes for r in extra)
            extra_bits = sum(r.chroma_bits for r in extra)
            rows.append((sy, stripe, len(inside), codes, -(-payload // 64), extra_codes, -(-extra_bits // 64)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Decode a stream hex file with the reference model.")
    parser.add_argument("stream", help="NAME.stream.hex")
    parser.add_argument("--video", help="compare against this NAME.video.hex")
    parser.add_argument("--load", action="store_true",
                        help="print codes and payload words per slice row and partition")
    args = parser.parse_args()

    stream = read_stream_hex(args.stream)
    result = decode_stream(stream)
    print("stream_words %d" % len(stream))
    print("video_words %d" % len(result.words))
    print("errors %d" % result.errors)
    print("lines %d" % result.lines)
    for decoded in result.pictures:
        picture = decoded.config.picture
        sequence = decoded.config.sequence
        size = "%dx%d" % (sequence.width, sequence.height) if sequence else "none"
        print("picture %d %s wavelet %d depth %d %s%s" % (
            decoded.number, size, picture.wavelet, picture.depth,
            "decoded" if decoded.supported else "dropped",
            " truncated" if decoded.truncated else ""))

    if args.load:
        for decoded in result.pictures:
            if decoded.records is None:
                # dropped pictures are still parsed for their load figures
                sequence = decoded.config.sequence
                picture = decoded.config.picture
                data = _picture_data(stream, decoded.number)
                reader = BitReader(data, 8 * PARSE_INFO_BYTES + 32)
                read_transform_parameters(reader, sequence, picture)
                _, decoded.records, _ = read_slices(data, reader.position, sequence, picture)
            print("picture %d: load of each partition per slice row (64-bit words)" % decoded.number)
            print("%4s %7s %7s %7s %7s %13s %13s" % ("row", "stripe", "slices", "codes", "words",
                                                     "extra codes", "extra words"))
            for entry in load_figures(decoded):
                print("%4d %7d %7d %7d %7d %13d %13d" % entry)

    if args.video:
        expected = read_video_hex(args.video)
        if expected != result.words:
            mismatch = next((i for i, (a, b) in enumerate(zip(expected, result.words)) if a != b),
                            min(len(expected), len(result.words)))
            print("FAIL video differs from word %d (expected %d words, model %d)" % (
                mismatch, len(expected), len(result.words)))
            return 1
        print("PASS video matches %d words" % len(expected))
    return 0


def _picture_data(stream, number):
    for parse_code, data, _ in split_data_units(stream):
        if parse_code == LD_PICTURE and int.from_bytes(data[13:17], "big") == number:
            return data
    raise ValueError("picture %d not found" % number)


if __name__ == "__main__":
    sys.exit(main())
