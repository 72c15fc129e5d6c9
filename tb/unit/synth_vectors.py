#!/usr/bin/env python3
"""Band rows, edge values and expected pix_ words of the partition back end, from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import synth_schedule  # noqa: E402
import vc2  # noqa: E402

MAX_ROWS = 544
MAX_COLUMNS = 272
MAX_LEVELS = 4
WAVELETS = {"legall": vc2.LEGALL_5_3, "97": vc2.DESLAURIERS_DUBUC_9_7}


def pack(samples, quads_per_line):
    """Three samples a word, with the line flag on each line's first word and the picture flag on the first."""
    words = []
    per_line = 4 * quads_per_line
    for line in range(len(samples) // per_line if per_line else 0):
        sequence = samples[line * per_line:(line + 1) * per_line]
        for index in range(0, len(sequence), 3):
            word = sequence[index] | sequence[index + 1] << 10 | sequence[index + 2] << 20
            if index == 0:
                word |= 1 << 30
                if line == 0:
                    word |= 1 << 31
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for bands.hex, expected.hex, edge_in.hex, edge_out.hex and case.txt")
    parser.add_argument("--stripe", type=int, default=1)
    parser.add_argument("--picture", action="append", required=True,
                        help="WIDTHxHEIGHT:WAVELET:DEPTH, WAVELET legall or 97, once per picture")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    rows_out = []
    edges_in = []
    edges_out = []
    expected = []
    lines = []
    for number, text in enumerate(args.picture):
        size, wavelet_name, depth_text = text.split(":")
        width, height = (int(value) for value in size.split("x"))
        wavelet = WAVELETS[wavelet_name]
        depth = int(depth_text)
        assert width % 96 == 0 and height % 8 == 0 and height // 2 <= MAX_ROWS
        picture = synth_schedule.prepare(width, height, wavelet, depth, args.stripe, generator)
        geometry = picture["geometry"]
        words = []
        count_in = count_out = 0
        if not geometry.empty:
            planes = picture["bands"]
            for component, bands in enumerate(planes):
                for level in range(depth + 1):
                    first = geometry.chroma_first if geometry.wide_level(component, level) else geometry.first
                    size_slice = 32 if component == 0 else 16
                    shift = depth if level == 0 else depth - level + 1
                    start = (size_slice * first) >> shift
                    end = start + (geometry.columns(component, level) >> (0 if level == 0 else 1))
                    if level == 0:
                        packed = bands[0][:, start:end] & 0xFFFF
                    else:
                        hl, lh, hh = (band[:, start:end] for band in bands[3 * level - 2:3 * level + 1])
                        packed = (hl & 0xFFFF) | (lh & 0xFFFF) << 16 | (hh & 0xFFFF) << 32
                    for row, values in enumerate(packed):
                        base = (((number * 3 + component) * MAX_LEVELS + level) * MAX_ROWS + row) * MAX_COLUMNS
                        rows_out.append((base, values))
            words = pack(picture["expected"], geometry.quads)
            rows = planes[0][0].shape[0]
            if geometry.stripe > 0:
                for row in range(rows):
                    for component in (1, 0, 2):
                        edges_in.append(picture["edge_in"][(row, component)])
                        count_in += 1
            for component, row, value in picture.get("edge_out", []):
                edges_out.append(value)
                count_out += 1
        expected += words
        lines.append(f"{width} {height} {len(words)} {depth} {1 if wavelet == vc2.LEGALL_5_3 else 0} "
                     f"{count_in} {count_out}")

    with open(os.path.join(args.out, "bands.hex"), "w") as handle:
        for base, values in rows_out:
            handle.write(f"@{base:x}\n")
            handle.write("".join(f"{int(value):012x}\n" for value in values))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in expected))
    for name, values in (("edge_in.hex", edges_in), ("edge_out.hex", edges_out)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("".join(f"{value & 0xFFFF:04x}\n" for value in values))
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.write(f"{args.stripe} {len(lines)} {len(expected)}\n")
        handle.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
