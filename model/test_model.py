import os
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoder  # noqa: E402
import vc2  # noqa: E402
import windows  # noqa: E402
from encoder import PictureSettings, StreamWriter  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# lifting stages as (updates odd, taps, first tap offset, shift, subtracts)
STAGES = {
    vc2.LEGALL_5_3: [(False, [1, 1], 0, 2, True), (True, [1, 1], 0, 1, False)],
    vc2.DESLAURIERS_DUBUC_9_7: [(False, [1, 1], 0, 2, True), (True, [-1, 9, 9, -1], -1, 4, False)],
}


def lift_by_position(samples, wavelet):
    """Lifting written position by position, as the standard states it."""
    values = list(samples)
    length = len(values)
    for updates_odd, taps, first, shift, subtracts in STAGES[wavelet]:
        for n in range(length // 2):
            total = 0
            for i, tap in enumerate(taps, start=first):
                if updates_odd:
                    position = min(max(2 * (n + i), 0), length - 2)
                else:
                    position = min(max(2 * (n + i) - 1, 1), length - 1)
                total += tap * values[position]
            total = (total + (1 << (shift - 1))) >> shift
            target = 2 * n + 1 if updates_odd else 2 * n
            values[target] += -total if subtracts else total
    return values


def check_case(folder, name):
    """Problems found when the model decodes a case against its expected files."""
    problems = []
    stream = vc2.read_stream_hex(os.path.join(folder, name + ".stream.hex"))
    expected = vc2.read_video_hex(os.path.join(folder, name + ".video.hex"))
    with open(os.path.join(folder, name + ".meta")) as handle:
        meta = {key: int(value) for key, value in (line.split() for line in handle if line.strip())}
    result = vc2.decode_stream(stream)
    if result.words != expected:
        problems.append("video words differ")
    if result.errors != meta["errors"]:
        problems.append("errors %d, meta %d" % (result.errors, meta["errors"]))
    if len(stream) != meta["stream_words"] or len(expected) != meta["video_words"]:
        problems.append("word counts differ from meta")
    return problems


class ExpGolomb(unittest.TestCase):
    def test_codes(self):
        for value, code in [(0, "1"), (1, "0010"), (-1, "0011"), (2, "0110"), (-5, "010011")]:
            self.assertEqual(encoder.sint_code(value), code)
            self.assertEqual(vc2.read_codes(code, 1), [value])

    def test_lengths(self):
        values = list(range(-300, 300)) + [65535, -65536]
        lengths = encoder.code_lengths(values)
        self.assertEqual(lengths.tolist(), [len(encoder.sint_code(v)) for v in values])

    def test_bounded_reads_end_in_zeros(self):
        self.assertEqual(vc2.read_codes("0", 3), [-2, 0, 0])
        self.assertEqual(vc2.read_codes("", 2), [0, 0])
        self.assertEqual(vc2.read_codes("00", 1), [-1])


class Arithmetic(unittest.TestCase):
    def test_quant_factor(self):
        self.assertEqual([vc2.quant_factor(i) for i in range(12)], [4, 5, 6, 7, 8, 10, 11, 13, 16, 19, 23, 27])
        self.assertEqual(vc2.quant_factor(119), 0xD744FCCB)

    def test_inverse_quant_saturates(self):
        self.assertEqual(vc2.inverse_quant([0, 1, -1, 3], 0).tolist(), [0, 1, -1, 3])
        self.assertEqual(vc2.inverse_quant([10 ** 9, -10 ** 9], 60).tolist(), [32767, -32768])

    def test_dc_prediction(self):
        band = np.array([[4, 2, -1], [1, 0, 3]], dtype=np.int64)
        self.assertEqual(vc2.dc_prediction(band).tolist(), [[4, 6, 5], [5, 5, 8]])

    def test_dc_prediction_of_a_window(self):
        band = (encoder.hash_noise(6, 20, 9) - 512) // 4
        full = vc2.dc_prediction(band)
        window = vc2.dc_prediction(band[:, 7:15], left=full[:, 6])
        self.assertTrue(np.array_equal(window, full[:, 7:15]))
        self.assertFalse(np.array_equal(vc2.dc_prediction(band[:, 7:15]), full[:, 7:15]))

    def test_lifting_matches_position_form(self):
        for wavelet in STAGES:
            for length in (2, 4, 6, 8, 14, 32):
                samples = encoder.hash_noise(1, length, length + 7 * wavelet)[0] - 512
                array = samples.reshape(length, 1).copy()
                vc2.synthesize_1d(array, wavelet, 0)
                self.assertEqual(array[:, 0].tolist(), lift_by_position(samples.tolist(), wavelet))

    def test_lifting_saturates(self):
        array = np.array([[32767], [32767], [32767], [32767]], dtype=np.int64)
        vc2.synthesize_1d(array, vc2.LEGALL_5_3, 0)
        self.assertTrue((array <= vc2.COEF_MAX).all())

    def test_inverse_matches_forward(self):
        for wavelet in STAGES:
            for depth in (1, 2, 3):
                samples = encoder.hash_noise(24, 48, depth) - 512
                bands = encoder.forward_transform(samples, wavelet, depth)
                self.assertTrue(np.array_equal(vc2.inverse_transform(bands, wavelet, depth), samples))


def basis_gain(wavelet, odd):
    """RMS gain of one synthesis basis function, with the filter shift of a level."""
    half = 32
    array = np.zeros(2 * half)
    array[2 * (half // 2) + odd] = 1.0
    even = array[0::2]
    odd_values = array[1::2]
    index = np.arange(half)
    near = np.clip(index - 1, 0, half - 1)
    even -= (odd_values[near] + odd_values[index]) / 4
    right = np.clip(index + 1, 0, half - 1)
    if wavelet == vc2.LEGALL_5_3:
        odd_values += (even[index] + even[right]) / 2
    else:
        far = np.clip(index + 2, 0, half - 1)
        odd_values += (9 * (even[index] + even[right]) - even[near] - even[far]) / 16
    return np.sqrt((array ** 2).sum() / 2)


class QuantMatrix(unittest.TestCase):
    def test_defaults_normalise_noise_power(self):
        for wavelet in STAGES:
            low = basis_gain(wavelet, 0) ** 2
            high = basis_gain(wavelet, 1) ** 2
            for depth in (1, 2, 3, 4):
                weights = [low ** depth]
                for level in range(1, depth + 1):
                    scale = low ** (depth - level)
                    weights.extend([scale * np.sqrt(low * high)] * 2 + [scale * high])
                offsets = [4 * np.log2(weight) for weight in weights]
                derived = [int(round(offset - min(offsets))) for offset in offsets]
                self.assertEqual(derived, vc2.default_quant_matrix(wavelet, depth), (wavelet, depth))


class RoundTrip(unittest.TestCase):
    def encode(self, settings, planes):
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.picture(planes, settings, 7)
        writer.end_of_sequence()
        return vc2.decode_stream(writer.words(), accept=lambda config: True)

    def test_lossless_when_slices_are_large(self):
        planes = encoder.test_picture(192, 16, 3, chroma_detail=True)
        for wavelet, depth in [(vc2.LEGALL_5_3, 3), (vc2.DESLAURIERS_DUBUC_9_7, 1)]:
            result = self.encode(PictureSettings(192, 16, wavelet, depth, slice_bytes_numerator=2000), planes)
            self.assertEqual(result.errors, 0)
            for decoded, source in zip(result.pictures[0].planes, planes):
                self.assertTrue(np.array_equal(decoded, source))
            self.assertTrue(all(record.qindex == 0 for record in result.pictures[0].records))

    def test_two_to_one_is_close(self):
        planes = encoder.test_picture(480, 16, 5, chroma_detail=True)
        result = self.encode(PictureSettings(480, 16, vc2.LEGALL_5_3, 2), planes)
        for decoded, source in zip(result.pictures[0].planes, planes):
            error = (decoded - source).astype(np.float64)
            self.assertLess(np.sqrt((error ** 2).mean()), 4.0)

    def test_long_codes_are_read_whole(self):
        settings = PictureSettings(96, 16, vc2.LEGALL_5_3, 1, slice_bytes_numerator=160,
                                   long_code_slices=[(1, 0)])
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.picture(encoder.test_picture(96, 16, 3), settings, 7)
        writer.end_of_sequence()
        units = [(data, length) for code, data, length in vc2.split_data_units(writer.words())
                 if code == vc2.LD_PICTURE]
        result = vc2.decode_stream(writer.words())
        self.assertEqual(result.errors, 0)
        record = result.pictures[0].records[1]
        self.assertGreater(record.luma_bits, 2 * encoder.LONG_CODE_BITS)

        # the last code of each part of slice (1, 0) is read back in full
        picture = result.pictures[0].config.picture
        sequence = result.pictures[0].config.sequence
        data, length = units[0]
        coefficients, _, _ = vc2.read_slices(data, 8 * (length - 6 * 160), sequence, picture)
        self.assertEqual(coefficients[0][(1, 3)][3, 31], vc2.COEF_MAX)
        self.assertEqual(coefficients[2][(1, 3)][3, 15], vc2.COEF_MIN)
        self.assertLess(abs(int(coefficients[0][(1, 3)][3, 15])), vc2.COEF_MAX)

    def test_video_word_layout(self):
        planes = [np.full((8, 96), 0x155), np.full((8, 48), 0x2AA), np.full((8, 48), 0x0F0)]
        words = vc2.video_words(planes)
        self.assertEqual(len(words), 8 * 48)
        self.assertEqual(words[0], (3 << 40) | (0x155 << 30) | (0x0F0 << 20) | (0x155 << 10) | 0x2AA)
        self.assertEqual(words[48] >> 40, 1)
        self.assertEqual(words[1] >> 40, 0)


class Envelope(unittest.TestCase):
    def config(self, **changes):
        sequence = vc2.Sequence(1920, 1080, 1, 0, 10, 10, 1)
        picture = vc2.Picture(wavelet=1, depth=1, wavelet_ho=1, slices_x=60, slices_y=135,
                              slice_bytes_numerator=320, slice_bytes_denominator=1,
                              quant_matrix=vc2.default_quant_matrix(1, 1))
        for key, value in changes.items():
            setattr(sequence if hasattr(sequence, key) else picture, key, value)
        return vc2.Config(sequence, picture)

    def test_rules(self):
        self.assertTrue(vc2.supported(self.config()))
        self.assertFalse(vc2.supported(self.config(width=1000, slices_x=31)))
        self.assertFalse(vc2.supported(self.config(color_diff_format=2)))
        self.assertFalse(vc2.supported(self.config(luma_depth=8)))
        self.assertFalse(vc2.supported(self.config(picture_coding_mode=1)))
        self.assertFalse(vc2.supported(self.config(slice_bytes_numerator=321)))
        self.assertFalse(vc2.supported(self.config(slice_bytes_numerator=641, slice_bytes_denominator=2)))
        self.assertTrue(vc2.supported(self.config(slice_bytes_numerator=639, slice_bytes_denominator=2)))
        self.assertTrue(vc2.supported(self.config(slice_bytes_numerator=(1 << 24) - 2,
                                                  slice_bytes_denominator=(1 << 24) - 2)))
        self.assertFalse(vc2.supported(self.config(slice_bytes_numerator=(1 << 24) - 1,
                                                   slice_bytes_denominator=65536)))
        self.assertFalse(vc2.supported(self.config(slice_bytes_numerator=40 * (2**25 + 3) + 77,
                                                   slice_bytes_denominator=2**25 + 3)))
        self.assertFalse(vc2.supported(self.config(slices_y=67)))
        self.assertFalse(vc2.supported(self.config(depth_ho=1)))
        self.assertFalse(vc2.supported(self.config(wavelet_ho=0)))

    def test_transforms(self):
        for wavelet in (0, 1, 2):
            for depth in (0, 1, 2, 3, 4):
                matrix = vc2.default_quant_matrix(wavelet, depth) or [0] * (3 * depth + 1)
                config = self.config(wavelet=wavelet, wavelet_ho=wavelet, depth=depth, quant_matrix=matrix)
                self.assertEqual(vc2.supported(config), wavelet < 2 and 1 <= depth <= 3, (wavelet, depth))

    def test_every_pair_is_decoded(self):
        planes = encoder.test_picture(96, 16, 4, chroma_detail=True)
        for wavelet in (vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7):
            for depth in (1, 2, 3, 4):
                settings = PictureSettings(96, 16, wavelet, depth)
                writer = StreamWriter()
                writer.sequence_header(settings)
                writer.picture(planes, settings, 3)
                writer.end_of_sequence()
                result = vc2.decode_stream(writer.words())
                expected = (16 * 48, 0) if depth <= 3 else (0, 1)
                self.assertEqual((len(result.words), result.errors), expected, (wavelet, depth))


class Windows(unittest.TestCase):
    def test_dealt_columns(self):
        for slices_x in (3, 30, 45, 60):
            dealt = [vc2.partition_columns(stripe, slices_x, 2) for stripe in range(4)
                     if 15 * stripe < slices_x]
            for column in range(slices_x):
                stripes = [stripe for stripe, (first, last) in enumerate(dealt) if first <= column <= last]
                owner = column // 15
                self.assertIn(owner, stripes)
                self.assertLessEqual(len(stripes), 2)
                if column % 15 <= 1 and owner > 0:
                    self.assertIn(owner - 1, stripes)
                if column % 15 >= 13 and owner + 1 < len(dealt):
                    self.assertIn(owner + 1, stripes)

    def test_every_pair_decodes_from_its_window(self):
        for wavelet, depth in windows.TRANSFORMS:
            self.assertEqual(windows.compare(wavelet, depth, 3)["block"], [0, 0], (wavelet, depth))

    def test_plain_chroma_window_fails_at_9_7_depth_3(self):
        modes = windows.compare(vc2.DESLAURIERS_DUBUC_9_7, 3, 3, wide_pairs=set())
        self.assertEqual(modes["block"][0], 0)
        self.assertGreater(modes["block"][1], 0)


class SequenceHeader(unittest.TestCase):
    def header(self, bits):
        writer = encoder.BitWriter()
        for kind, value in bits:
            writer.uint(value) if kind == "u" else writer.boolean(value)
        return vc2.read_sequence_header(vc2.BitReader(writer.data()))

    def test_signal_range_presets_set_the_depth(self):
        for index, depth in [(3, 10), (5, 10), (1, 8), (4, 12), (8, 16), (9, 0)]:
            sequence = self.header([("u", 1), ("u", 0), ("u", 0), ("u", 0), ("u", 13),
                                    ("b", 0), ("b", 0), ("b", 0), ("b", 0), ("b", 0), ("b", 0),
                                    ("b", 1), ("u", index), ("b", 0), ("u", 0)])
            self.assertEqual((sequence.luma_depth, sequence.chroma_depth), (depth, depth), index)
            self.assertEqual((sequence.width, sequence.height, sequence.color_diff_format), (1920, 1080, 1))

    def test_custom_fields_are_skipped(self):
        sequence = self.header([("u", 3), ("u", 0), ("u", 0), ("u", 0), ("u", 0),
                                ("b", 1), ("u", 480), ("u", 64), ("b", 1), ("u", 1),
                                ("b", 1), ("u", 0), ("b", 1), ("u", 0), ("u", 50), ("u", 1),
                                ("b", 1), ("u", 0), ("u", 1), ("u", 1),
                                ("b", 1), ("u", 480), ("u", 64), ("u", 0), ("u", 0),
                                ("b", 1), ("u", 0), ("u", 64), ("u", 876), ("u", 512), ("u", 896),
                                ("b", 1), ("u", 0), ("b", 1), ("u", 1), ("b", 0), ("b", 1), ("u", 2),
                                ("u", 1)])
        self.assertEqual((sequence.major_version, sequence.width, sequence.height), (3, 480, 64))
        self.assertEqual((sequence.color_diff_format, sequence.luma_depth, sequence.chroma_depth), (1, 10, 10))
        self.assertEqual(sequence.picture_coding_mode, 1)


class Stream(unittest.TestCase):
    def test_truncated_picture_counts_one_error(self):
        settings = PictureSettings(192, 16, vc2.LEGALL_5_3, 1)
        planes = encoder.test_picture(192, 16, 1)
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.picture(planes, settings, 0, truncate_fraction=0.5)
        writer.picture(planes, settings, 1)
        result = vc2.decode_stream(writer.words())
        self.assertEqual(result.errors, 1)
        self.assertEqual(len(result.words), 2 * 16 * 96)
        self.assertEqual([p.truncated for p in result.pictures], [True, False])

    def test_garbage_words_are_skipped(self):
        settings = PictureSettings(96, 16, vc2.LEGALL_5_3, 1)
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.picture(encoder.test_picture(96, 16, 2), settings, 0)
        clean = vc2.decode_stream(writer.words())
        self.assertEqual(len(clean.words), 16 * 48)
        noisy = [(0x12345678, 0), (0, 1)] + writer.words()
        self.assertEqual(vc2.decode_stream(noisy).words, clean.words)

    def test_picture_without_sequence_header_is_dropped(self):
        settings = PictureSettings(96, 16, vc2.LEGALL_5_3, 1)
        writer = StreamWriter()
        writer.picture(encoder.test_picture(96, 16, 2), settings, 0)
        result = vc2.decode_stream(writer.words())
        self.assertEqual((len(result.words), result.errors), (0, 1))

    def test_picture_after_end_of_sequence_is_dropped(self):
        settings = PictureSettings(96, 16, vc2.LEGALL_5_3, 1)
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.end_of_sequence()
        writer.picture(encoder.test_picture(96, 16, 2), settings, 0)
        result = vc2.decode_stream(writer.words())
        self.assertEqual((len(result.words), result.errors), (0, 1))

    def test_offset_ends_at_a_whole_word(self):
        settings = PictureSettings(96, 16, vc2.LEGALL_5_3, 1, slice_bytes_numerator=68)
        planes = encoder.test_picture(96, 16, 2)
        results = []
        for offset in (57, 60):
            writer = StreamWriter()
            writer.sequence_header(settings)
            writer.picture(planes, settings, 0)
            writer.next_offset(offset)
            units = [data for code, data, _ in vc2.split_data_units(writer.words()) if code == vc2.LD_PICTURE]
            self.assertEqual(len(units[0]), 60)
            results.append(vc2.decode_stream(writer.words()))
        self.assertEqual([result.errors for result in results], [1, 1])
        self.assertEqual(results[0].words, results[1].words)

    def test_header_cut_short_is_dropped(self):
        settings = PictureSettings(96, 64, vc2.LEGALL_5_3, 1, base_format=0, sequence_fields={"frame_rate": 3})
        planes = encoder.test_picture(96, 64, 2)
        writer = StreamWriter()
        writer.sequence_header(settings)
        writer.picture(planes, settings, 0)
        writer.cut(20)
        writer.picture(planes, settings, 1)
        # the unit ends just before picture_coding_mode, whose code would read as 0
        writer.sequence_header(settings)
        writer.cut(32)
        writer.picture(planes, settings, 2)
        result = vc2.decode_stream(writer.words())
        self.assertEqual([p.supported for p in result.pictures], [False, True, False])
        self.assertEqual(result.errors, 2)


class CommittedCases(unittest.TestCase):
    def test_cases_match_model(self):
        names = sorted(entry[:-len(".meta")] for entry in os.listdir(CASES) if entry.endswith(".meta"))
        self.assertGreaterEqual(len(names), 8)
        for name in names:
            self.assertEqual(check_case(CASES, name), [], name)

    def test_broken_case_is_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            for suffix in (".stream.hex", ".video.hex", ".meta"):
                shutil.copy(os.path.join(CASES, "corrupt" + suffix), folder)
            path = os.path.join(folder, "corrupt.stream.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[100] = "%09x\n" % (int(lines[100], 16) ^ 0xFFFFFFFF)
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertIn("video words differ", check_case(folder, "corrupt"))


if __name__ == "__main__":
    unittest.main()
