#!/usr/bin/env python3
"""Small VC-2 low-delay encoder for the test cases of Sevillana-VDEC."""

from dataclasses import dataclass, field

import numpy as np

import vc2

MAJOR_VERSION = 1
PROFILE_LOW_DELAY = 0
LONG_CODE_BITS = 40
BASE_FORMAT_1080P60 = 13
BASE_FORMAT_CUSTOM = 0


class BitWriter:
    def __init__(self):
        self.bits = []

    def bit(self, value):
        self.bits.append("1" if value else "0")

    def nbits(self, value, count):
        if count:
            self.bits.append(format(value, "0%db" % count))

    def uint(self, value):
        self.bits.append(uint_code(value))

    def boolean(self, value):
        self.bit(1 if value else 0)

    def byte_align(self):
        length = len(self.text())
        if length % 8:
            self.bits.append("0" * (8 - length % 8))

    def text(self):
        joined = "".join(self.bits)
        self.bits = [joined]
        return joined

    def data(self):
        self.byte_align()
        text = self.text()
        return int(text, 2).to_bytes(len(text) // 8, "big") if text else b""


def uint_code(value):
    binary = format(value + 1, "b")[1:]
    return "".join("0" + digit for digit in binary) + "1"


def sint_code(value):
    code = uint_code(abs(value))
    if value:
        code += "1" if value < 0 else "0"
    return code


def code_lengths(values):
    magnitude = np.abs(np.asarray(values, dtype=np.int64))
    _, exponent = np.frexp((magnitude + 1).astype(np.float64))
    return 2 * (exponent.astype(np.int64) - 1) + 1 + (magnitude != 0)


def part_bits(values, trim_zeros):
    """Bits of a slice part; trim_zeros leaves its trailing zero codes to the padding."""
    lengths = code_lengths(values)
    if trim_zeros:
        nonzero = np.flatnonzero(np.asarray(values))
        lengths = lengths[:nonzero[-1] + 1] if nonzero.size else lengths[:0]
    return int(lengths.sum())


def forward_quant(values, index):
    values = np.asarray(values, dtype=np.int64)
    magnitude = (4 * np.abs(values)) // vc2.quant_factor(index)
    return np.sign(values) * magnitude


def analyse_1d(array, wavelet, axis):
    moved = np.moveaxis(array, axis, 0)
    even = moved[0::2]
    odd = moved[1::2]
    half = even.shape[0]

    if wavelet == vc2.LEGALL_5_3:
        centre, right = vc2._neighbours(half, (0, 1))
        odd[...] = odd - ((even[centre] + even[right] + 1) >> 1)
    else:
        far_left, centre, right, far_right = vc2._neighbours(half, (-1, 0, 1, 2))
        total = -even[far_left] + 9 * even[centre] + 9 * even[right] - even[far_right]
        odd[...] = odd - ((total + 8) >> 4)

    left, centre = vc2._neighbours(half, (-1, 0))
    even[...] = even + ((odd[left] + odd[centre] + 2) >> 2)


def forward_transform(samples, wavelet, depth):
    """Analysis of one component; returns bands keyed by (level, orientation)."""
    bands = {}
    picture = np.asarray(samples, dtype=np.int64)
    for level in range(depth, 0, -1):
        array = picture << vc2.FILTER_BIT_SHIFT
        analyse_1d(array, wavelet, 1)
        analyse_1d(array, wavelet, 0)
        bands[(level, 1)] = array[0::2, 1::2].copy()
        bands[(level, 2)] = array[1::2, 0::2].copy()
        bands[(level, 3)] = array[1::2, 1::2].copy()
        picture = array[0::2, 0::2].copy()
    bands[(0, 0)] = picture
    return bands


def pad_plane(plane, height, width):
    rows = np.pad(plane, ((0, height - plane.shape[0]), (0, 0)), mode="edge")
    return np.pad(rows, ((0, 0), (0, width - plane.shape[1])), mode="edge")


@dataclass
class PictureSettings:
    width: int
    height: int
    wavelet: int
    depth: int
    slice_bytes_numerator: int = 320
    slice_bytes_denominator: int = 1
    quant_matrix: list = None
    base_format: int = BASE_FORMAT_1080P60
    corrupt_slices: list = field(default_factory=list)
    extreme_slices: dict = field(default_factory=dict)
    long_code_slices: list = field(default_factory=list)
    sequence_fields: dict = field(default_factory=dict)
    major_version: int = MAJOR_VERSION
    wavelet_ho: int = None
    # slices below about 66 bytes fit only when their trailing zeros are not counted
    trim_zeros: bool = False


def slice_bits(values_luma, values_chroma, qindex, length_bits, nbytes, corrupt):
    luma = "".join(sint_code(int(v)) for v in values_luma).rstrip("1")
    chroma = "".join(sint_code(int(v)) for v in values_chroma).rstrip("1")
    y_length = len(luma)
    if corrupt:
        y_length = (1 << length_bits) - 1
    text = format(qindex, "07b") + (format(y_length, "0%db" % length_bits) if length_bits else "")
    text += luma + chroma
    text += "1" * (8 * nbytes - len(text))
    return int(text, 2).to_bytes(nbytes, "big")


class SliceCoder:
    """Quantizes a picture slice by slice with the smallest qindex that fits."""

    def __init__(self, planes, settings):
        self.settings = settings
        sequence = vc2.Sequence(settings.width, settings.height, 1, 0, 10, 10, settings.major_version)
        picture = vc2.Picture(
            wavelet=settings.wavelet, depth=settings.depth,
            wavelet_ho=settings.wavelet, depth_ho=0,
            slices_x=settings.width // vc2.SLICE_WIDTH,
            slices_y=settings.height // vc2.SLICE_HEIGHT,
            slice_bytes_numerator=settings.slice_bytes_numerator,
            slice_bytes_denominator=settings.slice_bytes_denominator,
            custom_quant_matrix=settings.quant_matrix is not None,
            quant_matrix=list(settings.quant_matrix or
                              vc2.default_quant_matrix(settings.wavelet, settings.depth)))
        self.sequence = sequence
        self.picture = picture
        self.geometries = vc2.picture_geometry(sequence, picture)

        self.bands = []
        for plane, geometry in zip(planes, (self.geometries[0], self.geometries[1], self.geometries[1])):
            padded = pad_plane(plane.astype(np.int64) - 512, geometry.padded_height, geometry.padded_width)
            self.bands.append(forward_transform(padded, settings.wavelet, settings.depth))

        # reconstructed LL values, which the DC prediction of later slices reads
        self.reconstructed_dc = [np.zeros_like(b[(0, 0)]) for b in self.bands]

    def _dc_residuals(self, component, region, qi, commit, forced=None):
        y1, y2, x1, x2 = region
        source = self.bands[component][(0, 0)]
        recon = self.reconstructed_dc[component] if commit else self.reconstructed_dc[component].copy()
        quantized = np.zeros((y2 - y1, x2 - x1), dtype=np.int64)
        factor = vc2.quant_factor(qi)
        offset = vc2.quant_offset(qi)
        for y in range(y1, y2):
            for x in range(x1, x2):
                if x and y:
                    prediction = (int(recon[y, x - 1]) + int(recon[y - 1, x - 1]) + int(recon[y - 1, x]) + 1) // 3
                elif x:
                    prediction = int(recon[y, x - 1])
                elif y:
                    prediction = int(recon[y - 1, x])
                else:
                    prediction = 0
                if forced is None:
                    residual = int(source[y, x]) - prediction
                    magnitude = (4 * abs(residual)) // factor
                else:
                    residual = int(forced[y - y1, x - x1])
                    magnitude = abs(residual)
                value = -magnitude if residual < 0 else magnitude
                dequantized = 0
                if magnitude:
                    scaled = (magnitude * factor + offset + 2) // 4
                    dequantized = max(-scaled, vc2.COEF_MIN) if residual < 0 else min(scaled, vc2.COEF_MAX)
                quantized[y - y1, x - x1] = value
                recon[y, x] = min(max(prediction + dequantized, vc2.COEF_MIN), vc2.COEF_MAX)
        return quantized

    def _values(self, sx, sy, qindex, commit, forced=False):
        matrix = self.picture.quant_matrix
        luma_geometry, chroma_geometry = self.geometries
        luma = []
        for band_index, band in enumerate(luma_geometry.bands()):
            region = luma_geometry.region(band[0], sx, sy)
            qi = max(qindex - matrix[band_index], 0)
            block = self._block(0, band, region, qi, commit, forced)
            luma.extend(block.reshape(-1).tolist())
        chroma = []
        for band_index, band in enumerate(chroma_geometry.bands()):
            region = chroma_geometry.region(band[0], sx, sy)
            qi = max(qindex - matrix[band_index], 0)
            blocks = [self._block(component, band, region, qi, commit, forced) for component in (1, 2)]
            pairs = np.stack([blocks[0].reshape(-1), blocks[1].reshape(-1)], axis=1)
            chroma.extend(pairs.reshape(-1).tolist())
        return luma, chroma

    def _block(self, component, band, region, qi, commit, forced):
        y1, y2, x1, x2 = region
        pattern = None
        if forced:
            # small coded values of mixed sign, so that a high qindex drives every stage to its limits
            seed = 7 * component + 3 * band[0] + band[1]
            pattern = hash_noise(y2 - y1, x2 - x1, seed + 101 * x1 + 1009 * y1) % 5 - 2
        if band == (0, 0):
            return self._dc_residuals(component, region, qi, commit, pattern)
        if forced:
            return pattern
        return forward_quant(self.bands[component][band][y1:y2, x1:x2], qi)

    def _coded_bits(self, luma, chroma):
        trim = self.settings.trim_zeros
        return part_bits(luma, trim) + part_bits(chroma, trim)

    def _fits(self, sx, sy, qindex, budget):
        luma, chroma = self._values(sx, sy, qindex, commit=False)
        return self._coded_bits(luma, chroma) <= budget

    def encode(self):
        picture = self.picture
        corrupt = set(self.settings.corrupt_slices)
        slices = []
        for sy in range(picture.slices_y):
            for sx in range(picture.slices_x):
                nbytes = vc2.slice_bytes(picture, sx, sy)
                length_bits = vc2.intlog2(8 * nbytes - 7)
                budget = 8 * nbytes - 7 - length_bits

                forced = (sx, sy) in self.settings.extreme_slices

                # the last value of each part becomes a code longer than the decoder's 64-bit window
                long_codes = (sx, sy) in self.settings.long_code_slices
                if long_codes:
                    budget -= 2 * (2 * LONG_CODE_BITS + 3)
                if forced:
                    qindex = self.settings.extreme_slices[(sx, sy)]
                else:
                    low, high = 0, 127
                    while low < high:
                        middle = (low + high) // 2
                        if self._fits(sx, sy, middle, budget):
                            high = middle
                        else:
                            low = middle + 1
                    qindex = low

                luma, chroma = self._values(sx, sy, qindex, commit=True, forced=forced)
                if self._coded_bits(luma, chroma) > budget:
                    raise ValueError("slice (%d, %d) does not fit at qindex 127" % (sx, sy))
                if long_codes:
                    luma[-1] = 1 << LONG_CODE_BITS
                    chroma[-1] = -(1 << LONG_CODE_BITS)
                slices.append(slice_bits(luma, chroma, qindex, length_bits, nbytes,
                                         (sx, sy) in corrupt))
        return b"".join(slices)


def parse_info(parse_code, next_offset, previous_offset):
    return (vc2.PARSE_PREFIX.to_bytes(4, "big") + bytes([parse_code])
            + next_offset.to_bytes(4, "big") + previous_offset.to_bytes(4, "big"))


def sequence_header_payload(settings):
    writer = BitWriter()
    writer.uint(settings.major_version)
    writer.uint(0)
    writer.uint(PROFILE_LOW_DELAY)
    writer.uint(0)
    writer.uint(settings.base_format)

    writer.boolean(True)
    writer.uint(settings.width)
    writer.uint(settings.height)

    custom_format = settings.base_format == BASE_FORMAT_CUSTOM
    writer.boolean(custom_format)
    if custom_format:
        writer.uint(1)
    writer.boolean(custom_format)
    if custom_format:
        writer.uint(0)
    # presets and custom values of the optional fields, by index (0 is custom)
    fields = settings.sequence_fields
    frame_rate = fields.get("frame_rate", 0 if custom_format else None)
    writer.boolean(frame_rate is not None)
    if frame_rate is not None:
        writer.uint(frame_rate)
        if frame_rate == 0:
            writer.uint(60)
            writer.uint(1)
    aspect = fields.get("aspect", 1 if custom_format else None)
    writer.boolean(aspect is not None)
    if aspect is not None:
        writer.uint(aspect)
        if aspect == 0:
            writer.uint(1)
            writer.uint(1)

    clean_area = fields.get("clean_area", True)
    writer.boolean(clean_area)
    if clean_area:
        writer.uint(settings.width)
        writer.uint(settings.height)
        writer.uint(0)
        writer.uint(0)

    signal_range = fields.get("signal_range", 0 if custom_format else None)
    writer.boolean(signal_range is not None)
    if signal_range is not None:
        writer.uint(signal_range)
        if signal_range == 0:
            writer.uint(64)
            writer.uint(876)
            writer.uint(512)
            writer.uint(896)

    # an index, or custom primaries, matrix and transfer function, each an index or None
    colour = fields.get("colour")
    writer.boolean(colour is not None)
    if isinstance(colour, int):
        writer.uint(colour)
    elif colour is not None:
        writer.uint(0)
        for index in colour:
            writer.boolean(index is not None)
            if index is not None:
                writer.uint(index)
    writer.uint(0)
    return writer.data()


def picture_payload(planes, settings, number):
    coder = SliceCoder(planes, settings)
    picture = coder.picture

    writer = BitWriter()
    writer.nbits(number, 32)
    writer.uint(settings.wavelet)
    writer.uint(settings.depth)
    if settings.major_version >= 3:
        asymmetric = settings.wavelet_ho is not None
        writer.boolean(asymmetric)
        if asymmetric:
            writer.uint(settings.wavelet_ho)
        writer.boolean(False)
    writer.uint(picture.slices_x)
    writer.uint(picture.slices_y)
    writer.uint(settings.slice_bytes_numerator)
    writer.uint(settings.slice_bytes_denominator)
    writer.boolean(settings.quant_matrix is not None)
    if settings.quant_matrix is not None:
        for value in settings.quant_matrix:
            writer.uint(value)
    return writer.data() + coder.encode()


class StreamWriter:
    """Builds the data units of a sequence and the AXI words that carry them."""

    def __init__(self):
        self.units = []
        self.previous = 0

    def _unit(self, parse_code, payload, truncate_at=None):
        length = vc2.PARSE_INFO_BYTES + len(payload)
        next_offset = 0 if parse_code == vc2.END_OF_SEQUENCE else length
        data = parse_info(parse_code, next_offset, self.previous) + payload
        self.previous = length
        self.units.append((data, truncate_at, True))

    def sequence_header(self, settings):
        self._unit(vc2.SEQUENCE_HEADER, sequence_header_payload(settings))

    def picture(self, planes, settings, number, truncate_fraction=None):
        payload = picture_payload(planes, settings, number)
        truncate_at = None
        if truncate_fraction is not None:
            slices = (settings.width // vc2.SLICE_WIDTH) * (settings.height // vc2.SLICE_HEIGHT)
            slice_data = slices * settings.slice_bytes_numerator // settings.slice_bytes_denominator
            header = vc2.PARSE_INFO_BYTES + len(payload) - slice_data
            truncate_at = (header + int(slice_data * truncate_fraction)) // 4 * 4
        self._unit(vc2.LD_PICTURE, payload, truncate_at)

    def raw_unit(self, parse_code, payload):
        self._unit(parse_code, payload)

    def cut(self, length):
        """Sends only the first length bytes of the last unit, with tlast on the word of its last byte."""
        data, _, marked = self.units[-1]
        self.units[-1] = (data, length, marked)

    def next_offset(self, offset):
        """Gives the last unit another next_parse_offset and leaves the words sent as they are."""
        data, truncate_at, marked = self.units[-1]
        self.units[-1] = (data[:5] + offset.to_bytes(4, "big") + data[9:], truncate_at, marked)

    def garbage(self, words):
        self.units.append((b"".join(word.to_bytes(4, "big") for word in words), None, False))

    def end_of_sequence(self):
        self._unit(vc2.END_OF_SEQUENCE, b"")

    def words(self):
        """(tdata, tlast) pairs; a truncated unit ends on the word holding its cut."""
        stream = []
        for data, truncate_at, marked in self.units:
            if truncate_at is not None:
                data = data[:truncate_at]
            data = data + b"\x00" * (-len(data) % 4)
            count = len(data) // 4
            for index in range(count):
                tdata = int.from_bytes(data[4 * index:4 * index + 4], "big")
                stream.append((tdata, 1 if marked and index == count - 1 else 0))
        return stream


def hash_noise(height, width, seed):
    """Deterministic uniform integers in [0, 1023] from a 32-bit integer hash."""
    y, x = np.mgrid[0:height, 0:width].astype(np.uint64)
    value = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77) + np.uint64(seed) * np.uint64(0xC2B2AE3D))
    value &= np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x2C1B3C6D)) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(12)
    value = (value * np.uint64(0x297A2D39)) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(15)
    return (value & np.uint64(1023)).astype(np.int64)


def test_picture(width, height, seed, chroma_detail=False):
    """Gradients, edges, a noise patch and optional chroma detail at the stripe edges."""
    y, x = np.mgrid[0:height, 0:width]
    luma = 64 + (x * 700) // max(width - 1, 1) + (y * 150) // max(height - 1, 1)
    luma = np.where((x // 64) % 5 == 2, 900 - (luma - 64) // 2, luma)
    luma = np.where((y % 16 < 4) & (x % 240 < 40), 100, luma)
    noise = hash_noise(height, width, seed)
    patch = (x % 480 >= 300) & (x % 480 < 380)
    luma = np.where(patch, 200 + noise // 2, luma)

    cy, cx = np.mgrid[0:height, 0:width // 2]
    cb = 512 + (cx * 300) // max(width // 2 - 1, 1) - 150 + (cy % 8) * 6
    cr = 512 - (cx * 200) // max(width // 2 - 1, 1) + 100 + ((cy + cx // 32) % 4) * 10
    if chroma_detail:
        for edge in (240, 480, 720):
            near = np.abs(cx - edge + 0.5) < 40
            stripes = np.where(((cx + cy) // 2) % 2 == 0, 260, -260)
            cb = np.where(near, 512 + stripes, cb)
            cr = np.where(near, 512 - stripes // 2 + (noise[:, 0::2] - 512) // 4, cr)
    planes = [np.clip(plane, 0, 1023).astype(np.int64) for plane in (luma, cb, cr)]
    return planes
