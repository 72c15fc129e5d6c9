#!/usr/bin/env python3
"""Band rows and expected pix_ words of the partition back end, from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import vc2  # noqa: E402

MAX_ROWS = 544
MAX_COLUMNS = 272
MAX_PICTURES = 2
MAX_LEVELS = 3


def window(stripe, width):
    slices_x = width // vc2.SLICE_WIDTH
    first, last = vc2.partition_columns(stripe, slices_x)
    return first, last


def random_band(generator, shape, spread):
    values = generator.integers(-spread, spread + 1, size=shape)
    # a few extreme coefficients exercise the saturation of every lifting step
    extreme = generator.random(shape) < 0.01
    values[extreme] = generator.choice([vc2.COEF_MIN, vc2.COEF_MAX], size=int(extreme.sum()))
    return values.astype(np.int64)


def picture_bands(generator, width, height, depth, spread):
    """DC band, then HL, LH and HH of each level from the coarsest, per component."""
    planes = []
    for plane_width in (width, width // 2, width // 2):
        bands = [random_band(generator, (height >> depth, plane_width >> depth), spread)]
        for level in range(1, depth + 1):
            shape = (height >> (depth - level + 1), plane_width >> (depth - level + 1))
            bands += [random_band(generator, shape, spread) for _ in range(3)]
        planes.append(bands)
    return planes


def edge_values(predicted, stripe, width, depth):
    """LL values of the columns left of this window and of the east neighbour's, row by row."""
    slices_x = width // vc2.SLICE_WIDTH
    values_in = []
    values_out = []
    east_used = stripe < 3 and 480 * (stripe + 1) < width
    for row in range(predicted[0].shape[0]):
        for component in (1, 2, 0):
            columns = (vc2.SLICE_WIDTH >> depth) // (1 if component == 0 else 2)
            if stripe > 0:
                values_in.append(int(predicted[component][row, (15 * stripe - 1) * columns - 1]))
            if east_used and 15 * (stripe + 1) - 1 < slices_x:
                values_out.append(int(predicted[component][row, (15 * stripe + 14) * columns - 1]))
    return values_in, values_out


def stripe_words(planes, stripe, width, height, depth):
    """Synthesize the whole picture and pack the stripe as pix_ words."""
    samples = []
    for bands in planes:
        picture = vc2.dc_prediction(bands[0])
        for level in range(1, depth + 1):
            hl, lh, hh = bands[3 * level - 2:3 * level + 1]
            picture = vc2.synthesize_level(picture, hl, lh, hh, vc2.LEGALL_5_3)
        samples.append(np.clip(picture + 512, 0, 1023))
    luma, blue, red = samples
    left = 480 * stripe
    right = min(left + 480, width)
    words = []
    for line in range(height):
        sequence = []
        for x in range(left, right, 2):
            sequence += [blue[line, x // 2], luma[line, x], red[line, x // 2], luma[line, x + 1]]
        for index in range(0, len(sequence), 3):
            word = int(sequence[index]) | int(sequence[index + 1]) << 10 | int(sequence[index + 2]) << 20
            if index == 0:
                word |= 1 << 30
                if line == 0:
                    word |= 1 << 31
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for bands.hex, expected.hex and case.txt")
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--size", action="append", required=True,
                        help="WIDTHxHEIGHT or WIDTHxHEIGHT:DEPTH of a picture, once per picture")
    parser.add_argument("--spread", type=int, default=400)
    parser.add_argument("--dc-spread", type=int, default=40,
                        help="spread of the DC residuals, whose prediction adds up along the rows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=1, choices=(1, 2))
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    rows_out = []
    edges_in = []
    edges_out = []
    expected = []
    sizes = []
    counts = []
    edge_counts = []
    for number, size in enumerate(args.size):
        size, _, depth_text = size.partition(":")
        depth = int(depth_text) if depth_text else args.depth
        width, height = (int(value) for value in size.split("x"))
        assert width % 96 == 0 and height % 8 == 0 and height // 2 <= MAX_ROWS
        planes = picture_bands(generator, width, height, depth, args.spread)
        for bands in planes:
            bands[0] = random_band(generator, bands[0].shape, args.dc_spread)
        first, last = window(args.stripe, width)
        for component, bands in enumerate(planes if first <= last else []):
            divide = 1 if component == 0 else 2
            for level in range(depth + 1):
                shift = depth if level == 0 else depth - level + 1
                start = (32 * first // divide) >> shift
                end = (32 * (last + 1) // divide) >> shift
                if level == 0:
                    packed = bands[0][:, start:end] & 0xFFFF
                else:
                    hl, lh, hh = (band[:, start:end] for band in bands[3 * level - 2:3 * level + 1])
                    packed = (hl & 0xFFFF) | (lh & 0xFFFF) << 16 | (hh & 0xFFFF) << 32
                for row, values in enumerate(packed):
                    base = (((number * 3 + component) * MAX_LEVELS + level) * MAX_ROWS + row) * MAX_COLUMNS
                    rows_out.append((base, values))
        words = stripe_words(planes, args.stripe, width, height, depth) if 480 * args.stripe < width else []
        if 480 * args.stripe < width:
            predicted = [vc2.dc_prediction(bands[0]) for bands in planes]
            values_in, values_out = edge_values(predicted, args.stripe, width, depth)
            edges_in += values_in
            edges_out += values_out
            edge_counts.append((len(values_in), len(values_out)))
        else:
            edge_counts.append((0, 0))
        expected += words
        sizes.append((width, height, depth))
        counts.append(len(words))

    with open(os.path.join(args.out, "bands.hex"), "w") as handle:
        for base, values in rows_out:
            handle.write(f"@{base:x}\n")
            handle.write("".join(f"{int(value):012x}\n" for value in values))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:08x}\n")
    for name, values in (("edge_in.hex", edges_in), ("edge_out.hex", edges_out)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("".join(f"{value & 0xFFFF:04x}\n" for value in values))
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.write(f"{args.stripe} {len(sizes)} {len(expected)}\n")
        for (width, height, depth), count, (edge_in, edge_out) in zip(sizes, counts, edge_counts):
            handle.write(f"{width} {height} {count} {depth} {edge_in} {edge_out}\n")


if __name__ == "__main__":
    main()
