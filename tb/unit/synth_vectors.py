#!/usr/bin/env python3
"""Band rows and expected pix_ words of the partition back end, from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import vc2  # noqa: E402

MAX_ROWS = 64
MAX_COLUMNS = 272
MAX_PICTURES = 2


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


def picture_bands(generator, width, height, spread):
    planes = []
    for plane_width in (width, width // 2, width // 2):
        shape = (height // 2, plane_width // 2)
        planes.append([random_band(generator, shape, spread) for _ in range(4)])
    return planes


def stripe_words(planes, stripe, width, height):
    """Synthesize the whole picture and pack the stripe as pix_ words."""
    samples = []
    for ll, hl, lh, hh in planes:
        picture = vc2.synthesize_level(ll, hl, lh, hh, vc2.LEGALL_5_3)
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
                        help="WIDTHxHEIGHT of a picture, once per picture")
    parser.add_argument("--spread", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    memory = np.zeros((MAX_PICTURES, 3, 2, MAX_ROWS, MAX_COLUMNS), dtype=np.int64)
    expected = []
    sizes = []
    counts = []
    for number, size in enumerate(args.size):
        width, height = (int(value) for value in size.split("x"))
        assert width % 96 == 0 and height % 8 == 0 and height // 2 <= MAX_ROWS
        planes = picture_bands(generator, width, height, args.spread)
        first, last = window(args.stripe, width)
        for component, bands in enumerate(planes if first <= last else []):
            scale = 2 if component == 0 else 4
            start = 32 * first // scale
            end = 32 * (last + 1) // scale
            ll, hl, lh, hh = (band[:, start:end] for band in bands)
            columns = end - start
            memory[number, component, 0, :height // 2, :columns] = ll
            packed = (hl & 0xFFFF) | (lh & 0xFFFF) << 16 | (hh & 0xFFFF) << 32
            memory[number, component, 1, :height // 2, :columns] = packed
        words = stripe_words(planes, args.stripe, width, height) if 480 * args.stripe < width else []
        expected += words
        sizes.append((width, height))
        counts.append(len(words))

    with open(os.path.join(args.out, "bands.hex"), "w") as handle:
        for value in memory.reshape(-1):
            handle.write(f"{int(value) & 0xFFFFFFFFFFFF:012x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:08x}\n")
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.write(f"{args.stripe} {len(sizes)} {len(expected)}\n")
        for (width, height), count in zip(sizes, counts):
            handle.write(f"{width} {height} {count}\n")


if __name__ == "__main__":
    main()
